#!/usr/bin/env python3
"""Top floorplan from the lane abstract and the synthesised top, run under openroad -python."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

import odb

MARGIN = 5.0
CHANNEL = 10.0
SPINE = 12.0
CORE_MARGIN = 1.08

# Lane origins sit on a grid that keeps the lane's M2 to M5 tracks and
# sites on the top's: 0.432 um is the least common multiple of the site
# (0.054) and the M3 and M5 pitches (0.036, 0.048); rows come in pairs.
X_GRID = 0.432
Y_GRID = 0.54

LANE_MASTER = "pcu_lane"

NORTH_LAYER = "M7"
NORTH_TRACK = (0.016, 0.064)
NORTH_SIZE = (0.032, 0.256)
SENSOR_PITCH = 1.024
CENTRE_PITCH = 1.024
RECORD_PITCH = 0.128

WEST_LAYER = "M4"
WEST_TRACK = (0.012, 0.048)
WEST_SIZE = (0.240, 0.024)
TEST_PITCH = 0.288


def snap(value, step):
    return round(value / step) * step


def on_track(value, track):
    offset, pitch = track
    return offset + round((value - offset) / pitch) * pitch


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def lanes_of(block):
    lanes = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != LANE_MASTER:
            continue
        match = re.search(r"g_lane\\?\[(\d+)\\?\]", inst.getName())
        if not match:
            sys.exit(f"top_floorplan: lane instance {inst.getName()} has no g_lane index")
        lanes[int(match.group(1))] = inst
    if sorted(lanes) != list(range(len(lanes))) or len(lanes) not in (6, 8):
        sys.exit(f"top_floorplan: found lanes {sorted(lanes)}, expected 0 to 5 or 0 to 7")
    return lanes


def spread(names, centre, pitch, track):
    start = centre - pitch * (len(names) - 1) / 2
    return [(name, on_track(start + i * pitch, track)) for i, name in enumerate(names)]


def main():
    # Under 'make run' the ORFS environment names the folders.
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(os.environ.get("RESULTS_DIR", "."), "1_synth.odb"))
    parser.add_argument("--out", default=os.environ.get("WORK_HOME", "."))
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"top_floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    lanes = lanes_of(block)
    columns = len(lanes) // 2
    master = lanes[0].getMaster()
    lane_width = master.getWidth() / dbu
    lane_height = master.getHeight() / dbu

    # Outline
    # Two rows of lanes on either side of the spine, every lane's pin edge
    # facing it: the north row stands R0 and the south row MX.
    # The die is exactly twice as wide as it is high. The lane's width is
    # derived for that, and its rounding goes into the east and west margins.
    margin_y = snap(MARGIN, Y_GRID)
    column_pitch = snap(lane_width + CHANNEL, X_GRID)
    channel = column_pitch - lane_width
    spine = snap(SPINE, Y_GRID)
    if spine > SPINE + 1e-6 or channel > SPINE + 1e-6:
        sys.exit("top_floorplan: spine or channel over 12 um")
    height = 2 * margin_y + 2 * lane_height + spine
    width = 2 * height
    lanes_width = columns * lane_width + (columns - 1) * channel
    margin_x = math.floor((width - lanes_width) / 2 / X_GRID + 1e-9) * X_GRID
    margin_east = width - lanes_width - margin_x
    if not (MARGIN - 1.5 <= min(margin_x, margin_east) and max(margin_x, margin_east) <= MARGIN + 1.5):
        sys.exit(f"top_floorplan: margins {margin_x:.3f} and {margin_east:.3f} um, the lane is not sized for a 2:1 die")
    south_y = margin_y
    north_y = margin_y + lane_height + spine

    placements = []
    for index in sorted(lanes):
        column = index % columns
        north = index < columns
        x = margin_x + column * column_pitch
        placements.append((index, x, north_y if north else south_y, "R0" if north else "MX"))

    # Pins
    names = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"), key=bit_order)
    assigned = set()

    def take(pattern):
        found = [name for name in names if name not in assigned and re.fullmatch(pattern, name)]
        assigned.update(found)
        return found

    north = []
    for column in range(columns):
        members = []
        for index in (column, column + columns):
            members += [f"sensor_data[{bit}]" for bit in range(24 * index, 24 * index + 24)]
        missing = [name for name in members if name not in names]
        if missing:
            sys.exit(f"top_floorplan: missing sensor ports {' '.join(missing)}")
        assigned.update(members)
        centre = margin_x + column * column_pitch + lane_width / 2
        north.append((f"sensor stream of lanes {column} and {column + columns}", spread(members, centre, SENSOR_PITCH, NORTH_TRACK)))
    centre_names = take(r"rst_n") + take(r"clk") + take(r"sensor_frame_start")
    north.append(("clock, reset and frame start", spread(centre_names, width / 2, CENTRE_PITCH, NORTH_TRACK)))

    record_names = take(r"rec_valid") + take(r"rec_ready") + take(r"rec_data\[\d+\]")
    south = [("pulse records", spread(record_names, width / 2, RECORD_PITCH, NORTH_TRACK))]

    test_names = take(r"ta_\w+") + take(r"scan_en") + take(r"scan_in\[\d+\]") + take(r"scan_out\[\d+\]")
    spine_centre = margin_y + lane_height + spine / 2
    west = [("test access and scan", spread(test_names, spine_centre, TEST_PITCH, WEST_TRACK))]

    missing = [name for name in names if name not in assigned]
    if missing:
        sys.exit(f"top_floorplan: ports in no pin group: {' '.join(missing)}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = [
        f"{len(lanes)} lanes of {lane_width:.3f} x {lane_height:.3f} um in {columns} columns",
        f"die {width:.3f} x {height:.3f} um, channels {channel:.3f} um, spine {spine:.3f} um",
        f"margins {margin_x:.3f} um west, {margin_east:.3f} um east, {margin_y:.3f} um north and south",
    ]

    mk = ["# Generated by flow/scripts/top_floorplan.py from the lane abstract; do not edit"]
    mk += [f"# {line}" for line in summary]
    mk += [
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}",
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {width - CORE_MARGIN:.3f} {height - CORE_MARGIN:.3f}",
    ]

    tcl = ["# Generated by flow/scripts/top_floorplan.py from the lane abstract; do not edit", ""]
    tcl += [
        "proc place_lane {index x y orientation} {",
        "    set found {}",
        "    foreach inst [[ord::get_db_block] getInsts] {",
        "        set name [$inst getName]",
        f"        if {{[[$inst getMaster] getName] eq \"{LANE_MASTER}\"",
        "                && [regexp {g_lane\\\\?\\[(\\d+)\\\\?\\]} $name -> number] && $number == $index} {",
        "            lappend found $name",
        "        }",
        "    }",
        "    if {[llength $found] != 1} {",
        '        error "top floorplan: [llength $found] instances for lane $index"',
        "    }",
        "    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orientation -exact",
        "}",
        "",
        "# Lanes",
    ]
    for index, x, y, orientation in placements:
        tcl.append(f"place_lane {index} {x:.3f} {y:.3f} {orientation}")

    # The lane's LEF leaves M6 open, because the global router would take
    # away the M7 above a block's M6 obstruction (lane_abstract.tcl). The top
    # blocks M6 over each lane instead, all but the lane's M6 supply pins,
    # where the grid's M7 straps land.
    tcl += [
        "",
        "# M6 over the lanes",
        "proc block_lane_m6 {inst} {",
        "    set block [ord::get_db_block]",
        "    set layer [[ord::get_db_tech] findLayer M6]",
        "    set box [$inst getBBox]",
        "    set x [$box xMin]",
        "    set y [$box yMin]",
        "    set height [[$inst getMaster] getHeight]",
        "    set pins {}",
        "    foreach mterm [[$inst getMaster] getMTerms] {",
        "        if {[$mterm getSigType] ni {POWER GROUND}} {",
        "            continue",
        "        }",
        "        foreach mpin [$mterm getMPins] {",
        "            foreach shape [$mpin getGeometry] {",
        "                if {[$shape getTechLayer] ne $layer} {",
        "                    continue",
        "                }",
        "                set low [$shape yMin]",
        "                set high [$shape yMax]",
        "                switch [$inst getOrient] {",
        "                    R0 {lappend pins [list [expr {$y + $low}] [expr {$y + $high}] [$shape xMin] [$shape xMax]]}",
        "                    MX {lappend pins [list [expr {$y + $height - $high}] [expr {$y + $height - $low}] [$shape xMin] [$shape xMax]]}",
        "                    default {error \"top floorplan: lane [$inst getName] stands [$inst getOrient]\"}",
        "                }",
        "            }",
        "        }",
        "    }",
        "    if {![llength $pins]} {",
        "        error \"top floorplan: lane [$inst getName] has no M6 supply pin\"",
        "    }",
        "    set bottom [$box yMin]",
        "    set count 0",
        "    foreach pin [lsort -integer -index 0 $pins] {",
        "        lassign $pin low high left right",
        "        if {$low > $bottom} {",
        "            odb::dbObstruction_create $block $layer [$box xMin] $bottom [$box xMax] $low",
        "            incr count",
        "        }",
        "        odb::dbObstruction_create $block $layer [$box xMin] $low [expr {$x + $left}] $high",
        "        odb::dbObstruction_create $block $layer [expr {$x + $right}] $low [$box xMax] $high",
        "        incr count 2",
        "        set bottom [expr {max($bottom, $high)}]",
        "    }",
        "    if {$bottom < [$box yMax]} {",
        "        odb::dbObstruction_create $block $layer [$box xMin] $bottom [$box xMax] [$box yMax]",
        "        incr count",
        "    }",
        "    return $count",
        "}",
        "",
        "set blockages 0",
        "foreach inst [[ord::get_db_block] getInsts] {",
        f"    if {{[[$inst getMaster] getName] eq \"{LANE_MASTER}\"}} {{",
        "        incr blockages [block_lane_m6 $inst]",
        "    }",
        "}",
        'puts "top floorplan: $blockages M6 blockages over the lanes"',
    ]

    def pin_lines(groups, layer, size, edge):
        lines = []
        for label, members in groups:
            lines.append(f"# {label}")
            for name, position in members:
                location = {"north": f"{position:.3f} {height:.3f}", "south": f"{position:.3f} 0",
                            "west": f"0 {position:.3f}"}[edge]
                lines.append(
                    f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location}}} "
                    f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary"
                )
        return lines

    tcl += ["", "# North edge"] + pin_lines(north, NORTH_LAYER, NORTH_SIZE, "north")
    tcl += ["", "# South edge"] + pin_lines(south, NORTH_LAYER, NORTH_SIZE, "south")
    tcl += ["", "# West edge at the spine"] + pin_lines(west, WEST_LAYER, WEST_SIZE, "west")

    write_if_changed(out / "top_floorplan.mk", "\n".join(mk) + "\n")
    write_if_changed(out / "top_floorplan.tcl", "\n".join(tcl) + "\n")
    print("\n".join(summary))


def write_if_changed(path, text):
    # An unchanged file keeps its time stamp, so make reruns no stage for it.
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Lane floorplan from the synthesised netlist, run under openroad -python."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

import odb

# Utilisation is standard cells, taps and macros over the core.
TARGET_UTILISATION = 0.52

# Cell area added by the placement repairs (port buffers, repair_design),
# as measured on the first placed run.
PLACEMENT_GROWTH = 1.0

# The die height and the core margin are multiples of 2.16 um, the least
# common multiple of the site (0.054), the row (0.27) and the M2 to M5
# pitches. The top then places lanes on its own tracks, and the bank macros,
# flush with the core's top edge, have their M4 pins on the lane's tracks.
# The width needs only 0.432 um (site, M3 and M5 pitches), because the top
# mirrors lanes about the x axis only.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
GRID = 2.16
WIDTH_GRID = 0.432
CORE_MARGIN = 2.16
TAP_DISTANCE = 25.0
MACRO_HALO = 2.0

# The top's die margin, spine and channels, which set the lane's aspect.
TOP_MARGIN = 5.0
TOP_SPINE = 12.0
TOP_CHANNEL = 10.0
TOP_COLUMNS = 3

STRIP = 14.0
STATE_MASTER = "fakeram_256x128"
PARAM_MASTER = "fakeram_256x64"

# The parameter banks' lowest pins sit 0.048 um above their bottom edge, so two
# banks stacked edge to edge break the 0.072-um M4 spacing to a wide shape
# between the upper bank's pin and the lower bank's obstruction. Ten M4
# pitches between them keep the pins on their tracks.
PARAM_GAP = 0.48

PIN_LAYER = "M5"
PIN_TRACK_OFFSET = 0.012
PIN_TRACK_PITCH = 0.048
PIN_SIZE = (0.024, 0.240)
PIN_PITCH = 0.576
GROUP_GAP = 2.0

# Pin groups along the spine-facing edge, west to east. The clock group
# stands at the centre of the edge; the groups west of it feed the emission
# and filter stages under strips A and B, those east of it serve the record
# FIFO, the MBIST sequencer and the scan chains.
WEST_GROUPS = [
    ("stream", [r"stream_counts\[\d+\]", r"stream_frame_start"]),
    ("configuration", [r"cfg_valid", r"cfg_op\[\d+\]", r"cfg_addr\[\d+\]", r"cfg_data\[\d+\]"]),
]
CLOCK_GROUP = ("clock, reset and clock enable", [r"clk_en", r"clk", r"rst_n"])
EAST_GROUPS = [
    ("records", [r"rec_valid", r"rec_ready", r"rec_data\[\d+\]", r"rec_dropped\[\d+\]"]),
    ("MBIST", [r"mbist_start", r"mbist_done", r"mbist_fail\[\d+\]"]),
    ("scan", [r"scan_en", r"scan_in\[\d+\]", r"scan_out\[\d+\]"]),
]

SCAN_SWAP = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def measure(block, db):
    """Areas in um2 of the synthesised lane, with the scan flops' growth."""
    dbu = block.getDbUnitsPerMicron()
    standard = 0.0
    scan_growth = 0.0
    flops = 0
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros.setdefault(master.getName(), []).append(inst)
            continue
        standard += area
        match = re.match(r"(DFFHQN|DFFLQN)(x\d)_ASAP7_75t_(\w+)$", master.getName())
        if match:
            twin = db.findMaster(f"{SCAN_SWAP[match.group(1)]}{match.group(2)}_ASAP7_75t_{match.group(3)}")
            if twin is None:
                sys.exit(f"lane_floorplan: no scan twin for {master.getName()}")
            scan_growth += twin.getWidth() * twin.getHeight() / dbu / dbu - area
            flops += 1
    return standard, scan_growth, flops, macros


def tap_area(core_width, core_height, db):
    tap = db.findMaster("TAPCELL_ASAP7_75t_R")
    dbu = db.getTech().getDbUnitsPerMicron()
    rows = core_height / ROW_HEIGHT
    per_row = math.ceil(core_width / TAP_DISTANCE) + 2
    return rows * per_row * tap.getWidth() * tap.getHeight() / dbu / dbu


def macro_size(macros, name, dbu):
    if name not in macros or len(macros[name]) != 4:
        sys.exit(f"lane_floorplan: expected four {name}, found {len(macros.get(name, []))}")
    master = macros[name][0].getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


def pin_groups(block):
    names = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"), key=bit_order)
    placed = set()

    def collect(patterns):
        members = []
        for pattern in patterns:
            for name in names:
                if name not in placed and re.fullmatch(pattern, name):
                    members.append(name)
                    placed.add(name)
        return members

    west = [(label, collect(patterns)) for label, patterns in WEST_GROUPS]
    clock = (CLOCK_GROUP[0], collect(CLOCK_GROUP[1]))
    east = [(label, collect(patterns)) for label, patterns in EAST_GROUPS]
    missing = [name for name in names if name not in placed]
    if missing:
        sys.exit(f"lane_floorplan: ports in no pin group: {' '.join(missing)}")
    return west, clock, east


def pin_positions(west, clock, east, width):
    """x of every pin on the bottom edge, on M5 tracks, west to east."""
    centre = width / 2
    west_count = sum(len(members) for _, members in west)
    east_count = sum(len(members) for _, members in east)
    room = centre - CORE_MARGIN - GROUP_GAP * (len(west) + 1)
    pitch = snap_down(min(PIN_PITCH, room / max(west_count, east_count)), PIN_TRACK_PITCH)
    if pitch < 2 * PIN_TRACK_PITCH:
        sys.exit("lane_floorplan: the edge is too short for the pins")

    def on_track(x):
        return PIN_TRACK_OFFSET + round((x - PIN_TRACK_OFFSET) / PIN_TRACK_PITCH) * PIN_TRACK_PITCH

    label, members = clock
    start = centre - pitch * (len(members) - 1) / 2
    clock_pins = [(name, on_track(start + i * pitch)) for i, name in enumerate(members)]
    placed = [(label, clock_pins)]

    x = clock_pins[0][1] - GROUP_GAP
    for label, members in reversed(west):
        group = []
        for name in reversed(members):
            x -= pitch
            group.insert(0, (name, on_track(x)))
        placed.insert(0, (label, group))
        x -= GROUP_GAP

    x = clock_pins[-1][1] + GROUP_GAP
    for label, members in east:
        group = []
        for name in members:
            x += pitch
            group.append((name, on_track(x)))
        placed.append((label, group))
        x += GROUP_GAP
    return placed, pitch


def main():
    # Under 'make run' the ORFS environment names the folders.
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=os.path.join(os.environ.get("RESULTS_DIR", "."), "1_synth.odb"))
    parser.add_argument("--out", default=os.environ.get("WORK_HOME", "."))
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"lane_floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    standard, scan_growth, flops, macros = measure(block, db)
    state_width, state_height = macro_size(macros, STATE_MASTER, dbu)
    param_width, param_height = macro_size(macros, PARAM_MASTER, dbu)
    macro_area = 4 * (state_width * state_height + param_width * param_height)
    if abs(2 * param_height - state_height) > 1e-6:
        sys.exit("lane_floorplan: two parameter banks must stack to the height of a state bank")

    # Die size
    # Two rows of three lanes make a 2:1 top when 3 W + 2 channels + 2 margins
    # equals twice 2 H + spine + 2 margins, so the width follows the height.
    # The top takes the rounding of W into its east and west margins. The
    # lane must also hold the macro row with a halo at both ends, and a
    # pipeline band below it.
    def width_for(height):
        extra = 4 * TOP_MARGIN + 2 * TOP_SPINE - 2 * TOP_MARGIN - (TOP_COLUMNS - 1) * TOP_CHANNEL
        return round((4 * height + extra) / TOP_COLUMNS / WIDTH_GRID) * WIDTH_GRID

    row_width = 2 * (2 * state_width + STRIP) + (2 * param_width + STRIP)
    placed_cells = standard * PLACEMENT_GROWTH + scan_growth
    height = snap_up(state_height + 4 * MACRO_HALO + 2 * CORE_MARGIN, GRID)
    while True:
        width = width_for(height)
        core_width = width - 2 * CORE_MARGIN
        core_height = height - 2 * CORE_MARGIN
        taps = tap_area(core_width, core_height, db)
        utilisation = (placed_cells + taps + macro_area) / (core_width * core_height)
        if utilisation <= TARGET_UTILISATION and core_width >= row_width + 2 * MACRO_HALO:
            break
        height += GRID

    # Bank macros
    # One row along the edge away from the pins, flush with the core's top.
    # Each pair faces across its strip: the west macro is mirrored (MY) so
    # that its pins on the west edge of the master face east.
    top = CORE_MARGIN + core_height
    state_y = top - state_height
    x = CORE_MARGIN + (core_width - row_width) / 2
    x = snap_down(x, SITE_WIDTH)
    banks = []
    for strip, (west_bank, east_bank) in (("A", (0, 1)), ("B", (2, 3))):
        banks.append((strip, STATE_MASTER, f"*u_state_bank{west_bank}*", x, state_y, "MY"))
        banks.append((strip, STATE_MASTER, f"*u_state_bank{east_bank}*", x + state_width + STRIP, state_y, "R0"))
        x += 2 * state_width + STRIP
    for level, (west_bank, east_bank) in enumerate(((0, 2), (1, 3))):
        y = top - (2 - level) * param_height - (1 - level) * PARAM_GAP
        banks.append(("C", PARAM_MASTER, f"*u_param_bank{west_bank}*", x, y, "MY"))
        banks.append(("C", PARAM_MASTER, f"*u_param_bank{east_bank}*", x + param_width + STRIP, y, "R0"))

    west, clock, east = pin_groups(block)
    groups, pitch = pin_positions(west, clock, east, width)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = [
        f"standard cells {standard:.0f} um2 ({len(list(block.getInsts())) - 8} instances), "
        f"scan flops add {scan_growth:.0f} um2 ({flops} flops)",
        f"macros {macro_area:.0f} um2, taps about {taps:.0f} um2, placement growth {PLACEMENT_GROWTH}",
        f"die {width:.3f} x {height:.2f} um, core {core_width:.3f} x {core_height:.2f} um, "
        f"expected utilisation {100 * utilisation:.1f}%",
        f"macro row {row_width:.2f} um wide, pipeline band {state_y - CORE_MARGIN:.2f} um deep, pin pitch {pitch:.3f} um",
    ]

    mk = ["# Generated by flow/scripts/lane_floorplan.py from the synthesised lane; do not edit"]
    mk += [f"# {line}" for line in summary]
    mk += [
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}",
        f"export CORE_AREA = {CORE_MARGIN:.3f} {CORE_MARGIN:.3f} {width - CORE_MARGIN:.3f} {height - CORE_MARGIN:.3f}",
    ]

    tcl = ["# Generated by flow/scripts/lane_floorplan.py from the synthesised lane; do not edit", ""]
    tcl += [
        "proc place_bank {master pattern x y orientation} {",
        "    set found {}",
        "    foreach inst [[ord::get_db_block] getInsts] {",
        "        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {",
        "            lappend found [$inst getName]",
        "        }",
        "    }",
        "    if {[llength $found] != 1} {",
        '        error "lane floorplan: [llength $found] instances of $master match $pattern"',
        "    }",
        "    place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orientation -exact",
        "}",
        "",
        "# Bank macros",
    ]
    strip = None
    for name, master, pattern, bank_x, bank_y, orientation in banks:
        if name != strip:
            tcl.append(f"# strip {name}")
            strip = name
        tcl.append(f"place_bank {master} {pattern} {bank_x:.3f} {bank_y:.3f} {orientation}")
    tcl += ["", "# Pins on the spine-facing edge"]
    for label, members in groups:
        tcl.append(f"# {label}")
        for name, pin_x in members:
            tcl.append(
                f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{pin_x:.3f} 0}} "
                f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary"
            )

    write_if_changed(out / "lane_floorplan.mk", "\n".join(mk) + "\n")
    write_if_changed(out / "lane_floorplan.tcl", "\n".join(tcl) + "\n")
    print("\n".join(summary))


def write_if_changed(path, text):
    # An unchanged file keeps its time stamp, so make reruns no stage for it.
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Placed floorplan against the plan's targets, run under openroad -python."""

import argparse
import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

UTILISATION = 52.0
UTILISATION_TOLERANCE = 3.0
CHANNEL_LIMIT = 12.0
STRIP = 14.0
SCAN_CHAINS = 16
SCAN_BALANCE = 0.10
ROUTING = {"pcu_lane": ("M2", "M6"), "pcu_top": ("M2", "M7")}
SUPPLY_LAYERS = {"pcu_lane": {"M6"}, "pcu_top": {"M8", "M9"}}
TOLERANCE = 0.01

LANE_PIN_GROUPS = [
    ("stream", r"stream_\w+(\[\d+\])?"),
    ("configuration", r"cfg_\w+(\[\d+\])?"),
    ("clock", r"clk|rst_n|clk_en"),
    ("records", r"rec_\w+(\[\d+\])?"),
    ("MBIST", r"mbist_\w+(\[\d+\])?"),
    ("scan", r"scan_\w+(\[\d+\])?"),
]

# (master, bank, west side of its strip, strip, level below the core top)
LANE_BANKS = [
    ("fakeram_256x128", "u_state_bank0", True, "A", 0),
    ("fakeram_256x128", "u_state_bank1", False, "A", 0),
    ("fakeram_256x128", "u_state_bank2", True, "B", 0),
    ("fakeram_256x128", "u_state_bank3", False, "B", 0),
    ("fakeram_256x64", "u_param_bank1", True, "C", 0),
    ("fakeram_256x64", "u_param_bank3", False, "C", 0),
    ("fakeram_256x64", "u_param_bank0", True, "C", 1),
    ("fakeram_256x64", "u_param_bank2", False, "C", 1),
]

# Stacked parameter banks stand this far apart (M4 spacing at their pins).
PARAM_GAP = 0.48

PENDING = Path(__file__).resolve().parent.parent / "signoff" / "pending"


def pending_rows(level):
    """Open items of this script in signoff/pending, keyed check_floorplan/LEVEL/ITEM."""
    rows = {}
    prefix = f"check_floorplan/{level}/"
    for line in PENDING.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and fields[0].startswith(prefix):
            rows[fields[0][len(prefix):]] = fields[1] if len(fields) > 1 else ""
    return rows


class Report:
    def __init__(self, pending):
        self.failed = []
        self.pending = pending
        self.seen = set()

    def item(self, name, ok, detail):
        key = name.replace(" ", "_")
        self.seen.add(key)
        if not ok and key in self.pending:
            print(f"OPEN {name}: {detail} [open: {self.pending[key]}]")
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)
        elif key in self.pending:
            print(f"FAIL {name}: passes, so its row in signoff/pending must go")
            self.failed.append(name)

    def note(self, name, detail):
        print(f"N/A  {name}: {detail}")


def flow_settings(config, level, work_home):
    names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
             "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "DIE_AREA", "CORE_AREA"]
    command = ["make", "--no-print-directory", "-C", os.environ["FLOW_HOME"], f"DESIGN_CONFIG={Path(config).resolve()}",
               f"WORK_HOME={work_home or ROOT / 'build' / level}", f"PCU_ROOT={ROOT}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    missing = [name for name in names if name not in settings]
    if missing:
        raise RuntimeError(f"flow settings without {' '.join(missing)}")
    return settings


def load(args, settings):
    source = args.odb or args.def_file
    if not Path(source).is_file():
        raise RuntimeError(f"no file {source}")
    db = odb.dbDatabase.create()
    if args.odb:
        if odb.read_db(db, args.odb) is None:
            raise RuntimeError(f"cannot read {args.odb}")
    else:
        lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
        for lef in lefs:
            odb.read_lef(db, lef)
        if odb.read_def(db.getTech(), args.def_file) is None:
            raise RuntimeError(f"cannot read {args.def_file}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("no design in the input")
    return db, chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return tuple(microns(block, value) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def close(a, b):
    return abs(a - b) <= TOLERANCE


def layer_number(name):
    return int(name[1:])


def planned_core(settings):
    return tuple(float(value) for value in settings["CORE_AREA"].split())


def check_utilisation(report, block, settings):
    core = planned_core(settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    rows = box(block, block.getCoreArea())
    if not all(close(a, b) for a, b in zip(rows, core)):
        report.item("utilisation", False, f"rows span {rows}, the flow's core is {core}")
        return
    cells = 0.0
    for inst in block.getInsts():
        if inst.getMaster().isFiller():
            continue
        bbox = box(block, inst.getBBox())
        cells += (bbox[2] - bbox[0]) * (bbox[3] - bbox[1])
    utilisation = 100 * cells / core_area
    ok = abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE
    report.item("utilisation", ok, f"{utilisation:.1f}% (standard cells, taps and macros over the core), "
                f"target {UTILISATION:.0f} +- {UTILISATION_TOLERANCE:.0f}")


def macro_boxes(block):
    return {inst.getName(): (inst, box(block, inst.getBBox())) for inst in block.getInsts()
            if inst.getMaster().isBlock()}


def check_keepouts(report, block, halo_x, halo_y):
    macros = [bbox for _, bbox in macro_boxes(block).values()]
    offenders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x0, y0, x1, y1 = box(block, inst.getBBox())
        for mx0, my0, mx1, my1 in macros:
            if x0 < mx1 + halo_x - TOLERANCE and x1 > mx0 - halo_x + TOLERANCE and \
               y0 < my1 + halo_y - TOLERANCE and y1 > my0 - halo_y + TOLERANCE:
                offenders.append(inst.getName())
                break
    report.item("keep-outs", not offenders,
                f"{len(offenders)} cells within {halo_x} x {halo_y} um of a macro" +
                (f", e.g. {offenders[0]}" if offenders else ""))


def pin_boxes(block):
    pins = {}
    for bterm in block.getBTerms():
        shapes = [(bpin_box.getTechLayer().getName(), box(block, bpin_box))
                  for bpin in bterm.getBPins() for bpin_box in bpin.getBoxes()]
        pins[bterm.getName()] = (bterm, shapes)
    return pins


def check_lane(report, block, settings):
    die = box(block, block.getDieArea())
    core = planned_core(settings)
    macros = macro_boxes(block)

    # Bank macros
    problems = []
    found = {}
    row_top = max((bbox[3] for _, bbox in macros.values()), default=0.0)
    if macros and not close(row_top, core[3]):
        problems.append(f"macro row ends at {row_top:.3f}, the core at {core[3]:.3f}")
    for master, bank, west, strip, level in LANE_BANKS:
        matches = [name for name, (inst, _) in macros.items()
                   if inst.getMaster().getName() == master and re.search(rf"\b{bank}\b", name)]
        if len(matches) != 1:
            problems.append(f"{bank}: {len(matches)} {master} instances")
            continue
        inst, bbox = macros[matches[0]]
        found[bank] = bbox
        height = bbox[3] - bbox[1]
        planned_top = row_top - level * (height + PARAM_GAP)
        if not close(bbox[3], planned_top):
            problems.append(f"{bank} top at {bbox[3]:.3f}, out of the row at {planned_top:.3f}")
        orientation = inst.getOrient()
        if orientation != ("MY" if west else "R0"):
            problems.append(f"{bank} placed {orientation}, planned {'MY' if west else 'R0'}")
        clock_pin = inst.findITerm("clk").getBBox()
        pin_x = microns(block, (clock_pin.xMin() + clock_pin.xMax()) // 2)
        facing = bbox[2] if west else bbox[0]
        if abs(pin_x - facing) > 0.1:
            problems.append(f"{bank} pins at x {pin_x:.3f}, not on its strip {strip} edge")
    pairs = [("u_state_bank0", "u_state_bank1"), ("u_state_bank2", "u_state_bank3"),
             ("u_param_bank0", "u_param_bank2"), ("u_param_bank1", "u_param_bank3")]
    for west, east in pairs:
        if west in found and east in found:
            gap = found[east][0] - found[west][2]
            if not close(gap, STRIP):
                problems.append(f"strip between {west} and {east} is {gap:.3f} um, planned {STRIP}")
    order = ["u_state_bank0", "u_state_bank1", "u_state_bank2", "u_state_bank3", "u_param_bank0", "u_param_bank2"]
    if all(bank in found for bank in order):
        positions = [found[bank][0] for bank in order]
        if positions != sorted(positions):
            problems.append("banks not in the order A, B, C from west to east")
    extra = len(macros) - len(found)
    if extra:
        problems.append(f"{extra} other macros")
    report.item("macros", not problems, "; ".join(problems) or
                "eight banks in one row at the core's top edge, pairs facing across 14-um strips A, B and C")

    check_keepouts(report, block, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))

    # Pins
    pins = pin_boxes(block)
    problems = []
    spans = []
    for label, pattern in LANE_PIN_GROUPS:
        xs = []
        for name, (bterm, shapes) in pins.items():
            if bterm.getSigType() != "SIGNAL" or not re.fullmatch(pattern, name):
                continue
            if not shapes:
                problems.append(f"{name} unplaced")
                continue
            layer, (x0, y0, x1, y1) = shapes[0]
            if not close(y0, die[1]):
                problems.append(f"{name} not on the spine-facing (bottom) edge")
            xs.append((x0 + x1) / 2)
        if xs:
            spans.append((label, min(xs), max(xs)))
        else:
            problems.append(f"no {label} pins")
    grouped = [name for name, (bterm, _) in pins.items() if bterm.getSigType() == "SIGNAL"
               and not any(re.fullmatch(pattern, name) for _, pattern in LANE_PIN_GROUPS)]
    problems += [f"{name} in no interface group" for name in grouped]
    for (label, _, end), (next_label, start, _) in zip(spans, spans[1:]):
        if end >= start:
            problems.append(f"{label} pins overlap {next_label} pins")
    report.item("pins", not problems, "; ".join(problems[:5]) or
                "all signal pins on the bottom edge, grouped " + ", ".join(label for label, _, _ in spans))
    check_layers(report, block, settings, "pcu_lane", pins)


def check_top(report, block, settings):
    die = box(block, block.getDieArea())
    macros = macro_boxes(block)
    lanes = {}
    for name, (inst, bbox) in macros.items():
        match = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
        if inst.getMaster().getName() == "pcu_lane" and match:
            lanes[int(match.group(1))] = (inst, bbox)
    report.note("utilisation", "a lane figure, judged on pcu_lane's own placed database")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    report.item("outline", close(width, 2 * height), f"die {width:.3f} x {height:.3f} um, planned 2:1")

    # Lanes
    problems = []
    count = len(lanes)
    if count not in (6, 8) or sorted(lanes) != list(range(count)):
        problems.append(f"lanes {sorted(lanes)}")
    columns = count // 2
    for index, (inst, bbox) in sorted(lanes.items()):
        north = index < columns
        if inst.getOrient() != ("R0" if north else "MX"):
            problems.append(f"lane {index} placed {inst.getOrient()}, planned {'R0' if north else 'MX'}")
    if not problems:
        north_row = [lanes[index][1] for index in range(columns)]
        south_row = [lanes[index][1] for index in range(columns, count)]
        for row, label in ((north_row, "north"), (south_row, "south")):
            if any(not close(bbox[1], row[0][1]) for bbox in row):
                problems.append(f"{label} row not level")
            if [bbox[0] for bbox in row] != sorted(bbox[0] for bbox in row):
                problems.append(f"{label} row out of order")
        if min(bbox[1] for bbox in north_row) < max(bbox[3] for bbox in south_row):
            problems.append(f"lanes 0 to {columns - 1} not north of lanes {columns} to {count - 1}")
    report.item("macros", not problems, "; ".join(problems) or
                f"lanes 0 to {columns - 1} north R0, {columns} to {count - 1} south MX, in column order")

    # Channels and spine
    widths = []
    if not problems:
        for row in (range(columns), range(columns, count)):
            boxes = sorted((lanes[index][1] for index in row), key=lambda bbox: bbox[0])
            widths += [("channel", right[0] - left[2]) for left, right in zip(boxes, boxes[1:])]
        widths.append(("spine", min(lanes[index][1][1] for index in range(columns)) -
                       max(lanes[index][1][3] for index in range(columns, count))))
    wide = [f"{label} {width:.3f} um" for label, width in widths if width > CHANNEL_LIMIT + TOLERANCE]
    report.item("channels", bool(widths) and not wide,
                "; ".join(wide) or (f"widest {max(width for _, width in widths):.3f} um, limit {CHANNEL_LIMIT}"
                                     if widths else "no lanes to measure"))

    check_keepouts(report, block, float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))

    # Pins
    pins = pin_boxes(block)
    problems = []
    centre = (die[0] + die[2]) / 2
    central_channel = (centre - CHANNEL_LIMIT / 2, centre + CHANNEL_LIMIT / 2)
    spine = None
    if widths:
        spine = (max(lanes[index][1][3] for index in range(columns, count)),
                 min(lanes[index][1][1] for index in range(columns)))
    if not columns:
        problems.append("no lanes to hold the pins against")
    for name, (bterm, shapes) in pins.items():
        if not columns:
            break
        if bterm.getSigType() != "SIGNAL":
            continue
        if not shapes:
            problems.append(f"{name} unplaced")
            continue
        _, (x0, y0, x1, y1) = shapes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        sensor = re.fullmatch(r"sensor_data\[(\d+)\]", name)
        if sensor:
            lane = int(sensor.group(1)) // 24
            column = lanes[lane % columns][1] if lane % columns in lanes else None
            if not close(y1, die[3]) or column is None or not column[0] <= x <= column[2]:
                problems.append(f"{name} not on the north edge above lane {lane}'s column")
        elif name in ("clk", "rst_n", "sensor_frame_start"):
            if not close(y1, die[3]) or not central_channel[0] <= x <= central_channel[1]:
                problems.append(f"{name} not at the north edge centre")
        elif name.startswith("rec_"):
            if not close(y0, die[1]) or not central_channel[0] <= x <= central_channel[1]:
                problems.append(f"{name} not at the south edge centre")
        elif name.startswith("ta_") or name.startswith("scan_"):
            if not close(x0, die[0]) or spine is None or not spine[0] <= y <= spine[1]:
                problems.append(f"{name} not on the west edge at the spine")
        else:
            problems.append(f"{name} has no planned edge")
    report.item("pins", not problems, "; ".join(problems[:5]) +
                (f" and {len(problems) - 5} more" if len(problems) > 5 else "") or
                "sensor stream north above its lanes, clk and rst_n north centre, records south centre, "
                "test access and scan west at the spine")
    check_layers(report, block, settings, "pcu_top", pins)


def check_layers(report, block, settings, level, pins):
    low, high = ROUTING[level]
    problems = []
    if (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) != (low, high):
        problems.append(f"flow routes {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
                        f"planned {low} to {high}")
    for name, (bterm, shapes) in pins.items():
        for layer, _ in shapes:
            if bterm.getSigType() == "SIGNAL" and layer_number(layer) > layer_number(high):
                problems.append(f"signal pin {name} on {layer}")
    supply = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    supply.add(shape.getTechLayer().getName())
    for layer in SUPPLY_LAYERS[level] - supply:
        problems.append(f"no supply straps on {layer}")
    wired = [net.getName() for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]
    detail = f"signals {low} to {high}, supply on {', '.join(sorted(SUPPLY_LAYERS[level]))}"
    if wired:
        for net in block.getNets():
            wire = net.getWire()
            if wire is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > layer_number(high):
                    problems.append(f"net {net.getName()} routed on {layer.getName()}")
                    break
    else:
        detail += "; no signal wiring yet"
    report.item("routing layers", not problems, "; ".join(problems[:5]) or detail)


SCAN_FLOP = re.compile(r"SDF[HL]x\d")
LOCKUP = re.compile(r"DLLx\d")
BUFFER = re.compile(r"(BUF|HB)\w*x\d")
INVERTER = re.compile(r"INVx\d")
CLOCK_GATE = re.compile(r"ICGx\d")
SYNCHRONISER_FIRST = re.compile(r"(^|[./])u_(reset_)?sync\w*[./]stage1\b")
LOCKUP_REACH = 10.0
HOP_LIMIT = 64


def scan_successors(net):
    """Scan inputs, lane scan_in pins, lockup latches and ports that net reaches through buffers."""
    found = []
    frontier = [net]
    seen = set()
    for _ in range(HOP_LIMIT):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
                    found.append(("port", bterm))
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if SCAN_FLOP.match(master.getName()):
                    if pin == "SI":
                        found.append(("flop", inst))
                elif master.isBlock():
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        found.append(("lane", iterm))
                elif LOCKUP.match(master.getName()):
                    if pin == "D":
                        found.append(("lockup", inst))
                elif BUFFER.match(master.getName()) or INVERTER.match(master.getName()):
                    following += [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
        if not following:
            return found
        frontier = following
    return found + [("deep", None)]


def scan_drivers(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    drivers += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return drivers


def trace_scan_chain(block, chain):
    """Walk chain from scan_in[chain]. Returns its elements and the problems met."""
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None:
        return [], [f"chain {chain} has no scan_in or scan_out port"]
    elements = []
    net = scan_in.getNet()
    label = f"scan_in[{chain}]"
    visited = set()
    while True:
        if net is None:
            return elements, [f"chain {chain} breaks after {label}: output unconnected"]
        drivers = scan_drivers(net)
        if len(drivers) != 1:
            return elements, [f"chain {chain}: net after {label} has {len(drivers)} drivers"]
        successors = scan_successors(net)
        if not successors:
            return elements, [f"chain {chain} breaks after {label}"]
        if len(successors) > 1:
            names = ", ".join(kind if item is None else item.getName() for kind, item in successors[:3])
            return elements, [f"chain {chain} forks after {label} into {len(successors)} ({names})"]
        kind, item = successors[0]
        if kind == "deep":
            return elements, [f"chain {chain}: more than {HOP_LIMIT} buffers after {label}"]
        if kind == "port":
            if item.getName() != scan_out.getName():
                return elements, [f"chain {chain} ends at {item.getName()}, not at scan_out[{chain}]"]
            return elements, []
        if kind == "lane":
            lane = item.getInst()
            pin = item.getMTerm().getName()
            if pin != f"scan_in[{chain}]":
                return elements, [f"chain {chain} enters {lane.getName()} at {pin}"]
            key = ("lane", lane.getId())
            label = f"{lane.getName()}/scan_out[{chain}]"
            output = lane.findITerm(f"scan_out[{chain}]")
            net = output.getNet() if output is not None else None
        else:
            inst = item
            key = (kind, inst.getId())
            label = inst.getName()
            output = inst.findITerm("QN" if kind == "flop" else "Q")
            net = output.getNet()
        if key in visited:
            return elements, [f"chain {chain} loops at {label}"]
        visited.add(key)
        elements.append((kind, item.getInst() if kind == "lane" else item))


def scan_enable_nets(block):
    """Nets that scan_en reaches through buffers, without inversion."""
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        return set()
    nets = set()
    frontier = [port.getNet()]
    while frontier:
        following = []
        for net in frontier:
            if net.getId() in nets:
                continue
            nets.add(net.getId())
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not iterm.isOutputSignal() and BUFFER.match(inst.getMaster().getName()):
                    following += [term.getNet() for term in inst.getITerms()
                                  if term.isOutputSignal() and term.getNet() is not None]
        frontier = following
    return nets


def lane_order(block):
    """Lanes as they stand along the spine: north row west to east, south row east to west."""
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    north, south = [], []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName() == "pcu_lane":
            bbox = inst.getBBox()
            (north if (bbox.yMin() + bbox.yMax()) / 2 > middle else south).append((bbox.xMin(), inst))
    return [inst for _, inst in sorted(north, key=lambda e: e[0])] + \
           [inst for _, inst in sorted(south, key=lambda e: -e[0])]


def lane_index(inst):
    match = re.search(r"g_lane\\?\[(\d+)\\?\]", inst.getName())
    return match.group(1) if match else inst.getName()


def check_scan(report, block, level):
    problems = []
    lengths = []
    on_chains = {}
    lanes = lane_order(block) if level == "pcu_top" else []
    for chain in range(SCAN_CHAINS):
        elements, broken = trace_scan_chain(block, chain)
        problems += broken
        flops = [item for kind, item in elements if kind == "flop"]
        for flop in flops:
            on_chains[flop.getId()] = on_chains.get(flop.getId(), 0) + 1
        if broken:
            continue
        lengths.append(len(flops))
        kinds = [kind for kind, _ in elements]

        # Segment ends
        # A segment ends where the chain leaves the level's own flops.
        for position, (kind, item) in enumerate(elements):
            following = kinds[position + 1] if position + 1 < len(kinds) else "port"
            if kind == "flop" and following != "flop" and SYNCHRONISER_FIRST.search(item.getName()):
                problems.append(f"chain {chain} ends a segment on synchroniser stage {item.getName()}")

        if level == "pcu_lane":
            latches = [position for position, kind in enumerate(kinds) if kind == "lockup"]
            if latches != [len(kinds) - 1]:
                problems.append(f"chain {chain} has lockup latches at {latches or 'no place'}, "
                                f"expected one before scan_out[{chain}]")
            elif flops:
                latch = elements[-1][1]
                clock = latch.findITerm("CLK").getNet()
                if clock is None:
                    problems.append(f"chain {chain}: lockup latch {latch.getName()} has no clock")
                pin = block.findBTerm(f"scan_out[{chain}]").getBBox()
                box = latch.getBBox()
                distance = microns(block, abs((box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) / 2) +
                                   abs((box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) / 2))
                if distance > LOCKUP_REACH:
                    problems.append(f"chain {chain}: lockup latch {distance:.1f} um from scan_out[{chain}], "
                                    f"limit {LOCKUP_REACH}")
        else:
            if "lockup" in kinds:
                problems.append(f"chain {chain} has a lockup latch in the top")
            visited = [item for kind, item in elements if kind == "lane"]
            if [inst.getId() for inst in visited] != [inst.getId() for inst in lanes]:
                problems.append(f"chain {chain} runs through lanes {[inst.getName() for inst in visited]}, "
                                f"expected {[inst.getName() for inst in lanes]}")
            elif lanes and kinds[-1] != "lane":
                problems.append(f"chain {chain} leaves the last lane for the top's flops")
            elif flops and "lane" in kinds[kinds.index("flop"):len(kinds) - kinds[::-1].index("flop")]:
                problems.append(f"chain {chain} splits its top flops among the lanes")

    # Coverage
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    missing = [inst.getName() for inst in flops if inst.getId() not in on_chains]
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} scan flops on no chain, e.g. {missing[0]}")
    twice = [flop for flop, count in on_chains.items() if count > 1]
    if twice:
        problems.append(f"{len(twice)} scan flops on more than one chain")

    # Scan enable
    enable = scan_enable_nets(block)
    gates = [inst for inst in block.getInsts() if CLOCK_GATE.match(inst.getMaster().getName())]
    pins = [(inst, inst.findITerm("SE")) for inst in gates + flops]
    pins += [(inst, inst.findITerm("scan_en")) for inst in lanes]
    off = [inst.getName() for inst, pin in pins if pin is None or pin.getNet() is None or pin.getNet().getId() not in enable]
    if off:
        problems.append(f"{len(off)} test or scan enables not on scan_en, e.g. {off[0]}")

    if len(lengths) > 1 and max(lengths) > (1 + SCAN_BALANCE) * min(lengths):
        problems.append(f"lengths {min(lengths)} to {max(lengths)} differ by more than {100 * SCAN_BALANCE:.0f}%")
    if problems:
        report.item("scan chains", False, "; ".join(problems[:12]) +
                    (f" and {len(problems) - 12} more" if len(problems) > 12 else ""))
        return
    where = "" if level == "pcu_lane" else f" in one run among lanes {', '.join(lane_index(inst) for inst in lanes)}"
    ending = "through a lockup latch at its pin" if level == "pcu_lane" else "from the last lane"
    report.item("scan chains", True,
                f"{SCAN_CHAINS} chains of {min(lengths)} to {max(lengths)} flops{where}, each from scan_in[i] "
                f"to scan_out[i] {ending}; {len(flops)} scan flops all on chains; {len(gates)} clock gates, "
                f"every scan flop{' and lane' if lanes else ''} on scan_en")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(ROUTING))
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--config", required=True, help="the level's flow/*/config.mk")
    parser.add_argument("--work-home", help="the run's WORK_HOME, if not build/LEVEL")
    args = parser.parse_args()

    report = Report(pending_rows(args.level))
    settings = flow_settings(args.config, args.level, args.work_home)
    _, block = load(args, settings)
    if block.getName() != args.level:
        raise RuntimeError(f"the input holds {block.getName()}, not {args.level}")

    if args.level == "pcu_lane":
        check_utilisation(report, block, settings)
        check_lane(report, block, settings)
    else:
        check_top(report, block, settings)
    check_scan(report, block, args.level)

    for key in sorted(set(report.pending) - report.seen):
        print(f"FAIL {key}: its row in signoff/pending names no item of this check")
        report.failed.append(key)

    if report.failed:
        print(f"FLOORPLAN CHECK FAIL: {', '.join(report.failed)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        traceback.print_exc()
        print(f"FLOORPLAN CHECK FAIL: {type(error).__name__}: {error}")
        sys.exit(2)

#!/usr/bin/env python3
"""Wire edits on the routed top from a list of paths out and in, run under openroad -python"""

import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

PATH = re.compile(
    r"^(?P<layer>\w+)"
    r"(?P<points>(?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)"
    r"(?:\s+(?P<via>(?!RECT\b)\w+))?"
    r"(?:\s+RECT\s+\(\s*(?P<rect>-?\d+\s+-?\d+\s+-?\d+\s+-?\d+)\s*\))?\s*$"
)


def fail(message):
    print(f"wire_eco: {message}", file=sys.stderr)
    sys.exit(1)


def parse_path(text):
    match = PATH.match(text.strip())
    if not match:
        fail(f"cannot read path '{text}'")
    points = tuple(
        (int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match["points"])
    )
    rect = tuple(int(v) for v in match["rect"].split()) if match["rect"] else None
    return (match["layer"], points, match["via"], rect)


def show(path):
    layer, points, via, rect = path
    text = layer + "".join(f" ( {x} {y} )" for x, y in points)
    if via:
        text += f" {via}"
    if rect:
        text += " RECT ( {} {} {} {} )".format(*rect)
    return text


def decode(net):
    wire = net.getWire()
    if wire is None:
        fail(f"{net.getName()} has no wire")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    current = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            if decoder.getWireType() != "ROUTED":
                fail(f"{net.getName()}: wire type {decoder.getWireType()} is not handled")
            current = [decoder.getLayer().getName(), [], None, None]
            paths.append(current)
        elif op == odb.dbWireDecoder.POINT and current is not None:
            current[1].append(tuple(decoder.getPoint()))
        elif op == odb.dbWireDecoder.TECH_VIA and current is not None:
            current[2] = decoder.getTechVia().getName()
        elif op == odb.dbWireDecoder.RECT and current is not None:
            # The decoder's getRect returns through references, which the
            # Python binding cannot; a patch is its opcode (14) and three
            # operands (11), each holding one offset.
            index = decoder.getJunctionId()
            if wire.getOpcode(index) != 14 or any(wire.getOpcode(index + k) != 11 for k in (1, 2, 3)):
                fail(f"{net.getName()}: unexpected patch encoding at {index}")
            current[3] = tuple(wire.getData(index + k) for k in range(4))
        else:
            fail(f"{net.getName()}: wire operation {op} is not handled")
    return [(layer, tuple(points), via, rect) for layer, points, via, rect in paths]


def encode(net, paths, tech):
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for layer, points, via, rect in paths:
        tech_layer = tech.findLayer(layer)
        if tech_layer is None:
            fail(f"{net.getName()}: no layer {layer}")
        encoder.newPath(tech_layer, "ROUTED")
        for x, y in points:
            encoder.addPoint(x, y)
        if via:
            tech_via = tech.findVia(via)
            if tech_via is None:
                fail(f"{net.getName()}: no via {via}")
            encoder.addTechVia(tech_via)
        if rect:
            encoder.addRect(*rect)
    encoder.end()


def markers(design, block, box, name, report):
    design.evalTclString(
        "drt::check_drc -box {{{} {} {} {}}} -output_file {} -marker_name {}".format(*box, report, name)
    )
    category = block.findMarkerCategory(name)
    if category is None:
        fail(f"the rule check wrote no marker category {name}")
    return category.getMarkerCount()


def routed_nets(block):
    return sum(1 for net in block.getNets() if net.getWire() is not None)


def main():
    results = os.environ["RESULTS_DIR"]
    reports = os.environ.get("REPORTS_DIR", results)
    # Edits come from a TOML list, in DEF notation
    with open(os.environ["PCU_WIRE_ECO"], "rb") as file:
        edits = tomllib.load(file).get("edit", [])
    if not edits:
        print("wire_eco: no edits listed, 6_1_fill.odb left as it is")
        return

    tech = Tech()
    design = Design(tech)
    odb_file = os.path.join(results, "6_1_fill.odb")
    design.readDb(odb_file)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    db_tech = block.getDataBase().getTech()
    design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
    nets_before = routed_nets(block)

    for number, edit in enumerate(edits):
        name = edit["net"]
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        paths = decode(net)
        remove = [parse_path(text) for text in edit["remove"]]
        add = [parse_path(text) for text in edit["add"]]
        # A path that is not in the wire exactly once means that the routed
        # top is not the one the edit was drawn for, so we stop.
        for path in remove:
            count = paths.count(path)
            if count != 1:
                fail(f"{name}: '{show(path)}' is in its wire {count} times, not once")
            paths.remove(path)
        paths.extend(add)
        encode(net, paths, db_tech)
        if decode(net) != paths:
            fail(f"{name}: the rewritten wire does not read back as written")

        print(f"wire_eco: {name}: {len(remove)} paths out, {len(add)} in")

    # The router reads the database once, at its first check, so every
    # edit is made before any box is checked.
    for number, edit in enumerate(edits):
        box = [round(value * dbu) for value in edit["box"]]
        found = markers(design, block, box, f"wire_eco_{number}",
                        os.path.join(reports, f"wire_eco_{number}.rpt"))
        print(f"wire_eco: {edit['net']}: {found} markers in its box after the edit")
        if found:
            fail(f"{edit['net']}: the router's rule check finds {found} markers in its box after the edit")

    # The markers are the check's, not the design's: none stays in the database.
    for category in list(block.getMarkerCategories()):
        if category.getName().startswith("wire_eco_"):
            odb.dbMarkerCategory.destroy(category)
    if routed_nets(block) != nets_before:
        fail(f"routed nets went from {nets_before} to {routed_nets(block)}")
    design.writeDb(odb_file)
    print(f"wire_eco: {len(edits)} edits made, {nets_before} routed nets kept, {odb_file} written")


main()

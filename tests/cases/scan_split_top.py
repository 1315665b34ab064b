#!/usr/bin/env python3
"""Writes a placed top whose chain 3 takes one top flop before its first lane.

openroad -python -exit tests/cases/scan_split_top.py IN.odb OUT.odb

The floorplan check must then fail with "chain 3 splits its top flops among
the lanes".
"""

import sys

import odb

CHAIN = 3


def scan_input(net):
    """The SI or lane scan_in pin that net reaches through buffers."""
    for _ in range(16):
        following = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or inst.getMaster().isBlock():
                return iterm
            if inst.getMaster().getName().startswith("BUF"):
                following = [term.getNet() for term in inst.getITerms() if term.isOutputSignal()][0]
        if following is None:
            break
        net = following
    raise SystemExit(f"scan_split_top: no scan input after {net.getName()}")


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()

    first_lane = scan_input(block.findBTerm(f"scan_in[{CHAIN}]").getNet())
    if not first_lane.getInst().getMaster().isBlock():
        raise SystemExit(f"scan_split_top: chain {CHAIN} starts in the top, pick another chain")
    lane = first_lane.getInst()
    first_flop = scan_input(lane.findITerm(f"scan_out[{CHAIN}]").getNet())
    if first_flop.getMTerm().getName() != "SI":
        raise SystemExit(f"scan_split_top: chain {CHAIN} has no top flop after {lane.getName()}")
    second_flop = scan_input(first_flop.getInst().findITerm("QN").getNet())

    # port -> first flop -> lane -> second flop
    port_net = first_lane.getNet()
    lane_net = first_flop.getNet()
    flop_net = second_flop.getNet()
    for iterm in (first_lane, first_flop, second_flop):
        iterm.disconnect()
    first_flop.connect(port_net)
    first_lane.connect(flop_net)
    second_flop.connect(lane_net)
    odb.write_db(block.getDataBase(), sys.argv[2])
    print(f"scan_split_top: chain {CHAIN} now takes {first_flop.getInst().getName()} before {lane.getName()}")


if __name__ == "__main__":
    main()

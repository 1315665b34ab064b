#!/usr/bin/env python3
"""SLVT share of the cells at each level, from a database or a netlist."""

# Counting. Every cell with a logic function counts once, whatever its job:
# gates, flops, latches, clock gates, tie cells, and the buffers and
# inverters that the clock tree and timing repair add. Taps, fillers and
# decaps (CORE WELLTAP and CORE SPACER in the kit's LEF) are left out,
# because they carry no signal, the flow picks their flavour by row rather
# than by slack, and the flow's final netlist omits them, so a database and
# its netlist give the same figure. Macros have no Vt and are left out.
# The whole design counts each lane copy of the top at the lane's figure.

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = "build/{level}/results/asap7/{level}/base/6_final.odb"
LIMIT = 25.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
PHYSICAL = ("CORE_WELLTAP", "CORE_SPACER")
MACROS = re.compile(r"fakeram_\w+|pcu_lane")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


class Unreadable(Exception):
    pass


def odb_masters(path):
    """Runs under openroad -python: one line per instance, its master and LEF class."""
    import odb

    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None:
        raise Unreadable(f"cannot read {path}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no design")
    block = chip.getBlock()
    print(f"DESIGN {block.getName()}")
    for inst in block.getInsts():
        master = inst.getMaster()
        print(f"CELL {master.getName()} {master.getType()}")


def read_odb(path, seconds):
    command = ["openroad", "-python", "-exit", "-no_init", __file__, "--dump", str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"openroad took over {seconds} s on {path}")
    if result.returncode != 0 or "DESIGN " not in result.stdout:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        raise Unreadable(f"openroad could not list {path} (exit {result.returncode}): {' | '.join(tail)}")
    design = None
    cells = []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DESIGN"] and len(words) == 2:
            design = words[1]
        elif words[:1] == ["CELL"]:
            if len(words) != 3:
                raise Unreadable(f"unreadable line from openroad: {line}")
            cells.append((words[1], words[2]))
    return design, cells


def read_netlist(path):
    """Instances of the netlist's last module, as (master, class)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise Unreadable(f"{path} holds no module")
    design, body = modules[-1]
    cells = []
    for statement in body.split(";")[1:]:
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        if len(words) < 2 or "(" not in statement:
            raise Unreadable(f"{path}: unreadable statement '{' '.join(words)[:80]}'")
        cells.append((words[0], "CORE"))
    return design, cells


def share(path, level, seconds):
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    design, cells = read_odb(path, seconds) if str(path).endswith(".odb") else read_netlist(path)
    if design != level:
        raise Unreadable(f"{path} holds {design}, not {level}")
    flavours = Counter()
    physical = Counter()
    macros = Counter()
    for master, kind in cells:
        if MACROS.fullmatch(master):
            macros[master] += 1
            continue
        match = KIT_CELL.fullmatch(master)
        if not match:
            raise Unreadable(f"{path}: {master} is neither a kit cell nor a known macro")
        if kind in PHYSICAL:
            physical[FLAVOURS[match.group(1)]] += 1
        elif kind.startswith("CORE"):
            flavours[FLAVOURS[match.group(1)]] += 1
        else:
            raise Unreadable(f"{path}: {master} has LEF class {kind}")
    if not flavours:
        raise Unreadable(f"{path} holds no logic cell")
    return flavours, physical, macros


def line(label, flavours):
    total = sum(flavours.values())
    parts = ", ".join(f"{name} {flavours[name]:,}" for name in ("LVT", "RVT", "SLVT"))
    return f"{label}: {100 * flavours['SLVT'] / total:.1f}% SLVT of {total:,} cells ({parts})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=RESULTS.format(level="pcu_lane"), help="lane database (.odb) or netlist (.v)")
    parser.add_argument("--top", default=RESULTS.format(level="pcu_top"), help="top database (.odb) or netlist (.v)")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed to read one database")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        odb_masters(args.dump)
        return 0

    failed = []
    try:
        lane, lane_physical, _ = share(ROOT / args.lane, "pcu_lane", args.timeout)
        top, top_physical, top_macros = share(ROOT / args.top, "pcu_top", args.timeout)
    except Unreadable as problem:
        print(f"FAIL slvt_share: {problem}")
        return 1
    copies = top_macros["pcu_lane"]
    if not copies:
        print("FAIL slvt_share: the top holds no pcu_lane instance")
        return 1

    whole = Counter(top)
    for name, count in lane.items():
        whole[name] += copies * count
    for label, flavours in (("pcu_lane", lane), ("pcu_top", top), (f"whole ({copies} lanes)", whole)):
        ok = 100 * flavours["SLVT"] / sum(flavours.values()) <= args.limit
        print(f"{'PASS' if ok else 'FAIL'} {line(label, flavours)}, limit {args.limit:g}%")
        if not ok:
            failed.append(label)
    for label, physical in (("pcu_lane", lane_physical), ("pcu_top", top_physical)):
        if physical:
            print(f"note {label}: {sum(physical.values()):,} taps, fillers and decaps not counted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

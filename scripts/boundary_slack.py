#!/usr/bin/env python3
"""Slack on each side of the lane boundary per port group and mode: setup at SS, hold at FF."""

import argparse
import os
import re
import sys
from pathlib import Path

from flat_timing import LANE_RESULTS, MODES, ROOT, TOP_RESULTS, Failed, last_lines, libraries, run

SIDES = ("lane", "top")
CHECKS = {"setup": "slow", "hold": "fast"}
SPEF = {"slow": "SS.spef", "fast": "FF.spef"}

# Groups that the constraints leave without a path
HELD = "scan_en is held at 0 by case analysis"
FALSE_SETUP = "a setup false path in the SDC, since the chains carry nothing outside shift"
EXCUSED = {
    ("scan_en", "func", "setup"): HELD,
    ("scan_en", "func", "hold"): HELD,
    ("scan_en", "mbist", "setup"): HELD,
    ("scan_en", "mbist", "hold"): HELD,
    ("scan_out", "func", "setup"): FALSE_SETUP,
    ("scan_out", "mbist", "setup"): FALSE_SETUP,
}

# scan_en is held at 1 in shift. The lane alone times its gates' SE pins
# from it, through the shift case moved to the flops, but the lane's views
# are written in func and carry no arc on it, so only flat timing sees the
# whole path.
VIEW_ONLY = "no arc in the lane's views, which are written in func; flat timing times the path"
TOP_EXCUSED = {
    ("scan_en", "shift", "setup"): VIEW_ONLY,
    ("scan_en", "shift", "hold"): VIEW_ONLY,
}


def excused(side, name, mode, check):
    reason = EXCUSED.get((name, mode, check))
    if reason is None and side == "top":
        reason = TOP_EXCUSED.get((name, mode, check))
    return reason


def lane_ports():
    """(name, direction) of every lane port but clk, in the order of the RTL."""
    source = (ROOT / "rtl/pcu_lane.sv").read_text()
    header = re.search(r"module pcu_lane\s*\((.*?)\);", source, re.S)
    if not header:
        raise Failed("no port list of pcu_lane in rtl/pcu_lane.sv")
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]+\])?\s*(\w+)", header.group(1), re.M)
    if not ports:
        raise Failed("no ports read from rtl/pcu_lane.sv")
    return [(name, "in" if direction == "input" else "out") for direction, name in ports if name != "clk"]


def session(side, mode, check, inputs, groups, args, folder):
    corner = CHECKS[check]
    stem = f"{side}_{mode}_{check}"
    results = folder / f"{stem}.results"
    results.unlink(missing_ok=True)
    libs = libraries(corner)
    if side == "top":
        libs += f" {inputs['lane_views'] / f'pcu_lane_{corner}.lib'}"
    env = dict(os.environ, SIGNOFF_MODE=mode, BOUNDARY_SIDE=side, BOUNDARY_CHECK=check, BOUNDARY_LIBS=libs,
               BOUNDARY_NETLIST=str(inputs[side]), BOUNDARY_SPEF=str(inputs[f"{side}_spef"] / SPEF[corner]),
               BOUNDARY_SDC=str(ROOT / f"flow/constraints/pcu_{side}.sdc"), BOUNDARY_RESULTS=str(results),
               BOUNDARY_GROUPS=" ".join(f"{name}:{direction}" for name, direction in groups))
    sdc = folder / f"{stem}.sdc"
    if side == "lane":
        env["BOUNDARY_WRITE_SDC"] = str(sdc)
    log = folder / f"{stem}.log"
    seconds = run(["nice", "-n", "10", "sta", "-no_init", "-threads", "2", "-exit",
                   str(ROOT / "scripts/boundary_slack.tcl")], env, log, args.timeout * 60)
    if not results.is_file():
        raise Failed(f"{log.name}: no results written; {last_lines(log)}")
    found = {"seconds": seconds, "groups": {}}
    for line in results.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "group" and len(words) >= 3:
            name, value = words[1], words[2]
            if value in ("missing", "none"):
                found["groups"][name] = {"slack": value}
                continue
            try:
                found["groups"][name] = {"slack": float(value), "start": words[4], "end": words[5]}
            except (ValueError, IndexError):
                raise Failed(f"{results.name}: unreadable line '{line}'")
        elif words[0] in ("lanes", "unannotated", "scan_flops", "reference", "done"):
            found[words[0]] = " ".join(words[1:])
        elif words[0] == "mean" and len(words) == 3:
            found.setdefault("means", []).append(f"{words[1]} {words[2]} ps")
        else:
            raise Failed(f"{results.name}: unreadable line '{line}'")
    if "done" not in found:
        raise Failed(f"{results.name} is incomplete; {last_lines(log)}")
    if found.get("unannotated", "").split()[:1] != ["0"]:
        raise Failed(f"{results.name}: drivers without parasitics: {found.get('unannotated')}")
    if side == "top" and found["lanes"] == "0":
        raise Failed(f"{results.name}: no lane instance")
    if mode == "shift" and found["scan_flops"] == "0":
        raise Failed(f"{results.name}: no scan flop held in shift")
    if side == "lane":
        found["budgets"] = budgets(sdc, groups)
    return found


def budgets(sdc, groups):
    """{group: (max, min)} port delays of the lane as its SDC set them, in ps."""
    found = {}
    for line in sdc.read_text().splitlines():
        match = re.match(r"set_(?:input|output)_delay (\S+) .*-(max|min) .*\[get_ports \{(\w+)(?:\[\d+\])?\}\]$", line)
        if match:
            value, side, name = float(match.group(1)), match.group(2), match.group(3)
            found.setdefault(name, {}).setdefault(side, set()).add(value)
    result = {}
    for name, _ in groups:
        if name not in found or set(found[name]) != {"max", "min"}:
            raise Failed(f"{sdc.name}: no max and min port delay on {name}")
        result[name] = tuple("/".join(f"{value:g}" for value in sorted(found[name][side])) for side in ("max", "min"))
    return result


def table(outcomes, groups, args):
    """The generated table for doc/budgets.rst, one block for modes with the same figures."""
    columns = [("lane", "setup"), ("lane", "hold"), ("top", "setup"), ("top", "hold")]
    heads = ["group", "dir", "budget max, min", "lane setup", "lane hold", "top setup", "top hold"]
    blocks = {}
    for mode in args.modes:
        limits = outcomes[("lane", mode, "setup")]["budgets"]
        rows = []
        for name, direction in groups:
            cells = [f"``{name}``", direction, ", ".join(limits[name])]
            for side, check in columns:
                value = outcomes[(side, mode, check)]["groups"][name]["slack"]
                if value == "none":
                    cells.append("--" if excused(side, name, mode, check) else "no path")
                elif isinstance(value, str):
                    cells.append(value)
                else:
                    cells.append(f"{value:.1f}")
            rows.append(tuple(cells))
        blocks.setdefault(tuple(rows), []).append(f"``{mode}``")

    lines = [f".. Generated by scripts/boundary_slack.py from the databases of run {args.run}; do not edit.", ""]
    for rows, modes in blocks.items():
        widths = [max(len(head), *(len(row[i]) for row in rows)) for i, head in enumerate(heads)]
        rule = "  ".join("=" * width for width in widths)
        lines += [f"{' and '.join(modes)}, run {args.run} (ps):", "", rule,
                  "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=f"{LANE_RESULTS}/6_final.v", help="lane final netlist")
    parser.add_argument("--lane-signoff", default="build/signoff/pcu_lane",
                        help="the lane's sign-off folder, whose parasitics/ holds SS.spef and FF.spef")
    parser.add_argument("--lane-views", default=LANE_RESULTS, help="folder of pcu_lane_slow.lib and pcu_lane_fast.lib")
    parser.add_argument("--top", default=f"{TOP_RESULTS}/6_final.v", help="top final netlist")
    parser.add_argument("--top-signoff", default="build/signoff/pcu_top")
    parser.add_argument("--sides", nargs="+", default=list(SIDES), choices=SIDES)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--checks", nargs="+", default=list(CHECKS), choices=list(CHECKS))
    parser.add_argument("--timeout", type=float, default=30, help="minutes allowed for each sta session")
    parser.add_argument("--out", default="build/checks/boundary_slack")
    parser.add_argument("--table", help="write the generated table here (every side, mode and check needed)")
    parser.add_argument("--run", help="the run that the databases come from, named in the table")
    args = parser.parse_args()

    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    try:
        if args.table and not args.run:
            raise Failed("--table needs --run to name the run")
        if args.table and (set(args.sides) != set(SIDES) or set(args.checks) != set(CHECKS)):
            raise Failed("--table needs both sides and both checks")
        groups = lane_ports()
        inputs = {"lane": ROOT / args.lane, "lane_spef": ROOT / args.lane_signoff / "parasitics",
                  "top": ROOT / args.top, "top_spef": ROOT / args.top_signoff / "parasitics",
                  "lane_views": ROOT / args.lane_views}
        needed = []
        for side in args.sides:
            needed.append(inputs[side])
            needed += [inputs[f"{side}_spef"] / SPEF[CHECKS[check]] for check in args.checks]
            if side == "top":
                needed += [inputs["lane_views"] / f"pcu_lane_{CHECKS[check]}.lib" for check in args.checks]
        missing = [str(path) for path in needed if not path.is_file()]
        if missing:
            raise Failed(f"missing {' '.join(missing)}")
    except Failed as problem:
        print(f"FAIL boundary_slack: {problem}")
        return 1

    outcomes = {}
    failed = []
    for side in args.sides:
        for mode in args.modes:
            for check in args.checks:
                key = (side, mode, check)
                try:
                    outcomes[key] = session(side, mode, check, inputs, groups, args, folder)
                except Failed as problem:
                    failed.append(f"{side} {mode} {check}: {problem}")
                    print(f"FAIL boundary_slack {side} {mode} {check}: {problem}", flush=True)
                    continue
                outcome = outcomes[key]
                print(f"{side} {mode} {check}: {outcome['seconds'] / 60:.1f} min, mean clock arrival "
                      f"{', '.join(outcome.get('means', []))}, reference {outcome.get('reference', '')}", flush=True)

    print(f"\n{'side':5} {'mode':6} {'check':6} {'group':20} {'dir':4} {'slack':>9}  worst path")
    for (side, mode, check), outcome in outcomes.items():
        for name, direction in groups:
            found = outcome["groups"].get(name)
            reason = excused(side, name, mode, check)
            if found is None or found["slack"] == "missing":
                print(f"{side:5} {mode:6} {check:6} {name:20} {direction:4} {'missing':>9}")
                failed.append(f"{side} {mode} {check} {name}: no such pin")
            elif found["slack"] == "none":
                print(f"{side:5} {mode:6} {check:6} {name:20} {direction:4} {'no path':>9}  {reason or ''}")
                if not reason:
                    failed.append(f"{side} {mode} {check} {name}: no path")
            else:
                print(f"{side:5} {mode:6} {check:6} {name:20} {direction:4} {found['slack']:9.1f}  "
                      f"{found['start']} -> {found['end']}")
                if reason:
                    failed.append(f"{side} {mode} {check} {name}: a path where none was expected ({reason})")
                if found["slack"] < 0:
                    failed.append(f"{side} {mode} {check} {name}: {found['slack']:.1f} ps")

    if args.table and len(outcomes) == len(SIDES) * len(args.modes) * len(CHECKS):
        (ROOT / args.table).write_text(table(outcomes, groups, args))
        print(f"table written to {args.table}")
    for problem in failed:
        print(f"FAIL boundary_slack {problem}")
    if not failed:
        print(f"PASS boundary_slack: every port group has a path with slack at least 0 on both sides; reports in {args.out}/")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Standard-cell idle power against full load, from the bench's workload on the top netlist with its lanes."""

import argparse
import os
import re
import sys
from pathlib import Path

from flat_timing import Failed, last_lines, libraries, prepare, run
from idle_power_cells import Unmodelled, lean_models
from reset_xcheck import BANK_MODELS

ROOT = Path(__file__).resolve().parent.parent
LANE_RESULTS = "build/pcu_lane/results/asap7/pcu_lane/base"
TOP_RESULTS = "build/pcu_top/results/asap7/pcu_top/base"
LIMIT = 15.0
COVERAGE = 95.0
WINDOWS = ("full", "idle")
WORKLOAD = ["+test=workload", "+period_ns=0.919"]

def renamed(source, target, spef):
    """A copy of a netlist or SPEF with '/' in names replaced by '$'.

    OpenSTA's SAIF reader takes no '/' inside a name, even escaped, and the
    flattened netlists have one in most instance names. A netlist's copy
    must keep every name distinct; its SPEF holds the same names.
    """
    text = source.read_text()
    if spef:
        header, divider, body = text.partition("*DIVIDER /\n")
        if not divider:
            raise Failed(f"{source} has no '*DIVIDER /' line")
        target.write_text(header + divider + body.replace("/", "\\$"))
        return target
    escaped = set(re.findall(r"\\(\S+)", text))
    plain = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", text))
    changed = {name.replace("/", "$") for name in escaped if "/" in name}
    if len(changed) != sum("/" in name for name in escaped) or changed & (escaped | plain):
        raise Failed(f"renaming '/' to '$' in {source} makes two names equal")
    target.write_text(re.sub(r"\\\S+", lambda match: match.group(0).replace("/", "$"), text))
    return target


def windows(folder, seconds, jobs):
    """The workload's windows, from a run of the RTL bench."""
    build = folder / "rtl"
    sources = [*sorted((ROOT / "rtl").glob("*.sv")), *(ROOT / model for model in BANK_MODELS),
               Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) /
               "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v", ROOT / "tb/pcu_tb.sv"]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "pcu_tb",
         "--build-jobs", str(jobs), "-Mdir", str(build), "-o", "pcu_tb", *map(str, sources)], dict(os.environ),
        folder / "rtl_build.log", seconds)
    log = folder / "rtl_run.log"
    run([str(build / "pcu_tb"), *WORKLOAD], dict(os.environ), log, seconds)
    return figures(log, "RTL")


def figures(log, label):
    text = log.read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, flags=re.M) or "BENCH FAIL" in text:
        raise Failed(f"the workload fails on the {label}: {last_lines(log)}")
    found = dict(re.findall(r"^FIGURE (window_\w+) (\d+)$", text, flags=re.M))
    times = {}
    for window in WINDOWS:
        keys = (f"window_{window}_start_ns", f"window_{window}_end_ns")
        if not all(key in found for key in keys):
            raise Failed(f"the {label} run printed no {keys[0]} and {keys[1]}")
        times[window] = tuple(int(found[key]) for key in keys)
        if times[window][1] <= times[window][0]:
            raise Failed(f"the {label} run's {window} window is empty")
    return times


def simulate(netlists, times, folder, seconds, jobs):
    """The workload on the netlists, with one SAIF of each window."""
    build = folder / "netlist"
    cells = set()
    for netlist in netlists.values():
        cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist.read_text(), flags=re.M))
    try:
        models = lean_models(libraries("typical").split(), cells, folder / "cells.v")
    except Unmodelled as problem:
        raise Failed(f"no cell model: {problem}")
    sources = [models, *(ROOT / model for model in BANK_MODELS), netlists["lane"], netlists["top"],
               ROOT / "tb/pcu_tb.sv", ROOT / "scripts/idle_power_main.cpp"]

    # The traced model of the whole design is about 1,000 C++ files (1.1 GB),
    # which takes hours to compile at three jobs.
    run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "pcu_tb", "--build-jobs", str(jobs), "-Mdir", str(build),
         "-o", "pcu_tb", *map(str, sources)], dict(os.environ), folder / "netlist_build.log", seconds)
    for window in WINDOWS:
        (folder / f"{window}.saif").unlink(missing_ok=True)
    listed = ",".join(f"{window}:{start}:{end}" for window, (start, end) in times.items())

    # Flops start with QN high, so the logic starts at zero as the RTL does
    # in Verilator. With QN low, rec_valid would stand high for the reset's
    # first edges, which the bench counts as an error.
    log = folder / "netlist_run.log"
    run([str(build / "pcu_tb"), *WORKLOAD, "+verilator+rand+reset+1", f"+saif_windows={listed}",
         f"+saif_folder={folder}"], dict(os.environ), log, seconds)
    if figures(log, "netlist") != times:
        raise Failed("the netlist run's windows differ from the RTL run's")
    missing = [window for window in WINDOWS if not (folder / f"{window}.saif").is_file()]
    if missing:
        raise Failed(f"no SAIF of {' '.join(missing)}")
    return log


def power(window, inputs, args, folder):
    results = folder / f"{window}.results"
    results.unlink(missing_ok=True)
    env = dict(os.environ, SIGNOFF_MODE="func", POWER_LIBS=libraries("typical"),
               POWER_SAIF=str(folder / f"{window}.saif"), POWER_RESULTS=str(results),
               POWER_SDC=str(ROOT / "flow/constraints/pcu_top.sdc"),
               POWER_CLOCKS="ideal" if args.ideal_clocks else "propagated", **inputs)
    log = folder / f"power_{window}.log"
    run(["sta", "-no_init", "-exit", str(ROOT / "scripts/idle_power.tcl")], env, log, args.timeout * 60)
    found = {}
    for line in results.read_text().splitlines() if results.is_file() else []:
        key, _, value = line.partition(" ")
        found[key] = value.strip()
    if "done" not in found:
        raise Failed(f"{log.name}: no results; {last_lines(log)}")
    try:
        return {key: float(found[key]) for key in ("total", "macro", "pad", "annotated", "pins")}
    except (KeyError, ValueError):
        raise Failed(f"{results.name} is unreadable")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=f"{LANE_RESULTS}/6_final.v", help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", default=f"{TOP_RESULTS}/6_final.v", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--lane-spef", default=f"{LANE_RESULTS}/6_final.spef")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from the placed databases given as --lane and --top")
    parser.add_argument("--ideal-clocks", action="store_true", help="leave the clocks ideal, for databases without a tree")
    parser.add_argument("--saif", nargs=2, metavar=("FULL", "IDLE"),
                        help="take these SAIF files of the two windows instead of simulating")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest idle power in percent of full load")
    parser.add_argument("--jobs", type=int, default=3, help="compiler jobs")
    parser.add_argument("--timeout", type=float, default=360, help="minutes allowed for each build, run and sta session")
    parser.add_argument("--out", default="build/checks/idle_power")
    args = parser.parse_args()

    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    try:
        netlists = {}
        inputs = {}
        for level, given, spef in (("lane", args.lane, args.lane_spef), ("top", args.top, args.top_spef)):
            path = ROOT / given
            if not path.is_file():
                raise Failed(f"no {level} netlist or database {given}")
            if args.estimate and path.suffix != ".odb":
                raise Failed(f"--estimate needs the {level}'s placed database, not {given}")
            netlist, estimated = prepare(level, path, args.estimate, folder, args.timeout * 60) \
                if path.suffix == ".odb" else (path, None)
            parasitics = estimated or ROOT / spef
            if not parasitics.is_file():
                raise Failed(f"no {level} SPEF {spef}")
            netlists[level] = renamed(netlist, folder / f"{level}_renamed.v", False)
            inputs[f"POWER_{level.upper()}_NETLIST"] = str(netlists[level])
            inputs[f"POWER_{level.upper()}_SPEF"] = str(renamed(parasitics, folder / f"{level}_renamed.spef", True))
        if args.estimate:
            print("note: parasitics are estimated from placement, not extracted")
        if args.ideal_clocks:
            print("note: clocks are ideal, so the clock tree's power is left out")

        if args.saif:
            for window, given in zip(WINDOWS, args.saif):
                if not (ROOT / given).is_file():
                    raise Failed(f"no SAIF {given}")
                (folder / f"{window}.saif").write_bytes((ROOT / given).read_bytes())
            print(f"note: activity from the given SAIF files {' '.join(args.saif)}, not simulated here")
        else:
            times = windows(folder, args.timeout * 60, args.jobs)
            print("windows from the RTL run: " + ", ".join(f"{window} {start} to {end} ns"
                                                            for window, (start, end) in times.items()))
            simulate(netlists, times, folder, args.timeout * 60, args.jobs)
        measured = {window: power(window, inputs, args, folder) for window in WINDOWS}
    except Failed as problem:
        print(f"FAIL idle_power: {problem}")
        return 1

    failed = False
    cells = {}
    for window, found in measured.items():
        cells[window] = found["total"] - found["macro"] - found["pad"]
        coverage = 100 * found["annotated"] / found["pins"] if found["pins"] else 0.0
        print(f"{window}: standard cells {1e3 * cells[window]:.3f} mW (total {1e3 * found['total']:.3f}, "
              f"macros {1e3 * found['macro']:.3f}), activity on {coverage:.1f}% of {found['pins']:.0f} pins")
        if coverage < COVERAGE:
            print(f"FAIL idle_power: the {window} SAIF annotates {coverage:.1f}% of the pins, at least {COVERAGE:g}% needed")
            failed = True
    if cells["full"] <= 0:
        print("FAIL idle_power: no standard-cell power at full load")
        return 1
    share = 100 * cells["idle"] / cells["full"]
    ok = share <= args.limit and not failed
    print(f"{'PASS' if ok else 'FAIL'} idle_power: idle {share:.1f}% of full load, limit {args.limit:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Standard-cell idle power against full load, measured on the lane and on the top, each as its own netlist."""

import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import Failed, last_lines, libraries, prepare, run
from idle_power_activity import Unreadable, pin_activity
from idle_power_cells import Unmodelled, lean_models
from reset_xcheck import BANK_MODELS

ROOT = Path(__file__).resolve().parent.parent
LANE_RESULTS = "build/pcu_lane/results/asap7/pcu_lane/base"
TOP_RESULTS = "build/pcu_top/results/asap7/pcu_top/base"
LIMIT = 15.0
COVERAGE = 95.0
LEVELS = ("lane", "top")
WINDOWS = ("full", "idle")
WORKLOAD = ["+test=workload", "+period_ns=0.919"]
# Light optimisation: the models run for seconds and compile for minutes.
OPTIMISE = "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
DESIGNS = {"lane": "pcu_lane", "top": "pcu_top"}
SDC = {"lane": "flow/constraints/pcu_lane.sdc", "top": "flow/constraints/pcu_top.sdc"}

# Scope of the traced netlist in the bench. The lane under test is lane 0,
# which the gate-level runs of the lane also replace.
SCOPES = {"lane": "pcu_tb.dut.g_lane[0].g_netlist.u_lane", "top": "pcu_tb.dut"}


DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+\s|\w+)(\s*\()", re.M)
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")


def shared_names(text):
    """Names that a netlist gives both to a net and to an instance.

    The tree builders name some buffers after the nets they drive.
    """
    nets = {name.lstrip("\\") for name in DECLARATION.findall(text)}
    instances = {match.group(4).strip().lstrip("\\") for match in INSTANCE.finditer(text)
                 if match.group(2) not in KEYWORDS}
    return nets & instances


def renamed_netlist(source, target):
    """A copy of a netlist that OpenSTA's SAIF reader and Verilator both take, and the instances it renamed.

    OpenSTA's SAIF reader takes no '/' inside a name, even escaped, and the
    flattened netlists have one in most instance names, so '/' becomes '$'.
    Verilator refuses an instance named like a net, and OpenSTA reads the
    node 'NAME:1' of such a net in the SPEF as a pin of the instance, so
    those instances get '__cell' appended.
    """
    text = source.read_text()
    escaped = set(re.findall(r"\\(\S+)", text))
    plain = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", text))
    changed = {name.replace("/", "$") for name in escaped if "/" in name}
    if len(changed) != sum("/" in name for name in escaped) or changed & (escaped | plain):
        raise Failed(f"renaming '/' to '$' in {source} makes two names equal")
    text = re.sub(r"\\\S+", lambda match: match.group(0).replace("/", "$"), text)

    shared = shared_names(text)
    if {f"{name}__cell" for name in shared} & (escaped | plain | changed):
        raise Failed(f"renaming the instances named like nets in {source} makes two names equal")

    def instance(match):
        name = match.group(4).strip().lstrip("\\")
        if match.group(2) in KEYWORDS or name not in shared:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}{match.group(3)}\\{name}__cell {match.group(5)}"

    target.write_text(INSTANCE.sub(instance, text))
    return target, shared


def renamed_spef(source, target, shared):
    """A copy of a SPEF with the names of renamed_netlist, whether its divider is '/' or another character."""
    text = source.read_text()
    match = re.search(r"^\*DIVIDER (\S)\s*$", text, flags=re.M)
    if not match:
        raise Failed(f"{source} has no *DIVIDER line")
    header, body = text[:match.end()], text[match.end():]
    body = re.sub(r"\\?/", r"\\$", body)

    # Pins of the renamed instances, by name or by index
    if shared:
        mapped = {f"*{index}": name for index, name in re.findall(r"^\*(\d+) (\S+)$", body, flags=re.M)
                  if name in shared}
        body = re.sub(r"(?<!\S)(\*\d+|[A-Za-z_]\w*):([A-Za-z]\w*)(?=\s)",
                      lambda pin: f"{mapped.get(pin.group(1), pin.group(1))}__cell:{pin.group(2)}"
                      if pin.group(1) in shared or pin.group(1) in mapped else pin.group(0), body)
    target.write_text(header + body)
    return target


def design_files(name):
    """RTL files of a design description."""
    described = json.loads((ROOT / name).read_text())
    return [ROOT / file for file in described["files"]]


def windows(folder, seconds, jobs):
    """The workload's windows, from a run of the RTL bench."""
    build = folder / "rtl"
    sources = [*design_files("design.json"), *(ROOT / model for model in BANK_MODELS),
               Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) /
               "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v", ROOT / "tb/pcu_tb.sv"]
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "pcu_tb",
         "--build-jobs", str(jobs), "-MAKEFLAGS", OPTIMISE, "-Mdir", str(build), "-o", "pcu_tb", *map(str, sources)],
        dict(os.environ), folder / "rtl_build.log", seconds)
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


def lane_top(folder):
    """The RTL top with lane 0 as the netlist module pcu_lane_netlist and the other lanes as RTL."""
    text = (ROOT / "rtl/pcu_top.sv").read_text()
    found = list(re.finditer(r"^( *)pcu_lane u_lane \((.*?)\n\1\);\n", text, flags=re.M | re.S))
    if len(found) != 1:
        raise Failed(f"rtl/pcu_top.sv holds {len(found)} lane instances 'pcu_lane u_lane (...);', expected one")
    match = found[0]
    indent = match.group(1)
    body = "\n".join("  " + line if line else line for line in match.group(0).rstrip("\n").splitlines())
    replacement = (f"{indent}if (lane == 0) begin : g_netlist\n"
                   f"{body.replace('pcu_lane u_lane', 'pcu_lane_netlist u_lane', 1)}\n"
                   f"{indent}end else begin : g_rtl\n{body}\n{indent}end\n")
    target = folder / "pcu_top_lane_netlist.sv"
    target.write_text(text[:match.start()] + replacement + text[match.end():])
    return target


def simulation_copy(netlist, target, lane):
    """The netlist to simulate, with the lane as pcu_lane_netlist."""
    text = netlist.read_text()
    if lane:
        text, count = re.subn(r"^module pcu_lane\b", "module pcu_lane_netlist", text, flags=re.M)
        if count != 1:
            raise Failed(f"{netlist.name} defines no module pcu_lane")
    target.write_text(text)
    return target


def simulate(level, netlist, models, times, folder, jobs, seconds):
    """The workload with one level's netlist in the RTL of the rest; the netlist's nets go to one SAIF per window."""
    build = folder / f"{level}_model"
    banks = [ROOT / model for model in BANK_MODELS]
    config = folder / f"{level}_trace.vlt"
    scope = SCOPES[level]
    simulated = simulation_copy(netlist, folder / f"{level}_sim.v", level == "lane")
    if level == "lane":
        rtl = [file for file in design_files("design.json") if file.name != "pcu_top.sv"]
        sources = [models, *banks, *rtl, lane_top(folder), simulated]
        untraced = [models, *banks]
    else:
        rtl = design_files("designs/pcu_lane.json")
        sources = [models, *banks, *rtl, simulated]
        untraced = [models, *banks, *rtl]

    # Only the netlist's own nets are traced. A module whose file is off is
    # left out with everything below it, so the bench is switched off by
    # scope instead; Verilator's scopes take '?' for the brackets.
    lines = ["`verilator_config", 'tracing_off -scope "pcu_tb"', f'tracing_on -scope "{re.sub(r"[][]", "?", scope)}"']
    lines += [f'tracing_off -file "{file}"' for file in untraced]
    config.write_text("\n".join(lines) + "\n")

    started = time.time()
    run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "--top-module", "pcu_tb", "--build-jobs", str(jobs), "-MAKEFLAGS", OPTIMISE,
         "-Mdir", str(build), "-o", "pcu_tb", str(config), *map(str, sources), str(ROOT / "tb/pcu_tb.sv"),
         str(ROOT / "scripts/idle_power_main.cpp")],
        dict(os.environ), folder / f"{level}_build.log", seconds)
    built = time.time() - started
    for window in WINDOWS:
        (folder / f"{level}_{window}_nets.saif").unlink(missing_ok=True)
    listed = ",".join(f"{level}_{window}_nets:{start}:{end}" for window, (start, end) in times.items())

    # Flops start with QN high, so the logic starts at zero as the RTL does
    # in Verilator. With QN low, rec_valid would stand high for the reset's
    # first edges, which the bench counts as an error.
    log = folder / f"{level}_run.log"
    run([str(build / "pcu_tb"), *WORKLOAD, "+verilator+rand+reset+1", f"+saif_windows={listed}",
         f"+saif_folder={folder}"], dict(os.environ), log, seconds)
    if figures(log, f"{level} netlist") != times:
        raise Failed(f"the {level} netlist run's windows differ from the RTL run's")
    missing = [window for window in WINDOWS if not (folder / f"{level}_{window}_nets.saif").is_file()]
    if missing:
        raise Failed(f"no {level} SAIF of {' '.join(missing)}")
    return built, time.time() - started - built


def power(level, window, inputs, args, folder):
    results = folder / f"{level}_{window}.results"
    results.unlink(missing_ok=True)
    env = dict(os.environ, SIGNOFF_MODE="func", POWER_LIBS=" ".join([libraries("typical"), *inputs["libs"]]),
               POWER_DESIGN=DESIGNS[level], POWER_NETLIST=str(inputs["netlist"]), POWER_SPEF=str(inputs["spef"]),
               POWER_SDC=str(ROOT / SDC[level]), POWER_SAIF=str(folder / f"{level}_{window}.saif"),
               POWER_SCOPE=DESIGNS[level], POWER_RESULTS=str(results),
               POWER_CLOCKS="ideal" if args.ideal_clocks else "propagated")
    log = folder / f"power_{level}_{window}.log"
    run(["sta", "-no_init", "-exit", str(ROOT / "scripts/idle_power.tcl")], env, log, args.timeout * 60)
    found = {}
    for line in results.read_text().splitlines() if results.is_file() else []:
        key, _, value = line.partition(" ")
        found[key] = value.strip()
    if "done" not in found:
        raise Failed(f"{log.name}: no results; {last_lines(log)}")
    try:
        measured = {key: float(found[key]) for key in ("total", "pad", "excluded", "annotated", "pins", "drivers",
                                                       "unparasitic")}
    except (KeyError, ValueError):
        raise Failed(f"{results.name} is unreadable")
    measured["cells"] = measured["total"] - measured["pad"] - measured["excluded"]
    measured["masters"] = found.get("masters", "")
    return measured


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=f"{LANE_RESULTS}/6_final.v", help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", default=f"{TOP_RESULTS}/6_final.v", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--lane-spef", default=f"{LANE_RESULTS}/6_final.spef")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
    parser.add_argument("--lane-lib", default=f"{LANE_RESULTS}/pcu_lane_typical.lib",
                        help="the lane's typical timing view, which loads the top's nets at the lane pins")
    parser.add_argument("--estimate", nargs="*", choices=LEVELS, metavar="LEVEL",
                        help="estimate parasitics from the placed databases of these levels (default both)")
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="leave the clocks ideal, for databases without a tree")
    parser.add_argument("--activity", metavar="FOLDER",
                        help="take LEVEL_WINDOW.saif files from this folder instead of simulating")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest idle power in percent of full load")
    parser.add_argument("--jobs", type=int, default=4, help="threads for the compilers and sta sessions")
    parser.add_argument("--timeout", type=float, default=45, help="minutes allowed for each build, run and sta session")
    parser.add_argument("--out", default="build/checks/idle_power")
    args = parser.parse_args()
    estimated_levels = set(LEVELS if args.estimate == [] else args.estimate or ())

    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    steps = []
    try:
        inputs = {}
        for level, given, spef in (("lane", args.lane, args.lane_spef), ("top", args.top, args.top_spef)):
            path = ROOT / given
            if not path.is_file():
                raise Failed(f"no {level} netlist or database {given}")
            estimate = level in estimated_levels
            if estimate and path.suffix != ".odb":
                raise Failed(f"--estimate needs the {level}'s placed database, not {given}")
            started = time.time()
            netlist, estimated = prepare(level, path, estimate, folder, args.timeout * 60) \
                if path.suffix == ".odb" else (path, None)
            parasitics = estimated or ROOT / spef
            if not parasitics.is_file():
                raise Failed(f"no {level} SPEF {spef}")
            netlist, shared = renamed_netlist(netlist, folder / f"{level}_renamed.v")
            inputs[level] = {"netlist": netlist, "libs": [],
                             "spef": renamed_spef(parasitics, folder / f"{level}_renamed.spef", shared)}
            steps.append((f"{level} netlist and parasitics", time.time() - started))
        lane_lib = ROOT / args.lane_lib
        if not lane_lib.is_file():
            raise Failed(f"no lane timing view {args.lane_lib}")
        inputs["top"]["libs"].append(str(lane_lib))
        for level in sorted(estimated_levels):
            print(f"note: the {level}'s parasitics are estimated from placement, not extracted, "
                  "so its figures are estimates")
        if args.ideal_clocks:
            print("note: clocks are ideal, so the clock trees' power is left out")
        copies = len(re.findall(r"^\s*pcu_lane\s", inputs["top"]["netlist"].read_text(), flags=re.M))
        if not copies:
            raise Failed("the top netlist holds no pcu_lane instance")

        if args.activity:
            for level in LEVELS:
                for window in WINDOWS:
                    given = ROOT / args.activity / f"{level}_{window}.saif"
                    if not given.is_file():
                        raise Failed(f"no SAIF {given}")
                    (folder / given.name).write_bytes(given.read_bytes())
            print(f"note: activity from the SAIF files in {args.activity}, not simulated here")
        else:
            started = time.time()
            times = windows(folder, args.timeout * 60, args.jobs)
            steps.append(("RTL workload run", time.time() - started))
            print("windows from the RTL run: " + ", ".join(f"{window} {start} to {end} ns"
                                                            for window, (start, end) in times.items()))
            cells = set()
            for file in [*design_files("design.json"), *(inputs[level]["netlist"] for level in LEVELS)]:
                cells |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", file.read_text()))
            try:
                models = lean_models(libraries("typical").split(), cells, folder / "cells.v")
            except Unmodelled as problem:
                raise Failed(f"no cell model: {problem}")

            # Both levels build and run at once, with half the threads each.
            with ThreadPoolExecutor(max_workers=len(LEVELS)) as pool:
                futures = {level: pool.submit(simulate, level, inputs[level]["netlist"], models, times, folder,
                                              max(1, args.jobs // len(LEVELS)), args.timeout * 60)
                           for level in LEVELS}
                for level, future in futures.items():
                    built, ran = future.result()
                    steps += [(f"{level} model build", built), (f"{level} workload run", ran)]

            started = time.time()
            for level in LEVELS:
                for window in WINDOWS:
                    try:
                        found = pin_activity(folder / f"{level}_{window}_nets.saif", SCOPES[level],
                                             inputs[level]["netlist"], DESIGNS[level],
                                             folder / f"{level}_{window}.saif")
                    except Unreadable as problem:
                        raise Failed(f"{level} {window} activity: {problem}")
                    if found["missing"]:
                        print(f"note: {found['missing']} of {found['nets']} {level} nets have no activity in the "
                              f"{window} run")
            steps.append(("pin activity", time.time() - started))

        started = time.time()
        sessions = [(level, window) for level in LEVELS for window in WINDOWS]
        with ThreadPoolExecutor(max_workers=min(args.jobs, len(sessions))) as pool:
            futures = {key: pool.submit(power, *key, inputs[key[0]], args, folder) for key in sessions}
            measured = {key: future.result() for key, future in futures.items()}
        steps.append(("power, four sta sessions", time.time() - started))
    except Failed as problem:
        print(f"FAIL idle_power: {problem}")
        return 1

    failed = []
    print(f"{'level':6} {'window':6} {'cells mW':>9} {'total mW':>9} {'left out mW':>11} {'activity':>9} {'pins':>8} "
          f"{'no RC':>6}")
    for (level, window), found in measured.items():
        coverage = 100 * found["annotated"] / found["pins"] if found["pins"] else 0.0
        print(f"{level:6} {window:6} {1e3 * found['cells']:9.3f} {1e3 * found['total']:9.3f} "
              f"{1e3 * (found['excluded'] + found['pad']):11.3f} {coverage:8.1f}% {found['pins']:8.0f} "
              f"{found['unparasitic']:6.0f}")
        if coverage < COVERAGE:
            failed.append(f"the {level} {window} SAIF annotates {coverage:.1f}% of the pins, "
                          f"at least {COVERAGE:g}% needed")
        if found["drivers"] and found["unparasitic"] > 0.01 * found["drivers"]:
            failed.append(f"{found['unparasitic']:.0f} of {found['drivers']:.0f} {level} drivers have no parasitics")
    for level in LEVELS:
        print(f"left out of the {level}: {measured[(level, 'full')]['masters'] or 'nothing'}")

    total = {window: copies * measured[("lane", window)]["cells"] + measured[("top", window)]["cells"]
             for window in WINDOWS}
    for level, count in (("lane", copies), ("top", 1)):
        full = measured[(level, "full")]["cells"]
        idle = measured[(level, "idle")]["cells"]
        share = f"{100 * idle / full:.1f}%" if full > 0 else "none"
        print(f"{level}: idle {1e3 * idle:.3f} mW, full {1e3 * full:.3f} mW ({share}), counted {count} times")
    print(f"total: idle {1e3 * total['idle']:.3f} mW, full {1e3 * total['full']:.3f} mW")
    print("steps: " + ", ".join(f"{name} {seconds / 60:.1f} min" for name, seconds in steps))
    if total["full"] <= 0:
        print("FAIL idle_power: no standard-cell power at full load")
        return 1
    share = 100 * total["idle"] / total["full"]
    for problem in failed:
        print(f"FAIL idle_power: {problem}")
    ok = share <= args.limit and not failed
    print(f"{'PASS' if ok else 'FAIL'} idle_power: idle {share:.1f}% of full load, limit {args.limit:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

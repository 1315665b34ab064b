#!/usr/bin/env python3
"""Flat timing across both levels in every mode, setup at SS and hold at SS and FF."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANE_RESULTS = "build/pcu_lane/results/asap7/pcu_lane/base"
TOP_RESULTS = "build/pcu_top/results/asap7/pcu_top/base"
NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
MODES = ("func", "shift", "mbist")
CORNERS = ("slow", "fast")
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# The platform's dated Liberty files, one family at a time
FAMILIES = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
            ("SEQ", "220123", ".lib"), ("SIMPLE", "211120", ".lib.gz"))
MACROS = ("fakeram_256x128.lib", "fakeram_256x64.lib")

FIGURES = ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "crossing_setup", "crossing_hold", "gate_setup", "gate_hold",
           "select_setup", "select_hold")
JUDGED = ("setup_wns", "hold_wns", "crossing_setup", "crossing_hold", "gate_setup", "gate_hold")
# The collar select registers launch paths only in mbist, where they are free.
JUDGED_IN = {"mbist": ("select_setup", "select_hold")}


class Failed(Exception):
    pass


def libraries(corner):
    files = [NLDM / f"asap7sc7p5t_{family}_{vt}_{TAGS[corner]}_nldm_{date}{suffix}"
             for vt in ("LVT", "RVT", "SLVT") for family, date, suffix in FAMILIES]
    files += [NLDM / name for name in MACROS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise Failed(f"Liberty files missing: {' '.join(missing)}")
    return " ".join(str(path) for path in files)


def run(command, env, log, seconds):
    """A tool run with a time limit; its output goes to log."""
    started = time.time()
    with open(log, "w") as output:
        # The tool gets its own process group, so that a time-out also ends
        # the compilers and simulators that it started.
        process = subprocess.Popen(command, env=env, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise Failed(f"{log.name}: no result after {seconds:.0f} s")
    if process.returncode != 0:
        raise Failed(f"{log.name}: exit {process.returncode}; {last_lines(log)}")
    return time.time() - started


def last_lines(log, count=3):
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith(("Error", "%Error")) or "[ERROR" in line]
    return " | ".join((errors or lines)[-count:])


def prepare(level, odb, estimate, folder, seconds):
    """Verilog, and estimated SPEF with --estimate, from a level's database."""
    env = dict(os.environ, FLAT_LIBS=libraries("slow"), FLAT_ODB=str(odb), FLAT_VERILOG=str(folder / f"{level}.v"))
    if estimate:
        env["FLAT_SPEF"] = str(folder / f"{level}_estimated.spef")
    log = folder / f"prepare_{level}.log"
    run(["openroad", "-exit", "-no_init", str(ROOT / "scripts/flat_timing_prepare.tcl")], env, log, seconds)
    if "flat_timing_prepare done" not in log.read_text():
        raise Failed(f"{log.name} did not finish: {last_lines(log)}")
    return folder / f"{level}.v", folder / f"{level}_estimated.spef" if estimate else None


def session(mode, corner, inputs, args, folder):
    results = folder / f"{mode}_{corner}.results"
    results.unlink(missing_ok=True)
    env = dict(os.environ, SIGNOFF_MODE=mode, FLAT_LIBS=libraries(corner), FLAT_RESULTS=str(results),
               FLAT_CLOCKS="ideal" if args.ideal_clocks else "propagated", **inputs)
    log = folder / f"{mode}_{corner}.log"
    seconds = run(["sta", "-no_init", "-exit", str(ROOT / "scripts/flat_timing.tcl")], env, log, args.timeout * 60)
    if not results.is_file():
        raise Failed(f"{log.name}: no results written; {last_lines(log)}")
    found = {}
    for line in results.read_text().splitlines():
        key, _, value = line.partition(" ")
        found[key] = value.strip()
    if "done" not in found:
        raise Failed(f"{results.name} is incomplete")
    figures = {}
    for key in FIGURES:
        value = found.get(key)
        if value is None:
            raise Failed(f"{results.name}: no {key}")
        if value == "none":
            figures[key] = None
            continue
        try:
            figures[key] = float(value)
        except ValueError:
            raise Failed(f"{results.name}: unreadable {key} '{value}'")
    if found.get("references") != inputs["FLAT_REFERENCES"]:
        raise Failed(f"{results.name}: {found.get('references')} port references from the top's registers, "
                     f"expected {inputs['FLAT_REFERENCES']}")
    return {"figures": figures, "lanes": int(found["lanes"]), "unannotated": int(found["unannotated"]),
            "floating": found["floating"], "scan_flops": int(found["scan_flops"]), "seconds": seconds}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=f"{LANE_RESULTS}/6_final.v", help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", default=f"{TOP_RESULTS}/6_final.v", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--lane-spef", default=f"{LANE_RESULTS}/6_final.spef")
    parser.add_argument("--top-spef", default=f"{TOP_RESULTS}/6_final.spef")
    parser.add_argument("--estimate", action="store_true",
                        help="estimate parasitics from the placed databases given as --lane and --top")
    parser.add_argument("--ideal-clocks", action="store_true", help="leave the clocks ideal, for databases without a tree")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=3, help="sta sessions at once")
    parser.add_argument("--timeout", type=float, default=30, help="minutes allowed for each sta session")
    parser.add_argument("--out", default="build/checks/flat_timing")
    args = parser.parse_args()

    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    try:
        inputs = {}
        for level, given, spef in (("lane", args.lane, args.lane_spef), ("top", args.top, args.top_spef)):
            path = ROOT / given
            if not path.is_file():
                raise Failed(f"no {level} netlist or database {given}")
            if args.estimate and path.suffix != ".odb":
                raise Failed(f"--estimate needs the {level}'s placed database, not {given}")
            if path.suffix == ".odb":
                netlist, estimated = prepare(level, path, args.estimate, folder, args.timeout * 60)
            else:
                netlist, estimated = path, None
            if estimated is None and not (ROOT / spef).is_file():
                raise Failed(f"no {level} SPEF {spef}")
            inputs[f"FLAT_{level.upper()}_NETLIST"] = str(netlist)
            inputs[f"FLAT_{level.upper()}_SPEF"] = str(estimated or ROOT / spef)
    except Failed as problem:
        print(f"FAIL flat_timing: {problem}")
        return 1
    if args.estimate:
        print("note: parasitics are estimated from placement, not extracted; these figures are not sign-off figures")
    if args.ideal_clocks:
        print("note: clocks are ideal, so skew and insertion delay are left out")

    # The SDC's port budgets take their reference from top_mean_arrival in
    # scripts/flat_timing.tcl, which leaves the lanes' registers out.
    top_sdc = ROOT / "flow/constraints/pcu_top.sdc"
    text, count = re.subn(r"\[at_mean_arrival ", "[top_mean_arrival ", top_sdc.read_text())
    if count == 0:
        print(f"FAIL flat_timing: no at_mean_arrival in {top_sdc.relative_to(ROOT)}")
        return 1
    flat_sdc = folder / "pcu_top_flat.sdc"
    flat_sdc.write_text(text)
    inputs["FLAT_SDC"] = str(flat_sdc)
    inputs["FLAT_REFERENCES"] = str(count)

    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    outcomes = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {key: pool.submit(session, *key, inputs, args, folder) for key in sessions}
        for key, future in futures.items():
            try:
                outcomes[key] = future.result()
            except Failed as problem:
                outcomes[key] = problem

    failed = []
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>9} {'hold TNS':>10} "
          f"{'cross setup':>11} {'cross hold':>10} {'gate setup':>10} {'gate hold':>9} {'select setup':>12} "
          f"{'select hold':>11} {'minutes':>7}")
    for (mode, corner), outcome in outcomes.items():
        if isinstance(outcome, Failed):
            print(f"{mode:6} {corner:6} FAIL {outcome}")
            failed.append(f"{mode}/{corner}: {outcome}")
            continue
        figures = outcome["figures"]
        shown = ["none" if figures[key] is None else f"{figures[key]:.1f}" for key in FIGURES]
        print(f"{mode:6} {corner:6} {shown[0]:>10} {shown[1]:>12} {shown[2]:>9} {shown[3]:>10} "
              f"{shown[4]:>11} {shown[5]:>10} {shown[6]:>10} {shown[7]:>9} {shown[8]:>12} {shown[9]:>11} "
              f"{outcome['seconds'] / 60:7.1f}")
        for key in JUDGED + JUDGED_IN.get(mode, ()):
            if figures[key] is None:
                failed.append(f"{mode}/{corner}: no path for {key}")
            elif figures[key] < 0:
                failed.append(f"{mode}/{corner}: {key} {figures[key]:.1f} ps")
        if outcome["unannotated"]:
            failed.append(f"{mode}/{corner}: {outcome['unannotated']} drivers without parasitics")
        if mode == "shift" and not outcome["scan_flops"]:
            failed.append(f"{mode}/{corner}: no scan flop held in shift")
        if outcome["floating"].split()[0] != "0":
            print(f"note {mode}/{corner}: drivers without a load, so without parasitics: {outcome['floating']}")
    lanes = {outcome["lanes"] for outcome in outcomes.values() if isinstance(outcome, dict)}
    print(f"lane copies linked as netlists: {', '.join(map(str, sorted(lanes))) or 'none'}; reports in {args.out}/")

    for problem in failed:
        print(f"FAIL flat_timing {problem}")
    if not failed:
        print("PASS flat_timing: setup and hold slack at least 0 in every mode and corner")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

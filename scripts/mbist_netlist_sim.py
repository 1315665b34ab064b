#!/usr/bin/env python3
"""MBIST of every macro on the top netlist with its lane netlists, in Verilator, then once with one faulty macro."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

from flat_timing import Failed, last_lines, libraries, prepare
from idle_power_cells import Unmodelled, lean_models
from reset_xcheck import BANK_MODELS

ROOT = Path(__file__).resolve().parent.parent
LANE_RESULTS = "build/pcu_lane/results/asap7/pcu_lane/base"
TOP_RESULTS = "build/pcu_top/results/asap7/pcu_top/base"
FAULTY_MODEL = ROOT / "tb/models/fakeram_256x128_faulty.v"
BENCH = ROOT / "tb/pcu_tb.sv"
LANES = 6
# Flops and memories start random, from a fixed seed so that a repeat gives the same run.
RUN = ["+test=mbist", "+period_ns=0.919", "+verilator+rand+reset+2", "+verilator+seed+7"]
# Light optimisation, since the models compile for minutes and run for seconds
OPTIMISE = ["OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1"]

# Each lane's start pulse, done and fail bits at its ports, seen on the lane's
# clk. The bench reads the top's result register through the test port, which
# only tells when done was polled; this gives the cycles themselves.
PROBE = """\
// Written by scripts/mbist_netlist_sim.py
`timescale 1ns/1ps

module mbist_netlist_probe (
  input       clk,
  input       mbist_start,
  input       mbist_done,
  input [7:0] mbist_fail
);
  longint cycle = 0;
  longint started = -1;
  logic   done_before = 1'b1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    done_before <= mbist_done;
    if (mbist_start === 1'b1) started <= cycle;
    if (mbist_done === 1'b1 && done_before !== 1'b1 && started >= 0)
      $display("MBIST_PROBE %m done %0d cycles after start, fail %b", cycle - started, mbist_fail);
  end
endmodule

bind pcu_lane mbist_netlist_probe probe (
  .clk         (clk),
  .mbist_start (mbist_start),
  .mbist_done  (mbist_done),
  .mbist_fail  (mbist_fail)
);
"""


def step(command, log, seconds):
    """A tool run in its own process group with a time limit; gives wall seconds and peak memory in MB."""
    started = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - started > seconds:
                os.killpg(process.pid, signal.SIGKILL)
                os.wait4(process.pid, 0)
                raise Failed(f"{log.name}: no result after {seconds:.0f} s")
            time.sleep(1)
    process.returncode = os.waitstatus_to_exitcode(status)
    if process.returncode != 0:
        raise Failed(f"{log.name}: exit {process.returncode}; {last_lines(log)}")
    return time.time() - started, usage.ru_maxrss / 1024


def netlists(args, folder):
    """Both levels' Verilog, a database written out first, with cell instances renamed apart from nets.

    Verilator takes no instance of the same name as a net, and the top's
    clock buffers have such names.
    """
    found = {}
    for level, given in (("lane", args.lane), ("top", args.top)):
        path = ROOT / given
        if not path.is_file():
            raise Failed(f"no {level} netlist or database {given}")
        if path.suffix == ".odb":
            path = prepare(level, path, False, folder, args.timeout * 60)[0]
        text = path.read_text()
        nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s*(?:\[[^\]]*\])?\s*(\\\S+|\w+)", text, flags=re.M))

        def rename(match):
            name = match.group(2).strip()
            if name not in nets:
                return match.group(0)
            new = f"{name}_cell"
            if new in nets:
                raise Failed(f"cannot rename instance {name} in {given}")
            end = " (" if name.startswith("\\") else "("
            return f"{match.group(1)}{new}{end}"

        found[level] = folder / f"{level}_sim.v"
        found[level].write_text(re.sub(r"^(\s*\w+\s+)(\\\S+ |\w+)\s*\(", rename, text, flags=re.M))
    return found


def cell_models(netlists, folder):
    """Two-state models of the netlists' cells, from the kit's Liberty, with no delay.

    The kit's own Verilog models are UDP tables with timing checks, and they
    need a clock-to-Q delay against races behind the clock gates. These flops
    are plain non-blocking always blocks, and Verilator settles every gated or
    buffered clock before its NBA region, so a register behind a gate or a
    tree buffer samples its driver's old value without any delay.
    """
    cells = set()
    for netlist in netlists.values():
        cells |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist.read_text(), flags=re.M))
    try:
        models = lean_models(libraries("typical").split(), cells, folder / "cells.v")
    except Unmodelled as problem:
        raise Failed(f"no cell model: {problem}")
    text = models.read_text()
    models.write_text(text.replace("assign #0.01 ", "assign "))
    return models


MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule\b", flags=re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\(", flags=re.M)
KEYWORDS = ("module", "input", "output", "inout", "wire", "reg", "assign")


def instances(netlist, top, kind):
    """Paths below module 'top' of every instance of module 'kind', joined by dots as %m gives them.

    The synthesised netlists keep the units as modules, and the flow's
    netlists are flat with '/' inside the instance names, so both kinds
    are walked alike.
    """
    modules = {}
    for match in MODULE.finditer(netlist.read_text()):
        modules[match.group(1).lstrip("\\")] = [(child.lstrip("\\"), name.strip().lstrip("\\"))
                                              for child, name in INSTANCE.findall(match.group(2))
                                              if child not in KEYWORDS]
    if top not in modules:
        raise Failed(f"{netlist.name} defines no module {top}")
    found = []

    def walk(module, prefix):
        for child, name in modules[module]:
            if child == kind:
                found.append(prefix + name)
            elif child in modules:
                walk(child, f"{prefix}{name}.")

    walk(top, "")
    return found


def layout(netlists):
    """Paths of the lanes in the top and of the state bank macros in the lane, once the macro counts are checked."""
    lanes = instances(netlists["top"], "pcu_top", "pcu_lane")
    state = instances(netlists["lane"], "pcu_lane", "fakeram_256x128")
    param = instances(netlists["lane"], "pcu_lane", "fakeram_256x64")
    if len(lanes) != LANES or len(state) != 4 or len(param) != 4:
        raise Failed(f"the netlists hold {len(lanes)} lanes with {len(state)} state and {len(param)} parameter "
                     f"bank macros, not {LANES} lanes with 4 of each")
    return lanes, state


def faulty_macro(lanes, banks, lane, bank, folder):
    """A copy of the faulty model whose stuck bit sits in state bank 'bank' of lane 'lane' alone."""
    lane_instance = [name for name in lanes if name.endswith(f"[{lane}].u_lane")]
    macros = [name for name in banks if re.search(rf"state_bank{bank}(?!\w)", name)]
    if len(lane_instance) != 1 or len(macros) != 1:
        raise Failed(f"no single instance of lane {lane} ({lane_instance}) or state bank {bank} ({macros})")

    path = f"{lane_instance[0]}.{macros[0]}"
    model = folder / "fakeram_256x128_faulty.v"
    text, count = re.subn(r'(parameter\s+STUCK_INSTANCE\s*=\s*)"[^"]*"', lambda match: f'{match.group(1)}"{path}"',
                          FAULTY_MODEL.read_text())
    if count != 1:
        raise Failed(f"{FAULTY_MODEL.name} has no STUCK_INSTANCE parameter")
    model.write_text(f"// Copy of {FAULTY_MODEL.relative_to(ROOT)} by scripts/mbist_netlist_sim.py, stuck in {path}\n"
                     + text)
    return model, lane_instance[0], path


def simulate(name, sources, args, folder):
    """Build and run of the bench's mbist test; gives the run's output."""
    build = folder / name
    program = build / "pcu_tb"
    program.unlink(missing_ok=True)

    # Verilator exits before the compiler starts, so that their memory does not add up.
    seconds, megabytes = step(["verilator", "--cc", "--exe", "--main", "--timing", "-Wno-fatal", "-Wno-lint",
                               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "pcu_tb", "-j", str(args.jobs),
                               "-Mdir", str(build), "-o", "pcu_tb", *map(str, sources)],
                              folder / f"{name}_verilate.log", args.timeout * 60)
    print(f"{name}: verilate {seconds / 60:.1f} min, peak {megabytes / 1024:.1f} GB")
    seconds, megabytes = step(["make", "-C", str(build), "-f", "Vpcu_tb.mk", "-j", str(args.jobs), *OPTIMISE],
                              folder / f"{name}_compile.log", args.timeout * 60)
    print(f"{name}: compile {seconds / 60:.1f} min, peak {megabytes / 1024:.1f} GB")
    if not program.is_file():
        raise Failed(f"the build wrote no {program}")

    log = folder / f"{name}_run.log"
    seconds, megabytes = step([str(program), *RUN], log, args.timeout * 60)
    print(f"{name}: run {seconds / 60:.1f} min, peak {megabytes / 1024:.1f} GB")
    return log.read_text(errors="replace").splitlines()


PROBE_LINE = r"MBIST_PROBE pcu_tb\.dut\.(\S+)\.probe done (\d+) cycles after start, fail ([01]{8})"


def probes(lines, name, lanes):
    """(lane path, cycles, fail bits) of every done that a lane probe saw; every lane must end every run."""
    found = []
    for line in lines:
        match = re.fullmatch(PROBE_LINE, line)
        if match:
            found.append((match.group(1), int(match.group(2)), match.group(3)))
    runs = len(found) // LANES
    ends = [path for path, _, _ in found]
    if not found or any(ends.count(lane) != runs for lane in lanes):
        raise Failed(f"{name}: the lane probes saw {len(found)} ends of a run, "
                     f"not the same number in each of {LANES} lanes")
    return found


# Lines that a run of the mbist test can print, the faulty run's errors apart
OUTPUT = (r"run mbist from \S+, clk [\d.]+ ns, ta_tck [\d.]+ ns", PROBE_LINE,
          r"MBIST done seen \d+ cycles after the start's update", r"BENCH PASS", r"- .*")
FAILURE_OUTPUT = (r"ERROR at [\d.]+ ns: .*", r"\(\d+ checks had failed before, the first: .*\)", r"BENCH FAIL: .*")


def unexpected(lines, name, patterns):
    """Every line of a run must be one that the check knows."""
    for line in lines:
        if line.strip() and not any(re.fullmatch(pattern, line) for pattern in patterns):
            raise Failed(f"{name}: unexpected line in the run's output: {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=f"{LANE_RESULTS}/6_final.v", help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", default=f"{TOP_RESULTS}/6_final.v", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--faulty-lane", type=int, default=3, help="lane of the faulty macro")
    parser.add_argument("--faulty-bank", type=int, default=1, help="state bank of the faulty macro")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator and compiler jobs")
    parser.add_argument("--timeout", type=float, default=120, help="minutes allowed for each build and run")
    parser.add_argument("--out", default="build/checks/mbist_netlist")
    args = parser.parse_args()

    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    expected = 8 * args.faulty_lane + args.faulty_bank
    try:
        if not 0 <= args.faulty_lane < LANES or not 0 <= args.faulty_bank < 4:
            raise Failed(f"no state bank {args.faulty_bank} in lane {args.faulty_lane}")
        for path in (FAULTY_MODEL, BENCH, *(ROOT / model for model in BANK_MODELS)):
            if not path.is_file():
                raise Failed(f"no {path.relative_to(ROOT)}")
        found = netlists(args, folder)
        lanes, banks = layout(found)
        cells = cell_models(found, folder)
        probe = folder / "mbist_netlist_probe.sv"
        probe.write_text(PROBE)
        design = [cells, found["lane"], found["top"], probe, BENCH]

        # Every macro on the plain models
        lines = simulate("plain", [*(ROOT / model for model in BANK_MODELS), *design], args, folder)
        if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
            raise Failed(f"the mbist run fails on the plain models: {last_lines(folder / 'plain_run.log')}")
        unexpected(lines, "plain", OUTPUT)
        seen = [line for line in lines if line.startswith("MBIST done seen ")]
        if not seen:
            raise Failed("the mbist run printed no 'MBIST done seen' line")
        ends = probes(lines, "plain", lanes)
        failing = [(path, bits) for path, _, bits in ends if bits != "0" * 8]
        if failing:
            raise Failed(f"lane fail bits set on the plain models: {failing}")
        first = [cycles for _, cycles, _ in ends[:LANES]]
        print(f"plain: BENCH PASS, so the bench read 64 clear fail bits and done in each of "
              f"{len(ends) // LANES} MBIST runs; "
              f"first run {min(first)} to {max(first)} cycles from each lane's start to its done; "
              f"the bench: {seen[0]}")

        # One macro with a stuck bit: exactly its fail bit, in every run
        model, lane_instance, path = faulty_macro(lanes, banks, args.faulty_lane, args.faulty_bank, folder)
        lines = simulate("faulty", [model, ROOT / BANK_MODELS[1], *design], args, folder)
        unexpected(lines, "faulty", OUTPUT + FAILURE_OUTPUT)
        want = f" lane {args.faulty_lane} state bank {args.faulty_bank};"
        errors = [line for line in lines if line.startswith("ERROR")]
        reports = [line.split("MBIST fails on", 1)[1] for line in errors if "MBIST fails on" in line]
        ends = probes(lines, "faulty", lanes)
        if "BENCH PASS" in lines or not any(line.startswith("BENCH FAIL") for line in lines):
            raise Failed(f"the mbist run passes with a stuck bit in {path}")
        if len(reports) != len(ends) // LANES or any(report != want for report in reports):
            raise Failed(f"with a stuck bit in {path} the bench reports {reports or 'no failing macro'} "
                         f"after {len(ends) // LANES} runs, not fail bit {expected} alone in each")
        if any("not a completed run" in line for line in errors):
            raise Failed(f"with a stuck bit in {path} an MBIST run did not complete")
        for lane_path, _, bits in ends:
            want_bits = f"{1 << args.faulty_bank:08b}" if lane_path == lane_instance else "0" * 8
            if bits != want_bits:
                raise Failed(f"with a stuck bit in {path} the probe of {lane_path} shows fail {bits}, not {want_bits}")
        print(f"faulty: stuck bit in {path}; the bench fails with fail bit {expected} alone in each of its "
              f"{len(reports)} MBIST runs, {len(errors) - len(reports)} other errors")
    except Failed as problem:
        print(f"FAIL mbist_netlist: {problem}")
        return 1

    print(f"PASS mbist_netlist: all {8 * LANES} macros pass MBIST on the netlists, and a stuck bit in lane "
          f"{args.faulty_lane} state bank {args.faulty_bank} sets fail bit {expected} alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Four-state simulation (Icarus) of the top netlist with its lane netlists: no control port unknown after reset."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from flat_timing import Failed, prepare, run

ROOT = Path(__file__).resolve().parent.parent
LANE_RESULTS = "build/pcu_lane/results/asap7/pcu_lane/base"
TOP_RESULTS = "build/pcu_top/results/asap7/pcu_top/base"
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
BANK_MODELS = ("tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v")

# Lane ports that carry control, checked in both directions. mbist_fail is
# left out because its sticky bits survive rst_n by design and are unknown
# until the first MBIST run; stream, configuration and record data and the
# scan chains are data.
LANE_CONTROL = ("clk_en", "rst_n", "stream_frame_start", "cfg_valid", "rec_valid", "rec_ready", "rec_dropped",
                "mbist_start", "mbist_done", "scan_en")


def kit_models(folder):
    """The kit's RVT models, plus LVT and SLVT copies under their own names."""
    sources = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise Failed(f"expected the kit's five RVT model files in {KIT_MODELS}, found {len(sources)}")
    folder.mkdir(parents=True, exist_ok=True)
    models = []
    for source in sources:
        text = source.read_text()

        # Flop and latch outputs get 10 ps. Without it a register behind a
        # clock gate or a tree buffer sees its driver's new value in the
        # same zero-delay edge, and bits are lost.
        text = re.sub(r"\b(buf|not) \((QN?), ", r"\1 #0.01 (\2, ", text)

        for flavour in ("R", "L", "SL"):
            model = folder / f"{source.stem}_{flavour}.v"
            model.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(model)
    return models


def netlists(args, folder):
    """The two levels' Verilog; a database is written out first."""
    found = {}
    for level, given in (("lane", args.lane), ("top", args.top)):
        path = ROOT / given
        if not path.is_file():
            raise Failed(f"no {level} netlist or database {given}")
        found[level] = prepare(level, path, False, folder, args.timeout * 60)[0] if path.suffix == ".odb" else path
    return found


def lane_probes(top, folder):
    """lane_probes.svh: one probe for each control port of each lane copy."""
    names = re.findall(r"^\s*pcu_lane\s+(\\\S+ |\w+)\s*\(", top.read_text(), flags=re.M)
    if not names:
        raise Failed(f"{top} holds no pcu_lane instance")
    lines = [f"// Written by scripts/reset_xcheck.py from {top.name}", "always @(negedge clk) begin", "  if (checking) begin"]
    for name in names:
        label = name.strip().lstrip("\\")
        for port in LANE_CONTROL:
            lines.append(f'    probe("{label}/{port}", ^dut.{name}.{port});')
    lines += ["  end", "end", ""]
    (folder / "lane_probes.svh").write_text("\n".join(lines))
    return len(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=f"{LANE_RESULTS}/6_final.v", help="lane netlist (.v) or database (.odb)")
    parser.add_argument("--top", default=f"{TOP_RESULTS}/6_final.v", help="top netlist (.v) or database (.odb)")
    parser.add_argument("--cycles", type=int, default=1000, help="clk cycles checked after the reset")
    parser.add_argument("--timeout", type=float, default=60, help="minutes allowed for each of build and run")
    parser.add_argument("--out", default="build/checks/reset_xcheck")
    args = parser.parse_args()

    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    try:
        found = netlists(args, folder)
        lanes = lane_probes(found["top"], folder)
        sources = [*kit_models(folder / "cells"), *(ROOT / model for model in BANK_MODELS), found["lane"], found["top"],
                   ROOT / "scripts/reset_xcheck_tb.sv"]
        program = folder / "reset_xcheck.vvp"
        program.unlink(missing_ok=True)
        build = run(["iverilog", "-g2012", "-o", str(program), "-s", "reset_xcheck_tb",
                     f"-Preset_xcheck_tb.LANES={lanes}", "-I", str(folder), *map(str, sources)],
                    dict(os.environ), folder / "build.log", args.timeout * 60)
        if not program.is_file():
            raise Failed("iverilog wrote no program")
        log = folder / "run.log"
        seconds = run(["vvp", "-n", str(program), f"+cycles={args.cycles}"], dict(os.environ), log, args.timeout * 60)
    except Failed as problem:
        print(f"FAIL reset_xcheck: {problem}")
        return 1

    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    for line in lines:
        if line.startswith("unknown ") or line.startswith("rst_n released"):
            print(line)
    print(f"{lanes} lane copies; build {build / 60:.1f} min, run {seconds / 60:.1f} min; log in {args.out}/run.log")
    if len(verdicts) != 1:
        print(f"FAIL reset_xcheck: the run printed {len(verdicts)} verdicts")
        return 1
    print(verdicts[0].replace("XCHECK ", "", 1).replace(":", " reset_xcheck:", 1))
    return 0 if verdicts[0].startswith("XCHECK PASS") else 1


if __name__ == "__main__":
    sys.exit(main())

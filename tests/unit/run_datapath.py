#!/usr/bin/env python3
"""Unit test of pcu_lane_datapath in Verilator against the per-well arithmetic."""
import argparse
import os
import pathlib
import random
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "unit"))

import datapath_ref as ref  # noqa: E402

RTL = [
    "pcu_lane_datapath.sv",
    "pcu_emission.sv",
    "pcu_log2.sv",
    "pcu_log_table.sv",
    "pcu_csa.sv",
    "pcu_csa_tree.sv",
    "pcu_filter.sv",
    "pcu_lse_table.sv",
    "pcu_tracker.sv",
    "pcu_adapt.sv",
    "pcu_clock_gate.sv",
]
KIT_SEQ_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
LATENCY = 10
DRAIN = 12


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Build

def build(work):
    verilator = shutil.which("verilator")
    if verilator is None:
        fail("verilator not found")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's clock gate model cannot be found")
    kit_model = pathlib.Path(flow_home) / KIT_SEQ_MODEL
    sources = [ROOT / "rtl" / name for name in RTL] + [kit_model]
    for source in sources:
        if not source.is_file():
            fail(f"missing source {source}")

    command = [
        verilator, "--cc", "--exe", "--build", "-j", "2",
        "--top-module", "pcu_lane_datapath",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
        "-Mdir", str(work / "obj"), "-o", "Vdatapath",
        *map(str, sources), str(ROOT / "tests" / "unit" / "datapath_tb.cpp"),
    ]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        fail("Verilator build failed")
    return work / "obj" / "Vdatapath"


# Stimulus

def random_config(rng, index):
    kind = index % 6
    if kind == 0:
        prof = rng.getrandbits(128)
    elif kind == 1:
        prof = 0
    elif kind == 2:
        prof = (1 << 128) - 1
    else:
        prof = 0
        for d in range(4):
            weights = [rng.randrange(256) for _ in range(4)]
            scale = max(sum(weights), 1)
            for b in range(4):
                prof |= min(255, weights[b] * 256 // scale) << (32 * d + 8 * b)

    trans = 0
    thresh = 0
    for d in range(4):
        if kind in (0, 2):
            constants = [rng.getrandbits(12) for _ in range(4)]
        elif kind == 5:
            constants = [rng.choice([0x800, 0x7FF, 0, 0xFFF]) for _ in range(4)]
        else:
            # log2(1 - p_off), log2(p_on), log2(p_off), log2(1 - p_on) in 1/16 bit
            constants = [-rng.randrange(0, 8), -rng.randrange(48, 200), -rng.randrange(16, 120), -rng.randrange(0, 4)]
        for i, constant in enumerate(constants):
            trans |= (constant & 0xFFF) << (48 * d + 12 * i)

        if kind == 5:
            th_open, th_close = rng.choice([(-2048, 2047), (2047, -2048), (0, 0)])
        else:
            th_open = rng.randrange(-2048, 2048)
            th_close = rng.randrange(-2048, th_open + 1) if rng.random() < 0.8 else rng.randrange(-2048, 2048)
        thresh |= ((th_open & 0xFFF) | ((th_close & 0xFFF) << 12)) << (24 * d)

    conf_level = rng.choice([rng.randrange(-2048, 2048), -2048, 2047, 0])
    bg_shift = rng.choice([0, 1, 15, rng.randrange(16)])
    br_shift = rng.choice([0, 1, 15, rng.randrange(16)])
    adapt = (conf_level & 0xFFF) | (bg_shift << 12) | (br_shift << 16)

    frame = rng.choice([rng.getrandbits(24), rng.randrange(16), (1 << 24) - 1, rng.randrange(8000, 8400)])
    return frame, prof, trans, thresh, adapt


def random_well(rng):
    style = rng.randrange(4)
    if style == 0:
        k = [rng.randrange(64) for _ in range(4)]
    elif style == 1:
        k = [rng.randrange(4) for _ in range(4)]
    elif style == 2:
        k = [rng.choice([0, 63]) for _ in range(4)]
    else:
        k = [rng.randrange(16) for _ in range(4)]
    counts = sum(k[b] << (6 * b) for b in range(4))

    state = 0
    for d in range(4):
        z = rng.choice([rng.randrange(-2048, 2048), rng.randrange(-64, 64), -2048, 2047])
        is_open = rng.getrandbits(1)
        dur = rng.choice([0, 1, 2, 8190, 8191, rng.randrange(8192)])
        conf = rng.choice([0, 1, 62, 63, rng.randrange(64)])
        word = (z & 0xFFF) | (is_open << 12) | (dur << 13) | (conf << 26)
        state |= word << (32 * d)

    param = 0
    for b in range(4):
        if style == 3:
            bg = min(4095, max(0, 64 * k[b] + rng.randrange(-200, 200)))
        else:
            bg = rng.choice([0, 1, 4095, rng.randrange(4096), rng.randrange(64)])
        param |= bg << (12 * b)
    br = rng.choice([0, 1, 16383, rng.randrange(16384), rng.randrange(256)])
    param |= (br << 48) | (1 << 62) | (rng.getrandbits(1) << 63)
    return counts, state, param


def make_vectors(rng, segments):
    """Returns the vector lines and, per line, what the datapath must produce ten edges later."""
    lines = []
    expected = []

    def emit(rst_n, scan_en, valid, well, counts, state, param, config, result):
        frame, prof, trans, thresh, adapt = config
        lines.append(f"{rst_n:x} {scan_en:x} {valid:x} {well:x} {counts:x} {state:x} {param:x} "
                     f"{frame:x} {prof:x} {trans:x} {thresh:x} {adapt:x}")
        expected.append(result if rst_n else None)

    config = random_config(rng, 0)
    for _ in range(3):
        emit(0, 0, 0, 0, 0, 0, 0, config, None)

    for index in range(segments):
        config = random_config(rng, index)
        model_config = ref.Config(*config)
        scan_en = 1 if index % 5 == 4 else 0
        density = (1.0, 0.8, 0.3)[index % 3]
        reset_at = rng.randrange(20, 200) if index % 7 == 6 else None
        length = rng.randrange(150, 400)

        for cycle in range(length):
            rst_n = 0 if cycle == reset_at else 1
            if rng.random() < density:
                well = rng.randrange(1024)
                counts, state, param = random_well(rng)
                result = (well, *ref.process_well(well, counts, state, param, model_config), counts, state, param)
                emit(rst_n, scan_en, 1, well, counts, state, param, config, result)
            else:
                # Bubbles carry junk, which must never show
                emit(rst_n, scan_en, 0, rng.getrandbits(10), rng.getrandbits(24), rng.getrandbits(128),
                     rng.getrandbits(64), config, None)

        for _ in range(DRAIN):
            emit(1, scan_en, 0, 0, 0, 0, 0, config, None)

    return lines, expected


# Checks

def killed_by_reset(lines, index):
    """A reset edge while the well is between E1 and U2 drops it."""
    return any(lines[i].startswith("0 ") for i in range(index, min(index + LATENCY, len(lines))))


def check_outputs(lines, expected, outputs):
    if len(outputs) != len(lines):
        fail(f"{len(outputs)} output cycles for {len(lines)} vector lines")

    errors = []
    wells = 0
    records = 0
    for cycle, output in enumerate(outputs):
        fields = output.split()
        if len(fields) != 7 or int(fields[0]) != cycle:
            fail(f"malformed output line: {output}")
        valid = int(fields[1], 16)
        well = int(fields[2], 16)
        state = int(fields[3], 16)
        param = int(fields[4], 16)
        rec_valid = int(fields[5], 16)
        rec_data = int(fields[6], 16)

        index = cycle - (LATENCY - 1)
        result = None
        if index >= 0 and expected[index] is not None and not killed_by_reset(lines, index):
            result = expected[index]

        if result is None:
            if valid or rec_valid:
                errors.append(f"cycle {cycle}: out_valid {valid} rec_valid {rec_valid:x} without a well")
            continue

        want_well, want_state, want_param, want_records = result[:4]
        wells += 1
        want_rec_valid = sum(1 << d for d in want_records)
        problems = []
        if valid != 1:
            problems.append("out_valid low")
        if well != want_well:
            problems.append(f"well {well:x} want {want_well:x}")
        if state != want_state:
            problems.append(f"state {state:032x} want {want_state:032x}")
        if param != want_param:
            problems.append(f"param {param:016x} want {want_param:016x}")
        if rec_valid != want_rec_valid:
            problems.append(f"rec_valid {rec_valid:x} want {want_rec_valid:x}")
        for dye, record in want_records.items():
            records += 1
            got = (rec_data >> (61 * dye)) & ((1 << 61) - 1)
            if got != record:
                problems.append(f"record {dye} {got:016x} want {record:016x}")
        if problems:
            counts, in_state, in_param = result[4:]
            errors.append(f"cycle {cycle} (counts {counts:06x} state {in_state:032x} param {in_param:016x}): "
                          + "; ".join(problems))
    return errors, wells, records


def compare_with_model(lines, expected):
    """The reference model's per-well function must agree with the plain reference."""
    model_file = ROOT / "model" / "pcu_model.py"
    if not model_file.is_file():
        print("model comparison skipped: model/pcu_model.py does not exist yet")
        return []
    from model import pcu_model
    if not hasattr(pcu_model, "process_well"):
        print("model comparison skipped: model/pcu_model.py has no process_well")
        return []

    disagreements = []
    compared = 0
    for line, result in zip(lines, expected):
        if result is None:
            continue
        fields = [int(value, 16) for value in line.split()]
        frame, prof, trans, thresh, adapt = fields[7:12]
        regs = {0x0C: adapt}
        for d in range(4):
            regs[0x00 + d] = (prof >> (32 * d)) & 0xFFFFFFFF
            regs[0x04 + d] = (trans >> (48 * d)) & ((1 << 48) - 1)
            regs[0x08 + d] = (thresh >> (24 * d)) & 0xFFFFFF
        well, want_state, want_param, want_records, counts, state, param = result
        got_state, got_param, got_records = pcu_model.process_well(counts, state, param, frame, regs, well)
        compared += 1
        if (got_state, got_param, sorted(got_records)) != (want_state, want_param, sorted(want_records.values())):
            disagreements.append(f"well {well:x} counts {counts:06x} state {state:032x} param {param:016x}: "
                                 f"model gives state {got_state:032x} param {got_param:016x}")
    print(f"model/pcu_model.py process_well compared on {compared} wells")
    return disagreements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--segments", type=int, default=40)
    args = parser.parse_args()

    work = ROOT / "build" / "datapath" / "unit"
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work)

    rng = random.Random(args.seed)
    lines, expected = make_vectors(rng, args.segments)
    vector_file = work / "vectors.txt"
    vector_file.write_text("\n".join(lines) + "\n")

    try:
        run = subprocess.run([str(binary), str(vector_file)], capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    if run.returncode != 0:
        print(run.stderr[-4000:])
        fail(f"simulation exited with {run.returncode}")

    errors, wells, records = check_outputs(lines, expected, run.stdout.splitlines())
    disagreements = compare_with_model(lines, expected)

    for message in errors[:20]:
        print("MISMATCH", message)
    for message in disagreements[:20]:
        print("MODEL DISAGREES", message)
    if errors or disagreements:
        fail(f"{len(errors)} RTL mismatches, {len(disagreements)} model disagreements")
    if wells == 0 or records == 0:
        fail("no wells or no records were checked")
    print(f"PASS: {len(lines)} cycles, {wells} wells, {records} records")


if __name__ == "__main__":
    main()

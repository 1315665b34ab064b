#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist through every chain, in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
PERIOD_NS = 10.0
FLOP_DELAY_NS = 0.1
PATTERN_BITS = 256
SRAM_MODELS = [ROOT / "tb" / "models" / "fakeram_256x128.v", ROOT / "tb" / "models" / "fakeram_256x64.v"]

SEQUENTIAL = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(", re.M)


def kit_models():
    folder = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    if not all(path.is_file() for path in files) or len(files) < 6:
        raise RuntimeError(f"cell models missing in {folder}")
    return files


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(errors="replace"), re.M))
    return names


def write_netlist(odb, out):
    """Verilog of a placed or routed database, by OpenROAD."""
    script = out.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{out}}}\n")
    subprocess.run(["openroad", "-no_init", "-exit", str(script)], check=True, timeout=900,
                   stdout=subprocess.DEVNULL)
    if not out.is_file():
        raise RuntimeError(f"no netlist written from {odb}")


def prepare(netlist, out, cut=None):
    """Copy of netlist for simulation, with every cell on the kit's RVT models and delayed flop outputs.

    The kit's models have no delay, so a flop behind a clock gate would see
    its neighbour's new output in the same time step and shift twice. Each
    flop output therefore goes through a 100 ps assignment. cut names an
    instance whose SI is left open.
    """
    text = Path(netlist).read_text()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    delayed = []
    found_cut = False

    def delay_output(match):
        nonlocal found_cut
        indent, master, name, body = match.groups()
        if cut is not None and name.strip().lstrip("\\") == cut:
            body, count = re.subn(r"\.SI\([^()]*\)", ".SI()", body)
            found_cut = count == 1
        connection = re.search(r"\.QN?\(([^()]*)\)", body) if SEQUENTIAL.match(master) else None
        if connection is not None and connection.group(1).strip():
            wire = f"scan_sim_q{len(delayed)}"
            delayed.append((wire, connection.group(1).strip()))
            body = body[:connection.start(1)] + wire + body[connection.end(1):]
        return f"{indent}{master} {name}({body});"

    text = re.sub(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\(([^;]*?)\);", delay_output, text, flags=re.M)
    if cut is not None and not found_cut:
        raise RuntimeError(f"no SI connection of {cut} to cut")
    declarations = "".join(f"\n wire {wire};" for wire, _ in delayed)
    assignments = "".join(f" assign #{FLOP_DELAY_NS} {net} = {wire};\n" for wire, net in delayed)
    text = re.sub(r"^(module\s+\w+\s*\([^;]*\);)", lambda match: match.group(1) + declarations, text, count=1, flags=re.M)
    text = text.replace("\nendmodule", "\n" + assignments + "endmodule", 1)
    Path(out).write_text("`timescale 1ns/1ps\n" + text)


def ports(netlist, module):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{module}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if match is None:
        raise RuntimeError(f"no module {module} in {netlist}")
    declared = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declared.append((direction, width, name.strip()))
    return declared


def testbench(module, declared, lengths, cycles, out):
    # Every other input is held at 0, resets included: in shift the flops load SI.
    connections = []
    for direction, width, name in declared:
        if name in ("clk", "scan_in", "scan_out"):
            value = name
        elif name == "scan_en":
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam integer CYCLES = {cycles};",
        "  reg clk = 1'b0;",
        "  reg [15:0] scan_in = 16'd0;",
        "  wire [15:0] scan_out;",
        "  reg [15:0] driven [0:CYCLES-1];",
        "  reg [15:0] seen [0:CYCLES-1];",
        "  integer length [0:15];",
        "  integer cycle;",
        "  integer chain;",
        "  integer errors;",
        "  integer unknown;",
        "  integer failed;",
        "  integer first;",
        "  reg [63:0] state;",
        "  reg expected;",
        "",
        f"  {module} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "",
        "  initial begin",
    ]
    lines += [f"    length[{chain}] = {length};" for chain, length in enumerate(lengths)]
    lines += [
        "    state = 64'h9e3779b97f4a7c15;",
        "",
        "    // Shift",
        "    // scan_in changes on the falling edge and scan_out is strobed 1 ns",
        "    // before the rising edge, after the lockup latches have passed the",
        "    // last flops' outputs.",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        "      state = state ^ (state << 13);",
        "      state = state ^ (state >> 7);",
        "      state = state ^ (state << 17);",
        "      scan_in = state[15:0];",
        "      driven[cycle] = state[15:0];",
        f"      #{PERIOD_NS / 2 - 1};",
        "      seen[cycle] = scan_out;",
        "    end",
        "",
        "    // Compare",
        "    // Every SDFH inverts, so a chain of odd length returns the pattern inverted.",
        "    failed = 0;",
        "    for (chain = 0; chain < 16; chain = chain + 1) begin",
        "      errors = 0;",
        "      unknown = 0;",
        "      first = -1;",
        "      for (cycle = length[chain]; cycle < CYCLES; cycle = cycle + 1) begin",
        "        expected = driven[cycle - length[chain]][chain] ^ length[chain][0];",
        "        if (seen[cycle][chain] !== expected) begin",
        "          if (seen[cycle][chain] === 1'bx || seen[cycle][chain] === 1'bz)",
        "            unknown = unknown + 1;",
        "          else",
        "            errors = errors + 1;",
        "          if (first < 0)",
        "            first = cycle;",
        "        end",
        "      end",
        "      if (errors || unknown) begin",
        "        failed = failed + 1;",
        '        $display("chain %0d FAIL: length %0d, %0d wrong and %0d unknown bits of %0d, first at cycle %0d",',
        "                 chain, length[chain], errors, unknown, CYCLES - length[chain], first);",
        "      end else begin",
        '        $display("chain %0d pass: length %0d, %0d bits", chain, length[chain], CYCLES - length[chain]);',
        "      end",
        "    end",
        "    if (failed)",
        '      $display("SCAN SHIFT FAIL: %0d of 16 chains", failed);',
        "    else",
        '      $display("SCAN SHIFT PASS");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(out).write_text("\n".join(lines) + "\n")


def read_map(path, level):
    if not Path(path).is_file():
        raise RuntimeError(f"no chain map {path}")
    data = json.loads(Path(path).read_text())
    if data.get("level") != level or len(data.get("chains", [])) != CHAINS:
        raise RuntimeError(f"{path} is no {CHAINS}-chain map of {level}")
    return data


def count_scan_flops(netlist, modules):
    counts = {}
    text = Path(netlist).read_text()
    for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
        if match.group(1) in modules:
            counts[match.group(1)] = len(re.findall(r"^\s*SDF\w+_ASAP7_75t_\w+\s", match.group(2), re.M))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["pcu_lane", "pcu_top"])
    parser.add_argument("--results", required=True, help="the level's results folder, with scan_chains.json")
    parser.add_argument("--lane-results", help="the lane's results folder, for pcu_top")
    parser.add_argument("--netlist", help="the level's netlist (default: written from 3_place.odb)")
    parser.add_argument("--lane-netlist", help="the lane's netlist (default: written from 3_place.odb)")
    parser.add_argument("--work", required=True, help="folder for netlists, testbench and log")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and run")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="test: leave the SI of the first flop of this chain open, which must fail")
    args = parser.parse_args()

    started = time.time()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    results = Path(args.results)
    chain_map = read_map(results / "scan_chains.json", args.level)
    lengths = [chain["flops"] for chain in chain_map["chains"]]
    cut = chain_map["chains"][args.cut]["first"].replace("\\", "") if args.cut is not None else None

    # Netlists
    netlist = Path(args.netlist) if args.netlist else work / f"{args.level}.v"
    if not args.netlist:
        write_netlist(results / "3_place.odb", netlist)
    sources = [work / f"{args.level}_sim.v"]
    prepare(netlist, sources[0], cut)
    expected = {args.level: chain_map["scan_flops"]}
    if args.level == "pcu_top":
        if not args.lane_results:
            raise RuntimeError("pcu_top needs --lane-results")
        lane_results = Path(args.lane_results)
        lane_map = read_map(lane_results / "scan_chains.json", "pcu_lane")
        lanes = len(chain_map["lane_order"])
        lengths = [top["flops"] + lanes * lane["flops"] for top, lane in zip(chain_map["chains"], lane_map["chains"])]
        lane_netlist = Path(args.lane_netlist) if args.lane_netlist else work / "pcu_lane.v"
        if not args.lane_netlist:
            write_netlist(lane_results / "3_place.odb", lane_netlist)
        sources.append(work / "pcu_lane_sim.v")
        prepare(lane_netlist, sources[1])
        expected["pcu_lane"] = lane_map["scan_flops"]
    for path in sources:
        found = count_scan_flops(path, expected)
        for module, count in found.items():
            if count != expected[module]:
                raise RuntimeError(f"{path.name}: {count} scan flops in {module}, the chain map has {expected[module]}")
        if not found:
            raise RuntimeError(f"{path.name} holds no module of {sorted(expected)}")

    # Cells
    models = kit_models()
    known = defined_modules(models + SRAM_MODELS + sources)
    used = set()
    for path in sources:
        used.update(master for master, _ in INSTANCE.findall(path.read_text()))
    unknown = sorted(used - known - {"module"})
    if unknown:
        raise RuntimeError(f"no model for {', '.join(unknown[:10])}")

    # Testbench
    cycles = max(lengths) + PATTERN_BITS
    bench = work / "scan_shift_tb.v"
    testbench(args.level, ports(sources[0], args.level), lengths, cycles, bench)

    # Compile and run
    image = work / "scan_shift.vvp"
    log = work / "scan_shift.log"
    remaining = args.timeout - (time.time() - started)
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench)]
    compile_command += [str(path) for path in sources + SRAM_MODELS + models]
    with open(work / "compile.log", "w") as output:
        compiled = subprocess.run(compile_command, timeout=remaining, stdout=output, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        print("".join((work / "compile.log").read_text().splitlines(keepends=True)[-20:]), end="")
        raise RuntimeError(f"iverilog failed, see {work / 'compile.log'}")
    remaining = args.timeout - (time.time() - started)
    with open(log, "w") as output:
        subprocess.run(["vvp", "-n", str(image)], check=True, timeout=remaining, stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    print(text, end="")
    minutes = (time.time() - started) / 60
    print(f"scan_shift_sim: {args.level}, chains of {min(lengths)} to {max(lengths)} flops, "
          f"{cycles} cycles at 100 MHz, {minutes:.1f} minutes")
    if "SCAN SHIFT PASS" not in text.splitlines() or "SCAN SHIFT FAIL" in text:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except subprocess.TimeoutExpired as error:
        print(f"SCAN SHIFT FAIL: time-out after {error.timeout:.0f} s in {error.cmd[0]}")
        sys.exit(2)
    except Exception as error:
        print(f"SCAN SHIFT FAIL: {type(error).__name__}: {error}")
        sys.exit(2)

#!/usr/bin/env python3
"""Slack of the functional paths at the lane's bank macros, written to doc/sram_paths.rst."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from flat_timing import NLDM, Failed, libraries, run
from rst import paragraph, table

ROOT = Path(__file__).resolve().parent.parent
LANE_RESULTS = "build/pcu_lane/results/asap7/pcu_lane/base"
LANE_SIGNOFF = "build/signoff/pcu_lane/parasitics"
BANKS = {"fakeram_256x128": 4, "fakeram_256x64": 4}
GROUPS = ("read", "write")

# Setup at SS, hold at FF, and the derate that the lane's constraints put
# on the macros for each.
SESSIONS = (("SS", "slow", "max", "setup", 1.10), ("FF", "fast", "min", "hold", 0.90))


def access_times(reference):
    """Clock to rd_out of a fakeram model, in ps, as the lowest and highest entry of its tables."""
    path = NLDM / f"{reference}.lib"
    if not path.is_file():
        raise Failed(f"no Liberty file {path}")
    text = path.read_text()
    start = text.find("bus(rd_out)")
    end = text.find("rise_transition", start)
    if start < 0 or end < 0:
        raise Failed(f"{path.name}: no rd_out timing found")
    values = [float(value) * 1000 for block in re.findall(r"values\s*\(([^)]*)\)", text[start:end])
              for value in re.findall(r"[\d.]+", block)]
    if not values:
        raise Failed(f"{path.name}: no rd_out delay values")
    return min(values), max(values)


def path_record(fields):
    slack, start, end, launch, launch_clock, capture_clock, output = fields
    return {"slack": float(slack), "start": start, "end": end, "launch": launch,
            "launch_clock": float(launch_clock), "capture_clock": float(capture_clock), "output": float(output)}


def parse(results):
    """The session's results file, every line read or the run fails."""
    found = {"macros": {}, "read": {}, "write": {}, "group": {}, "starts": {}, "clock": {"read": [], "write": []}}
    lines = results.read_text().splitlines()
    if not lines or lines[-1] != "done":
        raise Failed(f"{results.name} is incomplete")
    try:
        for line in lines[:-1]:
            words = line.split()
            key = words[0]
            if key in ("corner", "check"):
                found[key] = words[1]
            elif key in ("unannotated", "floating"):
                found[key] = int(words[1])
            elif key == "macro":
                name, reference, clocks, outputs, inputs = words[1:]
                found["macros"][name] = {"reference": reference, "clocks": int(clocks), "outputs": int(outputs),
                                         "inputs": int(inputs)}
            elif key == "read":
                name, endpoints, used = words[1:4]
                worst = path_record(words[4:]) if int(endpoints) else None
                found["read"][name] = {"endpoints": int(endpoints), "used": int(used), "worst": worst}
            elif key == "write":
                name, endpoints = words[1:3]
                worst = path_record(words[3:]) if int(endpoints) else None
                found["write"][name] = {"endpoints": int(endpoints), "worst": worst}
            elif key == "group":
                found["group"][words[1]] = int(words[2])
            elif key == "start":
                found["starts"][words[1]] = (int(words[2]), int(words[3]))
            elif key == "clock":
                found["clock"][words[1]].append((float(words[2]), float(words[3])))
            else:
                raise ValueError(key)
    except (ValueError, IndexError, TypeError):
        raise Failed(f"{results.name}: unreadable line '{line}'")
    return found


def session(corner, role, side, check, inputs, args, folder):
    results = folder / f"{corner}.results"
    results.unlink(missing_ok=True)
    env = dict(os.environ, SIGNOFF_MODE="func", SRAM_LIBS=libraries(role), SRAM_CORNER=corner, SRAM_DELAY=side,
               SRAM_OUT=str(folder), SRAM_RESULTS=str(results), SRAM_SDC=str(ROOT / "flow/constraints/pcu_lane.sdc"),
               SRAM_NETLIST=str(inputs["netlist"]), SRAM_SPEF=str(inputs[corner]))
    log = folder / f"{corner}.log"
    command = ["sta", "-no_init", "-threads", "2", "-exit", str(ROOT / "scripts/sram_paths.tcl")]
    seconds = run(command, env, log, args.timeout * 60)
    if not results.is_file():
        raise Failed(f"{log.name}: no results written")
    found = parse(results)
    found["seconds"] = seconds
    if found.get("corner") != corner or found.get("check") != check:
        raise Failed(f"{results.name} is for {found.get('corner')} {found.get('check')}")
    return found


def judge(found, derate, access, corner):
    """Problems that make the run no measure of the bank paths."""
    problems = []
    counts = {}
    for name, macro in found["macros"].items():
        counts[macro["reference"]] = counts.get(macro["reference"], 0) + 1
        if macro["clocks"] != 1 or not macro["outputs"] or not macro["inputs"]:
            problems.append(f"{name} has {macro['clocks']} clock pins, {macro['outputs']} outputs "
                            f"and {macro['inputs']} inputs")
            continue
        for group in GROUPS:
            if not found[group].get(name, {}).get("endpoints"):
                problems.append(f"the {group} group finds no path at {name}")
    if counts != BANKS:
        problems.append(f"macros found {counts}, expected {BANKS}")
    for group in GROUPS:
        if not found["group"].get(group):
            problems.append(f"the {group} group finds no path")
    if found["unannotated"]:
        problems.append(f"{found['unannotated']} drivers without parasitics")

    # The macro's own delay on each worst read path shows that the derate
    # is applied: a missing one reads as the bare access time.
    for name, read in found["read"].items():
        if not read["worst"]:
            continue
        low, high = access[found["macros"][name]["reference"]]
        delay = read["worst"]["output"]
        if not low * derate - 0.15 <= delay <= high * derate + 0.15:
            problems.append(f"{name} clock to rd_out {delay:.1f} ps, expected {low:.1f} to {high:.1f} ps "
                            f"times {derate:.2f}")
    return [f"{corner}: {problem}" for problem in problems]


def literal(text):
    return f"``{text}``"


def signed(value):
    return f"{value:+.1f}"


def spread(values):
    return f"{min(values):.1f} to {max(values):.1f}"


def excerpt(report):
    """The worst path of a report, without its path group lines and the closing sums."""
    if not report.is_file():
        raise Failed(f"no report {report.name}")
    lines = report.read_text().splitlines()
    kept = []
    for line in lines:
        if line.startswith(("Path Group", "Path Type")):
            continue
        kept.append(line.rstrip())
        if line.strip().endswith("data required time"):
            break
    slack = [line.rstrip() for line in lines if "slack (" in line]
    if not slack or not kept[-1].strip().endswith("data required time"):
        raise Failed(f"{report.name}: no complete path")
    return [line for line in kept if line] + slack[:1]


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return ""


def write_note(args, sessions, access, folder):
    setup = sessions["SS"]
    hold = sessions["FF"]
    macros = sorted(setup["macros"])
    worst_setup = min((setup["read"][macro]["worst"] for macro in macros), key=lambda record: record["slack"])
    worst_hold = min((hold["read"][macro]["worst"] for macro in macros), key=lambda record: record["slack"])
    read_setup = worst_setup["slack"]
    read_hold = worst_hold["slack"]
    timed = worst_setup["output"]
    timed_early = worst_hold["output"]
    typical = sorted({value for low, high in access.values() for value in (low, high)})
    typical_text = " or ".join(f"{value:.0f}" for value in typical)
    minutes = sum(found["seconds"] for found in sessions.values()) / 60

    lines = [
        ".. Generated by scripts/sram_paths.py from the lane's netlist and sign-off extraction; do not edit.",
        "",
        "Functional SRAM paths",
        "=====================",
        "",
    ]
    lines += paragraph(
        "Each lane holds eight single-port bank macros: four ``fakeram_256x128`` state banks "
        "(``u_state_bank0`` to ``u_state_bank3``) and four ``fakeram_256x64`` parameter banks "
        "(``u_param_bank0`` to ``u_param_bank3``), each inside a wrapper with its MBIST collar. In stage A "
        "both bank groups sample the address that the bank input registers loaded one edge before. In "
        "stage R the selected macro drives ``rd_out`` after its access time, the bank mux picks the bank "
        "of the slot, and the first read-data registers ``read_state`` and ``read_param`` take the word. "
        "The write-back of stage W goes the other way, from the bank input registers in ``u_bank_ctrl`` "
        "through the collar mux of the wrapper to the macro pins. The macros have no byte mask, so a "
        "write always carries the whole word.")
    lines += paragraph(
        "The macros are clocked from a branch of their own (``bank_clk_trunk_lower``, "
        "``bank_clk_trunk_upper`` and one ``bank_clk_leaf`` per strip), which runs from the lane's entry "
        "gate ahead of the register trees. The read-data registers take their clock through a gate of "
        "their own (``u_read_gate``), which serves as their load enable. A macro that is clocked early "
        "launches its read data early and "
        "samples its inputs early, so the lead adds to the read path's setup slack and takes the same "
        "amount from its hold, and does the opposite on the write path.")
    lines += table(
        ["path", "launched by", "through", "captured by"],
        [
            ["read", "macro ``clk``", "``rd_out``, bank mux (``access_bank`` select)",
             "``read_state``, ``read_param``"],
            ["write", "bank input registers (``u_bank_ctrl``)", "collar mux (``collar_select``)",
             "macro ``addr_in``, ``wd_in``, ``we_in``, ``ce_in``"],
        ])

    lines += ["How the figures were made", "-------------------------", ""]
    lines += paragraph(
        f"The figures come from {args.run}. We timed the lane's final netlist with OpenSTA in ``func`` "
        "mode, setup at SS with the lane's sign-off extraction at SS and hold at FF with the one at FF, "
        "under the lane's own constraints with propagated clocks, 5% OCV on every cell and net, and 10% "
        "on the macros. ``func`` holds ``scan_en`` at 0 and the collar select at the functional inputs, "
        "so the MBIST side of the collar is not timed here.")
    lines += paragraph(
        "The groups are found from the netlist, not from register names. The read group holds the paths "
        "from a macro's clock pin through its ``rd_out`` pins into any register, and the write group the "
        "paths from any register into a macro input other than its clock. Each endpoint keeps its worst "
        "path. The run fails when a macro is missing from either group, when the lane does not hold the "
        "four macros of each size, when a driver has no parasitics, or when the macro's clock to "
        "``rd_out`` on a worst read path is not the model's access time with the derate of the check "
        f"({typical_text} ps in the models, x 1.10 at SS and x 0.90 at FF).")
    lines += paragraph(
        "The macros have only a typical Liberty view, and every slack below rests on it with its 10% "
        "derate, so every slack in this note is an estimate. The clock arrivals do not rest on the "
        "macros' timing arcs, only on their clock pin load from the same view.")

    lines += ["Results", "-------", ""]
    rows = []
    for group in GROUPS:
        for corner, found in (("SS", setup), ("FF", hold)):
            records = [found[group][macro]["worst"] for macro in macros]
            worst = min(records, key=lambda record: record["slack"])
            macro_count = sum(1 for macro in macros if found[group][macro]["endpoints"])
            rows.append([group, found["check"], corner, signed(worst["slack"]), literal(worst["end"]),
                         found["group"][group], f"{macro_count} of {len(macros)}"])
    lines += table(["group", "check", "corner", "worst slack, estimate (ps)", "worst endpoint", "endpoints",
                    "macros"], rows)
    read_endpoints = setup["group"]["read"]
    write_endpoints = setup["group"]["write"]
    pins = sum(setup["macros"][macro]["inputs"] for macro in macros)
    outputs = sum(setup["macros"][macro]["outputs"] for macro in macros)
    used = sum(setup["read"][macro]["used"] for macro in macros)
    lines += paragraph(
        f"The read group ends on {read_endpoints} registers, and {used} of the {outputs} ``rd_out`` pins "
        f"start a path into them. The write group ends on {write_endpoints} of the {pins} macro input "
        "pins, and its paths start at the registers below (the pins counted by the register that starts "
        "their worst path).")
    lines += table(["registers", "count", "macro pins"],
                   [[literal(stem), registers, paths] for stem, (registers, paths) in sorted(setup["starts"].items())])
    starts = setup["starts"]
    if "u_bank_ctrl/param_address" in starts and "u_bank_ctrl/state_address" not in starts:
        lines += paragraph(
            "The state and parameter address registers of a bank always hold the same address, and "
            "synthesis kept one set, so each ``param_address`` register drives the address pins of two "
            "macros.")

    rows = []
    for macro in macros:
        row = [literal(macro), setup["macros"][macro]["reference"]]
        for group in GROUPS:
            row += [signed(setup[group][macro]["worst"]["slack"]), signed(hold[group][macro]["worst"]["slack"])]
        row += [f"{setup['read'][macro]['endpoints']}", f"{setup['write'][macro]['endpoints']} of "
                f"{setup['macros'][macro]['inputs']}"]
        rows.append(row)
    lines += ["By macro", "~~~~~~~~", ""]
    lines += paragraph("Slacks in ps, estimates. Endpoints are counted in the SS session; the FF session "
                       "finds the same counts.")
    lines += table(["macro", "model", "read setup SS", "read hold FF", "write setup SS", "write hold FF",
                    "read endpoints", "write endpoints"], rows)

    lines += ["Clock lead", "~~~~~~~~~~", ""]
    rows = []
    for corner, found in (("SS", setup), ("FF", hold)):
        for group in GROUPS:
            arrivals = found["clock"][group]
            macro_clock = [pair[0] for pair in arrivals]
            register_clock = [pair[1] for pair in arrivals]
            lead = [pair[1] - pair[0] for pair in arrivals]
            rows.append([corner, found["check"], group, spread(macro_clock), spread(register_clock), spread(lead)])
    lines += paragraph(
        "The clock arrival at the macro clock pins and at the registers at the other end of each path, "
        "on every path of the group, in ps from the clock port, derated as the check derates launch and "
        "capture. The lead is the register's arrival less the macro's on the same path, before the "
        "common-path credit.")
    lines += table(["corner", "check", "group", "macro clock", "register clock", "lead"], rows)

    lines += ["Margin for a real SRAM", "----------------------", ""]
    lines += paragraph(
        f"The read setup slack at SS is {signed(read_setup)} ps (an estimate), on "
        f"{literal(worst_setup['end'])}. The macro's clock to "
        f"``rd_out`` could therefore be {read_setup:.1f} ps longer than the {timed:.1f} ps timed here, "
        f"that is up to {timed + read_setup:.1f} ps as timed. With a real SS view under the 5% OCV of the "
        f"other cells, that is an access of up to {(timed + read_setup) / 1.05:.0f} ps in the view's "
        "tables, as long as its output transition stays near the model's. The specification allows no further stage on this path, so a slower macro must fit "
        "within this margin.")
    lines += paragraph(
        f"The read hold slack at FF is {signed(read_hold)} ps (an estimate), on "
        f"{literal(worst_hold['end'])}. It rests on the typical access time, which the FF check takes "
        f"as {timed_early:.1f} ps, and on the read-data registers' clock arriving well after the macros'. "
        f"A real FF view gives a shorter access than the typical {typical_text} ps, and every picosecond "
        "of it comes off this slack. With the 5% OCV, such a view must give at least "
        f"{(timed_early - read_hold) / 0.95:.0f} ps, so the "
        "read hold at FF is the first figure to time again with a real macro.")

    lines += ["Worst paths", "-----------", ""]
    lines += paragraph(
        f"The report lines of the worst path of each group. The full reports, with every endpoint, are "
        f"written to ``{args.out}/``.")
    for group in GROUPS:
        for corner, found in (("SS", setup), ("FF", hold)):
            lines += [f"{group.capitalize()} {found['check']} at {corner}:", "", "::", ""]
            lines += ["    " + line for line in excerpt(folder / f"{corner}_{group}_{found['check']}_worst.rpt")]
            lines += [""]

    lines += ["What was not run", "----------------", ""]
    lines += paragraph(
        "Only ``func`` mode was timed, setup at SS and hold at FF. The MBIST inputs of the collars, "
        "``mbist`` and ``shift`` mode, the TT corner, and setup at FF or hold at SS are not in this note. "
        "The paths stay inside the lane, so the top's databases were not read. The two sessions took "
        f"{minutes:.1f} minutes.")
    doc = ROOT / args.doc
    doc.write_text("\n".join(lines).rstrip() + "\n")
    return read_setup, read_hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", default=f"{LANE_RESULTS}/6_final.v", help="lane netlist")
    parser.add_argument("--ss-spef", default=f"{LANE_SIGNOFF}/SS.spef")
    parser.add_argument("--ff-spef", default=f"{LANE_SIGNOFF}/FF.spef")
    parser.add_argument("--run", help="the run that the figures come from, as the note names it")
    parser.add_argument("--timeout", type=float, default=20, help="minutes allowed for each sta session")
    parser.add_argument("--out", default="build/checks/sram_paths")
    parser.add_argument("--doc", default="doc/sram_paths.rst")
    args = parser.parse_args()
    if not args.run:
        args.run = f"the lane's sign-off in ``make signoff`` at {commit() or 'an uncommitted checkout'}"

    folder = ROOT / args.out
    folder.mkdir(parents=True, exist_ok=True)
    sessions = {}
    try:
        inputs = {"netlist": ROOT / args.lane, "SS": ROOT / args.ss_spef, "FF": ROOT / args.ff_spef}
        for key, path in inputs.items():
            if not path.is_file():
                raise Failed(f"no {'lane netlist' if key == 'netlist' else key + ' SPEF'} {path}")
        access = {reference: access_times(reference) for reference in BANKS}
        for corner, role, side, check, derate in SESSIONS:
            sessions[corner] = session(corner, role, side, check, inputs, args, folder)
            problems = judge(sessions[corner], derate, access, corner)
            if problems:
                raise Failed("; ".join(problems))
        counts = {corner: (found["macros"], found["group"],
                           {macro: (found["read"][macro]["endpoints"], found["write"][macro]["endpoints"])
                            for macro in found["macros"]})
                  for corner, found in sessions.items()}
        if counts["SS"] != counts["FF"]:
            raise Failed("the SS and FF sessions find different macros or endpoint counts")
        read_setup, read_hold = write_note(args, sessions, access, folder)
    except Failed as problem:
        print(f"FAIL sram_paths: {problem}")
        return 1

    summary = [f"{'group':6} {'check':6} {'corner':6} {'worst slack':>11} {'endpoints':>9}  worst endpoint"]
    for group in GROUPS:
        for corner in ("SS", "FF"):
            found = sessions[corner]
            worst = min((found[group][macro]["worst"] for macro in found[group]), key=lambda record: record["slack"])
            summary.append(f"{group:6} {found['check']:6} {corner:6} {worst['slack']:11.1f} "
                           f"{found['group'][group]:9}  {worst['end']}")
    minutes = sum(found["seconds"] for found in sessions.values()) / 60
    summary.append(f"read setup margin at SS for a slower access: {read_setup:.1f} ps; read hold at FF: {read_hold:.1f} ps")
    summary.append(f"drivers without a load, so without parasitics: {sessions['SS']['floating']}")
    summary.append(f"sessions {minutes:.1f} min; note in {args.doc}, reports in {args.out}/")
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print("PASS sram_paths: every macro found in both groups at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())

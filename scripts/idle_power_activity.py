"""Pin activity of a netlist's cells, from a SAIF of its nets alone"""

import re
from pathlib import Path


class Unreadable(Exception):
    pass


ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
VECTOR = re.compile(r"^\s*(?:input|output|inout|wire)\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def plain(name):
    """A Verilog or SAIF name without escapes, as the key of its net."""
    return name.strip().lstrip("\\").replace("\\", "")


def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def nets(file, scope):
    """(T0, T1, TC) of each net in one scope of a SAIF, and its duration."""
    wanted = scope.split(".")
    path = []
    found = {}
    duration = None
    inside = False
    with open(file) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                path.append(plain(line.split()[1]))
            elif line == "(NET":
                inside = True
            elif line == ")":
                if inside:
                    inside = False
                elif path:
                    path.pop()
            elif inside and path == wanted:
                match = ENTRY.match(line)
                if not match:
                    raise Unreadable(f"{file.name}: unreadable net '{line}'")
                low, high, toggles = (int(value) for value in match.group(2, 3, 4))

                # Verilator counts a toggle into every bit that is high in
                # the first dump, so a net that stays high shows one.
                found[plain(match.group(1))] = (low, high, toggles if low else 0)
    if duration is None:
        raise Unreadable(f"{file.name} has no DURATION")
    if not found:
        raise Unreadable(f"{file.name} holds no nets under {scope}")
    return found, duration


def pin_activity(net_saif, scope, netlist, design, target):
    """Write a SAIF of every cell pin and top port of the netlist, under the scope 'design'.

    OpenSTA takes activity from a SAIF for cell pins and top ports only,
    while a trace of the nets alone keeps the simulation model small. Every
    pin gets the activity of its net.
    """
    activity, duration = nets(net_saif, scope)
    constant = {"0": (duration, 0, 0), "1": (0, duration, 0)}
    text = Path(netlist).read_text()
    widths = {plain(name): (int(high), int(low)) for high, low, name in VECTOR.findall(text)}

    def bits(value):
        """The nets on a connection, most significant first."""
        value = value.strip()
        if value.startswith("{"):
            return [item for part in value[1:-1].split(",") for item in bits(part)]
        name = plain(value)
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def entry(key):
        match = re.fullmatch(r"\d*'[bh]([01])", key)
        return constant[match.group(1)] if match else activity.get(key)

    missing = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{design}")',
             "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})", f"(INSTANCE {design}", " (NET"]
    ports = []
    header = re.search(r"^\s*module\s+\w+\s*\((.*?)\);", text, flags=re.M | re.S)
    if not header:
        raise Unreadable(f"{Path(netlist).name} has no module header")
    for port in header.group(1).split(","):
        ports += bits(port)
    for key in ports:
        found = entry(key)
        if found is None:
            missing.add(key)
            continue
        lines.append(f"  ({saif_name(key)} (T0 {found[0]}) (T1 {found[1]}) (TC {found[2]}))")
    lines.append(" )")

    cells = 0
    for master, instance, body in STATEMENT.findall(text):
        if master in KEYWORDS:
            continue
        cells += 1
        pins = []
        for pin, value in CONNECTION.findall(body):
            connected = bits(value) if value.strip() else []
            names = [pin] if len(connected) == 1 and not value.strip().startswith("{") \
                else [f"{pin}[{index}]" for index in range(len(connected) - 1, -1, -1)]
            for pin_name, key in zip(names, connected):
                found = entry(key)
                if found is None:
                    missing.add(key)
                    continue
                pins.append(f"   ({saif_name(pin_name)} (T0 {found[0]}) (T1 {found[1]}) (TC {found[2]}))")
        if pins:
            lines += [f" (INSTANCE {saif_name(plain(instance))}", "  (NET", *pins, "  )", " )"]
    lines += [")", ")"]
    if not cells:
        raise Unreadable(f"{Path(netlist).name} holds no cell instance")
    Path(target).write_text("\n".join(lines) + "\n")
    return {"nets": len(activity), "missing": len(missing), "cells": cells}

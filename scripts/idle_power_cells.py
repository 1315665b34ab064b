"""Lean two-state Verilog models of the kit cells that a netlist uses, from their Liberty functions.

The kit's own models carry timing checks and state primitives, which slow a
Verilator build of a netlist down. These models hold only the logic and the
cells' ports.
"""

import gzip
import re
from pathlib import Path


class Unmodelled(Exception):
    pass


BRACE = re.compile(r"[{}]")


def groups(text, kind, name=r'[^")]*'):
    """(name, body) of every group of this kind in text."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?({name})\"?\s*\)\s*{{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = BRACE.search(text, index)
            if brace is None:
                raise Unmodelled(f"unbalanced {kind} group {match.group(1)}")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        found.append((match.group(1).strip(), text[match.end():index - 1]))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    """A Liberty function as a Verilog expression."""
    if not re.fullmatch(r"[\w\s!*+^&|()']+", function):
        raise Unmodelled(f"function '{function}'")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b[01]\b", lambda match: f"1'b{match.group(0)}", text)
    return text


def edge(expression_text):
    """'CLK' or '!CLK' as an event."""
    match = re.fullmatch(r"(!?)\s*(\w+)", expression_text)
    if not match:
        raise Unmodelled(f"clock '{expression_text}'")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), match.group(2), bool(match.group(1))


def model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins[pin] = (direction, attribute(pin_body, "function"))
    if not pins:
        raise Unmodelled(f"{name} has no signal pins")
    lines = [f"module {name} ({', '.join(pins)});"]
    lines += [f"  {direction} {pin};" for pin, (direction, _) in pins.items()]
    state = {}

    # Flops and latches: state changes by non-blocking assignment, and the
    # outputs follow 10 ps later, so that no register behind a clock gate or
    # a tree buffer sees its driver's new value in the same edge.
    for variables, ff_body in groups(body, "ff"):
        first, second = [word.strip() for word in variables.split(",")]
        event, _, _ = edge(attribute(ff_body, "clocked_on"))
        events = [event]
        branches = []
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            condition = attribute(ff_body, key)
            if condition:
                asynchronous, signal, low = edge(condition)
                events.append(asynchronous)
                branches.append((f"{'!' if low else ''}{signal}", value))
        if len(branches) == 2 and attribute(ff_body, "clear_preset_var1") != "L":
            raise Unmodelled(f"{name}: clear and preset together")
        lines.append(f"  reg {first}_state;")
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {first}_state <= {value};")
            keyword = "else if"
        lines.append(f"    {'else ' if branches else ''}{first}_state <= {expression(attribute(ff_body, 'next_state'))};")
        state[first] = f"{first}_state"
        state[second] = f"~{first}_state"
    for variables, latch_body in groups(body, "latch"):
        first, second = [word.strip() for word in variables.split(",")]
        enable = expression(attribute(latch_body, "enable"))
        lines.append(f"  reg {first}_state;")
        lines.append(f"  always @*")
        lines.append(f"    if ({enable}) {first}_state <= {expression(attribute(latch_body, 'data_in'))};")
        state[first] = f"{first}_state"
        state[second] = f"~{first}_state"
    if "statetable" in body:
        # The kit's clock gates: IQ follows ENA | SE while CLK is low.
        if not re.search(r"\bclock_gating_integrated_cell\b", body) or set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
            raise Unmodelled(f"{name}: a state table other than a clock gate's")
        lines.append("  reg IQ_state;")
        lines.append("  always @*")
        lines.append("    if (!CLK) IQ_state <= ENA | SE;")
        state["IQ"] = "IQ_state"
        pins["GCLK"] = ("output", "CLK & IQ")

    for pin, (direction, function) in pins.items():
        if direction != "output":
            continue
        if function is None:
            raise Unmodelled(f"{name}/{pin} has no function")
        value = re.sub(r"\b(\w+)\b", lambda match: state.get(match.group(1), match.group(1)), expression(function))
        sequential = any(variable in function for variable in state) and pin != "GCLK"
        lines.append(f"  assign {'#0.01 ' if sequential else ''}{pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def lean_models(libraries, cells, file):
    """One file with a model of each named cell; a cell without a model is an error."""
    wanted = set(cells)
    written = {}
    for library in libraries:
        path = Path(library)
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        for name in sorted(wanted - written.keys()):
            if f"({name})" in text:
                for _, body in groups(text, "cell", re.escape(name)):
                    written[name] = model(name, body)
    missing = wanted - written.keys()
    if missing:
        raise Unmodelled(f"no Liberty cell for {' '.join(sorted(missing))}")
    Path(file).write_text("// Written by scripts/idle_power_cells.py from the kit's Liberty\n`timescale 1ns/1ps\n\n"
                          + "\n\n".join(written[name] for name in sorted(written)) + "\n")
    return file

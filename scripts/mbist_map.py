#!/usr/bin/env python3
"""Writes doc/mbist_map.rst, the MBIST paths traced through the final netlists; --check compares the committed map."""

import argparse
import gzip
import re
import sys
import time
from itertools import product
from pathlib import Path

from flat_timing import Failed, libraries
from rst import paragraph, table

ROOT = Path(__file__).resolve().parent.parent
LANE_NETLIST = "build/pcu_lane/results/asap7/pcu_lane/base/6_final.v"
TOP_NETLIST = "build/pcu_top/results/asap7/pcu_top/base/6_final.v"
DOCUMENT = ROOT / "doc" / "mbist_map.rst"
INTERFACE = ROOT / "doc" / "interface.rst"
GROUPS = ("state", "parameter")
BANKS = 4
PORT = ""
SCAN_PINS = {"SE", "SI"}


# Liberty

class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"
        self.data = set()
        self.clock = set()

    def direction(self, pin):
        return self.directions.get(pin.split("[")[0])

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*"?([^")]*?)"?\s*\)')
ATTRIBUTE = re.compile(r'^\s*(direction|function|clocked_on|next_state|data_in|enable|clock_gating_integrated_cell'
                       r'|clock_gate_clock_pin|clock_gate_enable_pin|clock)\s*:\s*"?([^";]*)"?\s*;')
WORD = re.compile(r"[A-Za-z_]\w*")


def read_liberty(paths, wanted):
    """Pin directions, output functions and the sequential kind of every wanted cell."""
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            depth = 0
            master = None
            stack = []
            for line in file:
                match = GROUP.match(line)
                opening = line.count("{")
                if match and opening:
                    kind, name = match.group(1), match.group(2).strip()
                    if kind == "cell":
                        master = Master(name) if name in wanted else None
                        if master is not None:
                            masters[name] = master
                    elif kind == "memory" and master is not None:
                        master.kind = "macro"
                    stack.append((depth, kind, name))
                elif master is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        scope = stack[-1] if stack else (0, "", "")
                        if key == "direction" and scope[1] in ("pin", "bus"):
                            master.directions.setdefault(scope[2], value)
                        elif key == "function" and scope[1] == "pin":
                            master.functions[scope[2]] = value
                        elif key in ("clocked_on", "enable"):
                            master.clock |= set(WORD.findall(value))
                        elif key in ("next_state", "data_in"):
                            master.data |= set(WORD.findall(value)) - SCAN_PINS
                            master.kind = "flop" if key == "next_state" else "latch"
                        elif key == "clock_gating_integrated_cell":
                            master.kind = "gate"
                        elif key == "clock_gate_clock_pin":
                            master.clock.add(scope[2])
                        elif key == "clock_gate_enable_pin":
                            master.data.add(scope[2])
                        elif key == "clock" and value == "true" and scope[1] == "pin":
                            master.clock.add(scope[2])
                depth += opening - line.count("}")
                while stack and depth <= stack[-1][0]:
                    closed = stack.pop()
                    if closed[1] == "cell":
                        master = None
    for master in masters.values():
        if master.kind == "macro":
            master.data = {pin for pin in master.inputs() if pin not in master.clock}
        elif master.kind == "comb":
            master.compiled = {pin: compile_function(master.name, function)
                               for pin, function in master.functions.items()}
    return masters


def compile_function(cell, function):
    """A Liberty function as a Python callable over a dict of pin values."""
    if not re.fullmatch(r"[\w\s!*+()]+", function):
        raise Failed(f"{cell}: unreadable function '{function}'")
    text = re.sub(r"\b1\b", " True ", re.sub(r"\b0\b", " False ", function))
    text = WORD.sub(lambda match: match.group(0) if match.group(0) in ("True", "False") else f"v['{match.group(0)}']",
                    text)
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return eval(f"lambda v: bool({text})")


# Verilog netlist

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield "id", escaped
        elif word is not None:
            yield ("key" if word in DECLARATIONS + ("module", "endmodule", "assign") else "id"), word
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "num", number
        else:
            yield "sym", symbol


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    """One flat module: its ports, cell pins, and each net's driver and loads."""

    def __init__(self, path):
        self.path = Path(path)
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.masters = {}
        self.driver = {}
        self.loads = {}
        self.parse(self.path.read_text())

    def parse(self, text):
        stream = list(tokens(text))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek(offset=0):
            return stream[position + offset] if position + offset < len(stream) else ("end", "")

        def expect(value):
            kind, got = take()
            if got != value:
                raise Failed(f"{self.path.name}: expected '{value}', found '{got}'")

        def bits(name):
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]

        def expression():
            kind, value = take()
            if value == "{":
                found = []
                while True:
                    found += expression()
                    kind, value = take()
                    if value == "}":
                        return found
                    if value != ",":
                        raise Failed(f"{self.path.name}: unreadable concatenation near '{value}'")
            if kind == "const":
                return constant_bits(value)
            if kind != "id":
                raise Failed(f"{self.path.name}: unreadable connection near '{value}'")
            if peek()[1] == "[":
                take()
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take()
                    low = int(take()[1])
                expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return bits(value)

        while position < len(stream):
            kind, value = take()
            if value == "module":
                if self.name is not None:
                    raise Failed(f"{self.path.name}: more than one module; expected a flat netlist")
                self.name = take()[1]
                while take()[1] != ";":
                    pass
            elif value in DECLARATIONS:
                span = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    span = (high, low)
                while True:
                    name = take()[1]
                    if span:
                        self.ranges[name] = span
                    if value != "wire":
                        for bit in bits(name):
                            self.ports[bit] = value
                            if value == "input":
                                self.driver[bit] = (PORT, bit)
                            else:
                                self.loads.setdefault(bit, []).append((PORT, bit))
                    if take()[1] == ";":
                        break
            elif value == "assign":
                raise Failed(f"{self.path.name}: assign statements are not traced")
            elif value == "endmodule":
                break
            elif kind == "id":
                master = value
                instance = take()[1]
                expect("(")
                connections = {}
                while peek()[1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    connections[pin] = [] if peek()[1] == ")" else expression()
                    expect(")")
                    if peek()[1] == ",":
                        take()
                expect(")")
                expect(";")
                self.cells[instance] = connections
                self.masters[instance] = master
            else:
                raise Failed(f"{self.path.name}: unreadable statement at '{value}'")

    def connect(self, masters):
        """Pin bits of every cell against its master's directions."""
        self.pins = {}
        for instance, connections in self.cells.items():
            master = masters.get(self.masters[instance])
            if master is None:
                raise Failed(f"{self.path.name}: no library view of {self.masters[instance]} ({instance})")
            pins = {}
            for pin, nets in connections.items():
                if len(nets) == 1 and master.direction(pin) is not None and pin in master.directions:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            for pin, net in pins.items():
                direction = master.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise Failed(f"{self.path.name}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise Failed(f"{self.path.name}: {self.masters[instance]} has no pin {pin}")
            self.pins[instance] = pins
        self.kinds = {instance: masters[master].kind for instance, master in self.masters.items()}
        self.library = masters


class Design:
    """Connectivity questions on one netlist."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.pins = netlist.pins
        self.kinds = netlist.kinds
        self.library = netlist.library
        self.cones = {}

    def master(self, instance):
        return self.library[self.netlist.masters[instance]]

    def cone(self, net):
        """Sources (cell and pin, or port) and combinational cells behind a net."""
        sources, cells = set(), set()
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                sources.add(("const", net))
                continue
            driver = self.netlist.driver.get(net)
            if driver is None:
                sources.add(("undriven", net))
            elif driver[0] == PORT or self.kinds[driver[0]] != "comb":
                sources.add(driver)
            else:
                cells.add(driver[0])
                pins = self.pins[driver[0]]
                stack += [pins[pin] for pin in self.master(driver[0]).inputs() if pin in pins]
        return sources, cells

    def fanout(self, net):
        """Sinks (cell and pin, or port) and combinational cells after a net."""
        sinks, cells = set(), set()
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.netlist.loads.get(net, []):
                if load[0] != PORT and self.kinds[load[0]] == "comb":
                    cells.add(load[0])
                    outputs = [pin for pin in self.pins[load[0]] if self.master(load[0]).direction(pin) == "output"]
                    stack += [self.pins[load[0]][pin] for pin in outputs]
                else:
                    sinks.add(load)
        return sinks, cells

    def plain(self, cells):
        """True when every cell is a buffer or an inverter."""
        return all(len(self.master(cell).inputs()) == 1 for cell in cells)

    def inputs(self, instance):
        """Sources behind the data pins of a sequential cell."""
        if instance not in self.cones:
            sources = set()
            master = self.master(instance)
            for pin, net in self.pins[instance].items():
                if pin.split("[")[0] in master.data:
                    sources |= self.cone(net)[0]
            self.cones[instance] = sources
        return self.cones[instance]

    def registers(self, sources):
        return {source[0] for source in sources if source[0] not in (PORT, "const", "undriven")}

    def successors(self, instance):
        """Sequential cells whose data cone holds one of this cell's outputs."""
        found = set()
        master = self.master(instance)
        for pin, net in self.pins[instance].items():
            if master.direction(pin) == "output":
                for sink, pin_in in self.fanout(net)[0]:
                    if sink != PORT and pin_in.split("[")[0] in self.master(sink).data:
                        found.add(sink)
        return found

    def copy_of(self, instance):
        """The one flop that feeds this one through buffers and inverters alone, or None."""
        master = self.master(instance)
        data = [net for pin, net in self.pins[instance].items() if pin.split("[")[0] in master.data]
        if len(data) != 1:
            return None
        sources, cells = self.cone(data[0])
        if len(sources) != 1 or not self.plain(cells):
            return None
        source = next(iter(sources))
        return source[0] if source[0] not in (PORT, "const", "undriven") and self.kinds[source[0]] == "flop" else None

    def clock_root(self, instance):
        """The port that clocks a sequential cell, through buffers, inverters and clock gates."""
        master = self.master(instance)
        nets = [net for pin, net in self.pins[instance].items() if pin in master.clock]
        if len(nets) != 1:
            return None
        net = nets[0]
        for _ in range(200):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None
            if driver[0] == PORT:
                return driver[1]
            cell = self.master(driver[0])
            pins = self.pins[driver[0]]
            if cell.kind == "comb" and len(cell.inputs()) == 1:
                net = pins[cell.inputs()[0]]
            elif cell.kind == "gate":
                net = pins[next(iter(cell.clock))]
            else:
                return None
        return None

    def value(self, net, values, memo):
        """Logic value of a net, given the values of its cone's sources."""
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        if net.startswith("1'b"):
            return net == "1'b1"
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == PORT or self.kinds[driver[0]] != "comb":
            raise Failed(f"net {net} has no value")
        pins = self.pins[driver[0]]
        master = self.master(driver[0])
        inputs = {pin: self.value(pins[pin], values, memo) for pin in master.inputs() if pin in pins}
        if driver[1] not in master.compiled:
            raise Failed(f"{master.name} has no function for {driver[1]}")
        memo[net] = master.compiled[driver[1]](inputs)
        return memo[net]

    def output_net(self, source):
        return source[1] if source[0] in (PORT, "const", "undriven") else self.pins[source[0]][source[1]]

    def variables(self, sources, *fixed):
        others = [source for source in sources if source not in fixed and source[0] != "const"]
        if len(others) > 12:
            raise Failed(f"a cone of {len(others)} sources is too wide to evaluate")
        return others

    def follows(self, net, sources, select, level, data):
        """With select at level, the net equals data or its complement whatever the other sources hold."""
        others = self.variables(sources, select, data)
        relation = set()
        for values in product((False, True), repeat=len(others) + 1):
            assignment = {self.output_net(source): value for source, value in zip(others, values)}
            assignment[self.output_net(select)] = level
            assignment[self.output_net(data)] = values[-1]
            relation.add(self.value(net, assignment, {}) == values[-1])
        return len(relation) == 1

    def insensitive(self, net, sources, select, level, data):
        """With select at level, the net never depends on data."""
        others = self.variables(sources, select, data)
        for values in product((False, True), repeat=len(others)):
            assignment = {self.output_net(source): value for source, value in zip(others, values)}
            assignment[self.output_net(select)] = level
            results = set()
            for bit in (False, True):
                assignment[self.output_net(data)] = bit
                results.add(self.value(net, assignment, {}))
            if len(results) > 1:
                return False
        return True


# Names

SUFFIX = re.compile(r"\$_\w+_$")
INDEXED = re.compile(r"^(.*)\[(\d+)\]$")
BANK_NAME = re.compile(r"(state|param)_bank(\d+)")


def shown(name):
    return SUFFIX.sub("", name) if name else "(none)"


def ranged(names):
    """Names as one bus range where they form one."""
    names = sorted({shown(name) for name in names})
    matches = [INDEXED.match(name) for name in names]
    if len(names) > 1 and all(matches) and len({match.group(1) for match in matches}) == 1:
        indices = sorted(int(match.group(2)) for match in matches)
        if indices == list(range(indices[0], indices[-1] + 1)):
            return f"{matches[0].group(1)}[{indices[-1]}:{indices[0]}]"
    return ", ".join(names)


def prefix(cells):
    """The hierarchy that most of these flattened cells carry in their names."""
    counts = {}
    for cell in cells:
        if "/" in cell:
            counts[cell.rsplit("/", 1)[0]] = counts.get(cell.rsplit("/", 1)[0], 0) + 1
    return max(sorted(counts), key=counts.get) if counts else "(no name)"


def port_bits(netlist, name):
    found = {}
    for bit in netlist.ports:
        match = INDEXED.match(bit)
        if match and match.group(1) == name:
            found[int(match.group(2))] = bit
    return [found[index] for index in sorted(found)]


def width(design, macro):
    return len([pin for pin in design.pins[macro] if pin.startswith("rd_out[")])


# Lane

def collar(design, macro, pin, sources, select):
    """The source that a 2:1 mux in front of a macro pin passes at each level of the select, or None."""
    net = design.pins[macro][pin]
    candidates = [source for source in sources if source != select and source[0] != "const"]
    for level in (False, True):
        for data in candidates:
            if not design.follows(net, sources, select, level, data):
                continue
            for other in candidates:
                if other == data:
                    continue
                if design.follows(net, sources, select, not level, other):
                    return {level: data, not level: other}
    return None


def trace_lane(design, problems):
    """Each macro's collar, bank select, comparator and fail flop, and the lane's start and done registers."""
    macros = sorted(instance for instance, kind in design.kinds.items() if kind == "macro")
    fail_ports = port_bits(design.netlist, "mbist_fail")
    if len(fail_ports) != 2 * BANKS:
        raise Failed(f"lane: mbist_fail has {len(fail_ports)} bits, not {2 * BANKS}")
    if len(macros) != 2 * BANKS or any("ce_in" not in design.pins[macro] for macro in macros):
        raise Failed(f"lane: {len(macros)} macros with a ce_in pin, not {2 * BANKS}")

    # collar select: the one register behind every macro's enable
    cones = {macro: {pin: design.cone(net) for pin, net in design.pins[macro].items()
                     if pin.split("[")[0] in design.master(macro).data} for macro in macros}
    shared = set.intersection(*[design.registers(cones[macro]["ce_in"][0]) for macro in macros])
    if len(shared) != 1:
        raise Failed(f"lane: the macros' enables share {len(shared)} registers, not one collar select")
    select_flop = next(iter(shared))

    # collars: every macro input a 2:1 mux under the select
    collars = {}
    for macro in macros:
        sides, cells = {}, set()
        for pin, (sources, pin_cells) in cones[macro].items():
            cells |= pin_cells
            select = [source for source in sources if source[0] == select_flop]
            found = collar(design, macro, pin, sources, select[0]) if select else None
            if found is None:
                problems.append(f"lane: {macro} {pin} is no 2:1 mux under the collar select {shown(select_flop)}")
            else:
                sides[pin] = found
        collars[macro] = {"sides": sides, "cells": cells, "name": prefix(cells)}

    # fail bits: port, port register, sticky fail flop
    rows = {}
    for bit, port in enumerate(fail_ports):
        sources, cells = design.cone(port)
        if len(sources) != 1 or not design.plain(cells):
            raise Failed(f"lane: {port} is not driven by one register through buffers")
        port_flop = next(iter(sources))[0]
        fail_flop = design.copy_of(port_flop)
        if fail_flop is None:
            raise Failed(f"lane: the register {shown(port_flop)} at {port} copies no single flop")
        feeding = design.registers(design.inputs(fail_flop))
        if fail_flop not in feeding:
            problems.append(f"lane: the fail flop {shown(fail_flop)} behind {port} does not hold its value")

        # comparator: registers between the read-data registers and the fail flop
        chunks, reads, group_macros = set(), set(), set()
        for candidate in feeding - {fail_flop}:
            for read in design.registers(design.inputs(candidate)):
                reached = {source[0] for source in design.inputs(read) if design.kinds.get(source[0]) == "macro"}
                if reached:
                    chunks.add(candidate)
                    reads.add(read)
                    group_macros |= reached

        # bank select: plain copies back to the test side of a collar's enable
        found = set()
        for candidate in feeding - {fail_flop}:
            members, flop = [], candidate
            while flop is not None and flop not in members:
                members.append(flop)
                flop = design.copy_of(flop)
            for macro in group_macros:
                for level, source in collars[macro]["sides"].get("ce_in", {}).items():
                    if source[0] in members:
                        found.add((macro, level, tuple(members[:members.index(source[0])])))
        if len(found) != 1:
            problems.append(f"lane: {port} takes the test enable of {len(found)} macros of its comparator, not one "
                            f"({', '.join(sorted(macro for macro, _, _ in found))})")
            continue
        macro, level, pipeline = next(iter(found))
        if macro in rows:
            problems.append(f"lane: {macro} reaches both {rows[macro]['port']} and {port}")
            continue
        group, bank = divmod(bit, BANKS)
        rows[macro] = {
            "bit": bit, "group": group, "bank": bank, "port": port, "port_flop": port_flop, "fail_flop": fail_flop,
            "comparator": chunks, "reads": reads, "group_macros": group_macros, "test_level": level,
            "enable": collars[macro]["sides"]["ce_in"][level][0], "pipeline": list(pipeline),
            "collar": collars[macro]["name"], "collar_cells": len(collars[macro]["cells"]),
            "master": design.netlist.masters[macro],
        }

    for macro in macros:
        if macro not in rows:
            problems.append(f"lane: no fail bit traces back to {macro}")

    # test side: one select level, and one engine register per pin name
    levels = {row["test_level"] for row in rows.values()}
    if len(levels) != 1:
        problems.append("lane: the collars pass their test enables at both levels of the select")
    test_sources = {}
    for macro, row in rows.items():
        for pin, sides in collars[macro]["sides"].items():
            if pin != "ce_in":
                test_sources.setdefault(pin, set()).add(sides[row["test_level"]])
    for pin, sources in sorted(test_sources.items()):
        if len(sources) != 1:
            problems.append(f"lane: the collars take {pin} from {len(sources)} registers in test, not one")

    # read path, group and names against the traced bit
    for macro, row in rows.items():
        row["read_select"] = read_select(design, macro, row, problems)
        widths = {width(design, other) for other in row["group_macros"]}
        if len(row["group_macros"]) != BANKS or len(widths) != 1:
            problems.append(f"lane: the comparator of {row['port']} reads {len(row['group_macros'])} macros of "
                            f"widths {sorted(widths)}, not {BANKS} of one width")
        expected = 128 if row["group"] == 0 else 64
        if width(design, macro) != expected:
            problems.append(f"lane: {macro} ({width(design, macro)}-bit words) reaches {row['port']}, a "
                            f"{GROUPS[row['group']]} bit, whose macros have {expected}-bit words")
        for label, name in (("macro", macro), ("collar", row["collar"])):
            match = BANK_NAME.search(name)
            if match and (("state", "param").index(match.group(1)), int(match.group(2))) != (row["group"], row["bank"]):
                problems.append(f"lane: {label} {name} is named {match.group(0)} but its enable and fail paths "
                                f"make it {GROUPS[row['group']]} bank {row['bank']}")

    # start and done ports
    start_flops = {sink[0] for sink in design.fanout("mbist_start")[0]
                   if sink[0] != PORT and sink[1].split("[")[0] in design.master(sink[0]).data}
    if len(start_flops) != 1:
        raise Failed(f"lane: mbist_start reaches {len(start_flops)} registers, not one")
    start_flop = next(iter(start_flops))
    for row in rows.values():
        if start_flop not in design.registers(design.inputs(row["fail_flop"])):
            problems.append(f"lane: the start register {shown(start_flop)} does not clear {shown(row['fail_flop'])}")
    sources, cells = design.cone("mbist_done")
    if len(sources) != 1 or not design.plain(cells):
        raise Failed("lane: mbist_done is not driven by one register through buffers")
    done_port_flop = next(iter(sources))[0]
    engine_done = [flop for flop in design.registers(design.inputs(done_port_flop))
                   if start_flop in design.registers(design.inputs(flop))]
    if len(engine_done) != 1:
        raise Failed(f"lane: the done port register {shown(done_port_flop)} follows {len(engine_done)} registers "
                     "that a start clears, not one")

    return {"macros": macros, "rows": rows, "select": select_flop, "start_flop": start_flop,
            "done_port_flop": done_port_flop, "engine_done": engine_done[0], "collars": collars}


def read_select(design, macro, row, problems):
    """The register under which the bank mux passes this macro's words, checked against its test enable."""
    found = set()
    for pin, net in design.pins[macro].items():
        if not pin.startswith("rd_out["):
            continue
        reads = [sink for sink in design.fanout(net)[0] if sink[0] in row["reads"]]
        if len(reads) != 1:
            problems.append(f"lane: {macro} {pin} reaches {len(reads)} read-data registers of its comparator, not one")
            continue
        data_net = design.pins[reads[0][0]][reads[0][1]]
        sources = design.cone(data_net)[0]
        selects = [source for source in sources if design.kinds.get(source[0]) == "flop"]
        passing = [source for source in selects for level in (False, True)
                   if design.insensitive(data_net, sources, source, level, (macro, pin))]
        if len(passing) != 1:
            problems.append(f"lane: {macro} {pin} passes the bank mux under {len(passing)} registers, not one")
            continue
        found.add(passing[0][0])
    if len(found) != 1:
        problems.append(f"lane: the words of {macro} pass the bank mux under {len(found)} registers, not one")
        return None
    select = next(iter(found))
    if row["enable"] not in design.registers(design.inputs(select)):
        problems.append(f"lane: {macro} passes the bank mux under {shown(select)}, which does not take its "
                        f"test enable {shown(row['enable'])}")
    return select


# Top

def crossing(design, flop, test_clock, backward, depth=4):
    """(test-clock register, clk register) of the synchroniser within a few stages of a scheduler register.

    Backward the test-clock register is the one that a clk register copies,
    forward it is the synchroniser's first stage, a copy of a clk register.
    """
    frontier, seen = {flop}, {flop}
    for _ in range(depth):
        following = set()
        for member in frontier:
            following |= design.registers(design.inputs(member)) if backward else design.successors(member)
        following -= seen
        seen |= following
        if backward:
            found = {(design.copy_of(member), member) for member in following if design.copy_of(member) in test_clock}
        else:
            found = {(member, design.copy_of(member)) for member in following & test_clock
                     if design.copy_of(member) in seen}
        if found:
            return next(iter(found)) if len(found) == 1 else (None, None)
        frontier = following
    return None, None


def test_ports(design, flop, test_clock):
    """Ports in the data cones of this register and the test-clock registers behind it."""
    ports, stack, seen = set(), [flop], set()
    while stack:
        member = stack.pop()
        if member in seen:
            continue
        seen.add(member)
        for source in design.inputs(member):
            if source[0] == PORT:
                ports.add(source[1])
            elif source[0] in test_clock:
                stack.append(source[0])
    return ports


def trace_top(design, lane_name, problems):
    """Each lane's start, done and fail paths through the scheduler to the shift register of test access."""
    netlist = design.netlist
    lanes = sorted(instance for instance, master in netlist.masters.items() if master == lane_name)
    if not lanes:
        raise Failed(f"top: no instance of {lane_name}")
    clocks = {flop: design.clock_root(flop) for flop, kind in design.kinds.items() if kind in ("flop", "latch")}
    test_clock = {flop for flop, clock in clocks.items() if clock == "ta_tck"}
    if not test_clock:
        raise Failed("top: no register is clocked from ta_tck")

    # shift register of test access, counted from ta_tdo
    sources, cells = design.cone("ta_tdo")
    if len(sources) != 1 or not design.plain(cells):
        raise Failed("top: ta_tdo is not driven by one register through buffers")
    tdo_flop = next(iter(sources))[0]
    fanouts = {}

    def fanout_of(flop):
        if flop not in fanouts:
            fanouts[flop] = design.successors(flop)
        return fanouts[flop]

    # A bit's next bit towards TDI feeds that bit alone (besides itself).
    chains = {}

    def chain_from(flop, seen):
        if flop not in chains:
            best = [flop]
            for other in design.registers(design.inputs(flop)):
                if other != flop and other in test_clock and other not in seen and fanout_of(other) <= {flop, other}:
                    longer = [flop] + chain_from(other, seen | {flop})
                    if len(longer) > len(best):
                        best = longer
            chains[flop] = best
        return chains[flop]

    sys.setrecursionlimit(20000)
    heads = [flop for flop in design.registers(design.inputs(tdo_flop)) if flop in test_clock]
    register = max((chain_from(flop, set()) for flop in heads), key=len, default=[])
    if not register:
        raise Failed("top: no test-clock register feeds ta_tdo")
    position = {flop: index for index, flop in enumerate(register)}
    tdi_positions = [index for index, flop in enumerate(register) if (PORT, "ta_tdi") in design.inputs(flop)]

    rows = {}
    for lane in lanes:
        pins = netlist.pins[lane]
        row = {"lane": lane, "fail": [], "index": None}
        rows[lane] = row

        # start: lane pin back to the scheduler, then to the request of test access
        sources, cells = design.cone(pins["mbist_start"])
        if len(sources) != 1 or not design.plain(cells):
            problems.append(f"top: {lane} mbist_start is not driven by one register through buffers")
        else:
            row["start_net"] = pins["mbist_start"]
            row["start_flop"] = next(iter(sources))[0]
            row["request"], row["request_sync"] = crossing(design, row["start_flop"], test_clock, backward=True)

        # done: lane pin to the scheduler's capture, then to the synchroniser of test access
        sinks = [sink for sink in design.fanout(pins["mbist_done"])[0] if sink[0] != PORT]
        if len(sinks) != 1:
            problems.append(f"top: {lane} mbist_done reaches {len(sinks)} registers, not one")
        else:
            row["done_net"] = pins["mbist_done"]
            row["done_flop"] = sinks[0][0]
            row["done_sync"], row["done_source"] = crossing(design, row["done_flop"], test_clock, backward=False)

        # fail: capture, scheduler, result register of test access, shift register bit
        fail_pins = sorted((pin for pin in pins if pin.startswith("mbist_fail[")),
                           key=lambda pin: int(INDEXED.match(pin).group(2)))
        for pin in fail_pins:
            sinks = [sink[0] for sink in design.fanout(pins[pin])[0] if sink[0] != PORT]
            path = sinks if len(sinks) == 1 else []
            while path and len(path) < 4:
                following = fanout_of(path[-1]) - {path[-1]}
                if len(following) != 1 or following <= set(path):
                    break
                path.append(next(iter(following)))
            if len(path) != 4 or path[-1] not in position:
                problems.append(f"top: {lane} {pin} does not reach the shift register of test access through one "
                                "capture, scheduler and result register each")
                row["fail"].append(None)
                continue
            row["fail"].append({"pin": pin, "net": pins[pin], "capture": path[0], "scheduler": path[1],
                                "result": path[2], "position": position[path[3]]})

        # lane index from the result bits, against the instance name
        bits = [entry["position"] if entry else None for entry in row["fail"]]
        if None in bits or len(bits) != 2 * BANKS:
            continue
        index = bits[0] // (2 * BANKS)
        row["index"] = index
        if bits != [index * 2 * BANKS + bit for bit in range(2 * BANKS)]:
            problems.append(f"top: {lane} mbist_fail[7:0] reach result bits {bits}, not {8 * index} to {8 * index + 7}")
        match = re.search(r"\[(\d+)\]", lane)
        if match and int(match.group(1)) != index:
            problems.append(f"top: {lane} is named for lane {match.group(1)} but its fail bits are lane {index}'s")

    indices = sorted(row["index"] for row in rows.values() if row["index"] is not None)
    if indices != list(range(len(lanes))):
        problems.append(f"top: the lanes' fail bits give lanes {indices}, not 0 to {len(lanes) - 1}")
    requests = {row.get("request") for row in rows.values()}
    syncs = {row.get("done_sync") for row in rows.values()}
    if len(requests) != 1 or None in requests:
        problems.append("top: the lanes' start registers do not come from one request of test access")
    if len(syncs) != 1 or None in syncs:
        problems.append("top: the lanes' done captures do not reach one synchroniser of test access")
    request = next(iter(requests))
    any_row = rows[lanes[0]]
    return {
        "lanes": lanes, "rows": rows, "register": register, "tdo_flop": tdo_flop, "tdi_positions": tdi_positions,
        "request": request, "request_sync": any_row.get("request_sync"), "request_clock": clocks.get(request),
        "request_ports": sorted(test_ports(design, request, test_clock)) if request else [],
        "done_sync": next(iter(syncs)), "done_source": any_row.get("done_source"),
    }


# Interface

def instructions():
    """MBIST_START and MBIST_RESULT rows of the test access table in doc/interface.rst."""
    found = {}
    for line in INTERFACE.read_text().splitlines():
        match = re.match(r"^(\d{4})\s+``(MBIST_\w+)``\s+(\d+)\s", line)
        if match:
            found[match.group(2)] = (match.group(1), int(match.group(3)))
    if set(found) != {"MBIST_START", "MBIST_RESULT"}:
        raise Failed(f"{INTERFACE.name}: no MBIST_START and MBIST_RESULT rows in the test access table")
    return found


# Map

def trace(lane_path, top_path, codes):
    lane = Netlist(lane_path)
    top = Netlist(top_path)
    masters = read_liberty(libraries("typical").split(), set(lane.masters.values()) | set(top.masters.values()))
    block = Master(lane.name)
    block.kind = "block"
    for port, direction in lane.ports.items():
        block.directions[port.split("[")[0]] = direction
    masters[lane.name] = block
    lane.connect(masters)
    top.connect(masters)

    problems = []
    lane_map = trace_lane(Design(lane), problems)
    top_map = trace_top(Design(top), lane.name, problems)
    for name, (code, bits) in codes.items():
        if bits - 1 not in top_map["tdi_positions"]:
            problems.append(f"top: {name} has {bits} bits, but ta_tdi enters the shift register only at bits "
                            f"{top_map['tdi_positions']}")
    return lane_map, top_map, problems


def macro_rows(lane_map, top_map):
    rows = []
    for lane, top_row in top_map["rows"].items():
        for macro, row in lane_map["rows"].items():
            entry = top_row["fail"][row["bit"]] if row["bit"] < len(top_row["fail"]) else None
            if entry is None:
                continue
            rows.append([
                str(entry["position"]), f"``{lane}/{macro}``", str(top_row["index"]),
                f"{row['group']} ({GROUPS[row['group']]})", str(row["bank"]), f"``{row['collar']}``",
                f"``{shown(row['enable'])}``", f"``{ranged(row['comparator'])}``", f"``{shown(row['fail_flop'])}``",
                f"``{row['port']}``",
            ])
    return sorted(rows, key=lambda row: (int(row[0]), row[1]))


def lane_rows(top_map):
    rows = []
    for lane, row in top_map["rows"].items():
        fail = [entry for entry in row["fail"] if entry]
        bits = sorted(entry["position"] for entry in fail)
        rows.append([
            str(row["index"]), f"``{lane}``", f"``{row.get('start_net')}``", f"``{shown(row.get('start_flop'))}``",
            f"``{row.get('done_net')}``", f"``{shown(row.get('done_flop'))}``",
            f"``{ranged(entry['net'] for entry in fail)}``", f"``{ranged(entry['capture'] for entry in fail)}``",
            f"{bits[0]} to {bits[-1]}" if bits else "",
        ])
    return sorted(rows, key=lambda row: (row[0], row[1]))


def summary_rows(lane_map, top_map):
    lanes = len(top_map["lanes"])
    rows = lane_map["rows"].values()
    macros = len(lane_map["macros"])
    states = len([row for row in rows if row["group"] == 0])
    collar_cells = sum(row["collar_cells"] for row in rows)
    chunks = len(set().union(*[row["comparator"] for row in rows])) if rows else 0
    bits = sorted(entry["position"] for row in top_map["rows"].values() for entry in row["fail"] if entry)
    return [
        ["``pcu_lane``", str(macros), f"{states} state, {macros - states} parameter", str(collar_cells), str(chunks),
         str(len(rows)), "``mbist_fail[7:0]``"],
        ["assembled", str(lanes * macros), f"{lanes} lanes", str(lanes * collar_cells), str(lanes * chunks),
         str(len(bits)), f"``MBIST_RESULT[{bits[-1]}:{bits[0]}]``" if bits else ""],
    ]


SUMMARY_HEADER = ["level", "macros", "banks", "collar cells", "chunk registers", "fail flops", "fail bits"]
LANE_HEADER = ["lane", "instance", "start net", "start register", "done net", "done capture", "fail nets",
               "fail capture", "result bits"]
MACRO_HEADER = ["bit", "macro", "lane", "group", "bank", "collar", "test enable", "comparator", "fail flop",
                "lane port"]


def design_master(lane_map, group):
    """Master and count of the macros in a bank group."""
    found = [row["master"] for row in lane_map["rows"].values() if row["group"] == group]
    return ", ".join(sorted(set(found))), len(found)


def listed(names):
    names = [f"``{name}``" for name in names]
    return " and ".join([", ".join(names[:-1]), names[-1]]) if len(names) > 1 else "".join(names)


def document(lane_map, top_map, codes, run):
    lanes = len(top_map["lanes"])
    per_lane = len(lane_map["macros"])
    rows = lane_map["rows"]
    first = min(rows, key=lambda macro: rows[macro]["bit"])
    pipeline = ", ".join(f"``{shown(flop)}``" for flop in reversed(rows[first]["pipeline"]))
    used = 2 * BANKS * lanes
    example = top_map["rows"][top_map["lanes"][0]]["fail"][0]
    start_code, start_bits = codes["MBIST_START"]
    result_code, result_bits = codes["MBIST_RESULT"]

    lines = [
        ".. Generated by scripts/mbist_map.py from the final netlists; do not edit.",
        "",
        "MBIST connection map",
        "====================",
        "",
    ]
    masters = [design_master(lane_map, group) for group in (0, 1)]
    lines += paragraph(
        f"The assembled design holds {lanes * per_lane} bank macros, {per_lane} in each of its {lanes} lanes: "
        f"{masters[0][1]} state banks (bank group 0, ``{masters[0][0]}``) and {masters[1][1]} parameter banks "
        f"(bank group 1, ``{masters[1][0]}``). Every macro sits behind its collar, a 2:1 mux on each of its "
        "inputs. While the "
        f"lane's MBIST engine (``u_mbist``) holds ``{shown(lane_map['select'])}``, the collars pass the engine's "
        "address, write, data and bank enable instead of those of the bank input registers. March C- runs on "
        "bank ``b`` of both groups together, so one test enable drives the collars of state bank ``b`` and "
        "parameter bank ``b``.")
    lines += paragraph(
        "Read data passes the bank mux into the first read-data registers, and the engine compares them with the "
        "expected value in 16-bit chunks. A group's chunk registers feed its four sticky fail flops. Each fail "
        f"flop also takes its bank's test enable, delayed by {pipeline} to line up with the read, so that a "
        "mismatch sets only fail bit ``4g + b`` of the bank under test. The lane registers its eight fail flops "
        "at the ``mbist_fail`` port.")
    lines += paragraph(
        "At the top the MBIST scheduler captures each lane's ``mbist_fail`` and ``mbist_done`` beside the lanes "
        "and copies the fail bits once every lane is done, and test access copies them into ``MBIST_RESULT``. "
        "Fail bit ``8i + 4g + b`` belongs to lane ``i``, bank group ``g`` and bank ``b``."
        + (f" Bits {used} to 63 belong to lanes that this design of {lanes} lanes does not have, and the "
           "scheduler fills them with 0." if used < 64 else ""))
    lines += ["Summary", "-------", ""]
    lines += table(SUMMARY_HEADER, summary_rows(lane_map, top_map))
    lines += paragraph(
        "Collar cells are the cells between the macro pins and the registers that drive them. The chunk "
        "registers are shared by the four macros of a group.")

    lines += ["Test access", "-----------", ""]
    lines += paragraph(
        "A run is started and its result read through the TAP with the two instructions below, whose codes and "
        "lengths are those of the test access table in ``interface.rst``. Registers shift least significant bit "
        "first.")
    lines += table(["code", "instruction", "bits", "use"], [
        [start_code, "``MBIST_START``", str(start_bits), "Update-DR with 1 starts a run, Capture-DR reads ``refused``"],
        [result_code, "``MBIST_RESULT``", str(result_bits),
         "[63:0] fail bits, [64] refused, [65] aborted, [66] done, [67] running"],
    ])
    lines += paragraph(
        f"The start request is ``{shown(top_map['request'])}``, clocked from the port "
        f"``{top_map['request_clock']}``, with {listed(top_map['request_ports'])} in its fan-in. It crosses to "
        f"``clk`` at ``{shown(top_map['request_sync'])}``, and the scheduler then starts every lane together. "
        f"The lanes' done comes back from ``{shown(top_map['done_source'])}`` "
        f"through ``{shown(top_map['done_sync'])}``. The data registers of test access share one shift register "
        f"of {len(top_map['register'])} bits, bit 0 (``{shown(top_map['register'][0])}``) next to "
        f"``{shown(top_map['tdo_flop'])}``, which drives ``ta_tdo``. ``ta_tdi`` enters it at bits "
        f"{', '.join(str(index) for index in top_map['tdi_positions'])}, the last bit of each register length, "
        f"so bit {result_bits - 1} ends ``MBIST_RESULT``.")

    lines += ["Start and done wiring", "---------------------", ""]
    lines += paragraph(
        "The nets are those at the lane pins, and the registers are the scheduler's. Synthesis merged the "
        "scheduler's identical start registers into one, which reaches every lane through its own buffers."
        if len({row.get("start_flop") for row in top_map["rows"].values()}) == 1 else
        "The nets are those at the lane pins, and the registers are the scheduler's.")
    lines += paragraph(
        f"Inside the lane ``mbist_start`` is registered in ``{shown(lane_map['start_flop'])}``, which starts the "
        f"engine and clears its fail flops, and ``{shown(lane_map['engine_done'])}`` reaches the ``mbist_done`` "
        f"pin through the port register ``{shown(lane_map['done_port_flop'])}``. Each fail bit goes from the "
        "capture register through the scheduler's copy and the result register of test access into the shift "
        f"register (lane 0's "
        f"``{example['pin']}``: ``{shown(example['capture'])}``, ``{shown(example['scheduler'])}``, "
        f"``{shown(example['result'])}``, bit {example['position']}).")
    lines += table(LANE_HEADER, lane_rows(top_map))

    lines += ["Macros", "------", ""]
    lines += paragraph(
        "One row for each macro, in the order of its bit in ``MBIST_RESULT``. The collar is the RTL instance "
        "whose flattened cells stand in front of the macro, the test enable is the engine register that the "
        "collar passes to ``ce_in``, and the comparator is the chunk registers that feed the fail flop. The "
        "fail flop reaches the lane port through a port register"
        + (" of the same name as the port." if all(shown(row["port_flop"]) == row["port"] for row in rows.values())
           else "."))
    lines += table(MACRO_HEADER, macro_rows(lane_map, top_map))

    lines += ["Tracing", "-------", ""]
    lines += paragraph(
        f"The tables were traced from {run} by ``scripts/mbist_map.py``, which follows connectivity and reads "
        "names only to report them. A macro's bank comes from the test enable that its collar passes and the "
        "delayed copy of that enable at a fail flop, and its group from the read-data registers that the "
        "comparator reads. The bank mux must pass the macro's words under a register loaded from the same test "
        "enable, and the word width must match the group. Lane and result bit come from the path of the lane's "
        "fail port through the scheduler into the shift register. A macro or collar whose name gives another "
        "bank, or a lane named for another lane, is an error. Flop names are shown without the cell type suffix "
        "that synthesis appends (``$_DFF_P_``).")
    lines += paragraph(
        "``make mbist-map-check`` traces the final netlists again and fails on any row of the summary, wiring "
        "or macro tables that differs from this page, and on any of the errors above.")
    return "\n".join(lines).rstrip() + "\n"


# Check

def read_tables(text):
    """Rows of every table in a generated map, by section."""
    found = {}
    section = None
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.strip() and index + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[index + 1]):
            section = line.strip()
        if re.fullmatch(r"=+(  +=+)+", line) and section:
            starts = [match.start() for match in re.finditer(r"=+", line)]
            rows = []
            index += 3
            while index < len(lines) and not re.fullmatch(r"=+(  +=+)+", lines[index]):
                rows.append([lines[index][start:end].strip() for start, end in zip(starts, starts[1:] + [None])])
                index += 1
            found.setdefault(section, rows)
        index += 1
    return found


def compare(section, committed, traced, key):
    differences = []
    old = {row[key]: row for row in committed}
    new = {row[key]: row for row in traced}
    for name in sorted(set(old) | set(new)):
        if old.get(name) != new.get(name):
            differences.append([f"{section}, {name}:",
                                f"  document: {' | '.join(old[name]) if name in old else '(no row)'}",
                                f"  netlist:  {' | '.join(new[name]) if name in new else '(no row)'}"])
    return differences


def check(path, lane_map, top_map):
    """Rows of the committed map that differ from the traced one."""
    if not path.is_file():
        raise Failed(f"no committed map {path}")
    committed = read_tables(path.read_text())
    traced = {"Summary": (summary_rows(lane_map, top_map), 0), "Start and done wiring": (lane_rows(top_map), 1),
              "Macros": (macro_rows(lane_map, top_map), 1)}
    differences = []
    for section, (rows, key) in traced.items():
        if section not in committed:
            raise Failed(f"{path.name} has no table under {section}")
        differences += compare(section, committed[section], rows, key)
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", default=ROOT / LANE_NETLIST, help="the lane's final netlist")
    parser.add_argument("--top", default=ROOT / TOP_NETLIST, help="the top's final netlist")
    parser.add_argument("--document", default=DOCUMENT, type=Path)
    parser.add_argument("--run", default="the final netlists in ``build/``",
                        help="the run that the netlists come from, as the page names it")
    parser.add_argument("--check", action="store_true", help="compare with the committed map instead of writing it")
    args = parser.parse_args()

    started = time.time()
    try:
        for path in (args.lane, args.top):
            if not Path(path).is_file():
                raise Failed(f"no netlist {path}")
        codes = instructions()
        lane_map, top_map, problems = trace(args.lane, args.top, codes)
        differences = check(args.document, lane_map, top_map) if args.check else []
    except Failed as problem:
        print(f"mbist_map: FAIL: {problem}")
        return 1
    seconds = time.time() - started
    macros = len(macro_rows(lane_map, top_map))
    lanes = len(top_map["lanes"])

    for problem in problems:
        print(f"mbist_map: {problem}")
    if not args.check:
        if problems:
            print(f"mbist_map: FAIL: {len(problems)} problems in the trace, {args.document} not written")
            return 1
        args.document.write_text(document(lane_map, top_map, codes, args.run))
        print(f"mbist_map: {macros} macros in {lanes} lanes traced in {seconds:.0f} s, written to {args.document}")
        return 0

    for difference in differences:
        for line in difference:
            print(f"mbist_map: {line}")
    if problems or differences:
        print(f"mbist_map: FAIL: {len(differences)} rows differ from {args.document.name}, {len(problems)} problems "
              f"in the trace ({macros} macros in {lanes} lanes traced in {seconds:.0f} s)")
        return 1
    print(f"mbist_map: PASS: {macros} macros in {lanes} lanes agree with {args.document.name} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Breaks down the sign-off power of a routed layout into reStructuredText tables."""

import argparse
import json
import math
import os
import re
import statistics
import subprocess
import sys
import time
from collections import Counter, defaultdict

SCRATCH = "build/power"
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCK_PORTS = ("clk", "ring_clk")
SCAN_PINS = {"SCD", "SCE"}
ASYNC_PINS = {"RESET_B", "SET_B"}
CLOCK_SLEW_NS = 0.1
GATING_LIMIT = 0.25
SLACK_BINS = ((None, 0.5, "below 0.5 ns"), (0.5, 1.0, "0.5 to 1 ns"), (1.0, 2.0, "1 to 2 ns"),
              (2.0, 4.0, "2 to 4 ns"), (4.0, None, "above 4 ns"))
LEAF_BINS = ((1, 2), (3, 4), (5, 8), (9, 16), (17, 32), (33, None))
REPAIR_KINDS = ("rebuffer", "split", "wire", "max_length", "load_slew", "fanout", "hold", "remap", "antbuf")

UNITS = (
    ("ingest", "ingest and ensemble buffer (eight SRAMs)"),
    ("projector", "clutter projector"),
    ("filtered", "filtered-ensemble buffer (two SRAMs)"),
    ("correlator", "correlation array (lanes and window)"),
    ("normalizer", "normalizer"),
    ("ring", "registers, ring and reset synchronizers"),
    ("output", "coherence output"),
    ("clock", "clock trees of clk and ring_clk"),
    ("unattributed", "top-level logic without a unit"),
    ("physical", "diodes, fillers and taps"),
)
UNIT_PREFIXES = {"u_ingest": "ingest", "u_projector": "projector", "u_correlator": "correlator",
                 "u_normalizer": "normalizer", "u_registers": "ring", "u_ring": "ring", "u_output": "output"}


class InputError(Exception):
    pass


def where(path, line=None):
    relative = os.path.relpath(path)
    shown = path if relative.startswith("..") else relative
    return shown if line is None else f"{shown}:{line}"


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{where(path)}: missing")
    return path


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where(path, line)}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where(path, line)}: '{text}' is not finite")
    return value


# Sign-off outputs

def read_instances(path):
    instances = {}
    with open(need(path)) as file:
        header = file.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise InputError(f"{where(path, 1)}: unexpected header '{header}'")
        for line_number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise InputError(f"{where(path, line_number)}: expected 6 fields, found {len(fields)}")
            name, cell = fields[0], fields[1]
            if name in instances:
                raise InputError(f"{where(path, line_number)}: instance {name} appears twice")
            internal, switching, leakage, total = (number(field, path, line_number) for field in fields[2:])
            instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        raise InputError(f"{where(path)}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')
APPLY_LINES = (
    re.compile(r"foreach \{objects setter\} \[list .*\] \{$"),
    re.compile(r"\s+foreach object \$objects \{$"),
    re.compile(r"\s+set name \[string map .* \[get_full_name \$object\]\]$"),
    re.compile(r"\s+if \{\[info exists ::so::activity\(\$name\)\]\} "
               r"\{ \$setter \$object \{\*\}\$::so::activity\(\$name\) \}$"),
    re.compile(r"\s*\}$"),
)


def read_activity(path):
    activity = {}
    applying = False
    with open(need(path)) as file:
        for line_number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = None if applying else ACTIVITY_LINE.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                toggles = number(match.group(2), path, line_number)
                duty = number(match.group(3), path, line_number)
                if toggles < 0 or not 0 <= duty <= 1:
                    raise InputError(f"{where(path, line_number)}: activity {toggles} {duty} out of range")
                activity[name] = (toggles, duty)
                continue
            # The loop at the end hands the array to the timer.
            if APPLY_LINES[0].match(line) or applying and any(pattern.match(line) for pattern in APPLY_LINES[1:]):
                applying = True
                continue
            raise InputError(f"{where(path, line_number)}: cannot parse '{line[:80]}'")
    if not activity:
        raise InputError(f"{where(path)}: no activity")
    return activity


def read_bench_figures(path):
    figures = {}
    with open(need(path)) as file:
        for line_number, line in enumerate(file, 1):
            if not line.startswith("FIGURE"):
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] != "FIGURE":
                raise InputError(f"{where(path, line_number)}: cannot parse '{line.strip()}'")
            figures[fields[1]] = number(fields[2], path, line_number)
    return figures


def read_report(path):
    try:
        with open(need(path)) as file:
            report = json.load(file)
    except json.JSONDecodeError as error:
        raise InputError(f"{where(path, error.lineno)}: {error.msg}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{where(path)}: no figures")
    for key in ("power_mw", "macro_power_mw", "workload_ns", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{where(path)}: figure {key} missing")
    return figures


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"([^"]*)"|([^\s(){}:;,"\\]+)|([(){}:;,])', re.S)


class Group:
    __slots__ = ("kind", "arguments", "attributes", "complex", "groups")

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("word", match.group(2)))
        elif match.group(3) is not None:
            tokens.append((match.group(3), match.group(3)))
    return tokens


def liberty_group(tokens, at, group, path):
    while at < len(tokens):
        kind, text = tokens[at]
        if kind == "}":
            return at + 1
        if kind not in ("word", "string"):
            raise InputError(f"{where(path)}: unexpected '{text}' in group {group.kind}")
        following = tokens[at + 1][0] if at + 1 < len(tokens) else None
        if following == ":":
            group.attributes[text] = tokens[at + 2][1]
            at += 3
            if at < len(tokens) and tokens[at][0] == ";":
                at += 1
        elif following == "(":
            # Arguments may hold a colon, as in pin(din0[31:0]).
            arguments = [""]
            at += 2
            while tokens[at][0] != ")":
                if tokens[at][0] == ",":
                    arguments.append("")
                else:
                    arguments[-1] += tokens[at][1]
                at += 1
            arguments = [argument for argument in arguments if argument]
            at += 1
            if at < len(tokens) and tokens[at][0] == "{":
                child = Group(text, arguments)
                at = liberty_group(tokens, at + 1, child, path)
                group.groups.append(child)
            else:
                group.complex[text].append(arguments)
                if at < len(tokens) and tokens[at][0] == ";":
                    at += 1
        else:
            raise InputError(f"{where(path)}: cannot parse '{text}' in group {group.kind}")
    return at


def liberty_cells(path, wanted):
    with open(need(path)) as file:
        text = file.read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth, end = 1, match.end()
        for brace in re.compile(r"[{}]").finditer(text, match.end()):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                end = brace.start()
                break
        else:
            raise InputError(f"{where(path)}: cell {name} is not closed")
        cell = Group("cell", [name])
        liberty_group(liberty_tokens(text[match.end():end]), 0, cell, path)
        cells[name] = cell_view(cell, path)
    return cells


def power_table(group):
    values = [float(value) for entry in group.complex.get("values", []) for text in entry for value in text.split(",")]
    index = [float(value) for entry in group.complex.get("index_1", []) for text in entry for value in text.split(",")]
    return index, values


def lookup(index_values, at):
    index, values = index_values
    if len(values) == 1 or not index:
        return values[0]
    if at <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if at <= index[position]:
            part = (at - index[position - 1]) / (index[position] - index[position - 1])
            return values[position - 1] + part * (values[position] - values[position - 1])
    return values[-1]


def liberty_pin(group, direction=None):
    power = []
    for entry in group.find("internal_power"):
        rise = entry.find("rise_power")
        fall = entry.find("fall_power")
        power.append({"related": entry.attributes.get("related_pin", "").strip('"'),
                      "when": entry.attributes.get("when", ""),
                      "rise": power_table(rise[0]) if rise else None,
                      "fall": power_table(fall[0]) if fall else None})
    return {"direction": group.attributes.get("direction", direction),
            "capacitance": float(group.attributes.get("capacitance", 0.0)),
            "clock": group.attributes.get("clock", "false") == "true",
            "function": group.attributes.get("function"),
            "gate_clock": group.attributes.get("clock_gate_clock_pin", "false") == "true",
            "power": power}


def cell_view(cell, path):
    pins = {}
    for group in cell.find("pin"):
        for name in group.arguments:
            pins[name] = liberty_pin(group)
    for bus in cell.find("bus"):
        for group in bus.find("pin"):
            view = liberty_pin(group, bus.attributes.get("direction"))
            if view["capacitance"] == 0.0:
                view["capacitance"] = float(bus.attributes.get("capacitance", 0.0))
            for name in group.arguments:
                match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
                if not match:
                    pins[name] = view
                    continue
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    pins[f"{match.group(1)}[{bit}]"] = view
    pins = {name: view for name, view in pins.items() if view["direction"] != "internal"}
    for name, view in pins.items():
        if view["direction"] not in ("input", "output", "inout"):
            raise InputError(f"{where(path)}: pin {name} of {cell.arguments[0]} has no direction")
    return {"pins": pins,
            "gate": "clock_gating_integrated_cell" in cell.attributes,
            "sequential": any(cell.find(kind) for kind in ("ff", "latch", "ff_bank", "latch_bank"))}


def cell_kind(view):
    outputs = [name for name, pin in view["pins"].items() if pin["direction"] == "output"]
    inputs = [name for name, pin in view["pins"].items() if pin["direction"] == "input"]
    if view["gate"]:
        return "gate"
    if view["sequential"]:
        return "sequential"
    if not outputs:
        return "physical"
    if len(outputs) == 1 and len(inputs) == 1:
        function = (view["pins"][outputs[0]]["function"] or "").replace("(", "").replace(")", "").replace(" ", "")
        if function in (inputs[0], "!" + inputs[0]):
            return "buffer"
    if not inputs and all((view["pins"][name]["function"] or "").strip("()") in ("0", "1") for name in outputs):
        return "tie"
    return "logic"


# Netlist

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)",
                           re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}


def read_netlist(path):
    with open(need(path)) as file:
        text = file.read()
    tokens = []
    lines = []
    line = 1
    last = 0
    for match in VERILOG_TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        if match.group(1) is not None:
            tokens.append(("name", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("name", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("number", match.group(3)))
        elif match.group(4) is not None:
            tokens.append((match.group(4), match.group(4)))
        else:
            continue
        lines.append(line)
    netlist = Netlist()
    at = 0

    def fault(message):
        raise InputError(f"{where(path, lines[min(at, len(lines) - 1)])}: {message}")

    def expect(text):
        nonlocal at
        if tokens[at][1] != text:
            fault(f"expected '{text}', found '{tokens[at][1]}'")
        at += 1

    def bit_range():
        nonlocal at
        expect("[")
        high = int(tokens[at][1])
        expect(tokens[at][1])
        expect(":")
        low = int(tokens[at][1])
        expect(tokens[at][1])
        expect("]")
        return high, low

    def expression():
        nonlocal at
        kind, text = tokens[at]
        if text == "{":
            at += 1
            bits = []
            while tokens[at][1] != "}":
                bits += expression()
                if tokens[at][1] == ",":
                    at += 1
            at += 1
            return bits
        if kind == "number":
            at += 1
            match = re.fullmatch(r"(\d+)'[bB]([01]+)", text)
            if not match:
                fault(f"constant '{text}' is not a binary constant")
            value = match.group(2).rjust(int(match.group(1)), "0")
            return [f"1'b{digit}" for digit in value]
        if kind != "name":
            fault(f"unexpected '{text}' in a connection")
        at += 1
        if tokens[at][1] == "[":
            at += 1
            high = int(tokens[at][1])
            at += 1
            if tokens[at][1] == ":":
                at += 1
                low = int(tokens[at][1])
                at += 1
                expect("]")
                step = -1 if high >= low else 1
                return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{text}[{high}]"]
        if text in netlist.widths:
            high, low = netlist.widths[text]
            step = -1 if high >= low else 1
            return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
        return [text]

    modules = 0
    while at < len(tokens):
        if tokens[at][1] != "module":
            fault(f"expected 'module', found '{tokens[at][1]}'")
        modules += 1
        if modules > 1:
            fault("more than one module, the netlist must be flat")
        at += 2
        if tokens[at][1] == "(":
            while tokens[at][1] != ")":
                at += 1
            at += 1
        expect(";")
        while tokens[at][1] != "endmodule":
            keyword = tokens[at][1]
            if keyword in ("input", "output", "inout", "wire"):
                at += 1
                span = bit_range() if tokens[at][1] == "[" else None
                while True:
                    name = tokens[at][1]
                    at += 1
                    if span:
                        netlist.widths[name] = span
                    if keyword != "wire":
                        bits = [name]
                        if span:
                            bits = [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
                        for bit in bits:
                            netlist.ports[bit] = keyword
                    if tokens[at][1] == ",":
                        at += 1
                        continue
                    expect(";")
                    break
                continue
            if keyword in ("assign", "supply0", "supply1", "tri", "reg"):
                fault(f"'{keyword}' is not expected in a flat netlist of cells")
            cell = keyword
            at += 1
            if tokens[at][1] == "#":
                fault(f"parameters on instance of {cell} are not expected")
            name = tokens[at][1]
            at += 1
            expect("(")
            pins = {}
            while tokens[at][1] != ")":
                expect(".")
                pin = tokens[at][1]
                at += 1
                expect("(")
                bits = [] if tokens[at][1] == ")" else expression()
                expect(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if tokens[at][1] == ",":
                    at += 1
            at += 1
            expect(";")
            if name in netlist.instances:
                fault(f"instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
        at += 1
    if not netlist.instances:
        raise InputError(f"{where(path)}: no instances")
    return netlist


class Design:
    """Connectivity of the flat netlist with the Liberty view of every cell."""

    def __init__(self, netlist, views, netlist_path):
        self.views = views
        self.cells = {}
        self.kinds = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.data_inputs = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (cell, pins) in netlist.instances.items():
            view = views.get(cell)
            if view is None:
                raise InputError(f"{where(netlist_path)}: no Liberty view of {cell} (instance {name})")
            self.cells[name] = cell
            self.kinds[name] = cell_kind(view)
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin not in view["pins"]:
                    raise InputError(f"{where(netlist_path)}: {cell} has no pin {pin} (instance {name})")
                if view["pins"][pin]["direction"] == "output":
                    if net in self.driver:
                        raise InputError(f"{where(netlist_path)}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in list(self.loads):
            if net.startswith("1'b"):
                self.driver[net] = ("constant", net)

    def pin_view(self, name, pin):
        return self.views[self.cells[name]]["pins"][pin]

    def outputs(self, name):
        return [net for pin, net in self.pins[name].items() if self.pin_view(name, pin)["direction"] == "output"]

    def inputs(self, name):
        return [(pin, net) for pin, net in self.pins[name].items() if self.pin_view(name, pin)["direction"] != "output"]

    def constant(self, net):
        source, pin = self.driver.get(net, (None, None))
        if source == "constant":
            return pin[-1]
        if source in self.kinds and self.kinds[source] == "tie":
            return (self.pin_view(source, pin)["function"] or "").strip("()")
        return None


# Clock trees

def trace_clocks(design):
    tree = {}
    gates = {}
    sinks = []
    strays = []
    for root in CLOCK_PORTS:
        if root not in design.driver:
            raise InputError(f"clock port {root} is not in the netlist")
        waiting = [(root, None, root)]
        while waiting:
            net, gate, driver = waiting.pop()
            for name, pin in design.loads.get(net, []):
                if name == "port":
                    strays.append((name, pin))
                    continue
                kind = design.kinds[name]
                view = design.pin_view(name, pin)
                if kind == "buffer":
                    if name in tree:
                        raise InputError(f"clock buffer {name} is reached twice")
                    tree[name] = {"root": root, "gate": gate, "driver": driver}
                    waiting += [(output, gate, name) for output in design.outputs(name)]
                elif kind == "gate" and view["gate_clock"]:
                    gates[name] = {"root": root, "gate": gate, "driver": driver}
                    waiting += [(output, name, name) for output in design.outputs(name)]
                elif view["clock"] and (kind in ("sequential", "gate") or design.cells[name] == SRAM_CELL):
                    sinks.append({"instance": name, "pin": pin, "root": root, "gate": gate, "driver": driver})
                elif kind == "physical":
                    continue
                else:
                    strays.append((name, pin))
    return tree, gates, sinks, strays


# SRAM roles

def data_pins(design, name):
    if name in design.data_inputs:
        return design.data_inputs[name]
    view = design.views[design.cells[name]]
    pins = []
    for pin, net in design.inputs(name):
        pin_view = view["pins"][pin]
        if pin_view["clock"] or pin in SCAN_PINS or pin in ASYNC_PINS:
            continue
        if design.kinds[name] == "sequential" and "D" in view["pins"] and pin != "D":
            continue
        pins.append((pin, net))
    design.data_inputs[name] = pins
    return pins


def cone(design, nets, forward, stages):
    reached = set()
    ports = set()
    best = {}
    waiting = [(net, 0) for net in nets]
    while waiting:
        net, stage = waiting.pop()
        if best.get(net, stages + 1) <= stage:
            continue
        best[net] = stage
        if forward:
            ends = [(name, pin) for name, pin in design.loads.get(net, [])]
        else:
            ends = [design.driver[net]] if net in design.driver else []
        for name, pin in ends:
            if name == "port":
                ports.add(pin)
                continue
            if name == "constant":
                continue
            if forward and (pin, net) not in data_pins(design, name):
                continue
            reached.add(name)
            kind = design.kinds[name]
            if design.cells[name] == SRAM_CELL or kind in ("gate", "physical", "tie"):
                continue
            next_stage = stage + (1 if kind == "sequential" else 0)
            if next_stage > stages:
                continue
            following = design.outputs(name) if forward else [net for pin, net in data_pins(design, name)]
            waiting += [(following_net, next_stage) for following_net in following]
    return reached, ports


def classify_srams(design):
    srams = sorted(name for name, cell in design.cells.items() if cell == SRAM_CELL)
    roles = {}
    for name in srams:
        pins = design.pins[name]
        written = [net for pin, net in pins.items() if pin.startswith("din0[") and design.constant(net) is None]
        read = [net for pin, net in pins.items() if pin.startswith("dout0[")]
        writers, writer_ports = cone(design, written, False, 3)
        readers, _ = cone(design, read, True, 3)
        from_samples = any(port.startswith("smp_data") for port in writer_ports)
        from_projector = any(writer.startswith("u_projector.") for writer in writers)
        to_projector = any(reader.startswith("u_projector.") for reader in readers)
        if from_samples and to_projector:
            roles[name] = "ensemble"
        elif from_projector and not from_samples and not to_projector:
            roles[name] = "filtered"
        else:
            raise InputError(f"cannot classify SRAM {name}: written from the samples {from_samples}, "
                             f"from the projector {from_projector}, read by the projector {to_projector}")
    ensemble = [name for name in srams if roles[name] == "ensemble"]
    filtered = [name for name in srams if roles[name] == "filtered"]
    if len(ensemble) != 8 or len(filtered) != 2:
        raise InputError(f"found {len(ensemble)} ensemble and {len(filtered)} filtered SRAMs, expected 8 and 2")
    labels = {}
    for group, letter in ((ensemble, "E"), (filtered, "F")):
        numbers = [re.findall(r"(\d+)(?=\.[^.]*$)", name) for name in group]
        if all(numbers) and len({found[-1] for found in numbers}) == len(group):
            ordered = sorted(group, key=lambda name: int(re.findall(r"(\d+)(?=\.[^.]*$)", name)[-1]))
        else:
            ordered = group
        for position, name in enumerate(ordered):
            labels[name] = f"{letter}{position}"
    return roles, labels


# Units

def wrapper(name):
    return name.rsplit(".", 1)[0] + "." if "." in name else name


def unit_by_name(name, wrappers):
    if "." not in name:
        return None
    for prefix, unit in wrappers:
        if name.startswith(prefix):
            return unit
    first = name.split(".", 1)[0]
    if first in UNIT_PREFIXES:
        return UNIT_PREFIXES[first]
    if "reset_sync" in first:
        return "ring"
    raise InputError(f"instance {name} is in no known unit ({first})")


def attribute_top_level(design, units, clock_cells):
    order = [unit for unit, _ in UNITS]
    cache = {}

    def resolve(name, direction, visiting):
        key = (name, direction)
        if key in cache:
            return cache[key]
        if key in visiting:
            return None
        visiting.add(key)
        votes = Counter()
        if direction == "forward":
            neighbours = {load for net in design.outputs(name) for load, _ in design.loads.get(net, [])}
            neighbours.discard("port")
        else:
            neighbours = {design.driver[net][0] for _, net in design.inputs(name) if net in design.driver}
            neighbours -= {"port", "constant"}
        for neighbour in neighbours:
            unit = units.get(neighbour)
            if unit is None and neighbour in design.kinds and design.kinds[neighbour] not in ("physical", "tie"):
                unit = resolve(neighbour, direction, visiting)
            if unit is not None:
                votes[unit] += 1
        visiting.discard(key)
        if not votes:
            cache[key] = None
            return None
        top = max(votes.values())
        cache[key] = min((unit for unit, count in votes.items() if count == top), key=order.index)
        return cache[key]

    attributed = {}
    for name in design.cells:
        if "." in name or name in clock_cells:
            continue
        if design.kinds[name] == "physical":
            attributed[name] = "physical"
            continue
        unit = resolve(name, "forward", set()) or resolve(name, "backward", set())
        attributed[name] = unit or "unattributed"
    return attributed


# Slack through repair buffers

def timing_inputs(folder):
    script = os.path.join(folder, "timing", "func", "ss_100C_1v60", "sta.tcl")
    with open(need(script)) as file:
        text = file.read()
    found = {}
    for key in ("libs", "sdc", "vars", "root"):
        match = re.search(rf'^set ::so::{key} (?:\[list (.*)\]|"(.*)")$', text, re.M)
        if not match:
            raise InputError(f"{where(script)}: no ::so::{key}")
        found[key] = re.findall(r'"([^"]*)"', match.group(1)) if match.group(1) is not None else [match.group(2)]
    return found


def read_slacks(folder, pins, scratch, threads):
    inputs = timing_inputs(folder)
    odb = need(os.path.join(folder, "layout", "final.odb"))
    spef = need(os.path.join(folder, "parasitics", "ss_100C_1v60.spef"))
    for library in inputs["libs"]:
        need(library)
    pin_list = os.path.join(scratch, "slack_pins.txt")
    result = os.path.join(scratch, "slack.tsv")
    with open(pin_list, "w") as file:
        file.write("\n".join(pins) + "\n")
    variables = dict(zip(inputs["vars"][0::2], inputs["vars"][1::2]))
    quoted = lambda text: "{" + text + "}"
    lines = [f"read_liberty {quoted(library)}" for library in inputs["libs"]]
    lines += [f"read_db {quoted(odb)}",
              f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {quoted(spef)}] 1]",
              f"read_spef {quoted(spef)}",
              "sta::set_path_divider /",
              "set ::clock_tree_built 1"]
    lines += [f"set ::{key} {quoted(value)}\nset ::env({key}) {quoted(value)}" for key, value in variables.items()]
    lines += [f"cd {quoted(inputs['root'][0])}"]
    lines += [f"source {quoted(sdc)}" for sdc in inputs["sdc"]]
    lines += [f"cd {quoted(scratch)}",
              "foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }",
              "sta::set_analysis_type_cmd on_chip_variation",
              "sta::set_recovery_removal_checks_enabled 1",
              "sta::set_gated_clk_checks_enabled 1",
              "# Parasitics once more, as the constraints' arrival queries leave net models that later loads miss.",
              f"sta::set_path_divider [lindex [exec grep -m1 DIVIDER {quoted(spef)}] 1]",
              f"read_spef {quoted(spef)}",
              "sta::set_path_divider /",
              "set_cmd_units -time ns",
              f"set in [open {quoted(pin_list)}]",
              f"set out [open {quoted(result)} w]",
              "foreach name [split [string trim [read $in]] \\n] {",
              "    puts $out \"$name\\t[get_property [get_pins $name] slack_max]\"",
              "}",
              "close $out",
              "puts SLACKS_WRITTEN"]
    script = os.path.join(scratch, "slack.tcl")
    with open(script, "w") as file:
        file.write("\n".join(lines) + "\n")
    log = os.path.join(scratch, "slack.log")
    with open(log, "w") as file:
        finished = subprocess.run(["openroad", "-threads", str(threads), "-no_splash", "-exit", script],
                                  stdout=file, stderr=subprocess.STDOUT, cwd=scratch)
    with open(log) as file:
        text = file.read()
    if finished.returncode != 0 or "SLACKS_WRITTEN" not in text:
        errors = [line for line in text.splitlines() if "rror" in line]
        last = errors[-1] if errors else "no message"
        raise InputError(f"openroad failed (exit {finished.returncode}), see {log}: {last}")
    slacks = {}
    with open(result) as file:
        for line_number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise InputError(f"{where(result, line_number)}: cannot parse '{line.strip()}'")
            # A pin on no constrained path reads INF.
            slacks[fields[0]] = None if fields[1].strip() == "INF" else number(fields[1], result, line_number)
    missing = set(pins) - set(slacks)
    if missing:
        raise InputError(f"{where(result)}: no slack for {len(missing)} pins, such as {sorted(missing)[0]}")
    return slacks


# Parasitics

def read_wire_caps(path, wanted):
    names = {}
    caps = {}
    with open(need(path)) as file:
        for line_number, line in enumerate(file, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise InputError(f"{where(path, line_number)}: cannot parse '{line.strip()}'")
                net = names.get(fields[1], re.sub(r"\\(.)", r"\1", fields[1]))
                if net in wanted:
                    caps[net] = number(fields[2], path, line_number)
            elif line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = re.sub(r"\\(.)", r"\1", fields[1])
    return caps


# Output

def list_table(title, header, rows, note=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    if note:
        lines += [note, ""]
    return lines


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def count(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a routed layout from its sign-off power run.")
    parser.add_argument("folder", help="sign-off output folder, for example build/signoff/cfpd_lags")
    parser.add_argument("netlist", help="flat netlist of the layout (final.v)")
    parser.add_argument("output", help="reStructuredText fragment to write")
    parser.add_argument("--from-figure", help="bench FIGURE that starts the window (ns)")
    parser.add_argument("--to-figure", help="bench FIGURE that ends the window (ns)")
    parser.add_argument("--brief", action="store_true", help="tables by unit, by kind and of the SRAMs only")
    parser.add_argument("--threads", type=int, default=4, help="threads of the timer")
    arguments = parser.parse_args()
    if (arguments.from_figure is None) != (arguments.to_figure is None):
        parser.error("--from-figure and --to-figure go together")
    started = time.time()
    try:
        run = Run(arguments)
        lines = run.preamble() + unit_table(run) + kind_table(run) + sram_table(run)
        if not arguments.brief:
            lines += sram_gating_table(run) + register_gating_table(run) + repair_tables(run, arguments.threads)
            lines += clock_tables(run)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"power_breakdown: wrote {arguments.output} in {time.time() - started:.0f} s")
    return 0


class Run:
    """Everything the tables share, read from one sign-off folder and its netlist."""

    def __init__(self, arguments):
        self.folder = os.path.abspath(arguments.folder)
        self.scratch = os.path.abspath(os.path.join(SCRATCH, os.path.basename(self.folder.rstrip("/"))))
        os.makedirs(self.scratch, exist_ok=True)
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise InputError("PDK_ROOT is not set")
        self.standard_cells = os.path.join(pdk, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                                           "sky130_fd_sc_hd__tt_025C_1v80.lib")
        self.macro_library = os.path.join(self.folder, "power", "macro0.lib")

        # Sign-off results
        report_path = os.path.join(self.folder, "report.json")
        self.report = read_report(report_path)
        self.instances_path = os.path.join(self.folder, "power", "instances.tsv")
        self.instances = read_instances(self.instances_path)
        self.activity_path = os.path.join(self.folder, "activity", "activity.tcl")
        self.activity = read_activity(self.activity_path)
        run_log = os.path.join(self.folder, "activity", "run.log")
        bench = read_bench_figures(run_log)

        # Window
        if arguments.from_figure:
            for name in (arguments.from_figure, arguments.to_figure):
                if name not in bench:
                    raise InputError(f"{where(run_log)}: no FIGURE {name}")
            window_from, window_to = bench[arguments.from_figure], bench[arguments.to_figure]
            if window_to <= window_from:
                raise InputError(f"{where(run_log)}: the window from {window_from} to {window_to} ns is empty")
            self.window_ns = window_to - window_from
            self.window_text = (f"{self.window_ns:,.1f} ns, from FIGURE {arguments.from_figure} "
                                f"({window_from:,.1f} ns) to FIGURE {arguments.to_figure} ({window_to:,.1f} ns) "
                                "of the bench")
        else:
            self.window_ns = self.report["workload_ns"]
            if self.window_ns <= 0:
                raise InputError(f"{where(report_path)}: workload_ns is {self.window_ns}")
            self.window_text = f"{self.window_ns:,.1f} ns, the span of the activity (workload_ns of the report)"
        self.window_s = self.window_ns * 1e-9
        span_ns = self.report["workload_ns"]
        if abs(self.window_ns - span_ns) > 1e-3 * span_ns:
            self.window_text += (f". The activity spans {span_ns:,.1f} ns (workload_ns of the report), so counts in the "
                                 "window assume that its average rates hold there")

        # Netlist and cells
        netlist = read_netlist(arguments.netlist)
        used = {cell for cell, _ in netlist.instances.values()} | {entry[0] for entry in self.instances.values()}
        self.views = liberty_cells(self.standard_cells, used)
        self.views.update(liberty_cells(self.macro_library, used))
        self.design = Design(netlist, self.views, arguments.netlist)
        for name, cell in self.design.cells.items():
            if name not in self.instances:
                raise InputError(f"{where(arguments.netlist)}: instance {name} is not in the power table, "
                                 "so the netlist is not that of this run")
            if self.instances[name][0] != cell:
                raise InputError(f"{where(arguments.netlist)}: {name} is {cell}, the power table has "
                                 f"{self.instances[name][0]}")
        for name, (cell, *_) in self.instances.items():
            if name not in self.design.cells and cell in self.views and cell_kind(self.views[cell]) != "physical":
                raise InputError(f"{where(self.instances_path)}: {name} ({cell}) is not in the netlist")

        # Power totals
        self.total_w = sum(entry[4] for entry in self.instances.values())
        self.srams = sorted(name for name, entry in self.instances.items() if entry[0] == SRAM_CELL)
        if len(self.srams) != 10:
            raise InputError(f"{where(self.instances_path)}: found {len(self.srams)} SRAMs, expected 10")
        self.sram_w = sum(self.power(name) for name in self.srams)
        self.adder_w = self.report["macro_power_mw"] * 1e-3 - self.sram_w
        if self.adder_w <= 0:
            raise InputError(f"{where(report_path)}: macro_power_mw {self.report['macro_power_mw']:.3f} is not above "
                             f"the SRAMs' Liberty sum of {self.sram_w * 1e3:.3f} mW")
        expected_w = self.report["power_mw"] * 1e-3 - self.adder_w
        if abs(self.total_w - expected_w) > 0.005 * expected_w:
            raise InputError(f"{where(self.instances_path)}: the table sums to {self.total_w * 1e3:.3f} mW, but "
                             f"power_mw less the adder is {expected_w * 1e3:.3f} mW, more than 0.5% apart")

        # Clock trees
        self.tree, self.gates, self.sinks, self.strays = trace_clocks(self.design)
        self.ungated = [name for name, entry in self.tree.items() if entry["gate"] is None]
        self.gated = [name for name, entry in self.tree.items() if entry["gate"] is not None]
        self.sinks_of = Counter(sink["driver"] for sink in self.sinks)
        self.clock_toggles = self.activity.get("clk", (0.0,))[0]
        if not self.clock_toggles:
            raise InputError(f"{where(self.activity_path)}: no activity of clk")

        # SRAM roles and units
        self.roles, self.labels = classify_srams(self.design)
        wrappers = [(wrapper(name), "ingest" if role == "ensemble" else "filtered")
                    for name, role in self.roles.items()]
        self.units = {}
        for name in self.instances:
            if name in self.tree:
                self.units[name] = "clock"
            elif "." in name:
                self.units[name] = unit_by_name(name, wrappers)
        self.attributed = attribute_top_level(self.design, self.units, self.tree)
        for name in self.instances:
            if name not in self.units and name not in self.attributed:
                self.attributed[name] = "physical"
        self.sram_order = sorted(self.srams, key=lambda name: (self.roles[name] != "ensemble", self.labels[name]))

    def power(self, name):
        return self.instances[name][4]

    def pin_activity(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            raise InputError(f"{where(self.activity_path)}: no activity of {key}")
        return self.activity[key]

    def preamble(self):
        # A run of the power check alone reports no clock period.
        period = self.report.get("period_clk_ns")
        stated = f"The clk period is {period:.3f} ns (period_clk_ns of the report), and the" if period else "The"
        return [f".. Generated by scripts/power_breakdown.py from {where(self.folder)}; do not edit.", "",
                f"Power of the routed layout at tt 25C 1.8 V, from the sign-off power run. The window is "
                f"{self.window_text}. {stated} activity's clk rate of {self.clock_toggles / 2e6:.3f} MHz gives "
                f"a period of {2e9 / self.clock_toggles:.3f} ns.", ""]


def unit_table(run):
    own = Counter()
    moved = Counter()
    cells = Counter()
    for name in run.instances:
        if name in run.units:
            own[run.units[name]] += run.power(name)
        else:
            moved[run.attributed[name]] += run.power(name)
        cells[run.units.get(name) or run.attributed[name]] += 1
    rows = []
    for unit, label in UNITS:
        unit_w = own[unit] + moved[unit]
        rows.append([label, count(cells[unit]), milliwatts(own[unit]), milliwatts(moved[unit]), milliwatts(unit_w),
                     share(unit_w, run.total_w)])
    rows.append(["total", count(len(run.instances)), milliwatts(sum(own.values())), milliwatts(sum(moved.values())),
                 milliwatts(run.total_w), share(run.total_w, run.total_w)])
    note = ("A top-level cell outside the clock trees counts with the unit of most of the cells that its output "
            "drives, looking through other top-level cells. A cell that drives only ports counts with the unit that "
            "drives it, and an even vote goes to the unit listed first. Each SRAM counts with its wrapper's registers, "
            "clock gates stay in their units, and the clock trees hold every buffer and inverter between the clk and "
            "ring_clk ports and the clock pins, wherever it sits. "
            f"The rows leave out the adder of {milliwatts(run.adder_w)} mW for the SRAMs, which the report's "
            f"power_mw of {run.report['power_mw']:.2f} mW includes.")
    return list_table("Power by unit (mW, tt 25C 1.8 V)",
                      ["unit", "cells", "in the unit", "top-level cells", "total", "share"], rows, note)


def kind_table(run):
    design = run.design
    gate_cells = [name for name in design.cells if design.kinds[name] == "gate"]
    sequential = [name for name in design.cells if design.kinds[name] == "sequential"]
    physical = [name for name in run.instances if name not in design.cells or design.kinds[name] == "physical"]
    grouped = set(run.ungated) | set(run.gated) | set(gate_cells) | set(sequential) | set(physical) | set(run.srams)
    combinational = [name for name in design.cells if name not in grouped]
    grand_w = run.total_w + run.adder_w
    kinds = [("clock tree, ungated part", run.ungated), ("clock tree, gated subtrees", run.gated),
             ("clock gates", gate_cells), ("flip-flops and latches", sequential),
             ("combinational cells", combinational), ("diodes, fillers and taps", physical),
             ("SRAMs, Liberty power", run.srams)]
    rows = []
    for label, names in kinds:
        kind_w = sum(run.power(name) for name in names)
        rows.append([label, count(len(names)), milliwatts(kind_w), share(kind_w, grand_w)])
    rows.append([f"SRAM adder of the plan ({milliwatts(run.adder_w / len(run.srams))} mW each)", "",
                 milliwatts(run.adder_w), share(run.adder_w, grand_w)])
    rows.append(["total", count(len(run.instances)), milliwatts(grand_w), share(grand_w, grand_w)])
    buffers = Counter((entry["root"], entry["gate"] is None) for entry in run.tree.values())
    gates = Counter(entry["root"] for entry in run.gates.values())
    note = (f"The clock trees were traced through the netlist from the clk and ring_clk ports. The ungated part has "
            f"{count(buffers['clk', True])} buffers and inverters on clk and {count(buffers['ring_clk', True])} on "
            f"ring_clk, and the gated subtrees have {count(buffers['clk', False])} and "
            f"{count(buffers['ring_clk', False])}, below {count(gates['clk'])} and {count(gates['ring_clk'])} clock "
            f"gates. The adder is macro_power_mw less the SRAMs' Liberty sum. The report's own groups are "
            f"{run.report['clock_power_mw']:.2f} mW clock, {run.report['sequential_power_mw']:.2f} mW sequential, "
            f"{run.report['combinational_power_mw']:.2f} mW combinational and {run.report['macro_power_mw']:.2f} mW "
            f"macro.")
    if run.strays:
        shown = ", ".join(f"{name}/{pin}" for name, pin in run.strays[:3])
        note += f" The clocks also reach {len(run.strays)} pins that are neither clock pins nor buffers ({shown})."
    return list_table("Power by kind (mW)", ["kind", "cells", "power", "share"], rows, note)


def sram_table(run):
    rows = []
    run.sram_idle = {}
    for name in run.sram_order:
        edges = run.pin_activity(name, "clk0")[0] / 2 * run.window_s
        cycles = run.clock_toggles / 2 * run.window_s
        accesses = min(cycles * (1 - run.pin_activity(name, "csb0")[1]), edges)
        pins = run.design.pins[name]
        clock1, select1 = run.design.constant(pins.get("clk1", "")), run.design.constant(pins.get("csb1", ""))
        if clock1 == "0" and select1 == "1":
            port1 = "tied off"
        elif clock1 is not None or select1 is not None:
            port1 = f"clk1 tied to {clock1}, csb1 to {select1}"
        else:
            edges1 = run.pin_activity(name, "clk1")[0] / 2 * run.window_s
            port1 = f"{edges1 * (1 - run.pin_activity(name, 'csb1')[1]):,.0f}"
        run.sram_idle[name] = (edges - accesses, edges)
        rows.append([f"``{name}``", f"{run.roles[name]} {run.labels[name]}", milliwatts(run.power(name)),
                     milliwatts(run.adder_w / len(run.srams)), f"{edges:,.0f}", f"{accesses:,.0f}", port1,
                     share(edges - accesses, edges)])
    all_edges = sum(edges for _, edges in run.sram_idle.values())
    all_idle = sum(idle for idle, _ in run.sram_idle.values())
    rows.append(["total", "", milliwatts(run.sram_w), milliwatts(run.adder_w), f"{all_edges:,.0f}",
                 f"{all_edges - all_idle:,.0f}", "", share(all_idle, all_edges)])
    note = ("Ensemble and filtered SRAMs are told apart by their connections: an ensemble SRAM's din0 is reached "
            "from the smp_data ports and its dout0 reaches the projector, while a filtered SRAM is written from the "
            "projector. "
            "Edges are rising edges of clk0 in the window (toggles a second over two, times the window). Port-0 "
            "accesses are the clk cycles of the window times the share of time that csb0 is low. csb0 comes from a "
            "register of the wrapper and changes only at the clock edge, so its low time in clock periods counts the "
            "access cycles, whether clk0 is gated or not. "
            "Tied off means csb1 high and clk1 low from tie cells.")
    return list_table("SRAMs (mW)", ["instance", "role", "Liberty", "adder", "clk0 edges", "port-0 accesses",
                                     "port-1 accesses", "edges without access"], rows, note)


def sram_gating_table(run):
    entries = run.views[SRAM_CELL]["pins"]["clk0"]["power"]
    if not entries:
        raise InputError(f"{where(run.macro_library)}: clk0 has no internal power")
    per_condition = {}
    for entry in entries:
        if entry["rise"] is None or entry["fall"] is None:
            raise InputError(f"{where(run.macro_library)}: an internal power of clk0 lacks rise or fall")
        per_condition[entry["when"] or "always"] = entry["rise"][1][0] + entry["fall"][1][0]
    idle_energies = [energy for when, energy in per_condition.items() if re.search(r"(?<!!)\bcsb0\b", when)]
    busy_energies = [energy for when, energy in per_condition.items() if re.search(r"!\s*csb0\b", when)]
    idle_energy = statistics.mean(idle_energies or list(per_condition.values()))
    if len(set(per_condition.values())) == 1:
        dependence = (f"The Liberty gives clk0 {idle_energy:.2f} pJ a cycle (rise and fall) under each of its "
                      f"{len(per_condition)} when conditions, so an edge without access costs as much as an access.")
    else:
        dependence = (f"The Liberty gives clk0 {idle_energy:.2f} pJ a cycle with csb0 high and "
                      f"{statistics.mean(busy_energies or [idle_energy]):.2f} pJ with csb0 low.")
    rows = []
    saved_total = 0.0
    for name in run.sram_order:
        idle, _ = run.sram_idle[name]
        saved = idle_energy * 1e-12 * idle / run.window_s
        saved_total += saved
        rows.append([f"``{name}``", run.labels[name], milliwatts(run.power(name)), f"{idle:,.0f}", milliwatts(saved)])
    rows.append(["total", "", milliwatts(run.sram_w), f"{sum(idle for idle, _ in run.sram_idle.values()):,.0f}",
                 milliwatts(saved_total)])
    note = (f"Method: the clk0 energy a cycle times the edges without access, over the window. {dependence} "
            "The added gates' own power is not subtracted.")
    return list_table("Recovery estimate, SRAM clocks gated by the request (mW)",
                      ["instance", "role", "Liberty", "edges without access", "saving"], rows, note)


def register_gating_table(run):
    design = run.design
    clock_energy = {}
    flop_cells = {design.cells[sink["instance"]] for sink in run.sinks
                  if design.kinds[sink["instance"]] == "sequential"}
    for cell in flop_cells:
        entries = run.views[cell]["pins"]["CLK"]["power"] if "CLK" in run.views[cell]["pins"] else []
        if not entries or any(entry["rise"] is None or entry["fall"] is None for entry in entries):
            raise InputError(f"{where(run.standard_cells)}: {cell} has no internal power on CLK")
        clock_energy[cell] = statistics.mean(lookup(entry["rise"], CLOCK_SLEW_NS) + lookup(entry["fall"], CLOCK_SLEW_NS)
                                             for entry in entries)
    loads_of = {name: sum(1 for output in design.outputs(name)[:1] for load, _ in design.loads.get(output, [])
                          if load == "port" or design.kinds[load] != "physical") for name in run.tree}
    for name in run.tree:
        if not design.outputs(name):
            print(f"note: clock tree cell {name} drives nothing", file=sys.stderr)
    groups = defaultdict(lambda: {"flops": 0, "power": 0.0, "pin": 0.0, "leaf": 0.0, "changes": 0.0, "edges": 0.0})
    still = defaultdict(list)
    for sink in run.sinks:
        name = sink["instance"]
        if sink["gate"] is not None or design.kinds[name] != "sequential":
            continue
        parts = name.split(".")
        modules = [position for position, part in enumerate(parts[:-1]) if part.startswith("u_")]
        module = ".".join(parts[:modules[-1] + 1]) if modules else "top level"
        output = "Q" if "Q" in design.pins[name] else next(
            pin for pin in design.pins[name] if design.pin_view(name, pin)["direction"] == "output")
        rate = run.pin_activity(name, sink["pin"])[0] / 2
        changes = run.pin_activity(name, output)[0]
        group = groups[module]
        group["flops"] += 1
        group["power"] += run.power(name)
        group["pin"] += clock_energy[design.cells[name]] * 1e-12 * rate
        if sink["driver"] in run.tree:
            group["leaf"] += run.power(sink["driver"]) / max(loads_of[sink["driver"]], 1)
        group["changes"] += changes
        group["edges"] += rate
        if changes == 0 and run.activity.get(f"{name}.D", (1.0,))[0] == 0:
            still[design.cells[name]].append((run.instances[name][1], rate))
    rows = []
    saved_total = 0.0
    saved_flops = 0
    for module, group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        fraction = group["changes"] / group["edges"] if group["edges"] else 0.0
        if fraction < GATING_LIMIT:
            saved = (group["pin"] + group["leaf"]) * (1 - fraction)
            saved_total += saved
            saved_flops += group["flops"]
            saved_text = milliwatts(saved)
        else:
            saved_text = "stays ungated"
        rows.append([f"``{module}``", count(group["flops"]), milliwatts(group["power"]), milliwatts(group["pin"]),
                     milliwatts(group["leaf"]), share(fraction, 1), saved_text])
    totals = {key: sum(group[key] for group in groups.values()) for key in ("flops", "power", "pin", "leaf")}
    rows.append(["total", count(totals["flops"]), milliwatts(totals["power"]), milliwatts(totals["pin"]),
                 milliwatts(totals["leaf"]), "", f"{milliwatts(saved_total)} ({count(saved_flops)} flip-flops)"])

    # Liberty figure against idle flip-flops
    common = max(clock_energy, key=lambda cell: sum(1 for sink in run.sinks if design.cells[sink["instance"]] == cell))
    check = ""
    if still.get(common):
        liberty_uw = clock_energy[common] * 1e-12 * statistics.median(rate for _, rate in still[common]) * 1e6
        check = (f" For {common} that gives {liberty_uw:.2f} uW at the clk rate, and the power run shows a median "
                 f"internal power of {statistics.median(internal for internal, _ in still[common]) * 1e6:.2f} uW for "
                 f"its {count(len(still[common]))} ungated instances whose D and Q never toggle.")
    note = (f"Method: flip-flops clocked from the ungated part of the trees, grouped by module instance. A group "
            f"whose Q changes on fewer than {GATING_LIMIT:.0%} of its clock edges is counted as gated. It saves its "
            f"clock-pin power plus its share of the leaf buffers' power (each buffer's power over its loads), on the "
            f"edges on which Q does not change. The clock-pin power is the Liberty energy of the CLK pin at tt (rise "
            f"plus fall, at {CLOCK_SLEW_NS} ns slew) times the clock rate, which is the internal power of a flip-flop "
            f"whose data does not move.{check} The added clock gates and their enable logic are not subtracted.")
    return list_table("Recovery estimate, ungated registers (mW)", ["module", "flip-flops", "power", "clock pins",
                      "leaf buffer share", "Q changes", "saving"], rows, note)


def name_kind(name):
    match = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return match.group() if match else "_N_"


def repair_tables(run, threads):
    design = run.design
    kinds = defaultdict(list)
    for name in design.cells:
        if "." not in name and name not in run.tree and design.kinds[name] != "physical":
            kinds[name_kind(name)].append(name)
    in_tree = Counter(name_kind(name) for name in run.tree)
    rows = []
    for kind, names in sorted(kinds.items(), key=lambda item: -sum(run.power(name) for name in item[1])):
        label = "``_N_`` (synthesized)" if kind == "_N_" else f"``{kind}*``"
        rows.append([label, count(len(names)), milliwatts(sum(run.power(name) for name in names)),
                     count(in_tree[kind]) if kind in REPAIR_KINDS else ""])
    note = ("Top-level cells outside the clock trees, by name. The last column counts repair cells of the same name "
            "that sit in a clock tree, which the clock rows hold instead.")
    lines = list_table("Repair and other top-level cells (mW)", ["name", "cells", "power", "in a clock tree"], rows,
                       note)

    # Setup slack through the repair buffers
    buffers = [name for kind, names in kinds.items() if kind in REPAIR_KINDS for name in names
               if design.kinds[name] == "buffer"]
    pins = [f"{name}/{next(pin for pin in design.pins[name] if design.pin_view(name, pin)['direction'] == 'output')}"
            for name in buffers]
    try:
        slacks = read_slacks(run.folder, pins, run.scratch, threads)
    except (InputError, OSError) as error:
        return lines + [f"The setup slack through the repair buffers could not be read ({error}), so they are not "
                        "binned.", ""]
    unpathed = "no setup path in func mode"
    binned = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, pin in zip(buffers, pins):
        slack = slacks[pin]
        column = 0 if name_kind(name) == "rebuffer" else 2
        if slack is None:
            label = unpathed
        else:
            label = next(text for low, high, text in SLACK_BINS
                         if (low is None or slack >= low) and (high is None or slack < high))
        binned[label][column] += 1
        binned[label][column + 1] += run.power(name)
    rows = []
    for label in [text for _, _, text in SLACK_BINS] + [unpathed]:
        if label == unpathed and label not in binned:
            continue
        entry = binned[label]
        rows.append([label, count(entry[0]), milliwatts(entry[1]), count(entry[2]), milliwatts(entry[3])])
    others = sorted({name_kind(name) for name in buffers} - {"rebuffer"})
    others_text = ", ".join(others[:-1]) + " and " + others[-1] if len(others) > 1 else "".join(others)
    note = ("Method: the worst setup slack at the buffer's output pin in functional mode at ss 100C 1.60 V, from "
            "OpenSTA on the routed database with its extracted parasitics, read with the sign-off's libraries and "
            f"constraints in the sign-off's order. The other repair buffers are the {others_text} buffers and "
            "inverters. Power is at tt.")
    return lines + list_table("Repair buffers by setup slack (mW)", ["worst slack through the buffer", "rebuffer cells",
                              "rebuffer power", "other repair buffers", "their power"], rows, note)


def clock_tables(run):
    design = run.design
    spef = os.path.join(run.folder, "parasitics", "tt_025C_1v80.spef")
    nets = {design.outputs(name)[0]: name for name in list(run.tree) + list(run.gates) if design.outputs(name)}
    caps = read_wire_caps(spef, set(nets))
    missing = set(nets) - set(caps)
    if missing:
        raise InputError(f"{where(spef)}: no parasitics of {len(missing)} clock nets, such as {sorted(missing)[0]}")
    on_wires = {}
    for net, name in nets.items():
        pin_cap = sum(design.pin_view(load, pin)["capacitance"] for load, pin in design.loads.get(net, [])
                      if load != "port")
        total_cap = caps[net] + pin_cap
        on_wires[name] = run.instances[name][2] * (caps[net] / total_cap if total_cap > 0 else 0.0)

    def clock_row(label, names):
        names = list(names)
        switched = sum(run.instances[name][2] for name in names)
        wired = sum(on_wires.get(name, 0.0) for name in names)
        return [label, count(len(names)), milliwatts(sum(run.instances[name][1] for name in names)),
                milliwatts(switched), milliwatts(sum(run.instances[name][3] for name in names)), milliwatts(wired),
                share(wired, switched)]

    rows = [clock_row("buffers and inverters, ungated part", run.ungated),
            clock_row("buffers and inverters, gated subtrees", run.gated),
            clock_row("buffers and inverters, all", run.tree),
            clock_row("clock gates", run.gates)]
    note = ("The wire part of the switching power is each output net's wire capacitance from the tt parasitics over "
            "that plus its pins' Liberty capacitance at tt.")
    lines = list_table("Clock trees (mW)", ["cells", "count", "internal", "switching", "leakage", "switching on wires",
                                            "wire share"], rows, note)

    # Leaf buffers
    tree_w = sum(run.power(name) for name in run.tree)
    leaves = [name for name in run.tree if run.sinks_of[name] and not any(
        load in run.tree for output in design.outputs(name)[:1] for load, _ in design.loads.get(output, []))]
    rows = []
    for low, high in LEAF_BINS:
        names = [name for name in leaves if run.sinks_of[name] >= low and (high is None or run.sinks_of[name] <= high)]
        leaf_w = sum(run.power(name) for name in names)
        rows.append([f"{low} to {high}" if high else f"{low} or more", count(len(names)), milliwatts(leaf_w),
                     share(leaf_w, tree_w)])
    few = [name for name in leaves if run.sinks_of[name] <= 4]
    note = (f"Leaf buffers drive clock pins and no other buffer, {count(len(leaves))} in all. The {count(len(few))} "
            f"that drive four clock pins or fewer take {milliwatts(sum(run.power(name) for name in few))} mW. Shares "
            "are of all the trees' buffers and inverters.")
    return lines + list_table("Leaf buffers by clock pins driven (mW)", ["clock pins", "buffers", "power", "share"],
                              rows, note)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Derates of the typical-only SRAM model at ss and ff, from the kit's flip-flops.

Usage: python3 scripts/sram_derate.py SRAM.lib [--typical LIB] [--slow LIB] [--fast LIB] [--tcl OUT]
"""
import argparse
import bisect
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
CORNERS = {"typical": "tt_025C_1v80", "slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}
CELLS = ["sky130_fd_sc_hd__dfxtp_1", "sky130_fd_sc_hd__dfxtp_2", "sky130_fd_sc_hd__dfxtp_4"]

# A hold or setup time closer to zero than this has no meaningful ratio between corners.
SMALLEST_CHECK = 0.02

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"[^"]*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or child.args[:1] == [name])]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word == "\\\n" or word.startswith("/*"):
            continue
        yield word.strip('"')


def parse(text):
    stream = list(tokens(text))
    position = 0

    def group(kind, args):
        nonlocal position
        node = Group(kind, args)
        while stream[position] != "}":
            name = stream[position]
            if stream[position + 1] == ":":
                node.attrs[name] = stream[position + 2]
                position += 4 if stream[position + 3] == ";" else 3
                continue
            if stream[position + 1] != "(":
                raise ValueError(f"unexpected {name!r} in {kind}")
            close = stream.index(")", position)
            values = [word for word in stream[position + 2:close] if word != ","]
            position = close + 1
            if stream[position] == "{":
                position += 1
                node.children.append(group(name, values))
                position += 1
            else:
                node.attrs[name] = values
                if stream[position] == ";":
                    position += 1
        return node

    stream.append("}")
    return group("top", [])


def cell_text(path, cell):
    with open(path) as library:
        text = library.read()
    start = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if start is None:
        sys.exit(f"sram_derate: no cell {cell} in {path}")
    depth = 0
    for end in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[start.start():end + 1]
    sys.exit(f"sram_derate: cell {cell} in {path} is not closed")


def numbers(values):
    return [float(word) for value in values for word in value.split(",") if word.strip()]


class Table:
    def __init__(self, group):
        self.index_1 = numbers(group.attrs["index_1"])
        self.index_2 = numbers(group.attrs.get("index_2", ["0"]))
        flat = numbers(group.attrs["values"])
        width = len(self.index_2)
        self.rows = [flat[row * width:(row + 1) * width] for row in range(len(self.index_1))]

    # Linear between index points, held at the table's edges
    @staticmethod
    def locate(index, value):
        if len(index) == 1 or value <= index[0]:
            return 0, 0.0
        if value >= index[-1]:
            return len(index) - 2, 1.0
        low = bisect.bisect_right(index, value) - 1
        return low, (value - index[low]) / (index[low + 1] - index[low])

    def at(self, first, second):
        row, u = self.locate(self.index_1, first)
        column, v = self.locate(self.index_2, second)
        below = self.rows[row]
        above = self.rows[min(row + 1, len(self.rows) - 1)]
        right = min(column + 1, len(self.index_2) - 1)
        low = below[column] + v * (below[right] - below[column])
        high = above[column] + v * (above[right] - above[column])
        return low + u * (high - low)


def arc(cell, pin, related, timing_type, tables):
    pins = cell.find("pin", pin)
    if not pins:
        sys.exit(f"sram_derate: {cell.args[0]} has no pin {pin}")
    for timing in pins[0].find("timing"):
        if timing.attrs.get("related_pin") == related and timing.attrs.get("timing_type") == timing_type:
            found = {}
            for name in tables:
                table = timing.find(name)
                if not table:
                    sys.exit(f"sram_derate: {cell.args[0]} {related}->{pin} {timing_type} has no {name}")
                found[name] = Table(table[0])
            return found
    sys.exit(f"sram_derate: {cell.args[0]} has no {timing_type} arc {related}->{pin}")


def sram_points(sram, template):
    library = parse(open(sram).read())
    groups = library.find("library")
    if not groups:
        sys.exit(f"sram_derate: {sram} holds no library")
    found = groups[0].find("lu_table_template", template)
    if not found:
        sys.exit(f"sram_derate: {sram} has no template {template}")
    return [(a, b) for a in numbers(found[0].attrs["index_1"]) for b in numbers(found[0].attrs["index_2"])]


def sram_checks(sram, cell_name):
    cell = parse(cell_text(sram, cell_name)).children[0]
    checks = {"setup_rising": [], "hold_rising": []}
    for bus in cell.find("bus") + [cell]:
        for pin in bus.find("pin"):
            for timing in pin.find("timing"):
                kind = timing.attrs.get("timing_type")
                if kind in checks:
                    for name in ("rise_constraint", "fall_constraint"):
                        for table in timing.find(name):
                            checks[kind] += numbers(table.attrs["values"])
    for kind, values in checks.items():
        if not values:
            sys.exit(f"sram_derate: {cell_name} in {sram} has no {kind} check")
    return checks["setup_rising"], checks["hold_rising"]


# Largest growth of a check time when each of its values is scaled by each ratio
def check_margin(values, ratios):
    return max(0.0, max(value * ratio - value for value in values for ratio in ratios))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sram", help="the SRAM's typical Liberty")
    parser.add_argument("--sram-cell", default="sky130_sram_2kbyte_1rw1r_32x512_8")
    for corner, name in CORNERS.items():
        parser.add_argument(f"--{corner}", default=os.path.join(KIT, f"sky130_fd_sc_hd__{name}.lib"),
                            help=f"the kit's Liberty at the {corner} corner")
    parser.add_argument("--flop", action="append", help="kit flip-flop to compare with (repeatable)")
    parser.add_argument("--tcl", help="write the derates and check margins as Tcl variables")
    options = parser.parse_args()

    delay_points = sram_points(options.sram, "CELL_TABLE")
    check_points = sram_points(options.sram, "CONSTRAINT_TABLE")
    sram_setup, sram_hold = sram_checks(options.sram, options.sram_cell)

    # Clock-to-output and checks of each flop at each corner
    arcs = {}
    for corner in CORNERS:
        path = getattr(options, corner)
        if not os.path.exists(path):
            sys.exit(f"sram_derate: no Liberty {path}")
        for flop in options.flop or CELLS:
            cell = parse(cell_text(path, flop)).children[0]
            arcs[corner, flop, "clk_to_q"] = arc(cell, "Q", "CLK", "rising_edge", ("cell_rise", "cell_fall"))
            arcs[corner, flop, "setup"] = arc(cell, "D", "CLK", "setup_rising", ("rise_constraint", "fall_constraint"))
            arcs[corner, flop, "hold"] = arc(cell, "D", "CLK", "hold_rising", ("rise_constraint", "fall_constraint"))

    # Ratios at the SRAM's own index points; the kit's tables start at 0.01 ns, so smaller slews take that edge.
    ratios = {}
    print("arc\tflop\ttable\ttypical ns\tslow/typical\tfast/typical")
    for (corner, flop, kind), tables in sorted(arcs.items()):
        if corner != "typical":
            continue
        points = delay_points if kind == "clk_to_q" else check_points
        for name, table in tables.items():
            found = []
            for first, second in points:
                typical = table.at(first, second)
                slow = arcs["slow", flop, kind][name].at(first, second)
                fast = arcs["fast", flop, kind][name].at(first, second)
                if abs(typical) < SMALLEST_CHECK or slow * typical <= 0 or fast * typical <= 0:
                    continue
                found.append((typical, slow / typical, fast / typical))
            if not found:
                print(f"{kind}\t{flop}\t{name}\tno usable point")
                continue
            ratios.setdefault(kind, []).extend((slow, fast) for typical, slow, fast in found)
            columns = [f"{min(column):.3f} to {max(column):.3f}" for column in zip(*found)]
            print(f"{kind}\t{flop}\t{name}\t" + "\t".join(columns))
    for kind in ("clk_to_q", "setup", "hold"):
        if kind not in ratios:
            sys.exit(f"sram_derate: no usable {kind} ratio")

    # Late at ss takes the largest slow ratio of clock to output, early at ff the smallest fast one.
    late_slow = max(slow for slow, fast in ratios["clk_to_q"])
    early_fast = min(fast for slow, fast in ratios["clk_to_q"])
    setup_slow = [slow for slow, fast in ratios["setup"]]
    hold_fast = [fast for slow, fast in ratios["hold"]]
    # A negative hold time moves towards zero at ff, so its smallest ratio gives the largest growth.
    setup_margin = check_margin(sram_setup, setup_slow)
    hold_margin = check_margin(sram_hold, hold_fast)

    print()
    print(f"late derate at ss: {late_slow:.3f}")
    print(f"early derate at ff: {early_fast:.3f}")
    print(f"SRAM setup {min(sram_setup):.3f} to {max(sram_setup):.3f} ns, at ss up to "
          f"{max(setup_slow):.3f} times, margin {setup_margin:.3f} ns")
    print(f"SRAM hold {min(sram_hold):.3f} to {max(sram_hold):.3f} ns, at ff {min(hold_fast):.3f} to "
          f"{max(hold_fast):.3f} times, margin {hold_margin:.3f} ns")

    if options.tcl:
        with open(options.tcl, "w") as out:
            out.write("# Generated by scripts/sram_derate.py from the kit's and the SRAM's Liberty\n")
            out.write(f"set sram_late_slow {late_slow:.3f}\n")
            out.write(f"set sram_early_fast {early_fast:.3f}\n")
            out.write(f"set sram_setup_margin {setup_margin:.3f}\n")
            out.write(f"set sram_hold_margin {hold_margin:.3f}\n")


if __name__ == "__main__":
    main()

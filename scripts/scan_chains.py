#!/usr/bin/env python3
"""Lengths of the scan chains of a flat netlist, traced back from each scan output"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    cell = pin = None
    for path in paths:
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if found:
                    cell = cells.setdefault(found.group(1), {})
                    pin = None
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found and cell is not None:
                    pin = cell.setdefault(found.group(1), {})
                    continue
                found = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
                if found and pin is not None:
                    pin[found.group(1)] = found.group(2).strip()
    return cells


def single_input_kind(pins):
    """'buffer' or 'inverter' for a cell of one input and one output, else None."""
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = outputs[0].get("function", "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return "inverter"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lengths")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=9)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    inputs = set()
    for high, low, name in INPUT.findall(text):
        if high:
            inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            inputs.add(name)

    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}

    # Driver of every net, and the connections of every cell
    drivers = {}
    connections = {}
    for cell, instance, body in INSTANCE.findall(text):
        if cell in ("module", "assign") or cell not in cells:
            continue
        instance = net_name(instance)
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        connections[instance] = (cell, pins)
        for pin, net in pins.items():
            if cells[cell].get(pin, {}).get("direction") == "output" and net:
                drivers[net] = (instance, pin)
    if not connections:
        sys.exit(f"scan_chains: no library cell found in {arguments.netlist}")

    # A chain that stops at a cell other than a scan flop, buffer or inverter gets length 0.
    lengths = []
    broken = 0
    for chain in range(arguments.chains):
        net = f"scan_out[{chain}]"
        flops = 0
        inverted = False
        seen = set()
        finding = None
        while finding is None:
            while net in aliases and net not in seen:
                seen.add(net)
                net = aliases[net]
            if net in inputs:
                break
            if net in seen or net not in drivers:
                finding = f"stops at net {net}, which {'loops' if net in seen else 'has no driver'}"
                break
            seen.add(net)
            instance, pin = drivers[net]
            cell, pins = connections[instance]
            kind = single_input_kind(cells[cell])
            if "SCD" in pins and pin in ("Q", "Q_N"):
                flops += 1
                inverted ^= pin == "Q_N"
                net = pins["SCD"]
            elif kind is not None:
                inverted ^= kind == "inverter"
                net = next(net for name, net in pins.items() if cells[cell][name].get("direction") == "input")
            else:
                finding = f"stops at {cell} {instance}"

        if finding is None:
            notes = []
            if net != f"scan_in[{chain}]":
                notes.append("not its own input")
            if inverted:
                notes.append("inverting")
            print(f"chain {chain}: {flops} flops from {net}" + (f" ({', '.join(notes)})" if notes else ""))
            lengths.append(flops)
            broken += bool(notes)
        else:
            print(f"chain {chain}: {finding}, after {flops} flops")
            lengths.append(0)
            broken += 1

    with open(arguments.lengths, "w") as output:
        output.writelines(f"{length:x}\n" for length in lengths)
    print(f"{sum(lengths)} flops in {arguments.chains} chains, {broken} of them not a plain chain from its own input")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Count failing setup endpoints of a placed stage by register group.

Reads the table of flow/placed_endpoints.tcl (pin, slack, start point). A register endpoint fails below the setup bar;
the enable of a clock gate fails below the gate bar, because placement times the clocks as ideal and the tree later
reaches a gate up to about a nanosecond before its registers."""
import argparse
import collections
import re
import sys


def group_of(pin):
    """Unit path and register name, without bit indices and the cell's pin."""
    instance = pin.rsplit("/", 1)[0]
    instance = re.sub(r"\\", "", instance)
    instance = re.sub(r"\[\d+\]", "", instance)
    instance = re.sub(r"_reg(_\d+)*$", "", instance)
    instance = re.sub(r"(_\d+)+$", "", instance)
    return instance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--setup-bar", type=float, default=0.0)
    parser.add_argument("--gate-bar", type=float, default=0.9)
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    groups = collections.defaultdict(list)
    units = collections.Counter()
    rows = 0
    with open(args.table) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"endpoint_groups: line {number} of {args.table} is not pin, slack, start")
            pin, slack, _ = fields
            slack = float(slack)
            rows += 1
            gate = pin.endswith("/GATE")
            if slack >= (args.gate_bar if gate else args.setup_bar):
                continue
            group = group_of(pin) + (" (gate enable)" if gate else "")
            groups[group].append(slack)
            units[group.split(".")[0]] += 1
    if rows == 0:
        sys.exit(f"endpoint_groups: {args.table} holds no endpoint")

    total = sum(len(slacks) for slacks in groups.values())
    worst = min((min(slacks) for slacks in groups.values()), default=None)
    print(f"failing endpoints: {total}" + (f", worst {worst:.3f} ns" if worst is not None else ""))
    print("by unit: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
    ordered = sorted(groups.items(), key=lambda item: min(item[1]))
    for group, slacks in ordered[:args.top]:
        print(f"{len(slacks):6d} {min(slacks):8.3f}  {group}")
    if len(ordered) > args.top:
        print(f"... {len(ordered) - args.top} more groups")


if __name__ == "__main__":
    main()

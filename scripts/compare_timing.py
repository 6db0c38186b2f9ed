#!/usr/bin/env python3
"""Compare the flow's endpoint slacks with those of the sign-off run on the same layout."""
import argparse
import csv
import os
import sys

# Sign-off's folders by mode and corner, and the flow's scene that stands for each
PAIRS = [
    ("func", "ss_100C_1v60", "slow"),
    ("func", "ff_n40C_1v95", "fast"),
    ("shift", "ss_100C_1v60", "shift_slow"),
    ("shift", "ff_n40C_1v95", "shift_fast"),
]
LATE = {"setup", "recovery", "output setup"}
EARLY = {"hold", "removal", "output hold"}


def worst(table, pin, slack):
    pin = pin.replace("\\", "")
    if pin not in table or slack < table[pin]:
        table[pin] = slack


def read_signoff(path):
    late, early = {}, {}
    if not os.path.exists(path):
        sys.exit(f"no sign-off timing at {path}: the sign-off run did not time this mode and corner")
    with open(path) as tsv:
        for row in csv.reader(tsv, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 6:
                sys.exit(f"unparsed line in {path}: {row}")
            kind = row[2]
            if kind in LATE:
                worst(late, row[5], float(row[4]))
            elif kind in EARLY:
                worst(early, row[5], float(row[4]))
            else:
                sys.exit(f"unknown check '{kind}' in {path}")
    return late, early


def read_flow(path):
    scenes = {}
    with open(path) as tsv:
        for row in csv.reader(tsv, delimiter="\t"):
            if len(row) != 5 or row[1] not in ("setup", "hold"):
                sys.exit(f"unparsed line in {path}: {row}")
            late, early = scenes.setdefault(row[0], ({}, {}))
            worst(late if row[1] == "setup" else early, row[2], float(row[3]))
    return scenes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", help="endpoint slacks written by flow/timing_endpoints.tcl")
    parser.add_argument("signoff", help="the sign-off run's timing folder")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.050)
    parser.add_argument("--detail", action="store_true")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    failed = False
    print(f"{'mode':6} {'corner':13} {'check':5} {'flow WNS':>9} {'signoff WNS':>11} {'worst gap':>9} {'mean gap':>9}  at the {args.count} worst endpoints of either")
    for mode, corner, scene in PAIRS:
        if scene not in flow:
            sys.exit(f"the flow's file has no scene {scene}")
        signoff = read_signoff(f"{args.signoff}/{mode}/{corner}/sta.tsv")
        for index, check in enumerate(("setup", "hold")):
            ours, theirs = flow[scene][index], signoff[index]
            chosen = sorted(ours, key=ours.get)[: args.count] + sorted(theirs, key=theirs.get)[: args.count]
            gaps = []
            for pin in dict.fromkeys(chosen):
                if pin not in ours or pin not in theirs:
                    print(f"  {pin}: timed by one side only")
                    failed = True
                    continue
                gaps.append((ours[pin] - theirs[pin], pin))
            largest = max(gaps, key=lambda gap: abs(gap[0]))
            mean = sum(gap for gap, _ in gaps) / len(gaps)
            print(f"{mode:6} {corner:13} {check:5} {min(ours.values()):9.3f} {min(theirs.values()):11.3f} {largest[0]:+9.3f} {mean:+9.3f}  {largest[1]}")
            if args.detail:
                for gap, pin in sorted(gaps):
                    print(f"    {ours[pin]:8.3f} {theirs[pin]:8.3f} {gap:+7.3f}  {pin}")
            if abs(largest[0]) > args.tolerance:
                failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

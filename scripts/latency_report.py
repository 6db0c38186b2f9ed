#!/usr/bin/env python3
"""Latency table of bench logs that carry the latency probe's lines."""

import argparse
import re
import sys

TILE_BEATS = 1024
TILE_PIXELS = 4

PROBE_LINE = re.compile(
    r"latency: tile (\d+) (?:first_beat (\d+) components (\d+)|last_beat (\d+)|pixel (\d+) output (\d+))")
SUMMARY_LINE = re.compile(r"test (\S+): (\d+) clk cycles, (\d+) beats, (\d+) outputs")
FIGURE_LINE = re.compile(r"FIGURE (cycles_per_pixel\S*) ([0-9.]+)")


class LogError(Exception):
    pass


def read_log(path):
    tiles = {}
    outputs = []
    summary = None
    figure = None
    last_line = None

    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if not line.startswith("poppy:"):
                last_line = line
            if line.startswith("latency:"):
                match = PROBE_LINE.fullmatch(line)
                if not match:
                    raise LogError(f"{path}: probe line not understood: {line}")
                tile = tiles.setdefault(int(match[1]), {"pixels": []})
                if match[2] is not None:
                    if "first_beat" in tile:
                        raise LogError(f"{path}: tile {match[1]} started twice")
                    tile["first_beat"] = int(match[2])
                    tile["components"] = int(match[3])
                elif match[4] is not None:
                    tile["last_beat"] = int(match[4])
                else:
                    tile["pixels"].append((int(match[5]), int(match[6])))
                    outputs.append(int(match[6]))
                continue
            match = SUMMARY_LINE.fullmatch(line)
            if match:
                summary = match
            match = FIGURE_LINE.fullmatch(line)
            if match:
                figure = float(match[2])

    if last_line != "BENCH PASS":
        raise LogError(f"{path}: the bench did not end with BENCH PASS")
    if summary is None or figure is None:
        raise LogError(f"{path}: no test summary or cycles-a-pixel figure")
    return tiles, outputs, summary, figure


def measure(path):
    tiles, outputs, summary, figure = read_log(path)

    # Every tile whole, numbered from 0, with its four outputs in order
    if not tiles:
        raise LogError(f"{path}: no probe lines")
    if sorted(tiles) != list(range(len(tiles))):
        raise LogError(f"{path}: tiles not numbered 0 to {len(tiles) - 1}: {sorted(tiles)}")
    for number, tile in tiles.items():
        missing = [name for name in ("first_beat", "last_beat") if name not in tile]
        if missing:
            raise LogError(f"{path}: tile {number} has no {' or '.join(missing)} line")
        if [pixel for pixel, _ in tile["pixels"]] != list(range(TILE_PIXELS)):
            raise LogError(f"{path}: tile {number} has outputs for pixels {[p for p, _ in tile['pixels']]}")
    components = {tile["components"] for tile in tiles.values()}
    if len(components) != 1:
        raise LogError(f"{path}: component count changed between tiles: {sorted(components)}")

    # The probe saw what the bench counted
    beats = int(summary[3])
    taken = int(summary[4])
    if beats != TILE_BEATS * len(tiles) or taken != len(outputs):
        raise LogError(f"{path}: bench counted {beats} beats and {taken} outputs, "
                       f"probe saw {len(tiles)} tiles and {len(outputs)} outputs")
    if len(outputs) < 2 or outputs != sorted(outputs):
        raise LogError(f"{path}: fewer than two outputs, or outputs out of order")
    spacing = [later - earlier for earlier, later in zip(outputs, outputs[1:])]
    mean = (outputs[-1] - outputs[0]) / (len(outputs) - 1)
    if abs(mean - figure) > 0.05:
        raise LogError(f"{path}: probe mean spacing {mean:.2f} against the bench's {figure}")

    first = [tile["pixels"][0][1] - tile["first_beat"] for tile in tiles.values()]
    last = [tile["pixels"][-1][1] - tile["last_beat"] for tile in tiles.values()]
    return {
        "test": summary[1],
        "components": components.pop(),
        "tiles": len(tiles),
        "figure": figure,
        "first": first,
        "last": last,
        "spacing": spacing,
    }


def table(runs, period_ns):
    def number(value):
        return f"{value:,.0f}" if value == round(value) else f"{value:,.1f}"

    def span(values, scale=1):
        low = number(min(values) * scale)
        high = number(max(values) * scale)
        return low if low == high else f"{low} to {high}"

    rows = [["run", "K", "tiles", "measure", "cycles", "ns"]]
    for run in runs:
        for index, (name, values) in enumerate((
                ("first beat to first output", run["first"]),
                ("last beat to last output", run["last"]),
                (f"output spacing (mean {run['figure']:,.1f})", run["spacing"]))):
            lead = [f"``+test={run['test']}``", str(run["components"]), str(run["tiles"])] if index == 0 else ["", "", ""]
            rows.append(lead + [name, span(values), span(values, period_ns)])

    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    try:
        runs = [measure(path) for path in arguments.logs]
    except (LogError, OSError) as error:
        print(f"latency: FAILED, {error}", file=sys.stderr)
        return 1
    print(table(runs, arguments.period_ns))
    return 0


if __name__ == "__main__":
    sys.exit(main())

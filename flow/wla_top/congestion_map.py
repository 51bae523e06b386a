#!/usr/bin/env python3
"""Overflow map of a global-route congestion report."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--band-top", type=float, required=True, help="y of the lanes' south edge, um")
    parser.add_argument("--x-step", type=float, default=10.0)
    parser.add_argument("--y-step", type=float, default=5.0)
    args = parser.parse_args()

    # Read every overflowing gcell
    with open(args.report) as handle:
        text = handle.read()
    entries = re.findall(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if text.count("violation type:") != len(entries):
        sys.exit(f"congestion map: {text.count('violation type:')} entries, {len(entries)} parsed")
    print(f"congestion map: {len(entries)} gcells over capacity")

    # Sum the overflow by direction and by band or lane rows
    totals = collections.Counter()
    cells = collections.Counter()
    for direction, capacity, usage, overflow, x0, y0, x1, y1 in entries:
        place = "band" if float(y0) < args.band_top else "lanes"
        blocked = " (no capacity)" if int(capacity) == 0 else ""
        totals[f"{direction} over {place}{blocked}"] += int(overflow)
        cells[(int(float(x0) // args.x_step), int(float(y0) // args.y_step))] += int(overflow)
    for key in sorted(totals):
        print(f"  {key}: {totals[key]}")
    if not cells:
        return 0

    # Print the map, one character a cell, darker for more overflow
    shades = " .:-=+*#%@"
    xs = [x for x, y in cells]
    ys = [y for x, y in cells]
    for y in range(max(ys), min(ys) - 1, -1):
        row = "".join(shades[min(9, (cells[(x, y)] + 49) // 50)] if cells[(x, y)] else " "
                      for x in range(min(xs), max(xs) + 1))
        print(f"y {y * args.y_step:6.1f} |{row}|")
    print(f"x from {min(xs) * args.x_step:.0f} to {(max(xs) + 1) * args.x_step:.0f} um, "
          f"{args.x_step:g} um a character, one shade for each 50 of overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py : global-route overflow by region of the die
# ----------------------------------------------------------------------------
import argparse
import re
import sys

ENTRY = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the global router's congestion report")
    parser.add_argument("--width", type=float, required=True, help="die width (um)")
    parser.add_argument("--height", type=float, required=True, help="die height (um)")
    parser.add_argument("--step", type=float, default=10.0, help="region size (um)")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError:
        text = ""
    entries = ENTRY.findall(text)
    if text.count("violation type") != len(entries):
        sys.exit(f"congestion_map: {args.report} has entries that do not parse")

    columns = int(args.width // args.step) + 1
    rows = int(args.height // args.step) + 1
    grid = [[0] * columns for _ in range(rows)]
    for _, capacity, usage, x0, y0, _, _ in entries:
        grid[int(float(y0) // args.step)][int(float(x0) // args.step)] += int(usage) - int(capacity)

    total = sum(map(sum, grid))
    header = ["y \\ x"] + [f"{int(column * args.step)}" for column in range(columns)]
    lines = [header]
    for row in reversed(range(rows)):
        if any(grid[row]):
            lines.append([f"{int(row * args.step)}"] + [str(value) if value else "." for value in grid[row]])
    widths = [max(len(line[index]) for line in lines) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.rjust(width) for cell, width in zip(lines[0], widths)))
    print(rule)
    for line in lines[1:]:
        print("  ".join(cell.rjust(width) for cell, width in zip(line, widths)))
    print(rule)
    print(f"\ntracks over the reserve: {total}, in {len(entries)} gcells")


if __name__ == "__main__":
    main()

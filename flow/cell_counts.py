#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_counts.py : cells and flops per unit of a flat netlist
# ----------------------------------------------------------------------------
import re
import sys
from collections import Counter

from spares import SPARE

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


def unit_of(name):
    name = name.lstrip("\\")
    if SPARE.match(name):
        return "(spare)"
    if "." not in name:
        return "(top)"
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])


def main(path):
    cells = Counter()
    flops = Counter()
    with open(path) as netlist:
        in_module = False
        for line in netlist:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            match = INSTANCE.match(line) if in_module else None
            if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
                continue
            unit = unit_of(match.group(2))
            cells[unit] += 1
            if FLOP.match(match.group(1)):
                flops[unit] += 1
    if not cells:
        sys.exit(f"{path}: no cell instances found")

    width = max(len(unit) for unit in cells)
    print(f"{'unit':<{width}}  {'cells':>7}  {'flops':>6}")
    for unit in sorted(cells):
        print(f"{unit:<{width}}  {cells[unit]:>7}  {flops[unit]:>6}")
    print(f"{'total':<{width}}  {sum(cells.values()):>7}  {sum(flops.values()):>6}")


if __name__ == "__main__":
    main(sys.argv[1])

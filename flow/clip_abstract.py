#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clip_abstract.py : block abstract with obstructions inside its outline
# ----------------------------------------------------------------------------
import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")


def clip(lines):
    """Lines with every OBS rectangle cut to the outline, and the count cut."""
    width = height = None
    inside = False
    cut = 0
    out = []
    for number, line in enumerate(lines, start=1):
        size = SIZE.match(line)
        if size:
            width, height = float(size.group(1)), float(size.group(2))
        stripped = line.strip()
        if stripped == "OBS":
            if width is None:
                sys.exit(f"clip_abstract: line {number}: OBS before SIZE")
            inside = True
        elif inside and stripped == "END":
            inside = False
        rect = RECT.match(line) if inside else None
        if rect:
            x1, y1, x2, y2 = (float(value) for value in rect.group(2, 3, 4, 5))
            box = (max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height))
            if box != (x1, y1, x2, y2):
                cut += 1
            line = rect.group(1) + " ".join(f"{value:g}" for value in box) + rect.group(6) + "\n"
        out.append(line)
    if width is None:
        sys.exit("clip_abstract: no SIZE in the abstract")
    return out, cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.abstract) as source:
        lines, cut = clip(source.readlines())
    with open(args.out, "w") as target:
        target.writelines(lines)
    print(f"clip_abstract: {cut} obstructions cut to the outline in {args.out}")


if __name__ == "__main__":
    main()

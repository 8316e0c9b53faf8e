#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_places.py : a routed level's pin places as place_pin commands
# ----------------------------------------------------------------------------
"""Write every signal pin of a DEF as a place_pin command at its place and
layer, so that a later layout of the level keeps a released level's pins."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--release", required=True, help="release the DEF belongs to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if not units or start < 0 or end < 0:
        sys.exit(f"pin_places: {args.def_file} has no units or no PINS section")
    dbu = int(units.group(1))
    pins = []
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            sys.exit(f"pin_places: pin {name} has no layer or place")
        pins.append((name, layer.group(1), int(place.group(1)) / dbu, int(place.group(2)) / dbu))
    if not pins:
        sys.exit(f"pin_places: no signal pin in {args.def_file}")
    with open(args.out, "w") as out:
        print(f"# Pin places of release {args.release}, written by flow/pin_places.py from its routed DEF", file=out)
        for name, layer, x, y in sorted(pins):
            print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary",
                  file=out)
    print(f"pin_places: {len(pins)} pins written to {args.out}")


if __name__ == "__main__":
    main()

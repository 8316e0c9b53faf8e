#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spares.py : spare groups of a routed level and their reach
# ----------------------------------------------------------------------------
import argparse
import math
import re
import sys

MAX_DISTANCE = 20.0
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SPARE = re.compile(r"^spare_g(\d\d)_([a-z][a-z0-9]*)_(\d+)$")
TIES = {"tiehi": "TIEHI", "tielo": "TIELO"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")


class Unreadable(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        raise Unreadable(f"no cell size in {' '.join(paths) or 'any LEF'}")
    return sizes


def read_components(path):
    """Units per um and {name: (master, x, y, orientation)} of the DEF, x and y in DEF units or None."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS line")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise Unreadable(f"{path}: unparsed component '{statement[:60]}'")
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        place = PLACEMENT.search(rest)
        if place:
            components[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
        elif re.search(r"\+\s+UNPLACED\b", rest) or not rest.strip() or re.fullmatch(r"(\+\s+SOURCE\s+\S+\s*)*", rest):
            components[name] = (master, None, None, None)
        else:
            raise Unreadable(f"{path}: unparsed placement of {name} '{rest.strip()[:60]}'")
    if len(components) != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return int(units.group(1)), components


# ============================================================================
# Registers and spare groups
# ============================================================================
class Level:
    """Registers and spare cells of one routed level, places in um."""

    def __init__(self, def_path, lef_paths):
        self.path = def_path
        units, components = read_components(def_path)
        sizes = read_sizes(lef_paths)
        self.registers = {}
        self.spares = {}
        self.groups = {}
        for name, (master, x, y, orientation) in sorted(components.items()):
            spare = SPARE.match(name)
            if name.startswith("spare_") and not spare:
                raise Unreadable(f"{def_path}: {name} does not follow spare_gNN_KIND_I")
            if not spare and not FLOP.match(master):
                continue
            if x is None:
                raise Unreadable(f"{def_path}: {name} is not placed")
            if master not in sizes:
                raise Unreadable(f"{def_path}: no LEF size for {master} of {name}")
            width, height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            cell = {"name": name, "master": master, "x": x / units, "y": y / units,
                    "orientation": orientation, "centre": (x / units + width / 2, y / units + height / 2)}
            if not spare:
                self.registers[name] = cell
                continue
            group, kind, index = spare.groups()
            if kind in TIES and (index != "0" or not master.startswith(TIES[kind])):
                raise Unreadable(f"{def_path}: {name} is a {master}, not tie cell spare_g{group}_{kind}_0")
            cell.update(group=group, kind=kind)
            self.spares[name] = cell
            self.groups.setdefault(group, []).append(cell)
        for group, cells in sorted(self.groups.items()):
            if not any(cell["kind"] == "tielo" for cell in cells):
                raise Unreadable(f"{def_path}: group {group} has no tie-low cell spare_g{group}_tielo_0")
            if all(cell["kind"] in TIES for cell in cells):
                raise Unreadable(f"{def_path}: group {group} holds tie cells alone")

    def gates(self):
        """Spare cells that an ECO can use: every spare but the tie cells."""
        return [cell for cell in self.spares.values() if cell["kind"] not in TIES]


def nearest(point, cells):
    best = None
    for cell in cells:
        distance = math.dist(point, cell["centre"])
        if best is None or distance < best[0]:
            best = (distance, cell)
    return best


def reach(level):
    """(distance, register, nearest spare) of every register, farthest first."""
    gates = level.gates()
    found = [(*nearest(cell["centre"], gates), cell) for cell in level.registers.values()]
    return sorted(((distance, register, spare) for distance, spare, register in found),
                  key=lambda item: (-item[0], item[1]["name"]))


# ============================================================================
# Distance check
# ============================================================================
def check(args):
    level = Level(args.def_path, args.lef)
    name = args.level or args.def_path
    if not level.registers:
        raise Unreadable(f"{args.def_path} holds no register")
    gates = level.gates()
    if not gates:
        print(f"spares: {name}: FAIL, no spare cells among {len(level.registers):,} registers")
        return 1

    flops = sum(cell["kind"] == "flop" for cell in gates)
    print(f"spares: {name}: {len(level.registers):,} registers, {len(level.groups)} groups, "
          f"{len(gates)} spare cells, {flops} of them flops, and {len(level.spares) - len(gates)} tie cells")
    for group, cells in sorted(level.groups.items()):
        x = sum(cell["centre"][0] for cell in cells) / len(cells)
        y = sum(cell["centre"][1] for cell in cells) / len(cells)
        kinds = {}
        for cell in cells:
            kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
        listed = " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        print(f"spares: group {group} at ({x:.2f}, {y:.2f}) um, {len(cells)} cells: {listed}")

    if args.plan:
        faults = plan_faults(level, args.plan)
        for fault in faults:
            print(f"spares: {name}: plan: {fault}")
        if faults:
            print(f"spares: {name}: FAIL, the routed spares differ from the plan in {args.plan}")
            return 1
        print(f"spares: {name}: every planned spare stands with its cell ({args.plan})")

    ranked = reach(level)
    distance, register, spare = ranked[0]
    print(f"spares: worst register {register['name']} at ({register['centre'][0]:.2f}, "
          f"{register['centre'][1]:.2f}) um, {distance:.2f} um from {spare['name']}")
    far = [item for item in ranked if item[0] > args.max_distance]
    for distance, register, spare in far[:args.show]:
        print(f"spares: far {register['name']}: {distance:.2f} um from {spare['name']}")
    if far:
        print(f"spares: {name}: FAIL, {len(far)} of {len(ranked):,} registers farther than "
              f"{args.max_distance:g} um from a spare cell, worst {ranked[0][0]:.2f} um")
        return 1
    print(f"spares: {name}: PASS, every register within {args.max_distance:g} um of a spare cell, "
          f"worst {ranked[0][0]:.2f} um")
    return 0


# ============================================================================
# Plan
# ============================================================================
# The placement's spare report gives each kind's cell and count. Every
# planned spare must still stand in the routed level with its cell.
def read_plan(path):
    groups = None
    kinds = {}
    in_table = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["groups"] and len(words) == 2:
            groups = int(words[1])
        elif words == ["kind", "cell", "spares"]:
            in_table = True
        elif in_table and len(words) == 3 and words[2].isdigit():
            kinds[words[0]] = (words[1], int(words[2]))
        elif in_table:
            break
    if groups is None or not kinds:
        raise Unreadable(f"{path}: no group count or kind table")
    return groups, kinds


def plan_faults(level, plan_path):
    groups, kinds = read_plan(plan_path)
    faults = []
    if len(level.groups) != groups:
        faults.append(f"{len(level.groups)} groups against {groups} planned")
    for kind, (master, count) in sorted(kinds.items()):
        cells = [cell for cell in level.spares.values() if cell["kind"] == kind]
        if len(cells) != count:
            faults.append(f"{len(cells)} {kind} cells against {count} planned")
        faults += [f"{cell['name']} is a {cell['master']}, planned {master}"
                   for cell in cells if cell["master"] != master]
    for cell in level.gates():
        if cell["kind"] not in kinds:
            faults.append(f"{cell['name']} is of no planned kind")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Distance from every register to its nearest spare cell.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF")
    parser.add_argument("--level", help="name in the messages")
    parser.add_argument("--max-distance", type=float, default=MAX_DISTANCE, help="um, centre to centre")
    parser.add_argument("--show", type=int, default=10, help="far registers listed")
    parser.add_argument("--plan", help="spare report of the placement, to compare kinds, cells and counts")
    args = parser.parse_args()
    try:
        status = check(args)
    except (Unreadable, OSError, ValueError) as error:
        print(f"spares: FAIL, {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()

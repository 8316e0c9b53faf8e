#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_case.py : test layouts with spare groups planted or taken out
# ----------------------------------------------------------------------------
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import spares  # noqa: E402

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
SUFFIX = "_ASAP7_75t_R"
GROUP = [("tielo", "TIELOx1"), ("tiehi", "TIEHIx1"), ("inv1", "INVx1"), ("inv3", "INVx3"), ("buf2", "BUFx2"),
         ("buf4", "BUFx4"), ("nand2", "NAND2x1"), ("nor2", "NOR2x1"), ("nand3", "NAND3x1"), ("nor3", "NOR3x1"),
         ("aoi21", "AOI21x1"), ("oai21", "OAI21x1"), ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"),
         ("xor2", "XOR2x1"), ("xnor2", "XNOR2x1"), ("flop", "SDFHx1"), ("flop", "SDFHx1")]
ROW_WIDTH = 6.0


class CaseError(Exception):
    pass


# ============================================================================
# Kit pins
# ============================================================================
def read_pins(paths):
    """{macro: (inputs, outputs)} of the kit's cells."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                pins[macro] = ([], [])
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                if words[1] == "INPUT":
                    pins[macro][0].append(pin)
                elif words[1] == "OUTPUT":
                    pins[macro][1].append(pin)
            elif macro and words[:2] == ["END", pin]:
                pin = None
    return pins


# ============================================================================
# Planted groups
# ============================================================================
# Groups stand on a grid over the registers' extent, each moved to the
# register nearest its grid point, so that none lands on a macro or a lane.
# Cells are packed in rows around that place and may overlap the layout's
# own cells: the case is read for places and connections alone.
def group_points(registers, pitch):
    xs = [cell["centre"][0] for cell in registers]
    ys = [cell["centre"][1] for cell in registers]
    columns = max(1, math.ceil((max(xs) - min(xs)) / pitch))
    rows = max(1, math.ceil((max(ys) - min(ys)) / pitch))
    step_x = (max(xs) - min(xs)) / columns
    step_y = (max(ys) - min(ys)) / rows
    points = []
    for row in range(rows):
        for column in range(columns):
            point = (min(xs) + (column + 0.5) * step_x, min(ys) + (row + 0.5) * step_y)
            distance, cell = min((math.dist(point, cell["centre"]), cell["centre"]) for cell in registers)
            if distance <= pitch:
                points.append(cell)
    if len(points) > 100:
        raise CaseError(f"{len(points)} groups do not fit two-digit group numbers")
    return points


def group_cells(number, point, sizes):
    cells = []
    x = y = 0.0
    for index, (kind, base) in enumerate(GROUP):
        master = base + SUFFIX
        width = sizes[master][0]
        if x + width > ROW_WIDTH:
            x, y = 0.0, y + ROW_HEIGHT
        count = sum(1 for other, _ in GROUP[:index] if other == kind)
        cells.append({"name": f"spare_g{number:02d}_{kind}_{count}", "kind": kind, "master": master,
                      "dx": x, "dy": y})
        x += width
    left = round((point[0] - ROW_WIDTH / 2) / SITE_WIDTH) * SITE_WIDTH
    bottom = round((point[1] - y / 2) / ROW_HEIGHT)
    for cell in cells:
        row = bottom + round(cell["dy"] / ROW_HEIGHT)
        cell["x"] = max(0.0, left + cell["dx"])
        cell["y"] = max(0.0, row * ROW_HEIGHT)
        cell["orientation"] = "FS" if row % 2 else "N"
    return cells


def tie_nets(cells, pins):
    """{net: [(instance, pin)]} of a group: every input on the zero net, as in the netlist."""
    number = cells[0]["name"][7:9]
    zero, one = f"spare_g{number}_zero", f"spare_g{number}_one"
    nets = {zero: [], one: []}
    for cell in cells:
        if cell["kind"] == "tielo":
            nets[zero].append((cell["name"], "L"))
        elif cell["kind"] == "tiehi":
            nets[one].append((cell["name"], "H"))
        else:
            nets[zero] += [(cell["name"], pin) for pin in pins[cell["master"]][0]]
    return nets


def plant_def(text, groups, units, pins):
    lines = []
    for cells in groups:
        for cell in cells:
            lines.append(f"    - {cell['name']} {cell['master']} + SOURCE DIST + PLACED "
                         f"( {round(cell['x'] * units)} {round(cell['y'] * units)} ) {cell['orientation']} ;")
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not match:
        raise CaseError("no COMPONENTS section")
    text = (text[:match.start()] + f"COMPONENTS {int(match.group(1)) + len(lines)} ;\n" + "\n".join(lines) + "\n"
            + text[match.end():])

    lines = []
    for cells in groups:
        for net, ends in tie_nets(cells, pins).items():
            lines.append(f"    - {net} " + " ".join(f"( {name} {pin} )" for name, pin in ends) + " + USE SIGNAL ;")
    match = re.search(r"^NETS (\d+) ;\n", text, re.M)
    if not match:
        raise CaseError("no NETS section")
    return (text[:match.start()] + f"NETS {int(match.group(1)) + len(lines)} ;\n" + "\n".join(lines) + "\n"
            + text[match.end():])


def plant_netlist(text, module, groups, pins, unchained):
    lines = []
    for cells in groups:
        nets = tie_nets(cells, pins)
        lines += [f"  wire {net};" for net in nets]
        on = {end: net for net, ends in nets.items() for end in ends}
        for cell in cells:
            inputs, outputs = pins[cell["master"]]
            connections = [f".{pin}({on[(cell['name'], pin)]})" for pin in inputs + outputs
                           if (cell["name"], pin) in on]
            connections += [f".{pin}()" for pin in outputs if (cell["name"], pin) not in on]
            lines.append(f"  {cell['master']} {cell['name']} ({', '.join(connections)});")
    lines += unchained
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    end = text.find("\nendmodule", start.end()) if start else -1
    if end < 0:
        raise CaseError(f"no module {module}")
    return text[:end + 1] + "\n".join(lines) + text[end:]


# Two registers that the scan check must reject: a copy of the first scan
# flop's clock and data with no scan path, a flop that carries a spare name
# but takes that functional clock, and a spare flop whose SI is left open.
def unchained_flops(text, number):
    flops = re.finditer(r"^\s*SDFHx\d\S*\s+(\S+)\s*\(([^;]*)\);", text, re.M)
    match = next((flop for flop in flops if not flop.group(1).startswith("spare_g")), None)
    if not match:
        raise CaseError("no scan flop to copy")
    pins = dict(re.findall(r"\.(\w+)\(((?:\\\S+\s)|[^()]*)\)", match.group(2)))
    for pin in ("CLK", "D", "SE"):
        if not pins.get(pin, "").strip():
            raise CaseError(f"{match.group(1)} has no net on {pin}")
    zero = f"spare_g{number}_zero"
    return [f"  SDFHx1{SUFFIX} planted_unchained_q (.CLK({pins['CLK']}), .D({pins['D']}), .SE({pins['SE']}), "
            f".SI({zero}), .QN());",
            f"  SDFHx1{SUFFIX} spare_g{number}_flop_9 (.CLK({pins['CLK']}), .D({zero}), .SE({zero}), "
            f".SI({zero}), .QN());",
            f"  SDFHx1{SUFFIX} spare_g{number}_flop_8 (.CLK({zero}), .D({zero}), .SE({zero}), .QN());"]


def plant(args):
    level = spares.Level(args.def_path, args.lef)
    if level.spares and args.out_def:
        raise CaseError(f"{args.def_path} already holds spare cells")
    sizes = spares.read_sizes(args.lef)
    points = group_points(list(level.registers.values()), args.pitch)
    groups = [group_cells(number, point, sizes) for number, point in enumerate(points)]

    # A level laid out with spares gets the unchained registers alone
    if level.spares:
        groups = []

    pins = read_pins(args.lef)
    if args.out_def:
        text = open(args.def_path).read()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        with open(args.out_def, "w") as out:
            out.write(plant_def(text, groups, units, pins))
        print(f"spare_case: {len(groups)} groups of {len(GROUP)} cells planted in {args.out_def}")

    if args.netlist:
        text = open(args.netlist).read()
        unchained = unchained_flops(text, "00") if args.unchained else []
        with open(args.out_netlist, "w") as out:
            out.write(plant_netlist(text, args.module, groups, pins, unchained))
        print(f"spare_case: {len(groups)} groups of {len(GROUP)} cells planted in {args.out_netlist}"
              + (", with planted_unchained_q, spare_g00_flop_9 on a clock and spare_g00_flop_8 with SI open" if unchained else ""))


# ============================================================================
# Group taken out
# ============================================================================
# The group whose loss leaves a register farthest from the remaining spares
# is taken out, with its cells' connections and its tie nets. Where groups
# overlap so far that this leaves every register within the limit, the next
# such group follows, until one does not.
def drop(args):
    level = spares.Level(args.def_path, args.lef)
    gates = level.gates()
    taken = []
    distance = 0.0
    while distance <= args.max_distance:
        remaining = sorted(set(level.groups) - set(taken))
        if len(remaining) < 2:
            raise CaseError(f"{args.def_path}: {len(level.groups)} spare groups, and no loss that leaves one "
                            f"puts a register beyond {args.max_distance:g} um")
        worst = None
        for group in remaining:
            rest = [cell for cell in gates if cell["group"] not in taken and cell["group"] != group]
            farthest = max(spares.nearest(cell["centre"], rest)[0] for cell in level.registers.values())
            if worst is None or farthest > worst[0]:
                worst = (farthest, group)
        distance, group = worst
        taken.append(group)

    text = open(args.def_path).read()
    prefix = f"spare_g(?:{'|'.join(taken)})_"
    body = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    kept = []
    removed = 0
    for statement in re.findall(r"[^;]*;\s*", body.group(2), re.S):
        if re.match(rf"\s*-\s+{prefix}", statement):
            removed += 1
        else:
            kept.append(statement)
    text = (text[:body.start()] + f"COMPONENTS {int(body.group(1)) - removed} ;\n" + "".join(kept)
            + text[body.end(2):])
    text = re.sub(rf"\(\s*{prefix}\S+\s+\S+\s*\)\s*", "", text)
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if nets:
        statements = re.findall(r"[^;]*;\s*", nets.group(2), re.S)
        kept = [statement for statement in statements if not re.match(rf"\s*-\s+{prefix}(one|zero)\b", statement)]
        text = (text[:nets.start()] + f"NETS {int(nets.group(1)) - len(statements) + len(kept)} ;\n"
                + "".join(kept) + text[nets.end(2):])
    with open(args.out, "w") as out:
        out.write(text)
    print(f"spare_case: group{'s' if len(taken) > 1 else ''} {' '.join(taken)} ({removed} cells) taken out in {args.out}, "
          f"which leaves a register {distance:.2f} um from the nearest spare")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    planting = commands.add_parser("plant", help="spare groups on a grid over the registers")
    planting.add_argument("--def", dest="def_path", required=True)
    planting.add_argument("--lef", action="append", default=[])
    planting.add_argument("--out-def")
    planting.add_argument("--pitch", type=float, default=22.0, help="um between group points")
    planting.add_argument("--netlist", help="the level's netlist, to plant the same groups in")
    planting.add_argument("--module", help="module of the level in the netlist")
    planting.add_argument("--out-netlist")
    planting.add_argument("--unchained", action="store_true", help="add two registers that are off the chains")
    dropping = commands.add_parser("drop", help="take out the groups whose loss hurts most")
    dropping.add_argument("--def", dest="def_path", required=True)
    dropping.add_argument("--lef", action="append", default=[])
    dropping.add_argument("--out", required=True)
    dropping.add_argument("--max-distance", type=float, default=spares.MAX_DISTANCE, help="um, as the check")
    args = parser.parse_args()
    if args.command == "plant" and args.netlist and not (args.module and args.out_netlist):
        parser.error("--netlist needs --module and --out-netlist")
    if args.command == "plant" and not (args.out_def or args.netlist):
        parser.error("plant needs --out-def or --netlist")
    try:
        plant(args) if args.command == "plant" else drop(args)
    except (CaseError, spares.Unreadable, OSError, KeyError, ValueError) as error:
        sys.exit(f"spare_case: {error}")


if __name__ == "__main__":
    main()

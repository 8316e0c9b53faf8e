#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_def.py : nets cut back and wiring spliced in a routed DEF
# ----------------------------------------------------------------------------
"""Metal-only ECO edits on DEF text: nets cut back, wiring spliced."""

import argparse
import re
import sys

ROUTE_KEYS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


def fail(message):
    sys.exit(f"metal_def: {message}")


# ============================================================================
# LEF
# ============================================================================
def read_tech(path):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths and via is None:
                widths[layer] = float(words[1])
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                layer = None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                vias[via].append((via_layer, [float(value) for value in words[1:5]]))
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return widths, vias


# ============================================================================
# DEF statements
# ============================================================================
def read_def(path):
    with open(path) as file:
        lines = file.readlines()
    units = None
    for line in lines:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
            break
    if units is None:
        fail(f"{path} has no UNITS line")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    statements = []
    current = []
    for line in lines[start + 1:end]:
        if not current and not re.match(r"\s*- ", line):
            fail(f"{path}: unexpected line in NETS: {line.strip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = []
    if current:
        fail(f"{path}: the last net statement is not closed")
    return units, lines[:start + 1], statements, lines[end:]


def net_name(statement):
    return statement[0].split()[1]


def split_statement(statement):
    text = " ".join(line.strip() for line in statement)
    text = text[:-1].rstrip()
    positions = [text.find(key) for key in ROUTE_KEYS if text.find(key) >= 0]
    if not positions:
        return text, []
    head = text[:min(positions)].rstrip()
    routing = text[min(positions):]
    if not routing.startswith("+ ROUTED"):
        fail(f"{net_name(statement)}: only ROUTED wiring can be cut")
    elements = [element.strip() for element in re.split(r"\s+NEW\s+", routing[len("+ ROUTED"):])]
    return head, elements


def pins_of(head):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))


# ============================================================================
# Geometry of a routing element
# ============================================================================
def element_boxes(element, units, widths, vias):
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    if layer not in widths:
        fail(f"unknown layer in element: {element}")
    half = widths[layer] * units / 2
    position = 1
    while words[position] in ("TAPER", "MASK", "STYLE", "TAPERRULE"):
        position += 1 if words[position] == "TAPER" else 2
    points = []
    boxes = []
    last = None
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            position = close + 1
        elif word == "RECT":
            values = [int(value) for value in words[position + 2:position + 6]]
            x, y = last
            boxes.append((layer, (x + values[0], y + values[1], x + values[2], y + values[3])))
            position += 7
        elif word in vias:
            x, y = last
            for via_layer, rect in vias[word]:
                boxes.append((via_layer, (x + rect[0] * units, y + rect[1] * units,
                                          x + rect[2] * units, y + rect[3] * units)))
            position += 1
        else:
            fail(f"cannot read '{word}' in element: {element}")
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        boxes.append((layer, (min(x0, x1) - half, min(y0, y1) - half,
                              max(x0, x1) + half, max(y0, y1) + half)))
    return boxes


def touch(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def meets(boxes, others):
    return any(layer == other_layer and touch(rect, other_rect)
               for layer, rect in boxes for other_layer, other_rect in others)


# ============================================================================
# Trim
# ============================================================================
def read_trim(path):
    nets = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "net":
                current = nets.setdefault(words[1], {"keep": [], "drop": []})
            elif words[0] in ("keep", "drop") and current is not None and len(words) == 7:
                current[words[0]].append((words[2], tuple(int(value) for value in words[3:7])))
            else:
                fail(f"{path}: cannot read '{line.strip()}'")
    return nets


def trim_net(name, elements, pins, units, widths, vias):
    boxes = [element_boxes(element, units, widths, vias) for element in elements]
    anchored = [meets(shapes, pins["keep"]) for shapes in boxes]
    alive = [not (meets(shapes, pins["drop"]) and not anchor)
             for shapes, anchor in zip(boxes, anchored)]
    neighbours = [[other for other in range(len(boxes)) if other != index
                   and meets(boxes[index], boxes[other])] for index in range(len(boxes))]
    # Only the branches that led to those pins are cut, from the pins back:
    # an element that touches a cut one goes when its neighbours stay joined
    # without it, as a stub's neighbours all meet at the one end that it
    # shares with them. End extensions and patches elsewhere on the net look
    # alike but keep the wire within the rules, so they are left.
    def joined(index, near):
        seen = {near[0]}
        stack = [near[0]]
        while stack:
            for other in neighbours[stack.pop()]:
                if alive[other] and other != index and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return all(other in seen for other in near)

    changed = True
    while changed:
        changed = False
        for index in range(len(boxes)):
            if alive[index] and not anchored[index] and \
                    not all(alive[other] for other in neighbours[index]):
                near = [other for other in neighbours[index] if alive[other]]
                if len(near) <= 1 or joined(index, near):
                    alive[index] = False
                    changed = True
    left = [shapes for shapes, keep in zip(boxes, alive) if keep]
    for shapes in left:
        if meets(shapes, pins["drop"]):
            fail(f"{name}: a wire that reaches a remaining pin also covers a pin that left the net")
    removed = {}
    for shapes, keep in zip(boxes, alive):
        if not keep:
            for layer in sorted({layer for layer, _ in shapes}):
                removed[layer] = removed.get(layer, 0) + 1
    return [element for element, keep in zip(elements, alive) if keep], removed


def write_statement(head, elements):
    if not elements:
        return [f"    {head} ;\n"]
    lines = [f"    {head}\n", f"      + ROUTED {elements[0]}\n"]
    lines += [f"      NEW {element}\n" for element in elements[1:]]
    lines[-1] = lines[-1].rstrip("\n") + " ;\n"
    return lines


# Each net of the trim file keeps its wire less the branches to the pins
# that it lost. Every other statement is copied byte for byte.
def trim(arguments):
    widths, vias = read_tech(arguments.lef)
    units, before, statements, after = read_def(arguments.def_file)
    nets = read_trim(arguments.trim)
    found = set()
    report = []
    output = []
    for statement in statements:
        name = net_name(statement)
        if name not in nets:
            output.append(statement)
            continue
        found.add(name)
        head, elements = split_statement(statement)
        if "NONDEFAULTRULE" in head:
            fail(f"{name}: a net with a non-default rule cannot be cut")
        kept, removed = trim_net(name, elements, nets[name], units, widths, vias)
        output.append(write_statement(head, kept))
        layers = " ".join(f"{layer}:{count}" for layer, count in sorted(removed.items()))
        report.append(f"{name:40s} {len(elements):5d} {len(kept):5d}  {layers}")
    missing = sorted(set(nets) - found)
    if missing:
        fail(f"no net {' '.join(missing)} in {arguments.def_file}")
    with open(arguments.out, "w") as file:
        file.writelines(before)
        for statement in output:
            file.writelines(statement)
        file.writelines(after)
    with open(arguments.report, "w") as file:
        file.write(f"nets cut back: {len(report)}\n")
        file.write(f"{'net':40s} {'was':>5s} {'kept':>5s}  elements removed by layer\n")
        file.writelines(line + "\n" for line in report)


# ============================================================================
# Splice
# ============================================================================
# The rerouted nets take their statements from the scratch DEF of the
# detailed route, whose pins must be the same.
def splice(arguments):
    with open(arguments.nets) as file:
        names = set(file.read().split())
    _, _, routed, _ = read_def(arguments.routed)
    wiring = {net_name(statement): statement for statement in routed if net_name(statement) in names}
    missing = sorted(names - set(wiring))
    if missing:
        fail(f"no net {' '.join(missing)} in {arguments.routed}")
    _, before, statements, after = read_def(arguments.def_file)
    spliced = 0
    with open(arguments.out, "w") as file:
        file.writelines(before)
        for statement in statements:
            name = net_name(statement)
            if name in wiring:
                if pins_of(split_statement(statement)[0]) != pins_of(split_statement(wiring[name])[0]):
                    fail(f"{name} has other pins in {arguments.routed}")
                statement = wiring[name]
                spliced += 1
            file.writelines(statement)
        file.writelines(after)
    if spliced != len(names):
        fail(f"{len(names) - spliced} nets not found in {arguments.def_file}")
    print(f"metal_def: {spliced} nets spliced into {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trim")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--trim", required=True, help="pins kept and dropped, from the first stage")
    command.add_argument("--out", required=True)
    command.add_argument("--report", required=True)
    command.set_defaults(run=trim)
    command = commands.add_parser("splice")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--routed", required=True, help="scratch DEF of the detailed route")
    command.add_argument("--nets", required=True, help="the rerouted nets, one a line")
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

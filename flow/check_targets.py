#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py : routed levels against targets outside sign-off
# ----------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import re
import sys

import spares

ROW_HEIGHT = 0.27

# Same bars as the floorplan check of the placed lane
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.05

MAX_CHANNEL = 12.0
MAX_SLVT_SHARE = 0.32
MAX_HOLD_SHARE = 0.08
IR_LIMITS = {"lane": 0.5, "top": 1.5}
SIGNAL_LAYERS = {"lane": 6, "top": 7}
SUPPLY_ONLY = {"M8", "M9"}
VT = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class Unreadable(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================
def need(path):
    if not path or not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    return path


def read_lef(paths):
    macros = {}
    vias = {}
    widths = {}
    for path in paths:
        macro = via = pin = layer = cut = pin_layer = None
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"class": "", "size": None, "pins": []}
            elif words[0] == "LAYER" and len(words) == 2 and macro is None and via is None:
                layer = words[1]
            elif layer and words[0] == "WIDTH" and words[2:3] == [";"]:
                widths.setdefault(layer, float(words[1]))
            elif layer and words[0] == "END" and words[1:2] == [layer]:
                layer = None
            elif words[0] == "VIA" and len(words) > 1 and macro is None:
                via = words[1]
                vias[via] = {}
            elif via and words[0] == "LAYER":
                cut = words[1]
                vias[via][cut] = []
            elif via and words[0] == "RECT":
                vias[via][cut].append(tuple(float(value) for value in words[1:5]))
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "LAYER":
                pin_layer = words[1]
            elif macro and pin and words[0] == "RECT":
                macros[macro]["pins"].append((pin, pin_layer, *(float(value) for value in words[1:5])))
            elif macro and pin and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif macro and pin is None and words[0] == "CLASS":
                macros[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return macros, vias, widths


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def routing(statement, dbu, vias, widths, path):
    """Wires of one net: every layer it touches, and its wires, patches and via layers as rectangles."""
    layers = set()
    shapes = []
    start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
    if not start:
        return layers, shapes
    for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", statement[start.start():])[1:]:
        tokens = re.findall(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)|\( (\S+) (\S+)(?: -?\d+)? \)|(\S+)", piece)
        layer = tokens[0][6]
        layers.add(layer)
        if len(tokens) > 1 and re.fullmatch(r"\d+", tokens[1][6]):
            half = int(tokens[1][6]) / dbu / 2
        elif layer in widths:
            half = widths[layer] / 2
        else:
            raise Unreadable(f"{path}: no width for layer {layer}")
        point = None
        previous_was_point = False
        skip = 0
        for rect1, rect2, rect3, rect4, x, y, word in tokens[1:]:
            if skip:
                skip -= 1
                continue
            if x:
                new = (point[0] if x == "*" else int(x) / dbu, point[1] if y == "*" else int(y) / dbu) \
                    if point else (int(x) / dbu, int(y) / dbu)
                if previous_was_point:
                    shapes.append((layer, min(point[0], new[0]) - half, min(point[1], new[1]) - half,
                                   max(point[0], new[0]) + half, max(point[1], new[1]) + half, "wire"))
                point, previous_was_point = new, True
                continue
            previous_was_point = False
            if rect1:
                shapes.append((layer, point[0] + int(rect1) / dbu, point[1] + int(rect2) / dbu,
                               point[0] + int(rect3) / dbu, point[1] + int(rect4) / dbu, "patch"))
            elif word in vias:
                layers |= set(vias[word])
                for cut, rects in vias[word].items():
                    shapes += [(cut, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, word)
                               for x1, y1, x2, y2 in rects]
            elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                skip = 1
            elif word not in ("TAPER", "VIRTUAL", "+") and not re.fullmatch(r"-?\d+", word):
                raise Unreadable(f"{path}: unparsed routing word {word!r}")
    return {name for name in layers if not re.fullmatch(r"V\d+", name)}, shapes


def via_rects(statement, dbu):
    """Rectangles by layer of one via of a DEF's VIAS section, in um about its origin."""
    rects = {}
    for layer, points in re.findall(r"\+ (?:RECT|POLYGON) (\S+)((?: \( -?\d+ -?\d+ \))+)", statement):
        values = [int(value) / dbu for value in re.findall(r"-?\d+", points)]
        rects.setdefault(layer, []).append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
    if rects:
        return rects

    # A generated via is an array of cuts with its enclosures on either metal
    fields = {key: [int(value) if re.fullmatch(r"-?\d+", value) else value for value in values.split()]
              for key, values in re.findall(r"\+ ([A-Z]+) ([^+;]*)", statement)}
    try:
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = fields["CUTSIZE"]
        space_x, space_y = fields["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = fields["ENCLOSURE"]
        rows, columns = fields.get("ROWCOL", [1, 1])
    except (KeyError, ValueError) as error:
        raise Unreadable(f"via {statement.split()[1]} has no rectangles and no full rule: {error}")
    origin_x, origin_y = fields.get("ORIGIN", [0, 0])
    offsets = fields.get("OFFSET", [0, 0, 0, 0])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    box = lambda grow_x, grow_y, shift_x, shift_y: tuple(value / dbu for value in (
        origin_x + shift_x - width / 2 - grow_x, origin_y + shift_y - height / 2 - grow_y,
        origin_x + shift_x + width / 2 + grow_x, origin_y + shift_y + height / 2 + grow_y))
    return {bottom: [box(bottom_x, bottom_y, offsets[0], offsets[1])], cut: [box(0, 0, 0, 0)],
            top: [box(top_x, top_y, offsets[2], offsets[3])]}


def read_def(path, vias, widths, wires=True):
    text = open(need(path)).read()
    try:
        dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = tuple(int(value) / dbu for value in
                    re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    except AttributeError:
        raise Unreadable(f"{path} has no UNITS or DIEAREA line")
    design = {"die": die, "components": {}, "nets": [], "special": []}

    rows = [(int(x) / dbu, int(y) / dbu, int(count) * int(step) / dbu) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        raise Unreadable(f"{path} has no rows")
    design["core"] = (min(x for x, _, _ in rows), min(y for _, y, _ in rows),
                      max(x + width for x, _, width in rows), max(y for _, y, _ in rows) + ROW_HEIGHT)

    for statement in section(text, "COMPONENTS", path):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise Unreadable(f"{path}: {words[1]} is not placed")
        design["components"][words[1].replace("\\", "")] = {
            "master": words[2], "x": int(place.group(1)) / dbu, "y": int(place.group(2)) / dbu,
            "orient": place.group(3)}
    if not wires:
        return design

    for statement in section(text, "VIAS", path) if re.search(r"^VIAS ", text, re.M) else []:
        vias[statement.split()[1]] = via_rects(statement, dbu)
    for kind, name in (("nets", "NETS"), ("special", "SPECIALNETS")):
        for statement in section(text, name, path):
            use = re.search(r"\+ USE (\S+)", statement)
            layers, shapes = routing(statement, dbu, vias, widths, path)
            pins = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
            design[kind].append({"name": statement.split()[1], "use": use.group(1) if use else "SIGNAL",
                                 "layers": layers, "shapes": shapes,
                                 "pins": {(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in pins}})
    return design


def read_hold_line(path):
    """Hold buffers of a final summary: cells, area in um2 and share of standard-cell area."""
    for line in open(need(path)):
        match = re.match(r"hold\s+cells\s+(\d+)\s+area_um2\s+([\d.]+)\s+share\s+([\d.]+)\s*$", line)
        if match:
            return int(match.group(1)), float(match.group(2)), float(match.group(3))
    raise Unreadable(f"{path} has no hold line")


def read_cell_area(path):
    for line in open(need(path)):
        words = line.split()
        if words[:1] == ["cell_area_um2"] and len(words) == 2:
            return float(words[1])
    raise Unreadable(f"{path} has no cell_area_um2 line")


# The final summary counts spare cells among the logic. Their area, from the
# routed DEF, is taken out of the cell area, so that the share is that of
# the design's own cells and does not fall as spares are added.
def spare_area(design, lefs):
    area = 0.0
    for name, component in design["components"].items():
        if spares.SPARE.match(name):
            if component["master"] not in lefs:
                raise Unreadable(f"no LEF for {component['master']}")
            width, height = lefs[component["master"]]["size"]
            area += width * height
    return area


# Hold cells are repair's hold* buffers and the top's RX delay chains
# (rx_delay_*). The summary must count at least every such cell of the
# routed DEF, or its share leaves some out.
HOLD_CELL = re.compile(r"^(hold|rx_delay_)")


def hold_share(summary, design, lefs):
    """Hold cells, their area in um2, their share of the cell area without spares, and the spare area."""
    cells, area, share = read_hold_line(summary)
    routed = sum(1 for name in design["components"] if HOLD_CELL.match(name))
    if routed > cells:
        raise Unreadable(f"{summary} counts {cells} hold cells, the routed DEF holds {routed} (hold* and rx_delay_*)")
    spare = spare_area(design, lefs)
    if spare:
        share = area / (read_cell_area(summary) - spare)
    return cells, area, share, spare


def read_ir(folder, def_path):
    """Worst static drop in % of the supply for each rail, from one full sign-off run."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise Unreadable(f"no sign-off run in {folder}")
    report = json.load(open(report_path))
    digest = hashlib.sha256(open(def_path, "rb").read()).hexdigest()
    read = {os.path.normpath(name): value for name, value in report.get("inputs", {}).items()}
    if read.get(os.path.normpath(def_path)) != digest:
        raise Unreadable(f"the run in {folder} did not read this {def_path}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise Unreadable(f"the run in {folder} has no ir items")
    drops = {}
    for item in check["items"]:
        percent = re.search(r"(\d+(?:\.\d+)?) ?%", item.get("text", ""))
        if not percent:
            raise Unreadable(f"{report_path}: ir item {item.get('name')} gives no drop in %")
        drops[item["name"].split("/")[-1]] = float(percent.group(1))

    # The worst rail must be the run's own figure, or the text was misread
    worst = check.get("figures", {}).get("ir_drop_pct", {})
    worst = worst.get("value") if isinstance(worst, dict) else worst
    if worst is None or abs(max(drops.values()) - float(worst)) > 0.0051:
        raise Unreadable(f"{report_path}: the rails' drops {drops} do not give the run's ir_drop_pct {worst}")
    return drops


# ============================================================================
# Judging
# ============================================================================
class Targets:
    def __init__(self):
        self.rows = []
        self.faults = []
        self.notes = []

    def note(self, text):
        self.notes.append(text)

    def add(self, level, figure, measured, limit, passed=None, reason=""):
        verdict = "report" if passed is None else ("pass" if passed else "FAIL")
        self.rows.append((level, figure, measured, limit, verdict))
        if passed is False:
            self.faults.append(f"{level} {figure}: {reason or measured + ' against ' + limit}")

    def unmeasured(self, level, figure, limit, error):
        self.add(level, figure, "not measured", limit, False, str(error))

    def table(self):
        header = ("Level", "Figure", "Measured", "Limit", "Verdict")
        width = [max(len(row[column]) for row in self.rows + [header]) for column in range(5)]
        rule = "  ".join("=" * w for w in width)
        line = lambda row: "  ".join(cell.ljust(w) for cell, w in zip(row, width)).rstrip()
        return "\n".join([rule, line(header), rule] + [line(row) for row in self.rows] + [rule])


# Fill and decap cells (CORE SPACER) never count, and taps (CORE WELLTAP)
# count in area only, as in the floorplan check.
def cells(design, lefs, taps=False):
    counted = {}
    for name, component in design["components"].items():
        lef = lefs.get(component["master"])
        if lef is None:
            raise Unreadable(f"no LEF for {component['master']}")
        if lef["class"].startswith("BLOCK") or lef["class"] == "CORE SPACER" or \
                (lef["class"] == "CORE WELLTAP" and not taps):
            continue
        counted[name] = lef
    return counted


def utilization(targets, lane, placed, lefs, settings):
    x1, y1, x2, y2 = lane["core"]
    if placed["die"] != lane["die"]:
        raise Unreadable(f"the placed lane's die {placed['die']} is not the routed lane's {lane['die']}")
    area = sum(lef["size"][0] * lef["size"][1] for lef in cells(placed, lefs, taps=True).values())
    target = float(settings["OUTLINE_UTILIZATION"])
    share = area / ((x2 - x1) * (y2 - y1))
    targets.add("lane", "utilization, placed", f"{100 * share:.1f}%",
                f"{100 * target:.0f} +/- {100 * UTILIZATION_TOLERANCE:.0f}%",
                abs(share - target) <= UTILIZATION_TOLERANCE)
    area = sum(lef["size"][0] * lef["size"][1] for lef in cells(lane, lefs, taps=True).values())
    targets.add("lane", "utilization, routed", f"{100 * area / ((x2 - x1) * (y2 - y1)):.1f}%", "none")

    # The outline is rounded to whole rows and sites, so the aspect is only
    # about 4:1. The floorplan check allows 5% of it, and so does this one.
    aspect = (x2 - x1) / (y2 - y1)
    target = float(settings["OUTLINE_ASPECT"])
    targets.add("lane", "aspect, width to height", f"{aspect:.3f}",
                f"{target:g} +/- {100 * ASPECT_TOLERANCE:.0f}%", abs(aspect - target) <= ASPECT_TOLERANCE * target)


def lane_boxes(top, lefs, lane):
    if "lttpr_lane" not in lefs:
        raise Unreadable("no LEF holds the lane abstract")
    size = lefs["lttpr_lane"]["size"]
    outline = (lane["die"][2] - lane["die"][0], lane["die"][3] - lane["die"][1])
    if abs(size[0] - outline[0]) > 1e-3 or abs(size[1] - outline[1]) > 1e-3:
        raise Unreadable(f"the lane abstract of {size[0]} x {size[1]} um is not the routed lane's outline")
    boxes = {}
    for name, component in top["components"].items():
        if component["master"] == "lttpr_lane":
            width, height = size[::-1] if component["orient"] in ("W", "E", "FW", "FE") else size
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    if len(boxes) != 4:
        raise Unreadable(f"the top holds {len(boxes)} lanes, not 4")
    return boxes


def channels(targets, top, boxes, lefs):
    macros = [(component["x"], component["y"]) for name, component in top["components"].items()
              if name not in boxes and lefs[component["master"]]["class"].startswith("BLOCK")]
    # A gap that holds a macro is the band, whose height is not capped
    ordered = sorted(boxes, key=lambda name: -boxes[name][1])
    for upper, lower in zip(ordered, ordered[1:]):
        gap = boxes[upper][1] - boxes[lower][3]
        holds_macro = any(boxes[lower][3] <= y < boxes[upper][1] for _, y in macros)
        if holds_macro:
            targets.add("top", f"band, {upper} to {lower}", f"{gap:.2f} um", "none")
        else:
            targets.add("top", f"channel, {upper} to {lower}", f"{gap:.2f} um", f"{MAX_CHANNEL:g} um",
                        0 <= gap <= MAX_CHANNEL,
                        f"{gap:.2f} um over {MAX_CHANNEL:g} um" if gap > 0 else "the lanes overlap")


# Spare cells are left out of the shares, which are those of the design's
# own cells.
def thresholds(targets, level, design, lefs):
    counts = {vt: 0 for vt in VT}
    spare_cells = 0
    for name, lef in cells(design, lefs).items():
        if spares.SPARE.match(name):
            spare_cells += 1
            continue
        suffix = re.search(r"_(SL|L|R)$", design["components"][name]["master"])
        if not suffix:
            raise Unreadable(f"{design['components'][name]['master']} has no threshold suffix")
        counts[suffix.group(1)] += 1
    total = sum(counts.values())
    if not total:
        raise Unreadable(f"the {level} holds no standard cells")
    for vt in ("SL", "L", "R"):
        share = counts[vt] / total
        if vt == "SL":
            targets.add(level, f"SLVT share of {total} cells", f"{100 * share:.1f}%", f"{100 * MAX_SLVT_SHARE:.0f}%",
                        share <= MAX_SLVT_SHARE)
        else:
            targets.add(level, f"{VT[vt]} share", f"{100 * share:.1f}%", "none")
    if spare_cells:
        targets.add(level, "spare cells, left out of the shares", f"{spare_cells}", "none")


def layers(targets, level, design):
    highest = SIGNAL_LAYERS[level]
    allowed = {f"M{number}" for number in range(1, highest + 1)}
    used = set().union(*(net["layers"] for net in design["nets"] if net["use"] not in ("POWER", "GROUND")))
    stray = [net["name"] for net in design["nets"]
             if net["use"] not in ("POWER", "GROUND") and net["layers"] - allowed]
    targets.add(level, "signal layers", " ".join(sorted(used, key=lambda name: (len(name), name))),
                f"M1 to M{highest}", not stray,
                f"{len(stray)} nets above M{highest} or off the metal stack, such as {stray[:3]}")

    special = [net["name"] for net in design["special"] if net["layers"] & SUPPLY_ONLY
               and net["use"] not in ("POWER", "GROUND")]
    signal = [net["name"] for net in design["nets"] if net["layers"] & SUPPLY_ONLY]
    power = sorted(set().union(*(net["layers"] for net in design["special"])) & SUPPLY_ONLY)
    targets.add(level, "M8 and M9 use",
                f"power on {' '.join(power) or 'neither'}, {len(signal + special)} signal nets", "power only",
                not signal and not special, f"signal nets on M8 or M9: {(signal + special)[:3]}")


def lane_pins(top, lefs, boxes):
    """Pin rectangles of each placed lane, by lane, as (pin, layer, box)."""
    width, height = lefs["lttpr_lane"]["size"]
    placed = {}
    for name, (x, y, _, _) in boxes.items():
        orient = top["components"][name]["orient"]
        if orient not in ("N", "S", "FN", "FS"):
            raise Unreadable(f"{name} is placed {orient}, and rotated lanes are not handled")
        mirror_x = orient in ("S", "FN")
        mirror_y = orient in ("S", "FS")
        placed[name] = []
        for pin, layer, x1, y1, x2, y2 in lefs["lttpr_lane"]["pins"]:
            left, right = (width - x2, width - x1) if mirror_x else (x1, x2)
            bottom, upper = (height - y2, height - y1) if mirror_y else (y1, y2)
            placed[name].append((pin, layer, (x + left, y + bottom, x + right, y + upper)))
    return placed


def layer_number(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else None


def over_lanes(targets, top, boxes, pins):
    """Top signal wires, patches and vias below M7 inside a lane's outline."""
    slack = 1e-4

    def clip(shape, box):
        x1, y1 = max(shape[1], box[0]), max(shape[2], box[1])
        x2, y2 = min(shape[3], box[2]), min(shape[4], box[3])
        return (x1, y1, x2, y2) if x2 - x1 > slack and y2 - y1 > slack else None

    def within(inner, outer):
        return all(inner[index] >= outer[index] - slack for index in (0, 1)) and \
            all(inner[index] <= outer[index] + slack for index in (2, 3))

    # A top wire reaches a lane's pin on the pin's own metal, so metal inside
    # the outline passes where it lies within a pin of its own net. A cut
    # below V7 never passes.
    faults = []
    reached = 0
    for net in top["nets"]:
        if net["use"] in ("POWER", "GROUND"):
            continue
        for shape in net["shapes"]:
            number = layer_number(shape[0])
            if number is None or number >= SIGNAL_LAYERS["top"]:
                continue
            for lane, box in boxes.items():
                inside = clip(shape, box)
                if not inside:
                    continue
                if any((lane, pin) in net["pins"] and layer == shape[0] and within(inside, rect)
                       for pin, layer, rect in pins[lane]):
                    reached += 1
                    continue
                kind = "wire" if shape[5] in ("wire", "patch") else f"via {shape[5]}"
                faults.append(f"{net['name']} {shape[0]} {kind} ({shape[1]:.3f} {shape[2]:.3f}) "
                              f"({shape[3]:.3f} {shape[4]:.3f}) over {lane}")

    # M7 center lines over the lanes and outside them
    total = outside = 0.0
    for net in top["nets"]:
        for layer, left, bottom, right, upper, kind in net["shapes"]:
            if layer != "M7" or kind != "wire":
                continue
            half = min(right - left, upper - bottom) / 2
            left, bottom, right, upper = left + half, bottom + half, right - half, upper - half
            length = max(right - left, upper - bottom)
            covered = 0.0
            for box in boxes.values():
                x1, y1 = max(left, box[0]), max(bottom, box[1])
                x2, y2 = min(right, box[2]), min(upper, box[3])
                if x2 >= x1 and y2 >= y1:
                    covered += max(x2 - x1, y2 - y1)
            total += length
            outside += length - covered
    targets.note(f"top M7 signal wire {total:.0f} um, {outside:.0f} um of it outside the lane outlines")
    targets.note(f"top signal shapes below M7 inside a lane's outline on its own pin: {reached}")
    targets.add("top", "signal below M7 over a lane", f"{len(faults)} shapes", "pin access only", not faults,
                f"{len(faults)} signal shapes below M7 lie over a lane, such as {'; '.join(faults[:5])}")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-placed", required=True, help="placed lane DEF, for the floorplan figure")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True, help="lane abstract as the top reads it")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="lane flow settings")
    parser.add_argument("--lane-summary", required=True)
    parser.add_argument("--top-summary", required=True)
    parser.add_argument("--lane-signoff", required=True, help="folder of a full sign-off run of the lane")
    parser.add_argument("--top-signoff", required=True, help="folder of a full sign-off run of the top")
    parser.add_argument("--table", help="reStructuredText table to write")
    args = parser.parse_args()
    targets = Targets()

    try:
        lefs, vias, widths = read_lef(args.lef + [args.lane_lef])
        settings = dict(re.findall(r"^export\s+([A-Z_]+)\s*=\s*(\S+)", open(need(args.settings)).read(), re.M))
        lane = read_def(args.lane_def, vias, widths)
        top = read_def(args.top_def, vias, widths)
        placed = read_def(args.lane_placed, vias, widths, wires=False)
        boxes = lane_boxes(top, lefs, lane)
        pins = lane_pins(top, lefs, boxes)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"check_targets: FAIL inputs: {error}")

    steps = [
        ("lane", "utilization and aspect", "58%, 4:1", lambda: utilization(targets, lane, placed, lefs, settings)),
        ("top", "channels", f"{MAX_CHANNEL:g} um", lambda: channels(targets, top, boxes, lefs)),
        ("lane", "thresholds", "SLVT 32%", lambda: thresholds(targets, "lane", lane, lefs)),
        ("top", "thresholds", "SLVT 32%", lambda: thresholds(targets, "top", top, lefs)),
        ("lane", "layers", "M1 to M6", lambda: layers(targets, "lane", lane)),
        ("top", "layers", "M1 to M7", lambda: layers(targets, "top", top)),
        ("top", "signal below M7 over a lane", "pin access only", lambda: over_lanes(targets, top, boxes, pins)),
    ]
    for level, summary, design in (("lane", args.lane_summary, lane), ("top", args.top_summary, top)):
        def hold(level=level, summary=summary, design=design):
            _, _, share, spare = hold_share(summary, design, lefs)
            limit = f"under {100 * MAX_HOLD_SHARE:.0f}%"
            figure = "hold-buffer share of cell area" + (f", {spare:.1f} um2 of spares left out" if spare else "")
            targets.add(level, figure, f"{100 * share:.2f}%", limit,
                        share < MAX_HOLD_SHARE, f"{100 * share:.2f}% not {limit}")
        steps.append((level, "hold-buffer share", f"under {100 * MAX_HOLD_SHARE:.0f}%", hold))
    runs = (("lane", args.lane_signoff, args.lane_def), ("top", args.top_signoff, args.top_def))
    for level, folder, def_path in runs:
        def drop(level=level, folder=folder, def_path=def_path):
            drops = read_ir(folder, def_path)
            for rail, percent in sorted(drops.items()):
                targets.add(level, f"static IR drop, {rail}", f"{percent:.3f}%", f"{IR_LIMITS[level]:g}%",
                            percent <= IR_LIMITS[level])
        steps.append((level, "static IR drop", f"{IR_LIMITS[level]:g}% a rail", drop))

    for level, figure, limit, step in steps:
        try:
            step()
        except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
            targets.unmeasured(level, figure, limit, error)

    text = targets.table()
    print(text)
    if args.table:
        os.makedirs(os.path.dirname(args.table) or ".", exist_ok=True)
        with open(args.table, "w") as out:
            out.write("Targets of the routed levels that sign-off does not judge, written by\n"
                      "flow/check_targets.py.\n\n" + text + "\n")
    for note in targets.notes:
        print(f"check_targets: {note}")
    for fault in targets.faults:
        print(f"check_targets: FAIL {fault}")
    verdict = "FAIL" if targets.faults else "PASS"
    print(f"check_targets: {verdict}, {len(targets.faults)} targets missed or not measured")
    sys.exit(1 if targets.faults else 0)


if __name__ == "__main__":
    main()

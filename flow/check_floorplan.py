#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

from spares import SPARE

ROW_HEIGHT = 0.27
UTILIZATION_TOLERANCE = 0.02
ASPECT_TOLERANCE = 0.05
MAX_CHANNEL = 12.0

# DEF orientations by their usual names
ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

LANE_EDGES = {
    "west":  ["clk_rx", "rx_rst_n", "rx_data*"],
    "east":  ["clk_tx", "tx_rst_n", "tx_data*"],
    "south": ["ctl_*", "sts_*", "dsk_wr_*", "dsk_rd_*", "tx_start", "clk_core",
              "test_mode", "scan_en", "scan_in*", "scan_out*"],
}
TOP_EDGES = {
    "west":  ["clk_rx*", "rx*_rst_n", "rx*_data*"],
    "east":  ["clk_tx", "tx_rst_n", "tx*_data*"],
    "north": ["*"],
}


# ============================================================================
# Readers
# ============================================================================
def read_settings(path):
    settings = {}
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        include = re.match(r"include\s+(\S+)", line)
        if include:
            settings.update(read_settings(include.group(1).replace("$(PROJECT_DIR)", root)))
            continue
        match = re.match(r"(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "power": {}}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macros[name]["power"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["dbu"] for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+)", text, re.M):
        design["rows"].append((int(row.group(1)), int(row.group(2)), row.group(3), int(row.group(4))))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            sys.exit(f"check_floorplan: {path} has no {name} section")
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]

    for statement in section("COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / design["dbu"] if place else None,
            "y": int(place.group(3)) / design["dbu"] if place else None,
            "orient": place.group(4) if place else None,
        }
    for statement in section("PINS"):
        words = statement.split()
        name = unescape(words[1])
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        special = "+ SPECIAL" in statement
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layers": layers,
            "special": special,
            "x": int(place.group(2)) / design["dbu"] if place else None,
            "y": int(place.group(3)) / design["dbu"] if place else None,
        }
    for statement in section("NETS"):
        words = statement.split()
        connections = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][unescape(words[1])] = [(unescape(a), b) for a, b in connections]
    return design


# ============================================================================
# Checks
# ============================================================================
class Checker:
    def __init__(self, design, lefs, settings):
        self.design = design
        self.lefs = lefs
        self.settings = settings
        self.faults = []
        self.notes = []
        missing = {c["master"] for c in design["components"].values()} - set(lefs)
        if missing:
            sys.exit(f"check_floorplan: no LEF for {sorted(missing)[:5]}")
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                self.pin_net[(owner, pin)] = net

    def fault(self, text):
        self.faults.append(text)

    def note(self, text):
        self.notes.append(text)

    def size(self, component):
        return self.lefs[self.design["components"][component]["master"]]["size"]

    def is_macro(self, component):
        return self.lefs[self.design["components"][component]["master"]]["class"].startswith("BLOCK")

    # ------------------------------------------------------------------------
    def outline(self):
        x1, y1, x2, y2 = self.design["die"]
        width, height = x2 - x1, y2 - y1
        rows = height / ROW_HEIGHT
        self.note(f"outline {width:.3f} x {height:.3f} um, {rows:.2f} rows, aspect {width / height:.3f}")
        if abs(rows - round(rows)) > 1e-6:
            self.fault(f"outline height {height:.3f} um is not a whole number of {ROW_HEIGHT} um rows")
        if len(self.design["rows"]) != round(rows):
            self.fault(f"{len(self.design['rows'])} rows in the DEF against {round(rows)} in the outline")
        aspect = float(self.settings["OUTLINE_ASPECT"])
        if abs(width / height - aspect) > ASPECT_TOLERANCE * aspect:
            self.fault(f"aspect {width / height:.3f} is not within 5% of {aspect}")

        area = 0.0
        for name, component in self.design["components"].items():
            if component["status"] == "UNPLACED":
                self.fault(f"{name} is not placed")
            sx, sy = self.size(name)
            area += sx * sy
        utilization = area / (width * height)
        target = float(self.settings["OUTLINE_UTILIZATION"])
        self.note(f"utilization {utilization:.4f} (cells and taps {area:.1f} um2)")
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            self.fault(f"utilization {utilization:.3f} is not within {UTILIZATION_TOLERANCE} of {target}")

    # ------------------------------------------------------------------------
    def edge_of(self, pin):
        x1, y1, x2, y2 = self.design["die"]
        x, y = pin["x"], pin["y"]
        tolerance = 0.2
        if x is None:
            return "unplaced"
        if abs(x - x1) < tolerance:
            return "west"
        if abs(x - x2) < tolerance:
            return "east"
        if abs(y - y1) < tolerance:
            return "south"
        if abs(y - y2) < tolerance:
            return "north"
        return "inside"

    def pin_sides(self, edges, grouped=None, pitch=None):
        by_edge = defaultdict(list)
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                continue
            base = re.sub(r"\[\d+\]$", "", name)
            wanted = None
            for edge, patterns in edges.items():
                if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                    wanted = edge
                    break
            if wanted is None:
                self.fault(f"pin {name} belongs to no edge")
                continue
            actual = self.edge_of(pin)
            if actual != wanted:
                self.fault(f"pin side: {name} is on the {actual} edge, not the {wanted}")
            by_edge[actual].append(pin)
        self.note("pins by edge: " + ", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(by_edge.items())))

        if grouped:
            x1, _, x2, _ = self.design["die"]
            middle = (x1 + x2) / 2.0
            pins = by_edge[grouped]
            half = len(pins) * pitch / 2.0 + 1.0
            outside = [pin for pin in pins if abs(pin["x"] - middle) > half]
            if outside:
                self.fault(f"{len(outside)} {grouped} pins lie more than {half:.1f} um from the middle")

    # ------------------------------------------------------------------------
    def layers(self, top_layer, supply_layer):
        if self.settings.get("MAX_ROUTING_LAYER") != top_layer:
            self.fault(f"MAX_ROUTING_LAYER is {self.settings.get('MAX_ROUTING_LAYER')}, not {top_layer}")
        if self.settings.get("MIN_ROUTING_LAYER") != "M2":
            self.fault(f"MIN_ROUTING_LAYER is {self.settings.get('MIN_ROUTING_LAYER')}, not M2")
        limit = int(top_layer[1:])
        for name, pin in self.design["pins"].items():
            if pin["special"]:
                if supply_layer not in pin["layers"]:
                    self.fault(f"supply pin {name} has no shape on {supply_layer}")
                continue
            for layer in pin["layers"]:
                if int(layer[1:]) > limit:
                    self.fault(f"pin {name} is on {layer}, above {top_layer}")

    # ------------------------------------------------------------------------
    def driver(self, net):
        for owner, pin in self.design["nets"].get(net, []):
            if owner == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return owner, pin
                continue
            master = self.design["components"][owner]["master"]
            if self.lefs[master]["pins"].get(pin) == "OUTPUT":
                return owner, pin
        return None

    def clock_root(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = self.design["components"][owner]["master"]
            if master.startswith("ICG"):
                net = self.pin_net.get((owner, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV|AO22)", master):
                net = self.pin_net.get((owner, "B1" if master.startswith("AO22") else "A"))
            else:
                return f"{owner}/{pin}"
        return None

    def next_in_chain(self, net):
        """Follow a scan net through buffers and inverters to the next SI pin or scan output."""
        seen = set()
        pending = [net]
        partition = None
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.design["nets"].get(net, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        return ("port", pin)
                    continue
                master = self.design["components"][owner]["master"]
                if self.is_macro(owner):
                    partition = partition or owner
                elif pin == "SI" and master.startswith("SDFH"):
                    return ("flop", owner)
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                    pending.append(self.pin_net.get((owner, "Y")))
        return ("partition", partition) if partition else None

    def chains(self, reported):
        scan_inputs = sorted((name for name in self.design["pins"] if name.startswith("scan_in[")),
                             key=lambda name: int(re.search(r"\d+", name).group()))
        flops = {name for name, component in self.design["components"].items()
                 if component["master"].startswith("SDFH") and not SPARE.match(name)}
        limit = int(self.settings["SCAN_MAX_LENGTH"])
        no_end = self.settings["SCAN_NO_END"].split()
        chained = set()
        own = 0
        for port in scan_inputs:
            order = []
            step = self.next_in_chain(port)
            if step and step[0] == "partition":
                self.note(f"chain {port} runs into partition {step[1]}")
                continue
            own += 1
            while step and step[0] == "flop" and step[1] not in order:
                order.append(step[1])
                step = self.next_in_chain(self.pin_net.get((step[1], "QN")))
            if not step or step[0] != "port":
                self.fault(f"chain from {port} does not reach a scan output")
                continue
            domains = {self.clock_root(flop) for flop in order}
            self.note(f"chain {port} -> {step[1]}: {len(order)} flops, clock {sorted(map(str, domains))}")
            if not order:
                self.fault(f"chain from {port} holds no flop")
                continue
            if len(order) > limit:
                self.fault(f"chain from {port} holds {len(order)} flops, over {limit}")
            if len(domains) != 1 or None in domains:
                self.fault(f"chain from {port} spans clock roots {sorted(map(str, domains))}")
            if any(fnmatch.fnmatchcase(order[-1], pattern) for pattern in no_end):
                self.fault(f"chain from {port} ends on synchronizer first stage {order[-1]}")
            if chained & set(order):
                self.fault(f"chain from {port} shares flops with another chain")
            chained |= set(order)
        if flops - chained:
            self.fault(f"{len(flops - chained)} scan flops are in no chain, such as {sorted(flops - chained)[0]}")
        if reported:
            lines = [line.split("\t") for line in open(reported).read().splitlines()[1:]]
            if len(lines) != own:
                self.fault(f"the stitch report lists {len(lines)} chains, the design has {own}")

    # ------------------------------------------------------------------------
    def macros(self, halo_x, halo_y):
        boxes = []
        for name, component in self.design["components"].items():
            if self.is_macro(name):
                width, height = self.size(name)
                if component["orient"] in ("W", "E", "FW", "FE"):
                    width, height = height, width
                boxes.append((name, component["x"], component["y"],
                              component["x"] + width, component["y"] + height))
        intruders = 0
        for name, component in self.design["components"].items():
            if self.is_macro(name) or component["x"] is None:
                continue
            width, height = self.size(name)
            for macro, x1, y1, x2, y2 in boxes:
                if (component["x"] < x2 + halo_x - 1e-6 and component["x"] + width > x1 - halo_x + 1e-6 and
                        component["y"] < y2 + halo_y - 1e-6 and component["y"] + height > y1 - halo_y + 1e-6):
                    intruders += 1
                    if intruders <= 5:
                        self.fault(f"cell {name} lies in the halo of {macro}")
        if intruders > 5:
            self.fault(f"{intruders} cells lie in macro halos in all")
        return boxes


# ============================================================================
# Levels
# ============================================================================
def check_lane(checker, args):
    checker.outline()
    checker.pin_sides(LANE_EDGES, grouped="south", pitch=float(checker.settings["SOUTH_PIN_PITCH"]))
    checker.layers("M6", "M6")
    checker.chains(args.chains)


def check_top(checker, args):
    settings = checker.settings
    design = checker.design
    checker.pin_sides(TOP_EDGES)
    checker.layers("M7", "M9")
    checker.chains(args.chains)
    boxes = checker.macros(float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))

    x1, y1, x2, y2 = design["die"]
    lanes = {}
    srams = {}
    for name, component in design["components"].items():
        index = re.findall(r"\d+", name)
        if component["master"] == "lttpr_lane":
            lanes[int(re.search(r"u_lane(\d)", name).group(1))] = name
        elif component["master"].startswith("fakeram"):
            srams[int(index[0])] = name
    if sorted(lanes) != [0, 1, 2, 3]:
        checker.fault(f"lanes found: {sorted(lanes)}")
        return
    if sorted(srams) != [0, 1, 2, 3]:
        checker.fault(f"SRAMs found: {sorted(srams)}")

    box = {name: (bx1, by1, bx2, by2) for name, bx1, by1, bx2, by2 in boxes}
    orient = {name: ORIENTATION[design["components"][name]["orient"]] for name in box}
    for lane in range(4):
        wanted = "R0" if lane < 2 else "MX"
        if orient[lanes[lane]] != wanted:
            checker.fault(f"lane {lane} is {orient[lanes[lane]]}, not {wanted}")
    tops = [box[lanes[lane]][3] for lane in range(4)]
    if tops != sorted(tops, reverse=True):
        checker.fault("lanes are not in order from north to south")
    for upper, lower in ((0, 1), (2, 3)):
        channel = box[lanes[upper]][1] - box[lanes[lower]][3]
        checker.note(f"channel between lanes {upper} and {lower}: {channel:.2f} um")
        if channel > MAX_CHANNEL or channel < 0:
            checker.fault(f"channel between lanes {upper} and {lower} is {channel:.2f} um")
    band = box[lanes[1]][1] - box[lanes[2]][3]
    checker.note(f"band {band:.2f} um, north strip {y2 - box[lanes[0]][3]:.2f} um, "
                 f"south margin {box[lanes[3]][1] - y1:.2f} um, west strip {box[lanes[0]][0] - x1:.2f} um, "
                 f"east strip {x2 - box[lanes[0]][2]:.2f} um")
    for lane in range(4):
        west, east = box[lanes[lane]][0] - x1, x2 - box[lanes[lane]][2]
        if abs(west - float(settings["TOP_SIDE_STRIP"])) > 0.5 or abs(east - float(settings["TOP_SIDE_STRIP"])) > 0.5:
            checker.fault(f"lane {lane} leaves strips of {west:.2f} and {east:.2f} um, not {settings['TOP_SIDE_STRIP']}")

    middle = (x1 + x2) / 2.0
    band_low, band_high = box[lanes[2]][3], box[lanes[1]][1]
    for index, name in srams.items():
        wanted = "MY" if index in (0, 2) else "R0"
        if orient.get(name) != wanted:
            checker.fault(f"SRAM {index} ({name}) is {orient.get(name)}, not {wanted}")
        sx1, sy1, sx2, sy2 = box[name]
        west_side = sx2 <= middle
        if west_side != (index in (0, 2)):
            checker.fault(f"SRAM {index} lies on the wrong side of the deskew logic")
        north_half = (sy1 + sy2) / 2.0 > (band_low + band_high) / 2.0
        if north_half != (index in (0, 1)):
            checker.fault(f"SRAM {index} lies in the wrong half of the band")
        if sy1 < band_low or sy2 > band_high:
            checker.fault(f"SRAM {index} reaches out of the band")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lane-lef")
    args = parser.parse_args()

    lefs = args.lef + ([args.lane_lef] if args.lane_lef else [])
    checker = Checker(read_def(args.def_file), read_lef(lefs), read_settings(args.settings))
    (check_lane if args.level == "lane" else check_top)(checker, args)

    for note in checker.notes:
        print(f"check_floorplan: {note}")
    for fault in checker.faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {args.level} {'FAIL' if checker.faults else 'PASS'}, {len(checker.faults)} faults")
    sys.exit(1 if checker.faults else 0)


if __name__ == "__main__":
    main()

# ----------------------------------------------------------------------------
# netlist_trace.py : synchronizers and the clock-gate enables they reach
# ----------------------------------------------------------------------------
import gzip
import re
from collections import defaultdict, deque


class TraceError(RuntimeError):
    pass


# ============================================================================
# Liberty
# ============================================================================

def read_liberty_cells(paths, macro_paths=()):
    """Pin directions of every cell, and whether the cell holds state. A
    macro counts as a register."""
    cells = {}
    for path in list(paths) + list(macro_paths):
        macro = path in macro_paths
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(", text, re.M)]
        starts.append(len(text))
        for begin, end in zip(starts, starts[1:]):
            body = text[begin:end]
            name = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", body).group(1)
            directions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 4000])
                if direction:
                    directions[pin.group(1)] = direction.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 4000])
                if direction:
                    directions[bus.group(1)] = direction.group(1)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            cells[name] = {"pins": directions, "sequential": sequential or macro,
                           "gate": "clock_gating_integrated_cell" in body}
    return cells


# ============================================================================
# Netlist
# ============================================================================

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
# The synthesized netlist opens an instance's pins on the next line, the
# routed one on the same line.
HEADER = re.compile(r"^\s*\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*(?:$|\.|\);)", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.cells = cells
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        body = text[text.index(");", text.index("module")) + 2:]
        for match in INSTANCE.finditer(body):
            cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            if cell in ("input", "output", "wire", "inout", "module"):
                continue
            if cell not in cells:
                raise TraceError(f"{path}: cell {cell} of {name} is in no liberty read")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins[pin] = clean(net)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                direction = cells[cell]["pins"].get(pin)
                if direction is None:
                    raise TraceError(f"{path}: {name} ({cell}) has no pin {pin} in its liberty")
                # A bus pin of a macro takes a concatenation of bit nets
                bits = [clean(bit) for bit in net.strip("{} ").split(",")] if net.startswith("{") else [net]
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        headers = len(HEADER.findall(body))
        if headers != len(self.instances):
            raise TraceError(f"{path}: {len(self.instances)} instances read of {headers}")

        # A net assigned from another is read as that net.
        self.aliases = {}
        for left, right in ASSIGN.findall(body):
            left, right = clean(left), clean(right)
            if left in self.drivers:
                raise TraceError(f"{path}: {left} is assigned and driven")
            self.aliases[left] = right
            self.loads[right].extend(self.loads.pop(left, []))
        assigns = len(re.findall(r"^\s*assign\s", body, re.M))
        if assigns != len(self.aliases):
            raise TraceError(f"{path}: {len(self.aliases)} assign statements read of {assigns}")

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def is_sequential(self, name):
        return self.cells[self.cell(name)]["sequential"]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.cells[cell]["pins"].get(pin) == "output"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.cells[cell]["pins"].get(pin) != "output"]

    def fanout_endpoints(self, name, nets=None):
        """Sequential input pins reached from a register's outputs through
        logic alone, and the nets passed on the way."""
        endpoints = set()
        seen = set() if nets is None else nets
        queue = deque(self.outputs(name))
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                # A scan input carries nothing while scan_en is held at 0.
                if pin == "SI" and self.cell(load).startswith("SDF"):
                    continue
                if self.is_sequential(load):
                    endpoints.add((load, pin))
                else:
                    queue.extend(self.outputs(load))
        return endpoints

    def fanin_sources(self, name, pin):
        """Registers, ports and macros that reach one input pin through logic."""
        sources = set()
        seen = set()
        queue = deque([self.net(name, pin)])
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None and net in self.aliases:
                queue.append(self.aliases[net])
            elif driver is None:
                sources.add(("port", net))
            elif self.is_sequential(driver[0]):
                sources.add(("register", driver[0]))
            else:
                queue.extend(net for _, net in self.inputs(driver[0]))
        return sources


# ============================================================================
# Synchronizers
# ============================================================================

STAGE_PAIRS = (("stage1_q", "stage2_q"), ("release1_q", "release2_q"), ("hold1_q", "hold2_q"))


def synchronizers(netlist):
    """Every first stage of the netlist, with its second stage, the sources
    of its D and the clock-gate enables that the second stage reaches."""
    found = []
    for name in sorted(netlist.instances):
        for first, second in STAGE_PAIRS:
            # The router names tie cells after the register they serve.
            if f".{first}" not in name or not netlist.is_sequential(name):
                continue
            partner = name.replace(f".{first}", f".{second}")
            if partner not in netlist.instances:
                raise TraceError(f"{netlist.path}: no second stage {partner} for {name}")
            path_nets = set()
            endpoints = netlist.fanout_endpoints(name, path_nets)
            if {load for load, _ in endpoints} != {partner}:
                raise TraceError(f"{netlist.path}: {name} reaches more than its second stage: "
                                 f"{sorted(endpoints)}")
            gates = sorted(load for load, pin in netlist.fanout_endpoints(partner)
                           if netlist.cells[netlist.cell(load)]["gate"] and pin == "ENA")
            drivers = {netlist.drivers.get(net) for net in path_nets}
            data_pin = "D"
            if first == "release1_q":
                data_pin = "RESETN"
            found.append({
                "first": name,
                "second": partner,
                "cell": netlist.cell(name),
                "second_cell": netlist.cell(partner),
                "sources": sorted(netlist.fanin_sources(name, data_pin)),
                "gates": gates,
                "path_drivers": sorted(f"{instance}/{pin}" for instance, pin in drivers - {None}),
                "path_cells": {instance: netlist.cell(instance) for instance, _ in drivers - {None}},
            })
    if not found:
        raise TraceError(f"{netlist.path}: no synchronizer found")
    return found


def group_name(name):
    """A synchronizer's module path without its register and bit. The two
    pairs of a reset synchronizer are told apart by their registers."""
    name = re.sub(r"\.stage1_q(\[\d+\])?\$.*$", "", name)
    return re.sub(r"\.(release|hold)1_q\$.*$", r".\1", name)


def clock_roots(netlist, name, pin="CLK"):
    """Ports and registers that drive a clock pin through buffers, muxes and
    clock gates, the test clock left out."""
    roots = set()
    seen = set()
    queue = deque([netlist.net(name, pin)])
    while queue:
        net = queue.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None and net in netlist.aliases:
            queue.append(netlist.aliases[net])
            continue
        if driver is None:
            roots.add(net)
            continue
        instance, _ = driver
        cell = netlist.cells[netlist.cell(instance)]
        if cell["gate"]:
            queue.append(netlist.net(instance, "CLK"))
        elif cell["sequential"]:
            roots.add(instance)
        else:
            queue.extend(net for _, net in netlist.inputs(instance))
    return {root for root in roots if root not in ("clk_test", "test_mode", "scan_en")}

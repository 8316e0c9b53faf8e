#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : plan of a functional ECO from a resynthesized netlist
# ----------------------------------------------------------------------------
# No tool computes a functional patch. The changed endpoints (output ports,
# register D pins, new registers) are named; their fan-in cones are taken
# from the netlist synthesized from the patched RTL, down to registers,
# named cells and ports, which are paired with the routed database by name.
# The result is a Tcl file of database edits for eco_functional.tcl: new
# cells and nets, the endpoints' new drivers, and the old drivers that may
# have become dead.
import argparse
import gzip
import re
import sys

# A name that synthesis gave (_0643_, u_tx_reset._10_) is not paired by name
AUTO_NAME = re.compile(r"(^|\.)_\d+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC_DFF|fakeram)")


def read_directions(paths):
    """Output pins of each cell, from Liberty."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(decl, names):
    match = re.match(r"\[(\d+):(\d+)\]", decl or "")
    result = []
    for name in names:
        name = clean(name)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            step = 1 if high >= low else -1
            result += [f"{name}[{index}]" for index in range(low, high + step, step)]
        else:
            result.append(name)
    return result


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        self.inputs, self.outputs_ports = set(), set()
        for kind, decl, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            target = self.inputs if kind == "input" else self.outputs_ports
            target.update(bits(decl, names.split(",")))
        self.cells = {}
        for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", text, re.M | re.S):
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
            self.cells[clean(name)] = (cell, pins)
        self.driver, self.loads = {}, {}
        for name, (cell, pins) in self.cells.items():
            if cell not in outputs:
                sys.exit(f"eco_cones: no Liberty cell {cell} for {name} in {path}")
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("port", port)


def matches(name, patterns):
    """Glob match in which only * is special, so that bus brackets are literal."""
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def tcl(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--port", action="append", default=[], help="changed output ports (glob)")
    parser.add_argument("--register", action="append", default=[], help="changed or new registers (glob)")
    parser.add_argument("--clock", action="append", default=[],
                        help="GLOB=DB_INSTANCE/PIN: the clock of the new registers that match, taken from "
                        "a register beside which they are placed")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = read_directions(args.lib)
    new = Netlist(args.new, outputs)
    old = Netlist(args.old, outputs)

    lines = ["# Generated by flow/eco_cones.py: database edits of a functional ECO", ""]
    report = []
    created, nets = {}, {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}{counter[0]}"

    def db_input_net(port):
        """The database net of an input port, after its input buffer."""
        for inst, pin in old.loads.get(port, []):
            cell = old.cells[inst][0]
            if inst.startswith("input") and cell.startswith("BUF"):
                return old.cells[inst][1]["Y"]
        return port

    def is_leaf(name):
        cell = new.cells[name][0]
        return bool(SEQUENTIAL.match(cell)) or not AUTO_NAME.search(name) or name in new_registers

    def map_net(net):
        """The database net that carries the new netlist's net."""
        if net in nets:
            return nets[net]
        if net in ("1'b0", "1'b1"):
            sys.exit(f"eco_cones: a constant literal {net} in the cone is not handled")
        if net not in new.driver:
            sys.exit(f"eco_cones: net {net} of the new netlist has no driver")
        name, pin = new.driver[net]
        if name == "port":
            nets[net] = ("old", db_input_net(net))
            return nets[net]
        cell, pins = new.cells[name]
        if is_leaf(name):
            if name in new_registers and name not in old.cells:
                nets[net] = ("new", f"{args.prefix}_q_{len(nets)}")
                lines.append(f"eco_net {tcl(nets[net][1])}")
                lines.append(f"eco_connect {tcl(created_registers[name])} {pin} {tcl(nets[net][1])}")
                return nets[net]
            if name not in old.cells:
                sys.exit(f"eco_cones: {name} ({cell}) is in the new netlist only and is not a named change")
            old_net = old.cells[name][1].get(pin)
            if not old_net:
                sys.exit(f"eco_cones: {name} has no {pin} in the database's netlist")
            nets[net] = ("old", old_net)
            return nets[net]
        # A cell of the cone: copied under a new name
        inst = fresh("cell")
        created[name] = inst
        net_name = fresh("net")
        nets[net] = ("new", net_name)
        lines.append(f"eco_net {tcl(net_name)}")
        lines.append(f"eco_cell {tcl(inst)} {cell}")
        lines.append(f"eco_connect {tcl(inst)} {pin} {tcl(net_name)}")
        report.append(f"cell {inst} {cell} from {name}")
        for in_pin, in_net in pins.items():
            if in_pin in outputs[cell] or not in_net:
                continue
            lines.append(f"eco_connect {tcl(inst)} {in_pin} {tcl(map_net(in_net)[1])}")
        return nets[net]

    # Endpoints
    ports = sorted(port for port in new.outputs_ports if matches(port, args.port))
    new_registers = sorted(name for name in new.cells
                           if SEQUENTIAL.match(new.cells[name][0])
                           and matches(name, args.register))
    if args.port and not ports:
        sys.exit(f"eco_cones: no output port matches {args.port}")
    if args.register and not new_registers:
        sys.exit(f"eco_cones: no register matches {args.register}")

    # New registers first, so that cones can end at them. They keep the
    # names that synthesis gave them, as registers must, with the bus
    # brackets escaped as the database writes them.
    clocks = [item.split("=", 1) for item in args.clock]
    created_registers = {}
    for name in new_registers:
        if name in old.cells:
            continue
        cell, pins = new.cells[name]
        inst = name.replace("[", "\\[").replace("]", "\\]")
        created_registers[name] = inst
        lines.append(f"eco_cell {tcl(inst)} {cell}")
        report.append(f"register {inst} {cell} from {name}")

    # A new register's clock comes from a database pin beside it
    for name, inst in created_registers.items():
        cell, pins = new.cells[name]
        for pin, net in pins.items():
            if pin in outputs[cell]:
                continue
            if pin == "CLK":
                sources = [source for pattern, source in clocks if matches(name, [pattern])]
                if not sources:
                    sys.exit(f"eco_cones: new register {name} matches no --clock")
                db_inst, db_pin = sources[0].rsplit("/", 1)
                if db_inst not in old.cells:
                    sys.exit(f"eco_cones: clock source {db_inst} is not in the database")
                lines.append(f"eco_connect {tcl(inst)} {pin} {tcl(old.cells[db_inst][1][db_pin])}")
                lines.append(f"eco_near {tcl(inst)} {tcl(db_inst)}")
            else:
                lines.append(f"eco_connect {tcl(inst)} {pin} {tcl(map_net(net)[1])}")

    endpoints = []
    for port in ports:
        drivers = [(inst, pin) for inst, (cell, pins) in old.cells.items() for pin, net in pins.items()
                   if net == port and pin in outputs[cell]]
        if len(drivers) != 1:
            sys.exit(f"eco_cones: port {port} has {len(drivers)} drivers in the database's netlist")
        buffer = drivers[0][0]
        if not (buffer.startswith("output") and old.cells[buffer][0].startswith("BUF")):
            sys.exit(f"eco_cones: port {port} is not driven by a port buffer")
        endpoints.append((buffer, "A", port))
    for name in new_registers:
        if name not in old.cells:
            continue
        cell, pins = new.cells[name]
        if "D" not in pins:
            sys.exit(f"eco_cones: register {name} has no D pin")
        endpoints.append((name, "D", pins["D"]))

    for db_inst, db_pin, new_net in endpoints:
        source = map_net(new_net)[1]
        old_net = old.cells[db_inst][1][db_pin]
        if source == old_net:
            report.append(f"endpoint {db_inst}/{db_pin} unchanged on {old_net}")
            continue
        lines.append(f"eco_move {tcl(db_inst)} {db_pin} {tcl(source)}")
        report.append(f"endpoint {db_inst}/{db_pin} from {old_net} to {source}")

    open(args.out, "w").write("\n".join(lines) + "\n")
    open(args.report, "w").write("\n".join(report) + "\n")
    added = sum(1 for line in report if line.startswith(("cell", "register")))
    moved = sum(1 for line in report if line.startswith("endpoint") and " from " in line)
    print(f"eco_cones: {len(endpoints)} endpoints, {moved} with a new driver, {added} cells to add")


if __name__ == "__main__":
    main()

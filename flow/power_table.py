#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_table.py : power by unit, kind and register group
# ----------------------------------------------------------------------------
"""Break a sign-off power run down by unit, by kind and by register group.

Reads the run's power/instances.tsv, its activity/activity.tcl and the
level's final netlist. Each register is traced through buffers, inverters,
clock gates and muxes to its clock port, so that its edges and changes can be
given per cycle of that clock. Writes reStructuredText tables.
"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_CELLS = re.compile(r"^(BUF|INV|HB\d|CKINV)")
MUX_CELLS  = re.compile(r"^(MUX|AO22|AO21|OA21|NAND2|NOR2|AND2|OR2)")
MACROS     = ("fakeram_32x46", "lttpr_lane")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    """Instances of the netlist's top module as {name: (cell, {pin: net})}, and its input ports."""
    text = open(path).read()
    start = text.find("module ")
    if start < 0:
        fail(f"{path}: no module")
    body = text[start:text.find("endmodule", start)]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        inputs.update(name.strip() for name in match.group(1).split(","))
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        instances[name] = (cell, {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins)})
    if not instances:
        fail(f"{path}: no instances")
    return instances, inputs


def clock_roots(instances, inputs, clocks):
    """Clock port of every register and clock-network cell, found by tracing back from its clock pin."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK") or (SEQUENTIAL.match(cell) and pin in ("Q", "QN")):
                driver[net] = name

    def trace(net, depth=0):
        if net in clocks:
            return net
        if depth > 40 or net not in driver:
            return None
        cell, pins = instances[driver[net]]
        if SEQUENTIAL.match(cell):
            return "register:" + driver[net] + ":" + net
        if CLOCK_GATE.match(cell):
            return trace(pins.get("CLK", ""), depth + 1)
        if PASS_CELLS.match(cell):
            return trace(pins.get("A", ""), depth + 1)
        if MUX_CELLS.match(cell):
            found = [trace(net_in, depth + 1) for pin, net_in in sorted(pins.items()) if pin != "Y"]
            found = [root for root in found if root]
            return found[0] if found else None
        return None

    roots = {}
    network = set()
    for name, (cell, pins) in instances.items():
        if SEQUENTIAL.match(cell) or CLOCK_GATE.match(cell) or cell == "fakeram_32x46":
            pin = "clk" if cell == "fakeram_32x46" else "CLK"
            roots[name] = trace(pins.get(pin, ""))
    # Cells of the clock network: every buffer, inverter and gate met on a
    # trace from a register's clock pin.
    for name, (cell, pins) in instances.items():
        pin = "clk" if cell == "fakeram_32x46" else "CLK"
        if not (SEQUENTIAL.match(cell) or CLOCK_GATE.match(cell) or cell == "fakeram_32x46"):
            continue
        net = pins.get(pin, "")
        for _ in range(40):
            if net in clocks or net not in driver:
                break
            source = driver[net]
            source_cell, source_pins = instances[source]
            if not (CLOCK_GATE.match(source_cell) or PASS_CELLS.match(source_cell) or MUX_CELLS.match(source_cell)):
                break
            network.add(source)
            net = source_pins.get("CLK", source_pins.get("A", source_pins.get("A1", "")))
    return roots, network


def unit_of(name, kind):
    if name.startswith("spare_g"):
        return "(spares)"
    if "." not in name:
        return "(clock tree)" if kind == "clock buffers" else "(flow's buffers)"
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]", "[*]", head)


def group_of(name):
    name = re.sub(r"\$.*$", "", name)
    parts = name.split(".")
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in parts]
    return ".".join(parts)


def kind_of(name, cell, network):
    if cell in MACROS:
        return "sram" if cell == "fakeram_32x46" else "lane"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if SEQUENTIAL.match(cell):
        return "registers"
    if name in network:
        return "clock buffers"
    return "combinational"


def table(title, header, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(title if title.endswith(":") else f"{title}:", file=out)
    print(file=out)
    print(rule, file=out)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), file=out)
    print(rule, file=out)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip(), file=out)
    print(rule, file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder (power/, activity/)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port of the level")
    parser.add_argument("--generated", action="append", default=[],
                        help="NAME=REGEX, a clock made by a register whose instance matches")
    parser.add_argument("--groups", type=int, default=40, help="register groups listed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_instances(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    instances, inputs = read_netlist(args.netlist)
    clocks = set(args.clock)
    missing = clocks - inputs
    if missing:
        fail(f"clock ports not in the netlist: {sorted(missing)}")
    roots, network = clock_roots(instances, inputs, clocks)
    frequency = {}
    for clock in clocks:
        if clock not in activity:
            fail(f"no activity for clock port {clock}")
        frequency[clock] = activity[clock][0] / 2.0
        if frequency[clock] <= 0:
            fail(f"clock port {clock} does not run in the workload")
    # A register that clocks others is a divider: its clock is named by
    # --generated, and its frequency is that of its output.
    generated = dict(item.split("=", 1) for item in args.generated)
    for name, root in list(roots.items()):
        if root and root.startswith("register:"):
            _, divider, net = root.split(":", 2)
            label = [clock for clock, pattern in generated.items() if re.search(pattern, divider)]
            if not label:
                fail(f"{name} is clocked by register {divider}, which no --generated names")
            output = "QN" if "QN" in instances[divider][1] else "Q"
            frequency[label[0]] = activity[f"{divider}.{output}"][0] / 2.0
            roots[name] = label[0]

    by_kind = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "edges": 0.0, "changes": 0.0,
                                              "root": set(), "gated": 0})
    total = 0.0
    untraced = []
    for name, cell, internal, switching, leakage, power in rows:
        if name not in instances and power > 0:
            fail(f"{name} has power but is not in the netlist")
        kind = kind_of(name, cell, network)
        by_kind[kind] += power
        by_unit[unit_of(name, kind)][kind] += power
        total += power
        # Spare flops have their clocks tied low and belong to no group
        if kind == "registers" and not name.startswith("spare_g"):
            root = roots.get(name)
            if root is None:
                untraced.append(name)
                continue
            pins = instances[name][1]
            output = "QN" if "QN" in pins else "Q"
            clock_density = activity.get(f"{name}.CLK", (None,))[0]
            change_density = activity.get(f"{name}.{output}", (None,))[0]
            if clock_density is None or change_density is None:
                fail(f"no activity on {name}.CLK or .{output}")
            group = groups[group_of(name)]
            group["count"] += 1
            group["power"] += power
            group["edges"] += clock_density / 2.0 / frequency[root]
            group["changes"] += change_density / frequency[root]
            group["root"].add(root)
            group.setdefault("enable", set()).add("enable" if re.search(r"\$_S?DFFE_", name) else "none")
            if instances[name][1].get("CLK", "").find("clknet") < 0 or clock_density < 2 * frequency[root] * 0.999:
                group["gated"] += 1
    if untraced:
        fail(f"{len(untraced)} registers not traced to a clock port, such as {untraced[:3]}")

    with open(args.out, "w") as out:
        kinds = ["lane", "sram", "clock buffers", "clock gates", "registers", "combinational"]
        table("Power by kind (mW)", ["Kind", "Power", "Share"],
              [[kind, f"{by_kind[kind] * 1e3:.3f}", f"{100 * by_kind[kind] / total:.1f}%"]
               for kind in kinds if by_kind[kind] > 0] + [["all cells", f"{total * 1e3:.3f}", "100%"]], out)
        units = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
        present = [kind for kind in kinds if by_kind[kind] > 0]
        table("Power by unit and kind (mW)", ["Unit"] + present + ["All"],
              [[unit] + [f"{by_unit[unit][kind] * 1e3:.3f}" for kind in present] +
               [f"{sum(by_unit[unit].values()) * 1e3:.3f}"] for unit in units
               if sum(by_unit[unit].values()) * 1e3 >= 0.0005], out)
        ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
        register_power = sum(group["power"] for group in groups.values())
        table(f"Register groups by power, the first {args.groups} of {len(groups)} "
              f"({register_power * 1e3:.3f} mW in all), clocked and changed per cycle of the group's clock and "
              "averaged over its bits",
              ["Group", "Clock", "Bits", "Gated", "Enable", "Power (uW)", "Clocked", "Changed"],
              [[name, ",".join(sorted(group["root"])), group["count"], group["gated"],
                ",".join(sorted(group["enable"])),
                f"{group['power'] * 1e6:.1f}", f"{100 * group['edges'] / group['count']:.1f}%",
                f"{100 * group['changes'] / group['count']:.2f}%"]
               for name, group in ranked[:args.groups]], out)
        # Registers clocked on most cycles that change on few: the candidates
        # for a gate.
        idle = [(name, group) for name, group in groups.items()
                if group["edges"] / group["count"] > 0.5 and group["changes"] / group["count"] < 0.05]
        idle.sort(key=lambda item: -item[1]["power"])
        idle_power = sum(group["power"] for _, group in idle)
        table(f"Registers clocked on over half the cycles that change on under 5% of them: {len(idle)} groups, "
              f"{sum(group['count'] for _, group in idle)} bits, {idle_power * 1e3:.3f} mW, the first "
              f"{min(args.groups, len(idle))} listed",
              ["Group", "Clock", "Bits", "Enable", "Power (uW)", "Clocked", "Changed"],
              [[name, ",".join(sorted(group["root"])), group["count"], ",".join(sorted(group["enable"])),
                f"{group['power'] * 1e6:.1f}",
                f"{100 * group['edges'] / group['count']:.1f}%", f"{100 * group['changes'] / group['count']:.2f}%"]
               for name, group in idle[:args.groups]], out)
    print(f"power_table: {len(rows)} instances, {total * 1e3:.3f} mW, {len(groups)} register groups, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()

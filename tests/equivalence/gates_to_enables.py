#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gates_to_enables.py : clock-gated registers rewritten as enabled registers
# ----------------------------------------------------------------------------
import argparse
import re
import sys

# The enabled form of each flip-flop type that a gate may clock. Behind a
# gate a sync reset acts only while the clock runs, so $sdff becomes
# $sdffce; $sdffe, whose reset passes its own enable, has no such form.
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre",
           "$sdff": "$sdffce", "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe",
           "$dffsre": "$dffsre", "$sdffce": "$sdffce"}
CELL_OUTPUTS = {"\\Y", "\\Q", "\\X", "\\CO"}


class Cell:
    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = None
        self.params = {}
        self.ports = {}


def parse_sigspec(text, widths):
    """Bits of a sigspec, LSB first: (wire, index) or a constant character."""
    tokens = text.replace("{", " { ").replace("}", " } ").split()
    position = 0

    def item():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "{":
            parts = []
            while tokens[position] != "}":
                parts.append(item())
            position += 1
            bits = []
            for part in reversed(parts):
                bits.extend(part)
            return bits
        constant = re.fullmatch(r"(\d+)'([01xzm-]*)", token)
        if constant:
            return list(reversed(constant.group(2)))
        if re.fullmatch(r"-?\d+", token):
            value = int(token)
            return [str((value >> bit) & 1) for bit in range(32)]
        if token not in widths:
            raise ValueError(f"unknown wire {token}")
        if position < len(tokens) and tokens[position].startswith("["):
            select = tokens[position].strip("[]")
            position += 1
            if ":" in select:
                high, low = (int(value) for value in select.split(":"))
                return [(token, index) for index in range(low, high + 1)]
            return [(token, int(select))]
        return [(token, index) for index in range(widths[token])]

    bits = []
    while position < len(tokens):
        bits.extend(item())
    return bits


class Aliases:
    def __init__(self):
        self.parent = {}

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            self.parent[bit] = self.parent.get(self.parent[bit], self.parent[bit])
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def read_module(lines, top):
    """Wires, cells, connections and port directions of the top and boxes."""
    directions = {}
    module = None
    widths = {}
    cells = []
    connects = []
    outputs = []
    cell = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1]
            directions.setdefault(module, {})
        elif words[0] == "wire":
            name = words[-1]
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            for direction in ("input", "output", "inout"):
                if direction in words:
                    directions[module][name] = direction
            if module == top:
                widths[name] = width
                if "output" in words or "inout" in words:
                    outputs.append(name)
        elif module != top:
            continue
        elif words[0] == "cell":
            cell = Cell(words[1], words[2], number)
        elif cell and words[0] == "parameter":
            cell.params[words[-2]] = words[-1]
        elif cell and words[0] == "connect":
            cell.ports[words[1]] = line.split(None, 2)[2].strip()
        elif cell and words[0] == "end":
            cell.end = number
            cells.append(cell)
            cell = None
        elif words[0] == "connect":
            connects.append(line.split(None, 1)[1].strip())
    return directions, widths, cells, connects, outputs


def split_connect(text, widths):
    """The two sides of a module-level connect, found by trying each split."""
    tokens = text.replace("{", " { ").replace("}", " } ").split()
    for cut in range(1, len(tokens)):
        left, right = " ".join(tokens[:cut]), " ".join(tokens[cut:])
        try:
            left_bits, right_bits = parse_sigspec(left, widths), parse_sigspec(right, widths)
        except (ValueError, IndexError):
            continue
        if len(left_bits) == len(right_bits) and left.count("{") == left.count("}"):
            return left_bits, right_bits
    raise ValueError(f"connect not understood: {text}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--gate-cell", default="ICGx2_ASAP7_75t_R")
    parser.add_argument("--keep-list", help="gate instances left as cells, one a line as TOP/NAME")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = open(args.input).read().splitlines()
    directions, widths, cells, connects, outputs = read_module(lines, f"\\{args.top}")

    # Nets joined by connect statements
    aliases = Aliases()
    for text in connects:
        left, right = split_connect(text, widths)
        for first, second in zip(left, right):
            if isinstance(first, tuple) and isinstance(second, tuple):
                aliases.join(first, second)
            elif isinstance(first, tuple) or isinstance(second, tuple):
                constant = second if isinstance(first, tuple) else first
                aliases.join(first if isinstance(first, tuple) else second, ("const", constant))

    def net(text):
        return [aliases.find(bit) if isinstance(bit, tuple) else ("const", bit) for bit in parse_sigspec(text, widths)]

    if any(cell.kind.startswith("$mem") for cell in cells):
        sys.exit("gates_to_enables: memories must be mapped to registers first")

    # Gates and the readers of each gated clock
    keep = set()
    if args.keep_list:
        for line in open(args.keep_list):
            if line.strip():
                keep.add("\\" + line.strip().split("/", 1)[-1])
    gates = [cell for cell in cells if cell.kind == f"\\{args.gate_cell}" and cell.name not in keep]
    gated = {}
    for gate in gates:
        bits = net(gate.ports["\\GCLK"])
        if len(bits) != 1:
            sys.exit(f"gates_to_enables: {gate.name} has no single-bit gated clock")
        gated[bits[0]] = gate
    readers = {gate.name: [] for gate in gates}
    for cell in cells:
        box = directions.get(cell.kind)
        for port, text in cell.ports.items():
            if box is not None:
                if box.get(port) == "output":
                    continue
            elif port in CELL_OUTPUTS:
                continue
            for bit in net(text):
                if bit in gated:
                    readers[gated[bit].name].append((cell, port))
    for name in outputs:
        for bit in net(name):
            if bit in gated:
                readers[gated[bit].name].append((None, name))

    # A gate may clock another: its flip-flops then take the enables of the
    # whole chain and the clock before the first gate.
    names = {gate.name: gate for gate in gates}
    kept = {cell.name: cell for cell in cells if cell.kind == f"\\{args.gate_cell}" and cell.name in keep}
    parent = {}
    flops = {gate.name: [] for gate in gates}
    inner = {gate.name: [] for gate in gates}
    refused = {}
    for gate in gates:
        for cell, port in readers[gate.name]:
            if cell is None:
                refused.setdefault(gate.name, []).append(f"output port {port}")
            elif cell.name in names and port == "\\CLK":
                parent[cell.name] = gate.name
            elif cell.name in kept and port == "\\CLK":
                inner[gate.name].append(cell)
            elif cell.kind not in ENABLED or port != "\\CLK":
                refused.setdefault(gate.name, []).append(f"{cell.kind} {cell.name} pin {port}")
            elif cell.params.get("\\CLK_POLARITY", "1'1") not in ("1'1", "1"):
                refused.setdefault(gate.name, []).append(f"{cell.kind} {cell.name} on the falling edge")
            else:
                flops[gate.name].append(cell)

    # A gate over kept gates only is folded into their enables. A gate that
    # clocks kept gates and anything else stays refused.
    for gate in gates:
        if inner[gate.name] and (flops[gate.name] or gate.name in parent.values()):
            refused.setdefault(gate.name, []).append("clocks kept gates and other cells")

    def chain(name):
        links = [name]
        while links[-1] in parent:
            links.append(parent[links[-1]])
            if len(links) > len(gates):
                return None
        return links

    for gate in gates:
        links = chain(gate.name)
        if links is None:
            refused.setdefault(gate.name, []).append("in a loop of gates")
        elif any(link in refused for link in links[1:]):
            refused.setdefault(gate.name, []).append(f"behind the refused gate {links[-1]}")

    # The enable of each gate is its enable OR its test enable
    wires = []
    added = []
    enable_of = {}
    serial = 0
    for gate in gates:
        serial += 1
        enable_of[gate.name] = f"$gate_enable${serial}"
        wires.append(f"  wire {enable_of[gate.name]}")
        added += [f"  cell $or $gate_or${serial}",
                  "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  "    connect \\A " + gate.ports["\\ENA"],
                  "    connect \\B " + gate.ports["\\SE"],
                  f"    connect \\Y {enable_of[gate.name]}",
                  "  end"]

    edits = {}
    done = [gate for gate in gates if gate.name not in refused]
    for gate in done:
        links = chain(gate.name)
        for cell in flops[gate.name]:
            edits[cell.name] = {"cell": cell, "kind": ENABLED[cell.kind], "clock": names[links[-1]].ports["\\CLK"],
                                "enables": [enable_of[link] for link in links]}

    drop = set()
    replace = {}

    # Each kept gate under a folded chain moves to the chain's input clock,
    # with the chain's enables ANDed into both its enable and its test
    # enable. Its own ENA OR SE then becomes (ENA OR SE) AND the chain's
    # enable, the same at every scan_en.
    for gate in done:
        links = chain(gate.name)
        for cell in inner[gate.name]:
            pins = {}
            for pin in ("\\ENA", "\\SE"):
                enables = [enable_of[link] for link in links] + [cell.ports[pin]]
                while len(enables) > 1:
                    serial += 1
                    joined = f"$gate_enable${serial}"
                    wires.append(f"  wire {joined}")
                    added += [f"  cell $and $gate_and${serial}",
                              "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                              "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                              f"    connect \\A {enables.pop()}", f"    connect \\B {enables.pop()}",
                              f"    connect \\Y {joined}", "  end"]
                    enables.append(joined)
                pins[pin] = enables[0]
            pins["\\CLK"] = names[links[-1]].ports["\\CLK"]
            body = [f"  cell {cell.kind} {cell.name}"]
            for name, value in cell.params.items():
                body.append(f"    parameter {name} {value}")
            for port, text in cell.ports.items():
                body.append(f"    connect {port} {pins.get(port, text)}")
            body.append("  end")
            replace[cell.start] = body
            drop.update(range(cell.start, cell.end + 1))

    # Each flip-flop gets its new type, clock and enable
    for edit in edits.values():
        cell = edit["cell"]
        enables = list(edit["enables"])
        if "\\EN" in cell.ports:
            if cell.params.get("\\EN_POLARITY", "1'1") in ("1'1", "1"):
                enables.append(cell.ports["\\EN"])
            else:
                serial += 1
                inverted = f"$gate_enable${serial}"
                wires.append(f"  wire {inverted}")
                added += [f"  cell $not $gate_not${serial}",
                          "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1", "    parameter \\Y_WIDTH 1",
                          "    connect \\A " + cell.ports["\\EN"], f"    connect \\Y {inverted}", "  end"]
                enables.append(inverted)
        while len(enables) > 1:
            serial += 1
            joined = f"$gate_enable${serial}"
            wires.append(f"  wire {joined}")
            added += [f"  cell $and $gate_and${serial}",
                      "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                      "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                      f"    connect \\A {enables.pop()}", f"    connect \\B {enables.pop()}",
                      f"    connect \\Y {joined}", "  end"]
            enables.append(joined)
        body = [f"  cell {edit['kind']} {cell.name}"]
        for name, value in cell.params.items():
            if name != "\\EN_POLARITY":
                body.append(f"    parameter {name} {value}")
        body.append("    parameter \\EN_POLARITY 1'1")
        for port, text in cell.ports.items():
            if port not in ("\\CLK", "\\EN"):
                body.append(f"    connect {port} {text}")
        body.append(f"    connect \\CLK {edit['clock']}")
        body.append(f"    connect \\EN {enables[0]}")
        body.append("  end")
        replace[cell.start] = body
        drop.update(range(cell.start, cell.end + 1))
    for gate in done:
        drop.update(range(gate.start, gate.end + 1))

    # The module with the edits: new wires at its start, new cells at its end
    top_start = top_end = None
    module = None
    for number, line in enumerate(lines):
        if line.startswith("module "):
            module = line.split()[1]
            if module == f"\\{args.top}":
                top_start = number
        elif line == "end" and module == f"\\{args.top}":
            top_end = number
            module = None
    text = []
    for number, line in enumerate(lines):
        if number == top_end:
            text.extend(added)
        if number in replace:
            text.extend(replace[number])
        if number not in drop:
            text.append(line)
        if number == top_start:
            text.extend(wires)
    open(args.output, "w").write("\n".join(text) + "\n")

    # Report: one line a gate
    bits = 0
    with open(args.report, "w") as report:
        for gate in gates:
            name = gate.name.lstrip("\\")
            if gate.name in refused:
                report.write(f"refused\t{name}\t{'; '.join(refused[gate.name])}\n")
                continue
            if inner[gate.name]:
                report.write(f"folded\t{name}\tinto {len(inner[gate.name])} kept gates\n")
                continue
            width = sum(int(cell.params.get("\\WIDTH", "1")) for cell in flops[gate.name])
            bits += width
            report.write(f"enabled\t{name}\t{len(flops[gate.name])} registers, {width} bits\n")
        for name in sorted(keep & {cell.name for cell in cells if cell.kind == f"\\{args.gate_cell}"}):
            report.write(f"kept\t{name.lstrip(chr(92))}\n")
    print(f"gates_to_enables: {len(done)} gates rewritten, {bits} register bits, {len(refused)} refused")
    sys.exit(1 if refused else 0)


if __name__ == "__main__":
    main()

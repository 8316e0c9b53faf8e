# ----------------------------------------------------------------------------
# scan_bench.py : chain table and file list of the shift bench
# ----------------------------------------------------------------------------
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
from spares import FLOP, SPARE  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.name = None
        self.widths = {}
        self.directions = {}
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.sinks = {}
        self.aliases = {}
        self.parse()

    def statements(self):
        start = 0
        for match in re.finditer(r"\\\S+|;", self.text):
            if match.group() == ";":
                yield start, match.end(), self.text[start:match.start()]
                start = match.end()

    def parse(self):
        for start, end, body in self.statements():
            tokens = TOKEN.findall(re.sub(r"//[^\n]*", "", body))
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                self.name = tokens[1]
            elif head in ("input", "output", "inout", "wire"):
                self.declare(tokens)
            elif head == "assign":
                self.aliases[bit_name(tokens[1:tokens.index("=")])] = bit_name(tokens[tokens.index("=") + 1:])
            elif head == "endmodule":
                continue
            elif len(tokens) > 2 and tokens[2] == "(":
                self.instance(tokens, start, end)
            else:
                raise ChainError(f"{self.path}: unparsed statement '{' '.join(tokens[:6])}'")
        if self.name is None:
            raise ChainError(f"{self.path}: no module")

    def declare(self, tokens):
        direction = tokens[0]
        width = 1
        rest = tokens[1:]
        if rest and rest[0] == "[":
            width = int(rest[1]) - int(rest[3]) + 1
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            self.widths[name] = width
            if direction != "wire":
                self.directions[name] = direction

    def instance(self, tokens, start, end):
        cell = tokens[0]
        name = unescape(tokens[1])
        self.cells[name] = cell
        self.spans[name] = (start, end)
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] == ".":
            pin = tokens[index + 1]
            depth = 0
            expression = []
            index += 3
            while depth > 0 or tokens[index] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                expression.append(tokens[index])
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == ",":
                index += 1
            pins[pin] = self.expand(expression)
        self.pins[name] = pins

    def expand(self, expression):
        if not expression:
            return []
        if expression[0] == "{":
            parts = []
            current = []
            for token in expression[1:-1]:
                if token == ",":
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            nets = []
            for part in parts:
                nets.extend(self.expand(part))
            return nets
        if len(expression) == 1 and self.widths.get(expression[0], 1) > 1:
            return [f"{expression[0]}[{bit}]" for bit in reversed(range(self.widths[expression[0]]))]
        return [bit_name(expression)]

    def index_sinks(self, input_pins):
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    if is_input(self.cells[name], pin, input_pins):
                        self.sinks.setdefault(self.resolve(net), []).append((name, pin, bit))

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def pin_net(self, name, pin, bit=0):
        nets = self.pins[name].get(pin, [])
        if not nets:
            raise ChainError(f"{self.path}: {name} has no net on {pin}")
        return self.resolve(nets[len(nets) - 1 - bit])


def unescape(token):
    return token[1:] if token.startswith("\\") else token


def bit_name(tokens):
    return "".join(unescape(token) for token in tokens)


def is_input(cell, pin, input_pins):
    if cell in input_pins:
        return pin in input_pins[cell]
    return pin not in OUTPUT_PINS and not cell.startswith("fakeram")


# ============================================================================
# Chain trace
# ============================================================================
# From a net, buffers and inverters are followed to the one chain endpoint
# that the net reaches: a scan input, a macro's scan_in pin or a scan_out
# port. Functional loads on the way are passed over.
def endpoints(netlist, net, ports_out):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports_out:
            found.append(("port", ports_out[current], None, inverted))
        for name, pin, bit in netlist.sinks.get(current, []):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, None, inverted))
            elif cell == "lttpr_lane" and pin == "scan_in":
                found.append(("lane", name, bit, inverted))
            elif PASS_CELL.match(cell) and pin == "A":
                stack.append((netlist.pin_net(name, "Y"), inverted ^ bool(INVERTING.match(cell))))
    return found


def trace(netlist, chain, lane_chains):
    ports_out = {netlist.resolve(f"scan_out[{bit}]"): bit for bit in range(netlist.widths["scan_out"])}
    net = netlist.resolve(f"scan_in[{chain}]")
    flops = []
    length = 0
    inverted = False
    while True:
        found = endpoints(netlist, net, ports_out)
        if len(found) != 1:
            raise ChainError(f"{netlist.path}: chain {chain} reaches {len(found)} endpoints after {length} flops")
        kind, name, bit, path_inverted = found[0]
        inverted ^= path_inverted
        if kind == "port":
            if name != chain:
                raise ChainError(f"{netlist.path}: chain {chain} ends on scan_out[{name}]")
            return {"length": length, "inverted": inverted, "flops": flops}
        if kind == "flop":
            flops.append(name)
            length += 1
            inverted = not inverted
            net = netlist.pin_net(name, "QN")
        else:
            lane = lane_chains[bit]
            flops.append(f"{name}/scan_in[{bit}]")
            length += lane["length"]
            inverted ^= lane["inverted"]
            net = netlist.pin_net(name, "scan_out", bit)


def read_chains(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ChainError(f"{path}: no chains")
    chains = {}
    for row in rows:
        chains[int(row["chain"])] = {
            "clock": row["clock"],
            "length": int(row["flops"]),
            "first": row["first"].replace("\\", ""),
            "last": row["last"].replace("\\", ""),
        }
    return chains


def check_against_report(chain, traced, reported, path):
    if traced["length"] != reported["length"]:
        raise ChainError(f"chain {chain}: {traced['length']} flops in the netlist, {reported['length']} in {path}")
    if traced["flops"][0] != reported["first"] or traced["flops"][-1] != reported["last"]:
        raise ChainError(f"chain {chain}: ends {traced['flops'][0]} .. {traced['flops'][-1]} differ from {path}")


# ============================================================================
# Registers off the chains
# ============================================================================
# Every register of a netlist must be on a traced chain, but for two kinds,
# which are listed by name: spare flops (spare_gNN_flop_I with every input
# and the clock on a tie-low net) and flops with asynchronous set and reset,
# which have no scan twin in the kit and stay as synthesis left them. A
# register that carries a spare name but is not tied is a fault, as is any
# other register off the chains. A spare flop that a fix has stitched into
# a chain counts as a chained register. Plain flops without a scan input pass only
# where the run gives the reason (release 1.1, whose metal ECO added twelve
# to the top on release 1.0's chains).
NO_SCAN_TWIN = re.compile(r"^DFFASR")
SPARE_REASON = "spare for metal-only fixes, inputs and clock tied low, not a functional register"
TWIN_REASON = "asynchronous set and reset, no scan twin in the kit"
SPARE_FLOP_INPUTS = ("CLK", "D", "SE", "SI")


def low_nets(netlist):
    nets = {"1'b0"}
    for name, cell in netlist.cells.items():
        if cell.startswith("TIELO"):
            nets.update(netlist.resolve(net) for net in netlist.pins[name].get("L", []))
    return nets


def off_chains(netlist, chained, level, plain_reason=None):
    """Spare flops, flops without a scan twin and plain flops off the chains, and the faults."""
    low = low_nets(netlist)
    spares = []
    used = []
    untwinned = []
    plain = []
    faults = []
    for name, cell in sorted(netlist.cells.items()):
        if not FLOP.match(cell):
            continue
        spare = SPARE.match(name)
        if spare and name in chained:
            used.append(name)
        elif spare:
            inputs = {pin: nets for pin, nets in netlist.pins[name].items() if is_input(cell, pin, {})}
            loose = [f"{pin} on {netlist.resolve(nets[0]) if nets else 'no net'}"
                     for pin, nets in sorted(inputs.items())
                     if len(nets) != 1 or netlist.resolve(nets[0]) not in low]
            loose += [f"{pin} open" for pin in SPARE_FLOP_INPUTS if cell.startswith("SDFH") and pin not in inputs]
            if spare.group(2) != "flop" or not inputs or loose:
                faults.append(f"{level} {name} ({cell}) carries a spare name but is not a tied spare flop: "
                              f"{', '.join(loose) or 'kind ' + spare.group(2)}")
            else:
                spares.append(name)
        elif name in chained:
            continue
        elif NO_SCAN_TWIN.match(cell):
            untwinned.append(f"{name} ({cell})")
        elif plain_reason and "SI" not in netlist.pins[name]:
            plain.append(f"{name} ({cell})")
        else:
            faults.append(f"{level} register {name} ({cell}) is on no chain")
    for name in spares:
        print(f"scan_bench: {level} spare flop {name}, off the chains: {SPARE_REASON}")
    for name in used:
        print(f"scan_bench: {level} spare flop {name} is on a chain, taken by a fix")
    for name in untwinned:
        print(f"scan_bench: {level} register {name}, off the chains: {TWIN_REASON}")
    for name in plain:
        print(f"scan_bench: {level} register {name}, off the chains: {plain_reason}")
    registers = sum(1 for cell in netlist.cells.values() if FLOP.match(cell))
    print(f"scan_bench: {level}, {registers} registers: {len(chained)} on chains, {len(spares)} spare flops, "
          f"{len(untwinned)} without a scan twin, " + (f"{len(plain)} plain flops, " if plain_reason else "")
          + f"{len(faults)} off the chains in fault")
    return faults


# ============================================================================
# Broken copy
# ============================================================================
# The scan input of the chain's middle flop is left open in a copy.
def break_chain(netlist, traced, out_path):
    name = traced["flops"][len(traced["flops"]) // 2]
    start, end = netlist.spans[name]
    statement = netlist.text[start:end]
    cut, count = re.subn(r"\.SI\((?:\\\S+\s|[^)])*\)", ".SI()", statement)
    if count != 1:
        raise ChainError(f"{netlist.path}: no single SI connection on {name}")
    Path(out_path).write_text(netlist.text[:start] + cut + netlist.text[end:])
    return name


# ============================================================================
# Outputs
# ============================================================================
def write_table(path, rows):
    longest = max(row["length"] for row in rows)
    lines = [
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {len(rows)};",
        f"  localparam int LONGEST = {longest};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(row["length"]) for row in rows) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(int(row["inverted"])) for row in rows) + "};",
        "  localparam string LABEL [CHAINS] = '{" + ", ".join(f'"{row["label"]}"' for row in rows) + "};",
        "endpackage",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--break-chain", type=int)
    parser.add_argument("--plain-reason", help="why plain flops without a scan input may stay off the chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Lane chains
    lane = Netlist(args.lane_netlist)
    lane.index_sinks({})
    lane_report = read_chains(args.lane_chains)
    lane_inputs = {"lttpr_lane": {port for port, direction in lane.directions.items() if direction == "input"}}
    lane_chains = {}
    for chain in range(lane.widths["scan_in"]):
        if chain not in lane_report:
            raise ChainError(f"{args.lane_chains}: no chain {chain}")
        lane_chains[chain] = trace(lane, chain, {})
        check_against_report(chain, lane_chains[chain], lane_report[chain], args.lane_chains)
    lane_chained = {flop for traced in lane_chains.values() for flop in traced["flops"]}
    faults = off_chains(lane, lane_chained, "lane", args.plain_reason)

    netlists = {"lane": str(Path(args.lane_netlist).resolve())}
    rows = []
    broken = None
    if args.level == "lane":
        for chain, traced in lane_chains.items():
            rows.append(dict(traced, label=f"chain {chain} {lane_report[chain]['clock']}"))
        if args.break_chain is not None:
            netlists["lane"] = str((out / "lttpr_lane_broken.v").resolve())
            broken = break_chain(lane, lane_chains[args.break_chain], netlists["lane"])
    else:
        top = Netlist(args.top_netlist)
        top.index_sinks(lane_inputs)
        top_report = read_chains(args.top_chains)
        lane_width = lane.widths["scan_in"]
        top_chains = {}
        for chain in range(top.widths["scan_in"]):
            traced = trace(top, chain, lane_chains)
            if chain in top_report:
                check_against_report(chain, traced, top_report[chain], args.top_chains)
                label = f"chain {chain} {top_report[chain]['clock']}"
            else:
                owner = traced["flops"][0].split("/")[0]
                expected = f"u_lane{chain // lane_width}/scan_in[{chain % lane_width}]"
                if traced["flops"] != [expected]:
                    raise ChainError(f"top chain {chain} runs through {traced['flops']}, not {expected}")
                label = f"chain {chain} {owner} {lane_report[chain % lane_width]['clock']}"
            top_chains[chain] = traced
            rows.append(dict(traced, label=label))
        top_chained = {flop for traced in top_chains.values() for flop in traced["flops"] if "/" not in flop}
        faults += off_chains(top, top_chained, "top", args.plain_reason)
        netlists["top"] = str(Path(args.top_netlist).resolve())
        if args.break_chain is not None:
            if args.break_chain not in top_report:
                raise ChainError(f"chain {args.break_chain} is not one of the top's own chains")
            netlists["top"] = str((out / "lttpr_broken.v").resolve())
            broken = break_chain(top, top_chains[args.break_chain], netlists["top"])

    if faults:
        raise ChainError("; ".join(faults))

    write_table(out / "scan_chains_pkg.sv", rows)
    (out / "netlists.f").write_text("\n".join(netlists.values()) + "\n")
    for row in rows:
        polarity = "inverted" if row["inverted"] else "true"
        print(f"scan_bench: {row['label']}, {row['length']} flops, {polarity}")
    if broken:
        print(f"scan_bench: chain {args.break_chain} cut at the scan input of {broken}")


if __name__ == "__main__":
    try:
        main()
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"scan_bench: {error}", file=sys.stderr)
        sys.exit(1)

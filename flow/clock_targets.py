#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_targets.py : clock skew and insertion across the hierarchy
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
import textwrap

from flat_timing import measure

COLUMNS = ["kind", "corner", "clock", "level", "pin", "early_ps", "late_ps"]
KINDS = ["register", "divider", "source", "pin_driver", "pin_load", "tx_port"]
LANES = [f"u_lane{index}" for index in range(4)]
TOP_CLOCKS = ["clk_core", "clk_cfg", "clk_tx"]
SPANNING_CLOCKS = ["clk_core", "clk_tx"]


def lane_clocks(lane):
    return ["clk_core", "clk_rx" + lane[len("u_lane"):], "clk_tx"]


def clock_family(clock):
    return re.sub(r"[0-9]+$", "", clock)


def read_arrivals(path):
    """{corner: [row]}, each row with its arrival midway between early and late."""
    found = {}
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"clock_targets: {path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 3 and fields[2].isdigit():
                if int(fields[2]) != len(rows) or any(row["corner"] != fields[1] for row in rows):
                    sys.exit(f"clock_targets: {path}:{number}: {len(rows)} rows of {fields[1]} read, "
                             f"{fields[2]} written")
                if fields[1] in found:
                    sys.exit(f"clock_targets: {path}:{number}: corner {fields[1]} twice")
                found[fields[1]] = rows
                rows = []
                continue
            if len(fields) != len(COLUMNS) or fields[0] not in KINDS:
                sys.exit(f"clock_targets: {path}:{number}: unparsed line")
            row = dict(zip(COLUMNS, fields))
            try:
                row["arrival"] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            except ValueError:
                sys.exit(f"clock_targets: {path}:{number}: arrival is not a number")
            rows.append(row)
    if rows or not found:
        sys.exit(f"clock_targets: {path}: table ends without its count")
    return found


class Figure:
    def __init__(self, name, limit, value=None, low=None, high=None, reason=None):
        self.name, self.limit, self.value = name, limit, value
        self.low, self.high, self.reason = low, high, reason

    @property
    def met(self):
        return self.value is not None and self.value <= self.limit


def spread(name, limit, rows):
    low = min(rows, key=lambda row: row["arrival"])
    high = max(rows, key=lambda row: row["arrival"])
    return Figure(name, limit, high["arrival"] - low["arrival"], low, high)


def insertion(name, limit, rows, references):
    reference = min(references, key=lambda row: row["arrival"])
    high = max(rows, key=lambda row: row["arrival"])
    return Figure(name, limit, high["arrival"] - reference["arrival"], reference, high)


def figures(rows, limits):
    """Every target of one corner, in table order."""
    def select(kind, clock=None, level=None):
        return [row for row in rows if row["kind"] == kind and clock in (None, row["clock"])
                and level in (None, row["level"])]

    result = []

    # Skew within each level
    for level in ["top"] + LANES:
        required = TOP_CLOCKS if level == "top" else lane_clocks(level)
        found = sorted({row["clock"] for row in select("register", level=level)} - set(required))
        for clock in required + found:
            name = f"skew in {level}, {clock}"
            registers = select("register", clock, level)
            if registers:
                result.append(spread(name, limits.level_skew, registers))
            else:
                result.append(Figure(name, limits.level_skew, reason="no register"))

    # Skew across the levels
    for clock in SPANNING_CLOCKS:
        name = f"skew across levels, {clock}"
        missing = [level for level in ["top"] + LANES if not select("register", clock, level)]
        if clock == "clk_tx":
            missing += [f"{lane} TX port" for lane in LANES if not select("tx_port", clock, lane)]
        if missing:
            result.append(Figure(name, limits.spanning_skew, reason="no register in " + ", ".join(missing)))
        else:
            result.append(spread(name, limits.spanning_skew, select("register", clock)))

    # Insertion inside each partition, from its clock pin
    for lane in LANES:
        for clock in lane_clocks(lane):
            name = f"insertion in {lane}, {clock}"
            registers = select("register", clock, lane)
            drivers = select("pin_driver", clock, lane)
            if not registers or not drivers:
                result.append(Figure(name, limits.partition_insertion,
                                     reason="no register" if not registers else "no driver at the clock pin"))
            else:
                result.append(insertion(name, limits.partition_insertion, registers, drivers))

    # Generated clocks, from their divider
    for clock in sorted({row["clock"] for row in select("source")} | {"clk_cfg"}):
        name = f"insertion of {clock} from its divider"
        registers = select("register", clock)
        sources = select("source", clock)
        if not registers or not sources:
            result.append(Figure(name, limits.generated_insertion,
                                 reason="no register" if not registers else "no divider"))
        else:
            result.append(insertion(name, limits.generated_insertion, registers, sources))

    # Insertion through the levels, from the top port
    for clock in SPANNING_CLOCKS:
        name = f"insertion through levels, {clock}"
        registers = select("register", clock)
        if registers:
            high = max(registers, key=lambda row: row["arrival"])
            result.append(Figure(name, limits.spanning_insertion, high["arrival"], None, high))
        else:
            result.append(Figure(name, limits.spanning_insertion, reason="no register"))

    # Top share, from the port to the partition pin
    for family, limit in sorted(limits.pin_insertion.items()):
        name = f"top port to partition pin, {family}"
        loads = []
        missing = []
        for lane in LANES:
            clock = [clock for clock in lane_clocks(lane) if clock_family(clock) == family]
            found = [row for row in select("pin_load", level=lane) if row["clock"] in clock]
            loads += found
            if not found:
                missing.append(lane)
        if missing:
            result.append(Figure(name, limit, reason="no lane cell behind the pin in " + ", ".join(missing)))
        else:
            high = max(loads, key=lambda row: row["arrival"])
            result.append(Figure(name, limit, high["arrival"], None, high))
    return result


def groups(rows):
    """Registers of each clock that spans the levels, by level and TX port group."""
    result = []
    for clock in SPANNING_CLOCKS:
        for level in ["top"] + LANES:
            members = [row for row in rows if row["kind"] == "register" and row["clock"] == clock
                       and row["level"] == level]
            result.append((clock, level, members))
            if clock == "clk_tx" and level != "top":
                ports = [row for row in rows if row["kind"] == "tx_port" and row["level"] == level]
                result.append((clock, f"{level} TX port", ports))
    return result


def write_table(results, arrivals, corners, path):
    def text_table(heads, cells):
        widths = [max(len(text) for text in column) for column in zip(heads, *cells)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
        lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in cells]
        lines.append(rule)
        return [line.rstrip() for line in lines]

    lines = ["Clock Targets", "=============", "",
             "Clock skew and insertion in the functional mode, timed on the routed top",
             "and lane netlists linked flat with their extracted parasitics and",
             "propagated clocks, in one session a corner. An arrival is the mean of the",
             "early and late arrival at a clock pin, counted from the clock's edge at",
             "its top port. Skew is the latest less the earliest arrival over the",
             "clock pins of one clock, SRAM clock pins included. The clk_cfg divider",
             "register is the start of the clk_cfg tree rather than a clk_core sink,",
             "so it is left out of the clk_core figures, and the clk_cfg insertion",
             "counts from its output. A partition clock pin has no arrival of its own.",
             "Insertion inside a partition counts from the top cell that drives the",
             "pin, and the top's share runs to the first lane cell behind it, so both",
             "figures include the wire across the pin.", ""]
    top_clocks = {row["clock"] for rows in arrivals.values() for row in rows
                  if row["kind"] == "register" and row["level"] == "top"}
    absent = sorted({row["clock"] for rows in arrivals.values() for row in rows
                     if row["kind"] == "register"} - top_clocks)
    if absent:
        lines += textwrap.wrap(f"The top holds no register of {', '.join(absent)}, so these clocks have "
                               "no row for the top.", 74) + [""]
    lines += ["The figures and their limits are listed below.", ""]
    names = [figure.name for figure in results[corners[0]]]
    cells = []
    for index, name in enumerate(names):
        row = [name[0].upper() + name[1:], f"{results[corners[0]][index].limit:g}"]
        met = True
        for corner in corners:
            figure = results[corner][index]
            row.append(f"{figure.value:.1f}" if figure.value is not None else figure.reason)
            met = met and figure.met
        row.append("pass" if met else "FAIL")
        cells.append(row)
    lines += text_table(["Target", "Limit (ps)"] + [f"{corner} (ps)" for corner in corners] + ["Result"], cells)

    lines += ["", "The clock pins behind each figure are listed below. An insertion runs",
              "from its reference to its latest register, and a skew from the earliest",
              "to the latest register.", ""]
    cells = []
    for index, name in enumerate(names):
        for corner in corners:
            figure = results[corner][index]
            if figure.value is None:
                continue
            start = (f"{figure.low['pin']} ({figure.low['arrival']:.1f})" if figure.low
                     else f"{figure.high['clock']} port (0.0)")
            cells.append([name[0].upper() + name[1:], corner, start,
                          f"{figure.high['pin']} ({figure.high['arrival']:.1f})"])
    lines += text_table(["Target", "Corner", "From (ps)", "To (ps)"], cells)

    lines += ["", "The registers of clk_core and clk_tx are grouped by level below, with",
              "each lane's TX port registers on their own rows.", ""]
    cells = []
    for corner in corners:
        for clock, level, members in groups(arrivals[corner]):
            if members:
                values = [row["arrival"] for row in members]
                cells.append([corner, clock, level, f"{len(members):,}", f"{min(values):.1f}", f"{max(values):.1f}"])
            else:
                cells.append([corner, clock, level, "0", "-", "-"])
    lines += text_table(["Corner", "Clock", "Group", "Registers", "Earliest (ps)", "Latest (ps)"], cells)

    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as out:
            out.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion of the routed top and lanes, flat.")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="may hold {corner}")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-spef", help="may hold {corner}")
    parser.add_argument("--sdc", help="constraints of the functional mode")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=LIBS",
                        help="a corner and its Liberty files; the name alone with --arrivals")
    parser.add_argument("--arrivals", nargs="*", help="judge these tables instead of running sta")
    parser.add_argument("--out", help="folder for each session's table and log")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--level-skew", type=float, required=True, help="ps, a clock within one level")
    parser.add_argument("--spanning-skew", type=float, required=True, help="ps, clk_core and clk_tx over all levels")
    parser.add_argument("--partition-insertion", type=float, required=True, help="ps, from a partition clock pin")
    parser.add_argument("--generated-insertion", type=float, required=True, help="ps, from a divider's output")
    parser.add_argument("--spanning-insertion", type=float, required=True, help="ps, clk_core and clk_tx from the port")
    parser.add_argument("--pin-insertion", action="append", default=[], metavar="CLOCK=PS",
                        help="top port to partition pin, by clock (clk_rx for every clk_rx<i>)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a corner")
    args = parser.parse_args()

    args.pin_insertion = dict(item.split("=", 1) for item in args.pin_insertion)
    try:
        args.pin_insertion = {clock: float(limit) for clock, limit in args.pin_insertion.items()}
    except ValueError:
        sys.exit("clock_targets: --pin-insertion takes CLOCK=PS")
    corners = [item.split("=", 1)[0] for item in args.corner]
    if not corners:
        sys.exit("clock_targets: no corner given")

    paths = args.arrivals
    if paths is None:
        if not all([args.top_netlist, args.top_spef, args.lane_netlist, args.lane_spef, args.sdc, args.out]):
            sys.exit("clock_targets: give both netlists and SPEFs, --sdc and --out")
        for path in (args.top_netlist, args.lane_netlist, args.sdc):
            if not os.path.isfile(path):
                sys.exit(f"clock_targets: no file {path}")
        os.makedirs(args.out, exist_ok=True)
        paths = []
        for item in args.corner:
            corner, _, libs = item.partition("=")
            if not libs.split():
                sys.exit(f"clock_targets: corner {corner} has no libraries")
            out = os.path.join(args.out, f"clocks_{corner}.tsv")
            measure(args, corner, libs.split(), args.sdc, out, "flat_clocks.tcl", {}, tool="clock_targets")
            paths.append(out)

    arrivals = {}
    for path in paths:
        for corner, rows in read_arrivals(path).items():
            if corner in arrivals:
                sys.exit(f"clock_targets: corner {corner} given twice")
            arrivals[corner] = rows
    missing = [corner for corner in corners if corner not in arrivals]
    if missing:
        sys.exit(f"clock_targets: no arrivals of {' '.join(missing)}")

    results = {corner: figures(arrivals[corner], args) for corner in corners}
    write_table(results, arrivals, corners, args.table)
    misses = 0
    for corner in corners:
        for figure in results[corner]:
            if figure.value is None:
                print(f"FAIL {corner} {figure.name}: {figure.reason}")
                misses += 1
            elif not figure.met:
                print(f"FAIL {corner} {figure.name}: {figure.value:.1f} ps over {figure.limit:g} ps, "
                      f"{figure.high['pin']}")
                misses += 1
    if misses:
        sys.exit(f"clock_targets: FAIL, {misses} targets missed or not measured")
    print(f"clock_targets: every target met at {' and '.join(corners)}")


if __name__ == "__main__":
    main()

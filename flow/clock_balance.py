#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_balance.py : clock skew and insertion of a routed block
# ----------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
COLUMNS = ["corner", "clock", "pin", "early_ps", "late_ps"]


def measure(args, corner, libs, out):
    env = dict(os.environ,
               LATENCY_LEFS=" ".join(args.lef), LATENCY_LIBS=" ".join(libs),
               LATENCY_DEF=args.def_file, LATENCY_SPEF=args.spef, LATENCY_SDC=args.sdc,
               LATENCY_CORNER=corner, LATENCY_OUT=out)
    command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "clock_latency.tcl")]
    with open(out + ".log", "w") as log:
        result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    if result.returncode != 0:
        sys.exit(f"clock_balance: openroad failed at {corner}, see {out}.log")


def read_latencies(path):
    """{corner: {clock: [midway latency of each register]}}, from the table."""
    found = {}
    ends = 0
    rows = 0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"clock_balance: {path}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
                if int(fields[1]) != rows:
                    sys.exit(f"clock_balance: {path}:{number}: {rows} registers read, {fields[1]} written")
                ends += 1
                rows = 0
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"clock_balance: {path}:{number}: unparsed line")
            corner, clock, pin, early, late = fields
            try:
                midway = (float(early) + float(late)) / 2
            except ValueError:
                sys.exit(f"clock_balance: {path}:{number}: latency is not a number")
            found.setdefault(corner, {}).setdefault(clock, []).append(midway)
            rows += 1
    if rows or not ends:
        sys.exit(f"clock_balance: {path}: table ends without its count")
    return found


def judge(found, corners, limits):
    """Rows of the table and the list of misses."""
    rows = []
    misses = []
    names = {corner: sorted(found.get(corner, {})) for corner in corners}
    if len({tuple(clocks) for clocks in names.values()}) > 1:
        misses.append("the corners time different clocks: " + "; ".join(
            f"{corner} {' '.join(clocks)}" for corner, clocks in names.items()))
    for corner in corners:
        clocks = found.get(corner)
        if not clocks:
            misses.append(f"{corner}: no register latencies")
            continue
        every = [value for values in clocks.values() for value in values]
        groups = sorted(clocks.items()) + [("all", every)]
        for clock, values in groups:
            low, high = min(values), max(values)
            mean = sum(values) / len(values)
            skew = high - low
            rows.append((corner, clock, len(values), low, mean, high, skew))
            if skew > limits.max_skew:
                word = "window" if clock == "all" else "skew"
                misses.append(f"{corner} {clock}: {word} {skew:.1f} ps over {limits.max_skew:g} ps")
            if high > limits.max_insertion:
                misses.append(f"{corner} {clock}: insertion {high:.1f} ps over {limits.max_insertion:g} ps")
    return rows, misses


def write_table(rows, path):
    heads = ["Corner", "Clock", "Registers", "Least (ps)", "Mean (ps)", "Most (ps)", "Skew (ps)"]
    cells = [[corner, clock, f"{count:,}", f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}"]
             for corner, clock, count, low, mean, high, skew in rows]
    widths = [max(len(text) for text in column) for column in zip(heads, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in cells]
    lines.append(rule)
    text = "\n".join(line.rstrip() for line in lines) + "\n"
    if path:
        with open(path, "w") as out:
            out.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Clock skew and insertion of a routed block, by corner.")
    parser.add_argument("--def", dest="def_file", help="routed DEF")
    parser.add_argument("--spef", help="extracted parasitics")
    parser.add_argument("--sdc", help="constraints of the main mode")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEF, in order")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=LIBS",
                        help="a corner and its Liberty files, space-separated; the name alone with --latencies")
    parser.add_argument("--latencies", help="judge this table instead of measuring")
    parser.add_argument("--out", help="table of latencies to write")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, per clock and over all")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps, at every corner")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a corner")
    args = parser.parse_args()

    if args.max_skew <= 0 or args.max_insertion <= 0:
        sys.exit("clock_balance: limits must be above 0")
    corners = []
    libraries = {}
    for entry in args.corner:
        name, _, libs = entry.partition("=")
        if not name or (not args.latencies and not libs.split()):
            sys.exit(f"clock_balance: corner '{entry}' has no Liberty files")
        corners.append(name)
        libraries[name] = libs.split()
    if not corners:
        sys.exit("clock_balance: no corner given")

    if args.latencies:
        table = args.latencies
    else:
        for needed in ("def_file", "spef", "sdc", "out"):
            if not getattr(args, needed):
                sys.exit(f"clock_balance: --{needed.replace('_file', '')} is needed to measure")
        if not args.lef:
            sys.exit("clock_balance: --lef is needed to measure")
        for path in [args.def_file, args.spef, args.sdc] + args.lef:
            if not os.path.isfile(path):
                sys.exit(f"clock_balance: {path} is missing")
        parts = []
        for corner in corners:
            part = os.path.join(os.path.dirname(os.path.abspath(args.out)), f"clock_latency_{corner}.tsv")
            measure(args, corner, libraries[corner], part)
            parts.append(part)
        with open(args.out, "w") as out:
            out.write("\t".join(COLUMNS) + "\n")
            for part in parts:
                with open(part) as text:
                    out.writelines(text.readlines()[1:])
        table = args.out

    rows, misses = judge(read_latencies(table), corners, args)
    write_table(rows, args.table)
    for miss in misses:
        print(f"clock_balance: {miss}")
    if misses:
        sys.exit(f"clock_balance: {len(misses)} limits missed")
    print("clock_balance: every limit holds")


if __name__ == "__main__":
    main()

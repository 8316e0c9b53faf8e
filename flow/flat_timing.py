#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py : flat hold table of the routed top and lanes
# ----------------------------------------------------------------------------
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ["func", "shift"]
CLASSES = ["domain_crossing", "sram_pin", "scan_segment", "partition_port", "all"]
COLUMNS = ["kind", "corner", "mode", "name", "value", "start", "end"]


def measure(args, corner, libs, sdc, out, script, settings, tool="flat_timing"):
    """One sta session of script on the flat design, with settings added to its environment."""
    # A SPEF path may name the corner, as sign-off extracts one a corner
    top_spef = args.top_spef.replace("{corner}", corner)
    lane_spef = args.lane_spef.replace("{corner}", corner)
    for path in (top_spef, lane_spef):
        if not os.path.isfile(path):
            sys.exit(f"{tool}: no file {path}")
    env = dict(os.environ,
               FLAT_LIBS=" ".join(libs), FLAT_TOP_NETLIST=args.top_netlist, FLAT_TOP_SPEF=top_spef,
               FLAT_LANE_NETLIST=args.lane_netlist, FLAT_LANE_SPEF=lane_spef, FLAT_SDC=sdc,
               FLAT_CORNER=corner, FLAT_OUT=out, **settings)
    command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(HERE, script)]
    session = " ".join([corner, settings.get("FLAT_MODE", "")]).strip()
    with open(out + ".log", "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            sys.exit(f"{tool}: sta timed out at {session}, see {out}.log")
    if result.returncode != 0:
        sys.exit(f"{tool}: sta failed at {session}, see {out}.log")


def read_results(path):
    """Rows of one session's table, which must close with its end line."""
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"flat_timing: {path}: header is not {' '.join(COLUMNS)}")
        ended = False
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 3:
                ended = True
                continue
            if ended or len(fields) != len(COLUMNS) or fields[0] not in ("hold", "window", "area"):
                sys.exit(f"flat_timing: {path}:{number}: unparsed line")
            row = dict(zip(COLUMNS, fields))
            try:
                if row["kind"] == "hold" and row["value"] != "none":
                    row["value"] = float(row["value"])
                elif row["kind"] != "hold":
                    row["value"] = [float(value) for value in row["value"].split()]
            except ValueError:
                sys.exit(f"flat_timing: {path}:{number}: value is not a number")
            rows.append(row)
    if not ended:
        sys.exit(f"flat_timing: {path}: table ends without its end line")
    return rows


def judge(rows, corners):
    """Misses: a corner, mode or class without a row, and every negative hold slack."""
    misses = []
    hold = {(row["corner"], row["mode"], row["name"]): row for row in rows if row["kind"] == "hold"}
    for corner in corners:
        for mode in MODES:
            for name in CLASSES:
                row = hold.get((corner, mode, name))
                if row is None:
                    misses.append(f"{corner} {mode} {name}: no row")
                elif row["value"] != "none" and row["value"] < 0:
                    misses.append(f"{corner} {mode} {name}: hold {row['value']:.1f} ps, "
                                  f"{row['start']} to {row['end']}")
    return misses


def table(rows, corners, args_limit):
    lines = ["Flat hold", "=========", "",
             "Worst hold slack (ps) by corner, mode and path class, from the routed top",
             "and lane netlists with their extracted parasitics. Crossings are swept",
             f"up to {args_limit:g} ps of slack.", ""]
    width = [6, 5] + [15] * len(CLASSES)
    rule = "  ".join("=" * w for w in width)
    lines += [rule, "  ".join(name.ljust(w) for name, w in zip(["Corner", "Mode"] + CLASSES, width)).rstrip(), rule]
    hold = {(row["corner"], row["mode"], row["name"]): row for row in rows if row["kind"] == "hold"}
    for corner in corners:
        for mode in MODES:
            cells = [corner, mode]
            for name in CLASSES:
                row = hold.get((corner, mode, name))
                value = "missing" if row is None else (row["value"] if row["value"] == "none" else f"{row['value']:.1f}")
                cells.append(f"over {args_limit:g}" if value == "none" and name == "domain_crossing"
                             else ("no path" if value == "none" else value))
            lines.append("  ".join(cell.ljust(w) for cell, w in zip(cells, width)).rstrip())
    lines += [rule, ""]

    ends = [hold[key] for key in ((corner, mode, name) for corner in corners for mode in MODES for name in CLASSES)
            if key in hold and hold[key]["value"] != "none" and key[2] != "all"]
    if ends:
        lines += ["Start and end point of each figure above.", ""]
        cells = [(row["corner"], row["mode"], row["name"], f"{row['value']:.1f}", row["start"], row["end"])
                 for row in ends]
        header = ("Corner", "Mode", "Class", "Slack", "Start", "End")
        width = [max(len(cell[column]) for cell in cells + [header]) for column in range(len(header))]
        rule = "  ".join("=" * w for w in width)
        lines += [rule, "  ".join(name.ljust(w) for name, w in zip(header, width)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, width)).rstrip() for row in cells]
        lines += [rule, ""]

    areas = [row for row in rows if row["kind"] == "area"]
    if areas:
        lines += ["Hold buffers in standard-cell area, at the first corner's session.", ""]
        rule = "=====  ============  ============  ====="
        lines += [rule, "Level  Hold (um2)    Cells (um2)   Share", rule]
        for row in areas:
            if row["corner"] == corners[0]:
                hold_area, total = row["value"]
                lines.append(f"{row['name']:<5}  {hold_area:<12.1f}  {total:<12.1f}  {100 * hold_area / total:.1f}%")
        lines += [rule, ""]

    windows = [row for row in rows if row["kind"] == "window"]
    if windows:
        lines += ["Register clock arrival (ps) by clock and level.", ""]
        rule = "======  =====  ======================  ========  ========  ========  ======"
        lines += [rule, "Corner  Mode   Clock and level         Least     Mean      Most      Count", rule]
        for row in sorted(windows, key=lambda row: (row["corner"], row["mode"], row["name"])):
            least, mean, most, count = row["value"]
            lines.append(f"{row['corner']:<6}  {row['mode']:<5}  {row['name']:<22}  {least:<8.1f}  {mean:<8.1f}  "
                         f"{most:<8.1f}  {int(count)}")
        lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-spef")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIB LIB ..., or NAME to judge")
    parser.add_argument("--results", nargs="*", help="judge these tables instead of running sta")
    parser.add_argument("--out", help="folder for each session's table and log")
    parser.add_argument("--table", help="reStructuredText hold table")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--crossing-limit", type=float, default=200.0,
                        help="ps; crossings with more hold slack show as no path")
    args = parser.parse_args()

    corners = [item.split("=", 1)[0] for item in args.corner]
    paths = args.results
    if paths is None:
        sdcs = dict(item.split("=", 1) for item in args.sdc)
        if sorted(sdcs) != sorted(MODES) or not all([args.top_netlist, args.top_spef, args.lane_netlist,
                                                      args.lane_spef, args.out]):
            sys.exit("flat_timing: give both netlists and SPEFs, --out and --sdc for func and shift")
        for path in [args.top_netlist, args.lane_netlist, *sdcs.values()]:
            if not os.path.isfile(path):
                sys.exit(f"flat_timing: no file {path}")
        os.makedirs(args.out, exist_ok=True)
        paths = []
        for item in args.corner:
            corner, _, libs = item.partition("=")
            if not libs.split():
                sys.exit(f"flat_timing: corner {corner} has no libraries")
            for mode in MODES:
                out = os.path.join(args.out, f"flat_{corner}_{mode}.tsv")
                measure(args, corner, libs.split(), sdcs[mode], out, "flat_timing.tcl",
                        {"FLAT_MODE": mode, "FLAT_CROSSING_LIMIT": str(args.crossing_limit),
                         "FLAT_DOMAINS": os.path.join(args.out, f"domains_{corner}.tsv")})
                paths.append(out)

    rows = [row for path in paths for row in read_results(path)]
    text = table(rows, corners, args.crossing_limit)
    if args.table:
        with open(args.table, "w") as out:
            out.write(text + "\n")
    print(text)
    misses = judge(rows, corners)
    for miss in misses:
        print(f"flat_timing: {miss}")
    if misses:
        sys.exit(f"flat_timing: {len(misses)} misses")
    print("flat_timing: no hold miss in any class")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback.py : top timed on the lane's views against flat timing
# ----------------------------------------------------------------------------
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
MODES = ["func", "shift"]

# Early and late derates of 5% apart, on the lane's insertion
DERATE_SHARE = 0.10
VIEWS = ["hier", "flat"]
KINDS = ["setup", "hold"]
SCOPES = ["all", "lane"]
CLASSES = ["register", "port", "max_delay"]
COLUMNS = ["kind", "scope", "class", "view", "corner", "mode", "clock", "launch", "value", "start", "end"]


def session(args, view, corner, libs, mode, sdc, out):
    top_spef = args.top_spef.replace("{corner}", corner)
    lane_spef = args.lane_spef.replace("{corner}", corner)
    lane_lib = args.lane_lib.replace("{corner}", corner)
    for path in (top_spef, lane_spef, lane_lib):
        if not os.path.isfile(path):
            return f"no file {path}"
    env = dict(os.environ, READBACK_VIEW=view,
               READBACK_LIBS=" ".join(libs + ([lane_lib] if view == "hier" else [])),
               READBACK_TOP_NETLIST=args.top_netlist, READBACK_TOP_SPEF=top_spef,
               READBACK_LANE_NETLIST=args.lane_netlist, READBACK_LANE_SPEF=lane_spef, READBACK_SDC=sdc,
               READBACK_CORNER=corner, READBACK_MODE=mode, READBACK_OUT=out)
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "readback.tcl")]
    with open(out + ".log", "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"sta timed out at {view} {corner} {mode}, see {out}.log"
    if result.returncode != 0:
        return f"sta failed at {view} {corner} {mode}, see {out}.log"
    return None


def read_results(path):
    """Rows and mean clock arrivals of one session's table, which must close with its end line."""
    rows, means = [], []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"readback: {path}: header is not {' '.join(COLUMNS)}")
        ended = False
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 4:
                ended = True
                continue
            if ended or len(fields) != len(COLUMNS) or fields[0] not in KINDS + ["mean"]:
                sys.exit(f"readback: {path}:{number}: unparsed line")
            row = dict(zip(COLUMNS, fields))
            if row["value"] != "none":
                try:
                    row["value"] = float(row["value"])
                except ValueError:
                    sys.exit(f"readback: {path}:{number}: value is not a number")
            (means if row["kind"] == "mean" else rows).append(row)
    if not ended:
        sys.exit(f"readback: {path}: table ends without its end line")
    return rows, means


# ============================================================================
# Comparison
# ============================================================================
def in_lane(name):
    return name.startswith("u_lane") and "/" in name


def compare(rows, means, corners, margin, insertion, referenced):
    """Each figure of both views with its difference, verdict and reason, and the misses."""
    value = {(row["kind"], row["scope"], row["class"], row["view"], row["corner"], row["mode"], row["clock"]): row
             for row in rows}
    mean = {(row["view"], row["corner"], row["mode"], row["clock"]): row["value"] for row in means}
    seen = {(row["corner"], row["mode"], row["view"]) for row in rows}
    results, misses = [], []
    for corner in corners:
        for mode in MODES:
            for view in VIEWS:
                if (corner, mode, view) not in seen:
                    misses.append(f"{corner} {mode}: no {view} table")
            clocks = sorted({row["clock"] for row in rows if row["corner"] == corner and row["mode"] == mode})
            for kind in KINDS:
                for scope in SCOPES:
                    for group in CLASSES:
                        for clock in clocks:
                            hier = value.get((kind, scope, group, "hier", corner, mode, clock))
                            flat = value.get((kind, scope, group, "flat", corner, mode, clock))
                            key = f"{corner} {mode} {kind} {scope} {group} {clock}"
                            if hier is None or flat is None:
                                misses.append(f"{key}: no row in the {'hierarchical' if hier is None else 'flat'} "
                                              "view")
                                continue
                            if hier["value"] == "none" and flat["value"] == "none":
                                continue
                            # Budget references of the clocks that launch and capture
                            shifts = [(name, mean.get(("flat", corner, mode, name)), mean.get(("hier", corner, mode, name)))
                                      for name in {clock, hier["launch"], flat["launch"]}
                                      if name in referenced.get(mode, set())]
                            verdict, reason, difference = judge(hier, flat, group, margin, insertion, shifts)
                            results.append((corner, mode, kind, scope, group, clock, hier, flat, difference,
                                            verdict, reason))
                            if verdict == "FAIL":
                                misses.append(f"{key}: {reason}")
    return results, misses


def judge(hier, flat, group, margin, insertion, shifts):
    lane = any(in_lane(name) for row in (hier, flat) for name in (row["start"], row["end"]))
    if "none" in (hier["value"], flat["value"]):
        only = "hierarchical" if flat["value"] == "none" else "flat"
        if group == "max_delay" and lane:
            return "explained", f"path in the {only} view only: the lane's views time it to the lane's clock", None
        return "FAIL", f"a path in the {only} view only", None
    difference = hier["value"] - flat["value"]
    if abs(difference) <= margin:
        return "agree", "", difference

    # Port budgets count from a register near the clock's mean arrival, and
    # only the flat view holds the lanes' registers.
    if group == "port" and shifts:
        shift = max(abs(flat_mean - hier_mean) for _, flat_mean, hier_mean in shifts)
        reference = "budget reference: mean arrival of " + ", ".join(
            f"{name} {flat_mean:.1f} ps flat, {hier_mean:.1f} ps hierarchical"
            for name, flat_mean, hier_mean in shifts)
        if abs(difference) <= margin + shift:
            return "explained", reference, difference
        # A lane's clock-to-output arc holds its clock insertion, which the
        # 5% late derate raises as data where flat timing takes the lane's
        # tree as clock with its early derate, so the view can only be the
        # more pessimistic, by up to 10% of the lane's insertion.
        if lane and -margin - shift - DERATE_SHARE * insertion <= difference < 0:
            return "explained", (f"{reference}; the lane's insertion derated as data in its arcs, "
                                 f"up to {DERATE_SHARE * insertion:.0f} ps more pessimistic"), difference
        return "FAIL", (f"{difference:+.1f} ps, over {margin:g} ps and the {shift:.1f} ps shift of "
                        f"the budget reference"), difference

    # The lane's views hold its clock insertion inside their arcs, where
    # -ignore_clock_latency cannot leave it out as the flat view does.
    if group == "max_delay" and lane:
        if abs(difference) <= margin + insertion:
            return "explained", "max delay without clock latency: the lane's insertion sits in its arcs", \
                difference
        return "FAIL", f"{difference:+.1f} ps, over {margin:g} ps and the lane's {insertion:g} ps insertion", \
            difference
    return "FAIL", f"{difference:+.1f} ps, over {margin:g} ps", difference


def referenced_clocks(sdcs):
    """Clocks whose port budgets count from their mean register arrival, by mode."""
    found = {}
    for mode, path in sdcs.items():
        text = open(path).read()
        names = set(re.findall(r"at_mean_arrival\s+(\w+)", text))
        if "at_mean_arrival" in text and not names:
            sys.exit(f"readback: {path} calls at_mean_arrival on no clock that can be read")
        found[mode] = names
    return found


def table(results, misses, margin, run):
    lines = ["Read-back timing", "================", ""]
    if run:
        lines += [f"Run {run}.", ""]
    lines += ["Worst slack (ps) by corner, mode, capture clock and path class, of the",
              "top timed on the lane's Liberty views (hierarchical) and of the top and",
              "lane netlists timed flat, both on sign-off's parasitics. Scope all is",
              "every path that both views hold, scope lane the paths into or out of a",
              f"lane. Figures agree within {margin:g} ps, or the difference is explained.", ""]
    header = ("Corner", "Mode", "Check", "Scope", "Class", "Clock", "Hier", "Flat", "Diff", "Verdict", "Reason")
    cells = []
    for corner, mode, kind, scope, group, clock, hier, flat, difference, verdict, reason in results:
        show = lambda row: "none" if row["value"] == "none" else f"{row['value']:.1f}"
        cells.append((corner, mode, kind, scope, group, clock, show(hier), show(flat),
                      "-" if difference is None else f"{difference:+.1f}", verdict, reason))
    width = [max(len(row[column]) for row in cells + [header]) for column in range(len(header))]
    rule = "  ".join("=" * w for w in width)
    lines += [rule, "  ".join(name.ljust(w) for name, w in zip(header, width)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, width)).rstrip() for row in cells]
    lines += [rule, ""]

    lines += ["Paths of each figure that does not agree.", ""]
    header = ("Corner", "Mode", "Check", "Scope", "Class", "Clock", "View", "Start", "End")
    cells = []
    for corner, mode, kind, scope, group, clock, hier, flat, difference, verdict, reason in results:
        if verdict != "agree":
            for view, row in (("hier", hier), ("flat", flat)):
                cells.append((corner, mode, kind, scope, group, clock, view, row["start"], row["end"]))
    if cells:
        width = [max(len(row[column]) for row in cells + [header]) for column in range(len(header))]
        rule = "  ".join("=" * w for w in width)
        lines += [rule, "  ".join(name.ljust(w) for name, w in zip(header, width)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(w) for cell, w in zip(row, width)).rstrip() for row in cells]
        lines += [rule, ""]
    else:
        lines += ["Every figure agrees.", ""]
    lines += [f"Misses: {len(misses)}.", ""] + [f"- {miss}" for miss in misses]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-spef")
    parser.add_argument("--lane-lib", help="lane Liberty view, {corner} for the corner")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE")
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIB LIB ..., or NAME to judge")
    parser.add_argument("--results", nargs="*", help="judge these tables instead of running sta")
    parser.add_argument("--out", help="folder for each session's table and log")
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--run", default="", help="name of the run")
    parser.add_argument("--margin", type=float, required=True, help="ps allowed between the views")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps, the lane's clock insertion limit")
    parser.add_argument("--jobs", type=int, default=1, help="sta sessions at once")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--modes", default=" ".join(MODES), help="modes to compare")
    args = parser.parse_args()
    MODES[:] = args.modes.split()

    corners = [item.split("=", 1)[0] for item in args.corner]
    sdcs = dict(item.split("=", 1) for item in args.sdc)
    for path in sdcs.values():
        if not os.path.isfile(path):
            sys.exit(f"readback: no file {path}")
    paths = args.results
    if paths is None:
        if sorted(sdcs) != sorted(MODES) or not all([args.top_netlist, args.top_spef, args.lane_netlist,
                                                      args.lane_spef, args.lane_lib, args.out]):
            sys.exit("readback: give both netlists and SPEFs, the lane's views, --out and --sdc for each mode")
        for path in [args.top_netlist, args.lane_netlist, *sdcs.values()]:
            if not os.path.isfile(path):
                sys.exit(f"readback: no file {path}")
        os.makedirs(args.out, exist_ok=True)
        jobs = []
        for item in args.corner:
            corner, _, libs = item.partition("=")
            if not libs.split():
                sys.exit(f"readback: corner {corner} has no libraries")
            for mode in MODES:
                for view in VIEWS:
                    jobs.append((view, corner, libs.split(), mode, sdcs[mode],
                                 os.path.join(args.out, f"{view}_{corner}_{mode}.tsv")))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            faults = [fault for fault in pool.map(lambda job: session(args, *job), jobs) if fault]
        if faults:
            sys.exit("readback: " + "; ".join(faults))
        paths = [job[-1] for job in jobs]

    rows, means = [], []
    for path in paths:
        more_rows, more_means = read_results(path)
        rows += more_rows
        means += more_means
    results, misses = compare(rows, means, corners, args.margin, args.max_insertion, referenced_clocks(sdcs))
    text = table(results, misses, args.margin, args.run)
    if args.table:
        with open(args.table, "w") as out:
            out.write(text)
    print(text, end="")
    for miss in misses:
        print(f"readback: {miss}")
    if misses:
        sys.exit(f"readback: {len(misses)} misses")
    explained = sum(1 for result in results if result[9] == "explained")
    print(f"readback: {len(results)} figures, {explained} explained, none over {args.margin:g} ps otherwise")


if __name__ == "__main__":
    main()

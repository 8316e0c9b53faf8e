#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff.py : reports and manifest of the hand-off folder
# ----------------------------------------------------------------------------
import argparse
import hashlib
import json
import os
import subprocess
import sys

import check_targets
import flat_timing
import spares

LEVELS = {"lane": "lttpr_lane", "top": "lttpr"}
CORNERS = ["SS", "TT", "FF"]

# Sign-off figures quoted for each level, with their unit and scale
FIGURES = [
    ("die_area_um2", "die area", "um2", 1),
    ("cell_area_um2", "standard-cell area", "um2", 1),
    ("utilisation_pct", "utilization", "%", 1),
    ("wire_length_um", "wire length", "um", 1),
    ("router_violations", "router violations", "", 1),
    ("drc_violations", "DRC violations", "", 1),
    ("power_mw", "power", "mW", 1),
    ("ir_drop_pct", "static IR drop", "%", 1),
] + [(f"{kind}_slack_{mode}_{corner}_ns", f"{kind} slack, {mode} at {corner}", "ps", 1000)
     for mode in ("func", "shift") for kind in ("setup", "hold") for corner in CORNERS]


class Fault(Exception):
    pass


def commit():
    """HEAD of the working tree, marked -dirty if a tracked file differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Fault(f"git gives no commit: {error}")
    return head + ("-dirty" if changed else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def title(text, run, made):
    return [text, "=" * len(text), "", f"Run {run}, commit {made}.", ""]


def simple_table(header, rows):
    width = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * w for w in width)
    line = lambda row: "  ".join(str(cell).ljust(w) for cell, w in zip(row, width)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


# ============================================================================
# Hold-buffer share
# ============================================================================
def hold_share(args, run, made):
    try:
        lefs = check_targets.read_lef(args.lef)[0]
        summaries = {}
        for level, path, def_path in (("lane", args.lane_summary, args.lane_def),
                                      ("top", args.top_summary, args.top_def)):
            design = check_targets.read_def(def_path, {}, {}, wires=False)
            cells, area, share, spare = check_targets.hold_share(path, design, lefs)
            summaries[level] = ((cells, area, share), check_targets.read_cell_area(path) - spare, spare)
    except (check_targets.Unreadable, OSError, ValueError) as error:
        raise Fault(f"hold share: {error}")

    # The flat session counts the same rule on sign-off's netlists, all four
    # lanes together, and must agree with the final summaries.
    flat = {row["name"]: row["value"] for row in flat_timing.read_results(args.flat_results[0])
            if row["kind"] == "area"}
    rows = []
    for level, ((cells, area, share), total, _) in summaries.items():
        if level not in flat:
            raise Fault(f"hold share: {args.flat_results[0]} has no area row for the {level}")
        flat_share = flat[level][0] / flat[level][1]
        if abs(flat_share - share) > 0.001:
            raise Fault(f"hold share: the {level}'s final summary gives {100 * share:.2f}% and the flat "
                        f"session {100 * flat_share:.2f}%")
        rows.append((LEVELS[level], cells, f"{area:.1f}", f"{total:.1f}", f"{100 * share:.2f}%",
                     f"{100 * flat_share:.2f}%", f"under {100 * check_targets.MAX_HOLD_SHARE:.0f}%"))

    lines = title("Hold-buffer share", run, made)
    lines += ["A hold buffer is a standard cell whose instance name begins with hold,",
              "the name that the router's repair gives every buffer it adds for hold,",
              "or with rx_delay_, the top's RX delay chains, which serve hold too.",
              "Clock-tree cells (clkbuf*, clkload* and the *_pad* balance chains) and",
              "logic make up the rest of the standard-cell area. Only cells of class",
              "CORE count, so the lanes, the SRAMs and fill, tap and decap cells are left",
              "out. The figures are each level's final report on its routed database",
              "(flow/stage_report.tcl), which the target check also reads, and the flat",
              "timing session counts the same rule again on sign-off's netlists of all",
              "four lanes and the top.", ""]
    if any(spare for _, _, spare in summaries.values()):
        lines[-1:-1] = ["", "Spare cells (spare_gNN_*) are left out of the standard-cell area in both",
                        "counts, so that the share is that of the design's own cells."]
    lines += simple_table(("Level", "Hold cells", "Hold (um2)", "Cells (um2)", "Share", "Flat session", "Target"),
                          rows)
    return lines


# ============================================================================
# Flat hold table
# ============================================================================
def hold_table(args, run, made):
    rows = [row for path in args.flat_results for row in flat_timing.read_results(path)]
    misses = flat_timing.judge(rows, CORNERS)
    missing = [miss for miss in misses if miss.endswith("no row")]
    if missing:
        raise Fault(f"hold table: {'; '.join(missing)}")
    lines = title("Flat hold table", run, made)
    lines += flat_timing.table(rows, CORNERS, args.crossing_limit).split("\n")[3:]
    lines += ["Negative slack:" if misses else "No class has negative hold slack.", ""]
    lines += [f"- {miss}" for miss in misses] + ([""] if misses else [])
    return lines


# ============================================================================
# Sign-off excerpts
# ============================================================================
def signoff_level(name, folder, inputs):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Fault(f"sign-off: no report {path}")
    try:
        report = json.load(open(path))
        verdict, checks, figures = report["verdict"], report["checks"], report["figures"]
        read = {os.path.normpath(key): value for key, value in report["inputs"].items()}
    except (ValueError, KeyError, TypeError) as error:
        raise Fault(f"sign-off: {path} is unreadable: {error}")

    # The results must be of the layout that is handed off
    for source in inputs:
        if read.get(os.path.normpath(source)) != digest(source):
            raise Fault(f"sign-off: the run in {folder} did not read this {source}")

    lines = [name, "-" * len(name), ""]
    not_run = ", ".join(report.get("not_run", [])) or "none"
    lines += [f"Verdict {verdict}, release {str(report.get('release')).lower()}, checks not run: {not_run}.",
              f"The run read {', '.join(inputs)} as handed off.", ""]

    rows = []
    for key, label, unit, scale in FIGURES:
        if key not in figures:
            raise Fault(f"sign-off: {path} has no figure {key}")
        value = figures[key] * scale
        text = f"{value:,.0f}" if isinstance(figures[key], int) else f"{value:,.{1 if scale > 1 else 3}f}"
        rows.append((label, f"{text} {unit}".strip()))
    lines += ["Figures of the run.", ""] + simple_table(("Figure", "Value"), rows)

    rows = []
    for check, result in checks.items():
        status = result.get("status")
        if status is None:
            raise Fault(f"sign-off: check {check} of {path} has no status")
        if status == "fail":
            remark = "; ".join(item.get("text", "") for item in result.get("items", []) if item.get("status") == "fail")
        elif status == "pass":
            remark = ""
        else:
            remark = (result.get("notes") or [""])[0]
        rows.append((check, status, remark))
    lines += ["Status of each check.", ""] + simple_table(("Check", "Status", "Remark"), rows)
    return lines


def signoff_excerpts(args, run, made):
    lines = title("Sign-off excerpts", run, made)
    lines += ["Verdict, main figures and check status of each level's sign-off run, from",
              "its report.json. Slack is the worst over every path group of the mode and",
              "corner.", ""]
    lines += signoff_level(LEVELS["lane"], args.lane_signoff, [args.lane_def, args.lane_gds])
    lines += signoff_level(LEVELS["top"], args.top_signoff, [args.top_def, args.top_gds])
    return lines


# ============================================================================
# Manifest
# ============================================================================
def manifest(args, run, made):
    rows = []
    for root, folders, files in os.walk(args.folder):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            if os.path.abspath(path) == os.path.abspath(args.out):
                continue
            rows.append((os.path.relpath(path, args.folder), os.path.getsize(path), digest(path)))
    if not rows:
        raise Fault(f"manifest: {args.folder} holds no file")
    with open(args.out, "w") as out:
        out.write("file\tbytes\tsha256\trun\tcommit\n")
        for path, size, sha in rows:
            out.write(f"{path}\t{size}\t{sha}\t{run}\t{made}\n")
    print(f"handoff: {len(rows)} files in {args.out}, commit {made}")


# ============================================================================
# Spare-cell list
# ============================================================================
# Every spare cell of a level with its group and its place, for metal-only
# fixes after release. The place is the DEF's: the lower left corner of the
# placed cell in um and its orientation.
def spare_list(args, run, made):
    level = spares.Level(args.def_path, args.lef)
    if not level.spares:
        raise Fault(f"spare list: {args.def_path} holds no spare cells")
    rows = [(cell["name"], cell["master"], cell["group"], cell["kind"], f"{cell['x']:.3f}", f"{cell['y']:.3f}",
             cell["orientation"]) for cell in sorted(level.spares.values(), key=lambda cell: cell["name"])]
    header = [f"# Spare cells of {args.level}, generated by flow/handoff.py from {os.path.basename(args.def_path)}",
              f"# of run {run}, commit {made}. Do not edit: rerun the generator.",
              "# x_um and y_um are the lower left corner of the placed cell. The tie nets of a group are",
              "# spare_gNN_one and spare_gNN_zero, and the outputs of its spare cells are open.",
              "\t".join(("instance", "cell", "group", "kind", "x_um", "y_um", "orientation"))]
    with open(args.out, "w") as out:
        out.write("\n".join(header + ["\t".join(row) for row in rows]) + "\n")
    print(f"handoff: wrote {args.out}, {len(rows)} spare cells in {len(level.groups)} groups")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run")
    commands = parser.add_subparsers(dest="command", required=True)

    reports = commands.add_parser("reports")
    reports.add_argument("--out", required=True, help="folder of the reports")
    reports.add_argument("--lane-summary", required=True)
    reports.add_argument("--top-summary", required=True)
    reports.add_argument("--flat-results", nargs="+", required=True, help="flat timing tables, SS func first")
    reports.add_argument("--crossing-limit", type=float, default=200.0)
    reports.add_argument("--lane-signoff", required=True)
    reports.add_argument("--top-signoff", required=True)
    reports.add_argument("--lane-def", required=True)
    reports.add_argument("--lane-gds", required=True)
    reports.add_argument("--top-def", required=True)
    reports.add_argument("--top-gds", required=True)
    reports.add_argument("--lef", action="append", default=[], help="cell LEF, for the spare cells' area")

    spare_cells = commands.add_parser("spares")
    spare_cells.add_argument("--level", required=True)
    spare_cells.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    spare_cells.add_argument("--lef", action="append", default=[], help="cell LEF")
    spare_cells.add_argument("--out", required=True)

    listing = commands.add_parser("manifest")
    listing.add_argument("--folder", required=True)
    listing.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        made = commit()
        if args.command == "manifest":
            manifest(args, args.run, made)
            return
        if args.command == "spares":
            spare_list(args, args.run, made)
            return
        os.makedirs(args.out, exist_ok=True)
        for name, write in (("hold_share.rst", hold_share), ("hold_table.rst", hold_table),
                            ("signoff_excerpts.rst", signoff_excerpts)):
            text = "\n".join(write(args, args.run, made)).rstrip() + "\n"
            with open(os.path.join(args.out, name), "w") as out:
                out.write(text)
            print(f"handoff: wrote {os.path.join(args.out, name)}")
    except (Fault, spares.Unreadable, OSError, ValueError) as error:
        sys.exit(f"handoff: FAIL {error}")


if __name__ == "__main__":
    main()

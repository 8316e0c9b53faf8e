#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_table.py : before-and-after table of an ECO from two sign-off reports
# ----------------------------------------------------------------------------
# Reads the report.json of the released level's run and of its ECO's run
# and prints a reStructuredText table of the figures that an ECO moves.
# A figure missing from either report is printed as such, never as zero.
import argparse
import json
import sys

ROWS = [
    ("cells_added", "cells added", 1),
    ("cells_removed", "cells removed", 1),
    ("cells_resized", "cells resized", 1),
    ("cells_moved", "cells moved", 1),
    ("nets_rerouted", "nets rerouted", 1),
    ("placed_cells", "placed cells", 1),
    ("cell_area_um2", "cell area (um2)", 1),
    ("setup_slack_func_SS_ns", "setup, func, SS (ps)", 1000),
    ("setup_slack_func_TT_ns", "setup, func, TT (ps)", 1000),
    ("setup_slack_func_FF_ns", "setup, func, FF (ps)", 1000),
    ("setup_slack_shift_SS_ns", "setup, shift, SS (ps)", 1000),
    ("hold_slack_func_SS_ns", "hold, func, SS (ps)", 1000),
    ("hold_slack_func_TT_ns", "hold, func, TT (ps)", 1000),
    ("hold_slack_func_FF_ns", "hold, func, FF (ps)", 1000),
    ("hold_slack_shift_SS_ns", "hold, shift, SS (ps)", 1000),
    ("hold_slack_shift_TT_ns", "hold, shift, TT (ps)", 1000),
    ("hold_slack_shift_FF_ns", "hold, shift, FF (ps)", 1000),
    ("clock_skew_ns", "clock skew (ps)", 1000),
    ("clock_latency_ns", "clock insertion (ps)", 1000),
    ("ir_drop_pct", "static IR drop, worst net (%)", 1),
    ("power_mw", "power at TT (mW)", 1),
    ("mutants_percent", "mutants caught, all (%)", 1),
    ("control_mutants_percent", "mutants caught, control (%)", 1),
]


def value(figures, key, scale):
    if key not in figures or figures[key] is None:
        return "not measured"
    number = figures[key] * scale
    if scale == 1000:
        return f"{number:+.1f}" if "slack" in key else f"{number:.1f}"
    if isinstance(figures[key], int) or float(number).is_integer():
        return f"{int(number):,}"
    return f"{number:.3f}" if number < 10 else f"{number:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "RELEASED", "ECO"), required=True,
                        help="a level's name and the report.json of its released and ECO runs")
    args = parser.parse_args()

    columns = []
    for name, released, eco in args.level:
        try:
            before = json.load(open(released))
            after = json.load(open(eco))
        except (OSError, ValueError) as error:
            sys.exit(f"eco_table: {error}")
        for report, path in ((before, released), (after, eco)):
            if report.get("verdict") is None:
                sys.exit(f"eco_table: no verdict in {path}")
        columns.append((name, before["figures"], after["figures"], before["verdict"], after["verdict"]))

    header = ["Figure"] + [f"{name} {when}" for name, *_ in columns for when in ("1.0", "1.1")]
    rows = [header]
    for key, label, scale in ROWS:
        row = [label]
        for _, before, after, _, _ in columns:
            row += ["-" if key.startswith(("cells_", "nets_")) else value(before, key, scale),
                    value(after, key, scale)]
        rows.append(row)
    rows.append(["verdict"] + [verdict.split()[0] if verdict else "none"
                               for _, _, _, b, a in columns for verdict in (b, a)])
    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()

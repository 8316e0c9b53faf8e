#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_plan.py : misses of the top's clock plan in its level reports
# ----------------------------------------------------------------------------
import argparse
import re
import sys


def read_report(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        sys.exit(f"clock_plan: cannot read {path}: {error}")
    misses = [line[len("miss: "):] for line in lines if line.startswith("miss: ")]
    counts = [int(found.group(1)) for line in lines if (found := re.fullmatch(r"misses (\d+)", line))]
    if len(counts) != 1:
        sys.exit(f"clock_plan: {path} has no single count of misses")
    if counts[0] != len(misses):
        sys.exit(f"clock_plan: {path} counts {counts[0]} misses but lists {len(misses)}")
    if not any(line.startswith(("slow ", "fast ")) for line in lines):
        sys.exit(f"clock_plan: {path} has no arrival at SS or FF")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="level reports of the routed top, func and shift")
    args = parser.parse_args()

    failed = 0
    for path in args.reports:
        misses = read_report(path)
        for miss in misses:
            print(f"clock_plan: FAIL {path}: {miss}")
        if not misses:
            print(f"clock_plan: pass {path}")
        failed += len(misses)
    if failed:
        sys.exit(f"clock_plan: {failed} misses of the clock plan")
    print("clock_plan: every rule of the clock plan is met")


if __name__ == "__main__":
    main()

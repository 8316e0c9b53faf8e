#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence.py : eqcheck of a placed netlist against the RTL
# ----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys

SYNTH_EXE = "gatesyn"
EQUIV_EXE = "eqcheck"


def strip_netlist(source, target, drop_ports, drop_cells):
    """Copy a netlist without the named output ports and physical-only cells."""
    text = open(source).read()
    for port in drop_ports:
        text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{port}\s*;",
                              lambda match: f"wire {match.group(1) or ''}{port};", text)
        if count != 1:
            sys.exit(f"equivalence: output {port} is declared {count} times in {source}")
        text = re.sub(rf"(module\s+\S+\s*\([^;]*?)\b{port}\b\s*,?", r"\1", text, count=1, flags=re.S)
        text = re.sub(r",\s*\)\s*;", ");", text, count=1)
    kept = []
    skipping = False
    for line in text.splitlines(keepends=True):
        if not skipping and re.match(rf"\s*({'|'.join(drop_cells)})\S*\s", line):
            skipping = not line.rstrip().endswith(";")
            continue
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        kept.append(line)
    open(target, "w").write("".join(kept))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    rtl = args.rtl
    reference = [SYNTH_EXE, "ref", "--top", args.top, "-o", f"{inputs}/ref.v",
                 "--findings", f"{inputs}/ref.found"]
    for lib in args.lib:
        reference += ["--lib", lib]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + rtl, check=True)

    strip_netlist(args.netlist, f"{inputs}/net.v", args.remove_port, args.ignore_cell)
    shutil.copytree(os.path.realpath(args.stages), f"{inputs}/stages")

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{{constants}}}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: {args.threads}
budget_wall_s: {args.wall}
"""
    open(f"{work}/job.yaml", "w").write(job)
    result = subprocess.run([EQUIV_EXE, "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "not run")
    print(f"equivalence: {args.top}: {verdict} (exit {result.returncode})")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_equiv.py : eqcheck of a rewritten netlist against an older RTL
# ----------------------------------------------------------------------------
import argparse
import json
import os
import shutil
import subprocess
import sys

SYNTH_EXE = "gatesyn"
EQUIV_EXE = "eqcheck"
VERDICTS = {0: "equivalent", 1: "not equivalent", 2: "no answer"}


def job_text(args, libs, claim, netlist="in/net.v"):
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    return f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['{netlist}', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
{claim}
golden_x: free
coarse_cells: true
fine_cells: both
clock: [{clocks}]
control_rule: off
constants: {{{constants}}}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: {args.threads}
budget_wall_s: {args.wall}
"""


def run_job(work, name, text):
    """One eqcheck run in a folder of its own, with its inputs one folder below."""
    folder = os.path.join(work, name)
    shutil.copytree(os.path.join(work, "in"), os.path.join(folder, "in"))
    open(os.path.join(folder, "job.yaml"), "w").write(text)
    result = subprocess.run([EQUIV_EXE, "--config", "job.yaml"], cwd=folder,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(folder, "eqcheck.out"), "w").write(result.stdout)
    report = {}
    if os.path.exists(os.path.join(folder, "report.json")):
        report = json.load(open(os.path.join(folder, "report.json")))
    return result.returncode, report, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden-rtl", nargs="+", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--gated-candidate", help="the same netlist with its clock gates left as cells")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder.
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))

    reference = [SYNTH_EXE, "ref", "--top", args.top, "-o", f"{work}/in/ref.v", "--findings", f"{work}/in/ref.found"]
    for lib in args.lib:
        reference += ["--lib", lib]
    for box in args.blackbox:
        reference += ["--blackbox", box]
    result = subprocess.run(reference + args.golden_rtl, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(f"{work}/ref.log", "w").write(result.stdout)
    if result.returncode != 0 or not os.path.exists(f"{work}/in/ref.v"):
        sys.exit(f"power_equiv: {args.top}: no reference of the older RTL, see {work}/ref.log")
    shutil.copy(args.candidate, f"{work}/in/net.v")

    # With the registers free first, which finds a difference soonest, then
    # register by register for the stricter claim. Either pass proves the
    # level; the summary names the claim that held.
    libs = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    code, report, output = run_job(work, "free", job_text(args, libs, "mode: replace"))
    claim = "free"
    wall = report.get("resources", {}).get("wall_s", 0)
    if code in (0, 2):
        paired_code, paired_report, paired_output = run_job(work, "paired", job_text(args, libs, "registers: paired"))
        wall += paired_report.get("resources", {}).get("wall_s", 0)
        if paired_code == 0:
            code, report, output, claim = paired_code, paired_report, paired_output, "paired"

    # The netlist with its gates left as cells, each gate taken by the
    # checker as the enable of its flip-flops, as a second opinion that must
    # agree.
    gated = "not run"
    if code == 0 and args.gated_candidate:
        shutil.copy(args.gated_candidate, f"{work}/in/gated.v")
        gated_code, gated_report, gated_output = run_job(
            work, "gates_as_enables", job_text(args, libs, "registers: paired\nclock_gates: as_enables", "in/gated.v"))
        wall += gated_report.get("resources", {}).get("wall_s", 0)
        gated = VERDICTS.get(gated_code, f"not run (exit {gated_code})")
        if gated_code != 0:
            code, report, output = gated_code, gated_report, gated_output

    verdict = VERDICTS.get(code, f"not run (exit {code})")
    counted = report.get("counted", {})
    points = report.get("designs", [{}, {}])[-1].get("compare_points", {})
    differences = report.get("comparison", {}).get("differences", [])
    stores = counted.get("stores", ["-", "-"])
    summary = {
        "level": args.top, "verdict": verdict, "exit": code, "registers": claim, "gates_as_enables": gated,
        "golden_register_bits": stores[0], "candidate_register_bits": stores[1],
        "outputs": counted.get("outputs_compared", "-"), "box_pins": counted.get("box_pins_compared", "-"),
        "compare_points": points.get("collected", "-"), "open": points.get("open", "-"),
        "broken": points.get("broken", "-"), "differences": len(differences),
        "wall_s": round(wall, 1),
        "claim": report.get("claim", ""), "why": report.get("why", ""),
    }
    json.dump({"summary": summary, "differences": differences}, open(args.summary, "w"), indent=1)

    print(f"equivalence: {args.top}: {verdict} (exit {code}), registers {claim}, "
          f"{stores[1]} register bits against {stores[0]}, {summary['outputs']} outputs, "
          f"{summary['box_pins']} box pins, {summary['open']} points open; gates as enables: {gated}; "
          f"{summary['wall_s']} s")
    if code != 0:
        print("\n".join(line for line in output.splitlines() if "Verdict" in line or "difference" in line.lower())[-2000:])
        for difference in differences[:8]:
            print(f"  difference: {json.dumps(difference)[:300]}")
    sys.exit(code)


if __name__ == "__main__":
    main()

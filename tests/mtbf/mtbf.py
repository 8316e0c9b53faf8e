#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mtbf.py : synchronizer mean time between failures at SS
# ----------------------------------------------------------------------------
import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flop_spice  # noqa: E402
import netlist_trace  # noqa: E402

PS = 1e-12
YEAR = 365.25 * 24 * 3600
HOUR = 3600

# Clock periods
PERIODS_PS = {"clk_core": 941.0, "clk_cfg": 1882.0, "clk_rx": 2469.0, "clk_tx": 2469.0}
WORD_RATE = 1 / (2469.0 * PS)
CORE_RATE = 1 / (941.0 * PS)

# The chip's synchronizer failures together take at most 1 FIT.
CHIP_FAILURES_PER_HOUR = 1e-9

# First stages that the flow makes SLVT under SYNC_SLVT (flow/sync_flops.tcl).
# The release pairs of the reset synchronizers have no scan twin.
FIRST_STAGE = re.compile(r"stage1_q|hold1_q")

# ============================================================================
# Data rates
# ============================================================================
# A row holds a synchronizer's group path, the highest rate of change of its
# D (all bits together) that the design allows, and the reason. A group that
# matches no row fails the run, so that a new synchronizer gets a reason.
RESET_RATE = 1e6
RATES = [
    (r"\.u_write_sync$|\.u_read_sync$", WORD_RATE,
     "Gray pointer at full throughput: one bit changes per word, one word per 2.469 ns"),
    (r"\.u_rx_status_sync$", WORD_RATE,
     "drop toggle changes once per dropped word, at most once a word time, and lock only on a lock or loss"),
    (r"\.u_request_sync$|\.u_ready_sync$|u_release_sync$|u_aligned_sync$", RESET_RATE,
     "changes twice per FIFO restart, which follows a reset or a return to the deskew search, bound 1 MHz"),
    (r"u_fill_credit_sync$", WORD_RATE,
     "fill credit count in Gray code, one change per clk_tx cycle"),
    (r"^u_read_sync$", WORD_RATE,
     "count of words the TX FIFO readers took, in Gray code, at most one change per clk_tx cycle"),
    (r"u_sent_sync$", CORE_RATE,
     "count of groups sent to the lanes in Gray code, at most one change per core cycle"),
    (r"u_axi_regs\.u_tx_sync$", WORD_RATE,
     "TX started and underflow level, bound one change per clk_tx cycle"),
    (r"u_line_sync$", 2e6,
     "AUX line at 1 Mb/s Manchester, at most two changes per bit"),
    (r"u_\w*reset\.hold$", RESET_RATE,
     "assertion of the reset port, bound 1 MHz"),
    (r"u_\w*reset\.release$", RESET_RATE,
     "release of the reset port, bound 1 MHz"),
]


def data_rate(group):
    for pattern, rate, reason in RATES:
        if re.search(pattern, group):
            return rate, reason
    raise SystemExit(f"mtbf: no data rate for synchronizer {group}")


def clock_name(root):
    if root.startswith("u_clock_reset.divider_q"):
        return "clk_cfg"
    return root


def period_of(clock):
    base = re.sub(r"\d+$", "", clock)
    if base not in PERIODS_PS:
        raise SystemExit(f"mtbf: no specified period for clock {clock}")
    return PERIODS_PS[base]


# ============================================================================
# Timing
# ============================================================================

STA_SCRIPT = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
read_sdc {sdc}
{parasitics}
puts "MTBF_SWAPPED {swaps} [llength [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]"
proc path_figures {{tag from to}} {{
  set ends [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max]
  if {{[llength $ends] == 0}} {{
    puts "MTBF_PATH $tag none"
    return
  }}
  set end [lindex $ends 0]
  puts "MTBF_PATH $tag [get_property [$end target_clk] name] [$end data_arrival_time] [$end data_required_time] [$end margin] [$end slack]"
}}
{paths}
puts "MTBF_DONE"
"""


# Where the routed netlist is read with its parasitics, the clocks are
# those of the tree, and the drivers that the extraction left out are listed.
PARASITICS = """\
set_propagated_clock [all_clocks]
read_spef {spef}
puts "MTBF_ANNOTATION"
report_parasitic_annotation -report_unannotated
puts "MTBF_ANNOTATION_END"
"""


def scan_twin(cell, slvt=False):
    """The cell that the flow's scan swap puts in place of a plain flop, with
    the SLVT twin for a synchronizer's first stage under SYNC_SLVT."""
    match = re.match(r"^DFFHQN(x\d+_ASAP7_75t_)(\w+)$", cell)
    if not match:
        return cell
    return f"SDFH{match.group(1)}{'SL' if slvt else match.group(2)}"


def swap_synthesized(level, syncs, text, slvt):
    """The synthesized netlist with the scan twins of both stages, as the
    flow's scan swap makes them after the floorplan."""
    swapped = 0
    for sync in syncs:
        for stage, cell_key in (("first", "cell"), ("second", "second_cell")):
            cell = sync[cell_key]
            twin = scan_twin(cell, slvt and stage == "first" and FIRST_STAGE.search(sync["first"]))
            if twin == cell:
                continue
            escaped = "\\" + sync[stage]
            pattern = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+)" + re.escape(escaped) + r"(\s*\()", re.M)
            text, hits = pattern.subn(lambda match: f"{match.group(1)}{twin}{match.group(2)}{escaped}"
                                      f"{match.group(3)} .SE(scan_en),", text)
            if hits != 1:
                raise SystemExit(f"mtbf: {sync[stage]} not found once in {level['netlist']}")
            sync[cell_key] = twin
            swapped += 1
    return text, swapped


def run_timing(level, syncs, libs, out):
    """Setup figures of stage 1 to stage 2 and of stage 2 to each gate enable,
    on the routed netlist with its parasitics and tree, or on the synthesized
    one with ideal clocks."""
    swapped = level.get("swapped")
    paths = []
    for index, sync in enumerate(syncs):
        paths.append(f"path_figures {index}:stage {{{sync['first']}/CLK}} {{{sync['second']}/D}}")
        for gate in sync["gates"]:
            paths.append(f"path_figures {index}:{gate} {{{sync['second']}/CLK}} {{{gate}/ENA}}")
    if level["spef"]:
        netlist = os.path.abspath(level["netlist"])
        parasitics = PARASITICS.format(spef=os.path.abspath(level["spef"]))
    else:
        netlist = os.path.join(out, f"{level['top']}_scan.v")
        with open(netlist, "w") as handle:
            handle.write(level["swapped_text"])
        parasitics = ""
    script = os.path.join(out, f"timing_{level['top']}.tcl")
    with open(script, "w") as handle:
        handle.write(STA_SCRIPT.format(libs=" ".join(libs + level["macro_libs"]), netlist=netlist,
                                       top=level["top"], sdc=os.path.abspath(level["sdc"]),
                                       swaps="routed" if swapped is None else swapped,
                                       parasitics=parasitics, paths="\n".join(paths)))
    result = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=1800)
    log = os.path.join(out, f"timing_{level['top']}.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or "MTBF_DONE" not in result.stdout or re.search(r"^Error", result.stdout, re.M):
        raise SystemExit(f"mtbf: timing of {level['top']} failed, see {log}")

    swap_line = re.search(r"^MTBF_SWAPPED (\w+) (\d+)$", result.stdout, re.M)
    if not swap_line or (swapped is not None and swap_line.group(1) != swap_line.group(2)):
        raise SystemExit(f"mtbf: the scan twins of {level['top']} were not all read, see {log}")

    # Every net from a first stage to its second, hold buffers included,
    # must carry extracted parasitics.
    if level["spef"]:
        annotation = re.search(r"^MTBF_ANNOTATION\n(.*?)^MTBF_ANNOTATION_END$", result.stdout, re.M | re.S)
        counts = re.findall(r"^Found (\d+) (?:partially )?unannotated drivers\.$",
                            annotation.group(1) if annotation else "", re.M)
        if len(counts) != 2:
            raise SystemExit(f"mtbf: no parasitic annotation report for {level['top']}, see {log}")
        unannotated = {line.strip() for line in annotation.group(1).splitlines()
                       if line.startswith(" ") and line.strip()}
        if len(unannotated) != sum(int(count) for count in counts):
            raise SystemExit(f"mtbf: parasitic annotation report of {level['top']} not read, see {log}")
        for sync in syncs:
            missing = sorted(unannotated & set(sync["path_drivers"]))
            if missing:
                raise SystemExit(f"mtbf: {sync['first']} to its second stage without parasitics at "
                                 + ", ".join(missing))
        level["unannotated"] = len(unannotated)

    figures = {}
    for line in result.stdout.splitlines():
        if not line.startswith("MTBF_PATH"):
            continue
        words = line.split()
        if words[2] == "none":
            raise SystemExit(f"mtbf: no timed path for {words[1]} in {level['top']}, see {log}")
        index, endpoint = words[1].split(":", 1)
        clock, arrival, required, setup, slack = words[2], *(float(word) / PS for word in words[3:])
        figures.setdefault(int(index), {})[endpoint] = {
            "clock": clock, "arrival": arrival, "required": required, "setup": setup, "slack": slack}
    for index, sync in enumerate(syncs):
        expected = 1 + len(sync["gates"])
        if len(figures.get(index, {})) != expected:
            raise SystemExit(f"mtbf: {len(figures.get(index, {}))} of {expected} paths of {sync['first']} timed")
        sync["timing"] = figures[index]
    return syncs


# ============================================================================
# Flop constants
# ============================================================================

def characterize_cells(cells, args, log):
    results = {}
    for cell in cells:
        vt = cell.rsplit("_", 1)[1]
        vt_tag = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]
        liberty = glob.glob(os.path.join(args.kit_lib, f"asap7sc7p5t_SEQ_{vt_tag}_SS_nldm_*.lib"))
        if len(liberty) != 1:
            raise SystemExit(f"mtbf: no single SS sequential liberty for {cell}")
        pins = ["clk", "se", "d", "si", "qn"] if cell.startswith("SDFH") else ["clk", "d", "qn"]
        # Load of the next stage's D pin and 0.5 fF of wire
        load = flop_spice.pin_capacitance(liberty[0], cell, "D") + 0.5e-15
        bench = flop_spice.FlopBench(cell, os.path.join(args.out, "spice", cell), args.supply, args.temperature,
                                     args.model, load, pins=pins, threads=args.threads,
                                     remove_flop=args.planted == "no-flop")
        log(f"characterizing {cell} at {args.supply} V, {args.temperature} C, load {load * 1e15:.3f} fF")
        try:
            results[cell] = [flop_spice.characterize(bench, rising, log) for rising in (True, False)]
        except flop_spice.SimulationError as error:
            raise SystemExit(f"mtbf: {error}")
    return results


# ============================================================================
# MTBF
# ============================================================================

def mtbf_seconds(settle_ps, fits, f_clock, f_data):
    """The lower of the two data directions' figures, and its fit."""
    worst = (math.inf, None)
    for fit in fits:
        rate = fit["t0_ps"] * PS * f_clock * f_data * math.exp(-settle_ps / fit["tau_ps"])
        worst = min(worst, (1 / rate, fit), key=lambda pair: pair[0])
    return worst


def group_rows(syncs, level_name, fits_of):
    groups = {}
    for sync in syncs:
        group = netlist_trace.group_name(sync["first"])
        groups.setdefault(group, []).append(sync)
    rows = []
    for group, members in sorted(groups.items()):
        first = members[0]
        capture = {member["timing"]["stage"]["clock"] for member in members}
        if len(capture) != 1:
            raise SystemExit(f"mtbf: {group} captured by several clocks {capture}")
        capture = capture.pop()
        sources = sorted({source for member in members for source in member["source_clocks"]})
        gates = sorted({gate for member in members for gate in member["gates"]})
        f_data, reason = data_rate(group)
        f_clock = 1 / (period_of(capture) * PS)

        # Least settling time of the bits, the stage-2 setup slack less the
        # gate's setup where the second stage reaches a gate enable
        worst = None
        for member in members:
            stage = member["timing"]["stage"]
            gate_setup = max((member["timing"][gate]["setup"] for gate in member["gates"]), default=0.0)
            settle = stage["slack"] - gate_setup
            gate_slack = min((member["timing"][gate]["slack"] for gate in member["gates"]), default=None)
            between = [f"{instance} ({cell})" for instance, cell in sorted(member["path_cells"].items())
                       if instance != member["first"]]
            figures = {"settle": settle, "stage_slack": stage["slack"], "arrival": stage["arrival"],
                       "setup": stage["setup"], "gate_setup": gate_setup, "gate_slack": gate_slack,
                       "worst_bit": member["first"], "between": between}
            if worst is None or settle < worst["settle"]:
                worst = figures
        cell = first["cell"]
        if len({member["cell"] for member in members}) != 1:
            raise SystemExit(f"mtbf: the bits of {group} are of several cells")
        fits = fits_of.get(cell) if FIRST_STAGE.search(first["first"]) else None
        row = {
            "level": level_name,
            "group": group,
            "bits": len(members),
            "cell": cell,
            "first_cell": first["cell"],
            "source": ", ".join(sources),
            "capture": capture,
            "gates": gates,
            "f_clock": f_clock,
            "f_data": f_data,
            "rate_reason": reason,
            **worst,
        }
        if fits:
            row["mtbf_s"], fit = mtbf_seconds(worst["settle"], fits, f_clock, f_data)
            row["tau_ps"], row["t0_ps"], row["fit_data"] = fit["tau_ps"], fit["t0_ps"], fit["data"]
        rows.append(row)
    return rows


def source_clocks(netlist, sync):
    clocks = set()
    for kind, name in sync["sources"]:
        if kind == "port":
            if name not in ("test_mode", "scan_en"):
                clocks.add(f"port {name}")
            continue
        roots = netlist_trace.clock_roots(netlist, name)
        clocks.update(clock_name(root) for root in roots)
    return clocks


# ============================================================================
# Report
# ============================================================================

def years(seconds):
    return seconds / YEAR


def write_report(rows, fits_of, target_s, count, args):
    lines = []
    lines.append(f"Supply {args.supply} V, {args.temperature} C, model {os.path.basename(args.model)}.")
    lines.append("")
    for cell, fits in fits_of.items():
        for fit in fits:
            lines.append(f"{cell:<26} D {fit['data']:<8} clock to QN {fit['nominal_ps']:7.2f} ps  "
                         f"tau {fit['tau_ps']:7.3f} ps  T0 {fit['t0_ps']:9.4g} ps  "
                         f"rms {fit['residual_ps']:.3f} ps  r {fit['r']:.6f}  {fit['points']} points")
    lines.append("")
    copies = {"lane": 4, "top": 1}
    chip_rate = sum(copies[row["level"]] / row["mtbf_s"] for row in rows if row.get("mtbf_s"))
    lines.append(f"Synchronizers in the chip (lanes counted four times): {count}")
    lines.append(f"Chip MTBF of the synchronizers computed: {years(1 / chip_rate):.3g} years")
    lines.append(f"Target per synchronizer: {years(target_s):.3g} years ({target_s / HOUR:.3g} h)")
    lines.append(f"First stages: {args.first_cell}")
    lines.append("")
    header = (f"{'level':<6} {'synchronizer':<44} {'bits':>4} {'source':<18} {'capture':<9} "
              f"{'f_clk MHz':>9} {'f_data MHz':>10} {'t_r ps':>7} {'tau ps':>7} {'T0 ps':>7} "
              f"{'MTBF years':>11} {'gates':>5}  verdict")
    lines.append(header)
    lines.append("-" * len(header))
    for row in rows:
        mtbf = row.get("mtbf_s")
        verdict = "not computed" if mtbf is None else ("met" if mtbf >= target_s else "BELOW TARGET")
        lines.append(f"{row['level']:<6} {row['group']:<44} {row['bits']:>4} {row['source'][:18]:<18} "
                     f"{row['capture']:<9} {row['f_clock'] / 1e6:9.1f} {row['f_data'] / 1e6:10.1f} "
                     f"{row['settle']:7.1f} {row.get('tau_ps', math.nan):7.2f} {row.get('t0_ps', math.nan):7.2f} "
                     f"{years(mtbf) if mtbf else math.nan:11.3g} {len(row['gates']):>5}  {verdict}")
    lines.append("")
    for row in rows:
        lines.append(f"{row['level']} {row['group']}: {row['cell']}, least bit {row['worst_bit']}, "
                     f"stage-2 arrival {row['arrival']:.1f} ps, setup {row['setup']:.1f} ps, "
                     f"slack {row['stage_slack']:.1f} ps, between the stages: "
                     + (", ".join(row["between"]) or "nothing"))
    lines.append("")
    for row in rows:
        if row["gates"]:
            lines.append(f"{row['group']}: stage-2 slack {row['stage_slack']:.1f} ps, gate setup "
                         f"{row['gate_setup']:.1f} ps, enable slack {row['gate_slack']:.1f} ps, gates "
                         + ", ".join(row["gates"]))
    return "\n".join(lines) + "\n"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--lane-sdc", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--lane-spef", help="parasitics of the routed lane")
    parser.add_argument("--top-spef", help="parasitics of the routed top")
    parser.add_argument("--first-cell", required=True,
                        help="the cell that every first stage must be, and whose constants are used")
    parser.add_argument("--sync-slvt", action="store_true",
                        help="on a synthesized netlist, swap the first stages to SLVT as the flow does")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--kit-lib", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--temperature", type=float, default=100.0)
    parser.add_argument("--compare", action="append", default=[],
                        help="further flop cells to characterize for comparison")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--planted", choices=["no-flop"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    log_path = os.path.join(args.out, "mtbf.log")
    log_file = open(log_path, "w")

    def log(message):
        print(message, flush=True)
        log_file.write(message + "\n")
        log_file.flush()

    libs = sorted(glob.glob(os.path.join(args.kit_lib, "asap7sc7p5t_*_*VT_SS_nldm_2*.lib*")))
    libs = [lib for lib in libs if "_SRAM_" not in lib]
    if not libs:
        raise SystemExit(f"mtbf: no SS liberty in {args.kit_lib}")
    cells = netlist_trace.read_liberty_cells(libs, args.macro_lib)

    # Synchronizers and the gates they reach
    levels = [
        {"name": "lane", "top": "lttpr_lane", "netlist": args.lane_netlist, "sdc": args.lane_sdc,
         "spef": args.lane_spef, "macro_libs": [], "copies": 4},
        {"name": "top", "top": "lttpr", "netlist": args.top_netlist, "sdc": args.top_sdc,
         "spef": args.top_spef, "macro_libs": args.macro_lib, "copies": 1},
    ]
    for level in levels:
        for path in (level["netlist"], level["sdc"], level["spef"], *level["macro_libs"]):
            if path is not None and not os.path.isfile(path):
                raise SystemExit(f"mtbf: {path} of the {level['name']} does not exist")
        log(f"{level['name']}: {level['netlist']}, "
            + (f"parasitics {level['spef']}" if level["spef"] else "synthesized, ideal clocks"))
    rows = []
    found = {}
    try:
        for level in levels:
            netlist = netlist_trace.Netlist(level["netlist"], cells)
            syncs = netlist_trace.synchronizers(netlist)
            for sync in syncs:
                sync["source_clocks"] = source_clocks(netlist, sync)
            if not level["spef"]:
                with open(level["netlist"]) as handle:
                    level["swapped_text"], level["swapped"] = swap_synthesized(level, syncs, handle.read(),
                                                                               args.sync_slvt)
            log(f"{level['name']}: {len(syncs)} synchronizer bits")
            found[level["name"]] = syncs
    except netlist_trace.TraceError as error:
        raise SystemExit(f"mtbf: {error}")

    # Every first stage must be the cell whose constants are used.
    strangers = [(level["name"], sync["first"], sync["cell"]) for level in levels for sync in found[level["name"]]
                 if FIRST_STAGE.search(sync["first"]) and sync["cell"] != args.first_cell]
    for name, first, cell in strangers:
        log(f"first stage not {args.first_cell}: {name} {first} is {cell}")
    if strangers:
        raise SystemExit(f"mtbf: {len(strangers)} first stages are not {args.first_cell}")
    log(f"first stages: all {sum(1 for syncs in found.values() for sync in syncs if FIRST_STAGE.search(sync['first']))}"
        f" are {args.first_cell}")

    fits_of = characterize_cells([args.first_cell] + [cell for cell in args.compare if cell != args.first_cell],
                                 args, log)

    for level in levels:
        run_timing(level, found[level["name"]], libs, args.out)

    for level in levels:
        rows.extend(group_rows(found[level["name"]], level["name"], fits_of))

    count = sum(level["copies"] for level in levels for row in rows if row["level"] == level["name"])
    target_s = count / CHIP_FAILURES_PER_HOUR * HOUR
    report = write_report(rows, fits_of, target_s, count, args)
    with open(os.path.join(args.out, "mtbf.txt"), "w") as handle:
        handle.write(report)
    with open(os.path.join(args.out, "mtbf.json"), "w") as handle:
        json.dump({"rows": rows, "fits": fits_of, "target_s": target_s, "count": count,
                   "supply": args.supply, "temperature": args.temperature}, handle, indent=1, default=str)
    log(report)

    # Comparison cells under the same settling times
    for cell in args.compare:
        for row in rows:
            if "mtbf_s" in row:
                mtbf, _ = mtbf_seconds(row["settle"], fits_of[cell], row["f_clock"], row["f_data"])
                log(f"with {cell}: {row['level']} {row['group']}: {years(mtbf):.3g} years")

    below = [row for row in rows if row.get("mtbf_s") is not None and row["mtbf_s"] < target_s]
    missing = [row for row in rows if row.get("mtbf_s") is None]
    for row in missing:
        log(f"not computed: {row['level']} {row['group']} ({row['first_cell']}, reset recovery not characterized)"
            + (f", reaches {len(row['gates'])} gate enables" if row["gates"] else ""))
    for row in below:
        log(f"below target: {row['level']} {row['group']}, {years(row['mtbf_s']):.3g} years")
    log(f"mtbf: {len(rows)} synchronizers, {len(below)} below target, {len(missing)} not computed")
    return 1 if below or any(row["gates"] for row in missing) else 0


if __name__ == "__main__":
    sys.exit(main())

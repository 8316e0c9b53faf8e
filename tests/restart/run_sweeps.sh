#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_sweeps.sh : returns of deskew to its search swept across TX start
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD:-build}")/restart_sweep
jobs=${SWEEP_JOBS:-4}

# Three sets of points: release 1.2's sweeps, TPS3 held across the restart
# (pattern) and a deskew error before TX start (deskew-error). Each set also
# runs on a planted copy of the RTL, on which it must fail: the sweeps on the
# second form of the TX FIFO restart, which takes the fill flags from the
# restart's next edge on, the pattern set with the first group of an
# alignment opening a new word under a TX pattern too, and the deskew-error
# set with the restart taken out. From release 1.4 on a TX pattern runs on
# across the restart whether or not the FIFOs restart, since their old
# words are pattern words too, so the pattern set plants the pairing fault.
set_name=sweep
bench=rtl
plant=""
variant=rtl
case "${1:-}" in
  "") ;;
  --second-form) bench=planted; plant=+plant_second_form; variant=second-form ;;
  --pattern) set_name=pattern; variant=pattern ;;
  --pattern-planted) set_name=pattern; bench=planted; plant=+plant_pattern_first; variant=pattern-planted ;;
  --deskew-error) set_name=deskew-error; variant=deskew-error ;;
  --deskew-error-planted) set_name=deskew-error; bench=planted; plant=+plant_no_restart; variant=deskew-error-planted ;;
  *)
    echo "usage: run_sweeps.sh [--second-form | --pattern[-planted] | --deskew-error[-planted]]" >&2
    exit 2
    ;;
esac

bench_dir=$build/bench-$bench
work=$build/$variant
rm -rf "$work"
mkdir -p "$work/runs"
start=$SECONDS

fail() {
  echo "restart sweep: FAIL, $*"
  exit 1
}

for tool in verilator make patch python3 timeout sha256sum; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ============================================================================
# Sources: release 1.4, the patches of eco/, power/, spare/ and repair/
# ============================================================================
# SWEEP_SOURCES names a patched copy to take instead, such as a sign-off
# fault's.
mkdir -p "$work/src"
if [[ -n ${SWEEP_SOURCES:-} ]]; then
  cp -r "$SWEEP_SOURCES/rtl" "$SWEEP_SOURCES/tb" "$work/src/" || fail "no rtl or tb in $SWEEP_SOURCES"
else
  cp -r "$root/rtl" "$root/tb" "$work/src/" || fail "no rtl or tb"
  patches=$(for folder in eco power spare repair; do ls "$root/$folder"/*.patch 2> /dev/null; done)
  [[ -n $patches ]] || fail "no patches"
  for patch_file in $patches; do
    patch -s -p1 -d "$work/src" < "$patch_file" >> "$work/patch.log" 2>&1 \
      || fail "$(basename "$patch_file") does not apply, see $work/patch.log"
  done
fi
grep -q "run_restart_sweep" "$work/src/tb/lttpr_tb.sv" || fail "the bench has no restart_sweep run"
[[ -f $work/src/tb/restart_checks.sv ]] || fail "the bench has no restart_checks.sv"

# Each fault of the planted copy acts only under its plusarg
if [[ $bench == planted ]]; then
  python3 - "$work/src/rtl/tx_start_control.sv" <<'PY' || fail "no BLANK_EDGES or restart to plant"
import sys
path = sys.argv[1]
text = open(path).read()
edits = [
    ("  localparam int BLANK_EDGES = 8;\n",
     "  logic plant_no_restart;\n"
     "  int   BLANK_EDGES;\n"
     "  initial begin\n"
     "    plant_no_restart = $test$plusargs(\"plant_no_restart\");\n"
     "    BLANK_EDGES = $test$plusargs(\"plant_second_form\") ? 0 : 8;\n"
     "  end\n"),
    ("assign restart         = (aligned_q & ~aligned_sync & ~tx_start_q) | split_underflow;",
     "assign restart         = (aligned_q & ~aligned_sync & ~tx_start_q & ~plant_no_restart) | split_underflow;"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
PY
  python3 - "$work/src/rtl/lttpr_lane.sv" <<'PY' || fail "no write_first to plant"
import sys
path = sys.argv[1]
text = open(path).read()
old = "    .write_first      (first_delay_q[3] && !pattern_sent),\n"
new = "    .write_first      (first_delay_q[3] && (!pattern_sent || plant_pattern_first)),\n"
anchor = "  logic pattern_sent;\n"
if text.count(old) != 1 or text.count(anchor) != 1:
    sys.exit(1)
text = text.replace(old, new).replace(anchor, anchor + "  logic plant_pattern_first;\n"
                                      "  initial plant_pattern_first = $test$plusargs(\"plant_pattern_first\");\n")
open(path, "w").write(text)
PY
fi

# ============================================================================
# Bench, built as sign-off builds it, with the second tops beside it
# ============================================================================
# One build serves every set of its copy, while the sources, the models and
# the build's options stay the same.
models=("$root"/tests/unit/models/{AO22x2,BUFx4,ICGx2,INVx2}_ASAP7_75t_R.sv)
verilator_options=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP --cc --main --exe --prefix Vbench -o bench --x-initial unique
  --x-assign unique --output-groups 8 --output-split-cfuncs 1000)
make_options=(OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=)
key=$( (cd "$work/src" && find rtl tb -type f | sort | xargs sha256sum; \
        cd "$root" && sha256sum "${models[@]}" tests/restart/restart_probe.sv designs/lttpr_repair.json; \
        verilator --version; echo "$bench ${verilator_options[*]} ${make_options[*]}") | sha256sum | cut -d' ' -f1)

if [[ -x $bench_dir/obj/bench && -f $bench_dir/key && $(cat "$bench_dir/key") == "$key" ]]; then
  echo "restart sweep: bench of $bench_dir reused"
else
  build_start=$SECONDS
  rm -rf "$bench_dir"
  mkdir -p "$bench_dir"
  cp -r "$work/src" "$bench_dir/src"
  read -r rtl_files bench_files < <(cd "$root" && python3 - "$bench_dir/src" <<'PY'
import json, sys
design = json.load(open("designs/lttpr_repair.json"))
moved = lambda files: ",".join(f.replace("build/repair/src", sys.argv[1]) for f in files)
print(moved(design["files"]), moved(design["bench"]["files"]))
PY
  ) || fail "no file list in designs/lttpr_repair.json"

  cat > "$bench_dir/models.sv" <<SV
\`timescale 1ns/1ps
\`include "$bench_dir/src/tb/models/fakeram_32x46.sv"
SV
  cat "${models[@]}" >> "$bench_dir/models.sv"

  (cd "$root" && verilator "${verilator_options[@]}" --Mdir "$bench_dir/obj" -I"$bench_dir/src/tb" \
    -I"$bench_dir/src/rtl" "$bench_dir/models.sv" ${rtl_files//,/ } "$root/tests/restart/restart_probe.sv" \
    "$bench_dir/src/tb/restart_checks.sv" ${bench_files//,/ }) > "$bench_dir/build.log" 2>&1 \
    && make -s -C "$bench_dir/obj" -f Vbench.mk -j "$jobs" "${make_options[@]}" >> "$bench_dir/build.log" 2>&1 \
    || fail "bench build, see $bench_dir/build.log"
  echo "$key" > "$bench_dir/key"
  echo "restart sweep: bench of $bench_dir built in $((SECONDS - build_start)) s"
fi

# ============================================================================
# Points
# ============================================================================
# On the RTL the points of pattern and deskew-error must each reach the
# restart, or they test nothing of it. The planted copy has none to reach.
# Release 1.4 sets TX start sooner after tx_rst_n, and a lane reset 60 ns
# after it came after TX start at both clk_tx phases: the pattern points
# end at 48. A lane stalled at 695 ns gave its deskew error after TX start
# at both phases, so the deskew-error points end at 690.
points=()
case $set_name in
  sweep)
    for at in 698 701 704 707 710 713 716 719 722 725 728 731 734; do points+=("race $at 800"); done
    for at in 1480 1500 1520 1540 1560; do points+=("race2 $at 800"); done
    for at in 560 564 568 572 576 580 584 588; do points+=("race4 $at 800"); done
    for phase in 0 800 1600 2400; do
      for at in 694 697 700 701 703 704 706 709 712 714; do points+=("rr $at $phase"); done
    done
    ;;
  pattern)
    for phase in 800 2000; do
      for at in 0 8 16 24 32 40 48; do points+=("pattern $at $phase"); done
    done
    ;;
  deskew-error)
    for phase in 800 2000; do
      for at in 660 665 670 675 680 685 690; do points+=("deskew $at $phase"); done
    done
    ;;
esac

run_point() {
  local sweep=$1 at=$2 phase=$3
  local log=$work/runs/${sweep}_${at}_${phase}.log
  local begin=$(date +%s.%N)
  local args=(+test=restart_sweep +sweep=$sweep)
  local summary=sweep
  [[ $sweep == pattern ]] && args=(+test=restart_pattern) && summary=restart
  [[ $sweep == deskew ]] && args=(+test=restart_deskew_error) && summary=restart
  (cd "$root" && timeout 300 "$bench_dir/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 "${args[@]}" \
    +at_ns=$at +tx_phase_ps=$phase +period_ns=0.941 $plant) > "$log" 2>&1
  local status=$?
  local seconds=$(python3 -c "import time; print(f'{time.time() - $begin:.2f}')")
  local verdict=fail
  if [[ $status == 0 ]] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
     && grep -q "^$summary: " "$log" && grep -q "^FIGURE restarts" "$log"; then
    verdict=pass
  fi
  local restarts=$(sed -n 's/^FIGURE restarts //p' "$log")
  if [[ $verdict == pass && $bench == rtl && $sweep =~ ^(pattern|deskew)$ && ${restarts:-0} == 0 ]]; then
    verdict=no-restart
  fi
  local underflows=$(sed -n "s/^$summary: .*, \([0-9]*\) underflow interrupts\$/\1/p" "$log")
  echo "$sweep $at $phase $verdict ${restarts:--} ${underflows:--} $seconds"
}
export -f run_point
export work root bench bench_dir plant

sweep_start=$SECONDS
printf '%s\n' "${points[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_point "$@"' _ | sort -k1,1 -k3,3n -k2,2n \
  > "$work/points.txt"
sweep_seconds=$((SECONDS - sweep_start))
[[ $(wc -l < "$work/points.txt") == ${#points[@]} ]] || fail "$(wc -l < "$work/points.txt") of ${#points[@]} points ran"

# ============================================================================
# Summary
# ============================================================================
python3 - "$work/points.txt" "$sweep_seconds" <<'PY'
import sys
rows = [line.split() for line in open(sys.argv[1])]
print(f"{'case':7} {'runs':>5} {'failed':>7} {'restarted':>10} {'restarts':>9} {'underflows':>11} {'run s':>7}")
for case in sorted({r[0] for r in rows}, key=["race", "race2", "race4", "rr", "pattern", "deskew"].index):
    part = [r for r in rows if r[0] == case]
    count = lambda pick: sum(int(r[pick]) for r in part if r[pick] != "-")
    print(f"{case:7} {len(part):5} {sum(r[3] != 'pass' for r in part):7} "
          f"{sum(r[4] not in ('-', '0') for r in part):10} {count(4):9} {count(5):11} "
          f"{sum(float(r[6]) for r in part):7.1f}")
print(f"{len(rows)} runs in {sys.argv[2]} s on the sweep's jobs")
for r in rows:
    if r[3] != "pass":
        print(f"{r[3]}:", " ".join(r[:3]))
PY

failed=$(awk '$4 != "pass"' "$work/points.txt" | wc -l)
if [[ $failed != 0 ]]; then
  fail "$failed runs failed ($variant), see $work/runs"
fi
echo "restart sweep: PASS ($variant) in $((SECONDS - start)) s"

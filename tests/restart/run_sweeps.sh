#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_sweeps.sh : returns of deskew to its search swept across TX start
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD:-build}")/restart_sweep
jobs=${SWEEP_JOBS:-4}

# The second form of the TX FIFO restart takes the fill flags from the
# restart's next edge on, and the sweep must fail on it.
variant=rtl
case "${1:-}" in
  "") ;;
  --second-form) variant=second-form ;;
  *) echo "usage: run_sweeps.sh [--second-form]" >&2; exit 2 ;;
esac

work=$build/$variant
rm -rf "$work"
mkdir -p "$work/src" "$work/runs"
start=$SECONDS

fail() {
  echo "restart sweep: FAIL, $*"
  exit 1
}

for tool in verilator make patch python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# ============================================================================
# Sources: release 1.1's patches, then release 1.2's
# ============================================================================
cp -r "$root/rtl" "$root/tb" "$work/src/" || fail "no rtl or tb"
patches=$(ls "$root"/eco/*.patch "$root"/power/*.patch 2> /dev/null)
[[ -n $patches ]] || fail "no patches"
for patch_file in $patches; do
  patch -s -p1 -d "$work/src" < "$patch_file" >> "$work/patch.log" 2>&1 \
    || fail "$(basename "$patch_file") does not apply, see $work/patch.log"
done
grep -q "run_restart_sweep" "$work/src/tb/lttpr_tb.sv" || fail "the bench has no restart_sweep run"

if [[ $variant == second-form ]]; then
  python3 - "$work/src/rtl/tx_start_control.sv" <<'PY' || fail "no BLANK_EDGES to plant the second form"
import sys
path = sys.argv[1]
text = open(path).read()
line = "localparam int BLANK_EDGES = 8;"
if text.count(line) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(line, "localparam int BLANK_EDGES = 0;"))
PY
fi

# ============================================================================
# Bench, built as sign-off builds it, with the restart counter beside it
# ============================================================================
read -r rtl_files bench_files < <(cd "$root" && python3 - "$work/src" <<'PY'
import json, sys
design = json.load(open("designs/lttpr_eco.json"))
moved = lambda files: ",".join(f.replace("build/eco/src", sys.argv[1]) for f in files)
print(moved(design["files"]), moved(design["bench"]["files"]))
PY
) || fail "no file list in designs/lttpr_eco.json"

cat > "$work/models.sv" <<SV
\`timescale 1ns/1ps
\`include "$work/src/tb/models/fakeram_32x46.sv"
SV
for cell in AO22x2 BUFx4 ICGx2 INVx2; do
  cat "$root/tests/unit/models/${cell}_ASAP7_75t_R.sv" >> "$work/models.sv"
done

(cd "$root" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I"$work/src/tb" -I"$work/src/rtl" "$work/models.sv" ${rtl_files//,/ } \
  "$root/tests/restart/restart_probe.sv" ${bench_files//,/ }) > "$work/build.log" 2>&1 \
  && make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$work/build.log" 2>&1 \
  || fail "bench build, see $work/build.log"

# ============================================================================
# Points
# ============================================================================
points=()
for at in 698 701 704 707 710 713 716 719 722 725 728 731 734; do points+=("race $at 800"); done
for at in 1480 1500 1520 1540 1560; do points+=("race2 $at 800"); done
for at in 560 564 568 572 576 580 584 588; do points+=("race4 $at 800"); done
for phase in 0 800 1600 2400; do
  for at in 694 697 700 701 703 704 706 709 712 714; do points+=("rr $at $phase"); done
done

run_point() {
  local sweep=$1 at=$2 phase=$3
  local log=$work/runs/${sweep}_${at}_${phase}.log
  local begin=$(date +%s.%N)
  (cd "$root" && timeout 300 "$work/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 +test=restart_sweep \
    +sweep=$sweep +at_ns=$at +tx_phase_ps=$phase +period_ns=0.941) > "$log" 2>&1
  local status=$?
  local seconds=$(python3 -c "import time; print(f'{time.time() - $begin:.2f}')")
  local verdict=fail
  if [[ $status == 0 ]] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
     && grep -q "^sweep: " "$log" && grep -q "^FIGURE restarts" "$log"; then
    verdict=pass
  fi
  local restarts=$(sed -n 's/^FIGURE restarts //p' "$log")
  local underflows=$(sed -n 's/^sweep: .*, \([0-9]*\) underflow interrupts$/\1/p' "$log")
  echo "$sweep $at $phase $verdict ${restarts:--} ${underflows:--} $seconds"
}
export -f run_point
export work root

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
print(f"{'case':6} {'runs':>5} {'failed':>7} {'restarted':>10} {'restarts':>9} {'underflows':>11} {'run s':>7}")
for case in ("race", "race2", "race4", "rr"):
    part = [r for r in rows if r[0] == case]
    count = lambda pick: sum(int(r[pick]) for r in part if r[pick] != "-")
    print(f"{case:6} {len(part):5} {sum(r[3] != 'pass' for r in part):7} "
          f"{sum(r[4] not in ('-', '0') for r in part):10} {count(4):9} {count(5):11} "
          f"{sum(float(r[6]) for r in part):7.1f}")
print(f"{len(rows)} runs in {sys.argv[2]} s on the sweep's jobs")
for r in rows:
    if r[3] != "pass":
        print("failed:", " ".join(r[:3]))
PY

failed=$(awk '$4 != "pass"' "$work/points.txt" | wc -l)
if [[ $failed != 0 ]]; then
  fail "$failed runs failed ($variant), see $work/runs"
fi
echo "restart sweep: PASS ($variant) in $((SECONDS - start)) s"

#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan_shift.sh : scan shift simulation of the lane or top netlist
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_root=$(cd "$root" && realpath -m "${BUILD:-build}")
build=$build_root/scan
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell

usage() {
  echo "usage: run_scan_shift.sh lane|top [--stage NAME] [--break CHAIN] [--plain-reason TEXT]" >&2
  exit 2
}

level=${1:-}
[[ $level == lane || $level == top ]] || usage
shift
stage=3_place
broken=
plain_reason=
while (($#)); do
  case $1 in
    --stage) stage=$2; shift 2 ;;
    --break) broken=$2; shift 2 ;;
    --plain-reason) plain_reason=$2; shift 2 ;;
    *) usage ;;
  esac
done

lane_dir=$build_root/lttpr_lane
top_dir=$build_root/lttpr
work=$build/$level-$stage${broken:+-broken$broken}
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================
needed=("$lane_dir/$stage.v" "$lane_dir/scan_chains.tsv")
if [[ $level == top ]]; then
  needed+=("$top_dir/$stage.v" "$top_dir/scan_chains.tsv" "$root/tb/models/fakeram_32x46.sv")
fi
for file in "${needed[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done

# ============================================================================
# Cell models
# ============================================================================
# The kit models only the regular threshold. The low and super-low cells
# share its functions, so each is a renamed copy made here. Register and
# latch outputs get 10 ps, so that a shift through a deep clock tree does not
# rest on the order of events within one time step.
models=$work/asap7_cells.v
kit_files=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
           "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/empty.v)
for file in "${kit_files[@]}"; do
  [[ -s $file ]] || fail "missing cell models $file"
done
: > "$models"
for threshold in R L SL; do
  sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$threshold/g" -e 's/^\(\s*\)buf (Q/\1buf #0.01 (Q/' \
    "${kit_files[@]}" >> "$models"
done

# ============================================================================
# Chain table and bench
# ============================================================================
arguments=(--level "$level" --out "$work"
           --lane-netlist "$lane_dir/$stage.v" --lane-chains "$lane_dir/scan_chains.tsv")
if [[ $level == top ]]; then
  arguments+=(--top-netlist "$top_dir/$stage.v" --top-chains "$top_dir/scan_chains.tsv")
fi
if [[ -n $broken ]]; then
  arguments+=(--break-chain "$broken")
fi
if [[ -n $plain_reason ]]; then
  arguments+=(--plain-reason "$plain_reason")
fi
python3 "$root/tests/scan/scan_bench.py" "${arguments[@]}" > "$work/chains.log" 2>&1 \
  || { cat "$work/chains.log"; fail "chain trace"; }
grep -E 'cut at|off the chains|registers:' "$work/chains.log"

{
  echo "$models"
  [[ $level == top ]] && echo "$root/tb/models/fakeram_32x46.sv"
  cat "$work/netlists.f"
  echo "$work/scan_chains_pkg.sv"
  echo "$root/tests/scan/scan_flush.sv"
  echo "$root/tests/scan/${level}_shift_tb.sv"
} > "$work/files.f"

# ============================================================================
# Simulation
# ============================================================================
"$root/tools/simulate.sh" "$work/files.f" "${level}_shift_tb" "$work/sim.log"
status=$?
grep ', shift ' "$work/sim.log" | head -12
grep '^scan shift:' "$work/sim.log" | grep -v ', shift '
echo "scan shift: $level $stage, $((SECONDS - start)) s, log $work/sim.log"

passed=0
if ((status == 0)) && grep -q '^scan shift: PASS' "$work/sim.log"; then
  passed=1
fi

# A broken run passes only if the check ran to its summary and failed on the
# broken chain and no other.
if [[ -n $broken ]]; then
  others=$(grep -E '^scan shift: chain [0-9]+ .* [1-9][0-9]* wrong$' "$work/sim.log" \
           | grep -cv "^scan shift: chain $broken ")
  if ((passed == 0)) && grep -q '^scan shift: FAIL, 1 of' "$work/sim.log" \
     && grep -qE "^scan shift: chain $broken .* [1-9][0-9]* wrong$" "$work/sim.log" && ((others == 0)); then
    echo "scan shift: chain $broken cut, and the check failed on it alone, as it must"
    exit 0
  fi
  echo "scan shift: FAIL, chain $broken was cut but the check did not fail on it alone"
  exit 1
fi
((passed)) || fail "see $work/sim.log"

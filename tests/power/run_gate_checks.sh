#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_gate_checks.sh : release 1.2 bench runs with the clock gate checks
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD:-build}")/gate_checks
jobs=${GATE_CHECK_JOBS:-4}

# A planted run puts one gate fault into the copy, and must fail on a
# message of the checks.
planted=""
case "${1:-}" in
  "") ;;
  --planted)
    planted=${2:-}
    case "$planted" in
      sram | band | lane | bank) ;;
      *) echo "usage: run_gate_checks.sh [--planted sram|band|lane|bank]" >&2; exit 2 ;;
    esac ;;
  *) echo "usage: run_gate_checks.sh [--planted sram|band|lane|bank]" >&2; exit 2 ;;
esac

work=$build/${planted:-rtl}
rm -rf "$work"
mkdir -p "$work/src" "$work/runs"
start=$SECONDS

fail() {
  echo "gate checks: FAIL, $*"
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
[[ -f $work/src/tb/power_checks.sv ]] || fail "the patches give no tb/power_checks.sv"

# ============================================================================
# Planted faults
# ============================================================================
#   sram  the SRAM clock gate opens on writes only
#   band  the band's symbol count gate compares bits 15 to 1
#   lane  the lane control's flag gate stays open
#   bank  bank 1 of the elastic buffer never opens
if [[ -n $planted ]]; then
  python3 - "$work/src/rtl" "$planted" <<'PY' || fail "the $planted fault has no place to go"
import sys
rtl, name = sys.argv[1], sys.argv[2]
place = {
    "sram": ("sram_32x46.sv", ".enable      (enable),", ".enable      (enable && write_enable),"),
    "band": ("band_ports.sv", ".enable      (symbol_next != symbol_errors_q),",
             ".enable      (symbol_next[15:1] != symbol_errors_q[15:1]),"),
    "lane": ("lane_control.sv", ".enable      (flag_next != flag_q),", ".enable      (1'b1),"),
    "bank": ("elastic_buffer.sv", ".enable      (store && write_address[ADDRESS_WIDTH-1 -: 2] == bank),",
             ".enable      (store && write_address[ADDRESS_WIDTH-1 -: 2] == bank && bank != 1),"),
}
file, old, new = place[name]
path = f"{rtl}/{file}"
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
fi

# ============================================================================
# Bench, built as sign-off builds it, with the checks beside it
# ============================================================================
{ read -r rtl_files; read -r bench_files; read -r period_ns; mapfile -t runs; } < <(cd "$root" && python3 - "$work/src" <<'PY'
import json, sys
design = json.load(open("designs/lttpr_power.json"))
moved = lambda files: " ".join(f.replace("build/power/src", sys.argv[1]) for f in files)
print(moved(design["files"]))
print(moved(design["bench"]["files"]))
print(design["clocks"][0]["period_ns"])
print("\n".join(design["bench"]["plusargs"]))
PY
) || fail "no file list in designs/lttpr_power.json"
[[ ${#runs[@]} -gt 0 ]] || fail "no runs in designs/lttpr_power.json"

cat > "$work/models.sv" <<SV
\`timescale 1ns/1ps
\`include "$work/src/tb/models/fakeram_32x46.sv"
SV
for cell in AO22x2 BUFx4 ICGx2 INVx2; do
  cat "$root/tests/unit/models/${cell}_ASAP7_75t_R.sv" >> "$work/models.sv" || fail "no model of $cell"
done

(cd "$root" && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench -o bench --x-initial unique --x-assign unique --output-groups 8 --output-split-cfuncs 1000 \
  -I"$work/src/tb" -I"$work/src/rtl" "$work/models.sv" $rtl_files $bench_files "$work/src/tb/power_checks.sv" \
  --top-module lttpr_tb) > "$work/build.log" 2>&1 || fail "the bench does not build, see $work/build.log"
make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$work/build.log" 2>&1 \
  || fail "the bench does not compile, see $work/build.log"

# ============================================================================
# The twelve runs
# ============================================================================
# Runs start from the project's root, as sign-off starts them, because
# test=false_sr reads its case from tests/cases.
run_one() {
  local number=$1 plusargs=$2
  (cd "$root" && timeout 300 "$work/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period_ns) \
    > "$work/runs/$number.log" 2>&1
  echo "$plusargs" > "$work/runs/$number.args"
}
export -f run_one
export root work period_ns

for number in "${!runs[@]}"; do
  echo "$number ${runs[$number]}"
done | xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$*"'

# The simulator's own report lines, which begin with "- ", follow the
# bench's last line.
passed=0
caught=()
for number in "${!runs[@]}"; do
  log=$work/runs/$number.log
  if [[ $(grep -v "^- " "$log" | tail -n 1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    echo "run ${runs[$number]}: $(grep -m 1 "BENCH FAIL" "$log" || grep -v "^- " "$log" | tail -n 1)"
    grep -q "_check: " "$log" && caught+=("${runs[$number]}")
  fi
done
seconds=$((SECONDS - start))

if [[ -n $planted ]]; then
  [[ ${#caught[@]} -gt 0 ]] || fail "planted $planted: no run failed on a clock gate check, see $work/runs"
  echo "gate checks: FAIL (planted $planted), ${#caught[@]} of ${#runs[@]} runs failed on a clock gate check, ${seconds} s"
  exit 1
fi
[[ $passed -eq ${#runs[@]} ]] || fail "$((${#runs[@]} - passed)) of ${#runs[@]} runs failed, see $work/runs"
echo "gate checks: PASS, ${#runs[@]} runs, ${seconds} s"

#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_reset_x.sh : four-state reset simulation of the RTL top
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$root" && realpath -m "${BUILD:-build}")/resetx

# An ungated copy drops the reset gate of the AXI handshake outputs or of
# the TX ports. DESIGN_JSON names another design's file list, and
# TX_GATE_ENABLE the TX port gate's enable in it.
design_json=${DESIGN_JSON:-design.json}
tx_gate_enable=${TX_GATE_ENABLE:-read_rst_async_n}
variant=rtl
case "${1:-} ${2:-axi}" in
  " axi") ;;
  "--ungated axi")
    variant=ungated-axi
    gate_file=axi_regs.sv
    gate_enable=port_enable
    gated_outputs='s_axi_(awready|wready|bvalid|arready|rvalid)' ;;
  "--ungated tx")
    variant=ungated-tx
    gate_file=tx_fifo.sv
    gate_enable=$tx_gate_enable
    gated_outputs='tx[0-3]_data' ;;
  *) echo "usage: run_reset_x.sh [--ungated axi|tx]" >&2; exit 2 ;;
esac

work=$build/$variant
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

fail() {
  echo "reset X check: FAIL, $*"
  exit 1
}

# ============================================================================
# Sources
# ============================================================================
cd "$root"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json" \
  > "$work/rtl.f" || fail "no file list in $design_json"

if [[ $variant != rtl ]]; then
  mkdir -p "$work/rtl"
  while read -r file; do
    cp "$file" "$work/rtl/"
  done < "$work/rtl.f"
  gate=$work/rtl/$gate_file
  [[ $(grep -c "\.rst_async_n ($gate_enable)" "$gate") == 1 ]] || fail "no single output gate in $gate_file"
  sed -i "s/\.rst_async_n ($gate_enable)/.rst_async_n (1'b1)/" "$gate"
  sed -i "s|^\(.*/\)\?\([^/]*\.sv\)$|$work/rtl/\2|" "$work/rtl.f"
fi

{
  echo "$root/tb/models/fakeram_32x46.sv"
  for cell in AO22x2 BUFx4 ICGx2 INVx2; do
    echo "$root/tests/unit/models/${cell}_ASAP7_75t_R.sv"
  done
  sed "s|^\([^/]\)|$root/\1|" "$work/rtl.f"
  echo "$root/tests/reset/reset_x_tb.sv"
} > "$work/files.f"

while read -r file; do
  [[ -s $file ]] || fail "missing $file"
done < "$work/files.f"

# ============================================================================
# Simulation
# ============================================================================
"$root/tools/simulate.sh" "$work/files.f" reset_x_tb "$work/sim.log"
status=$?
grep '^reset X check:' "$work/sim.log"
echo "reset X check: $variant, $((SECONDS - start)) s, log $work/sim.log"

passed=0
if ((status == 0)) && grep -q '^reset X check: PASS' "$work/sim.log"; then
  passed=1
fi

# An ungated copy passes only if the check ran to its end and failed on the
# outputs whose gate was removed.
if [[ $variant != rtl ]]; then
  if ((passed == 0)) && grep -q '^reset X check: FAIL' "$work/sim.log" \
     && grep -qE "^reset X check: $gated_outputs = " "$work/sim.log"; then
    echo "reset X check: the $variant copy failed, as it must"
    exit 0
  fi
  echo "reset X check: FAIL, the $variant copy was not caught"
  exit 1
fi
((passed)) || fail "see $work/sim.log"

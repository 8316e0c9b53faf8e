#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_receive_fifo.sh : receive path and FIFO unit testbenches
# ----------------------------------------------------------------------------
# Usage: tests/unit/run_receive_fifo.sh   (exit status 1 on any failure)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
jobs=${UNIT_JOBS:-4}
cd "$root" || exit 1
mkdir -p "$build/receive_fifo"

failures=0
runs=0

# The FIFO benches take the synchronizer model with random capture delay
# in place of rtl/sync_bit.sv.
package=rtl/lttpr_pkg.sv
fifo_files="tests/unit/models/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv
            tests/unit/models/AO22x2_ASAP7_75t_R.sv tests/unit/models/INVx2_ASAP7_75t_R.sv
            rtl/gray_counter.sv rtl/fifo_write_control.sv rtl/fifo_read_control.sv rtl/output_gate.sv"
rx_files="tests/unit/code_8b10b_tb_pkg.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv
          rtl/decode_8b10b.sv rtl/rx_aligner.sv rtl/rx_decoder.sv"

# Build: NAME TOP PARAMETERS FILES...
build_bench() {
  local name=$1 top=$2 parameters=$3
  shift 3
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
         --top-module "$top" $parameters --Mdir "$build/receive_fifo/$name" "$@" > "$build/receive_fifo/$name.build.log" 2>&1; then
    echo "FAIL build $name (see $build/receive_fifo/$name.build.log)"
    failures=$((failures + 1))
    return 1
  fi
}

# Run: NAME TOP PLUSARGS
run_bench() {
  local name=$1 top=$2 plusargs=$3
  local log="$build/receive_fifo/$name.$(echo "$plusargs" | tr ' +=' '_._').log"
  runs=$((runs + 1))
  if [ ! -x "$build/receive_fifo/$name/V$top" ]; then
    echo "FAIL $name $plusargs (not built)"
    failures=$((failures + 1))
    return
  fi
  timeout 10 "$build/receive_fifo/$name/V$top" $plusargs > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ "$(grep -E '^UNIT (PASS|FAIL)' "$log" | tail -1)" != "UNIT PASS" ]; then
    echo "FAIL $name $plusargs (exit $status, see $log)"
    failures=$((failures + 1))
  else
    echo "pass $name $plusargs: $(grep -v -E '^(UNIT|- )' "$log" | tail -1)"
  fi
}

# ==========================================================================
# Decoder, aligner and Gray pointer
# ==========================================================================

build_bench decode decode_8b10b_tb "" tests/unit/code_8b10b_tb_pkg.sv rtl/decode_8b10b.sv tests/unit/decode_8b10b_tb.sv &&
  run_bench decode decode_8b10b_tb ""

build_bench rx rx_tb "" $package $rx_files tests/unit/rx_tb.sv &&
  for seed in 1 2 3; do run_bench rx rx_tb "+seed=$seed"; done

build_bench gray gray_counter_tb "" $package rtl/gray_counter.sv tests/unit/gray_counter_tb.sv &&
  run_bench gray gray_counter_tb ""

# ==========================================================================
# FIFOs at two depths, swept clock ratio and phase
# ==========================================================================

# Receive or TX clock against the core clock (ps): HBR3, RBR, slow core,
# a slow drift near equal periods, and equal periods.
ratios="2469:941 12346:941 941:2469 2469:2476 2000:941 941:941"

for depth in 16 24; do
  build_bench "eb$depth" elastic_buffer_tb "-GFIFO_DEPTH=$depth" $package $fifo_files rtl/elastic_buffer.sv tests/unit/elastic_buffer_tb.sv &&
    for phase in 0 617 1234 1851; do
      run_bench "eb$depth" elastic_buffer_tb "+write_ps=2469 +read_ps=941 +phase_ps=$phase +seed=$((phase + depth))"
    done &&
    for ratio in $ratios; do
      run_bench "eb$depth" elastic_buffer_tb "+write_ps=${ratio%:*} +read_ps=${ratio#*:} +phase_ps=300 +seed=$depth"
    done

  build_bench "tx$depth" tx_fifo_tb "-GFIFO_DEPTH=$depth" $package $fifo_files rtl/tx_fifo.sv tests/unit/tx_fifo_tb.sv &&
    for phase in 0 617 1234 1851; do
      run_bench "tx$depth" tx_fifo_tb "+core_ps=941 +tx_ps=2469 +phase_ps=$phase +seed=$((phase + depth))"
    done &&
    for ratio in $ratios; do
      run_bench "tx$depth" tx_fifo_tb "+tx_ps=${ratio%:*} +core_ps=${ratio#*:} +phase_ps=300 +seed=$depth"
    done
done

# ==========================================================================
# Depth check at elaboration
# ==========================================================================

# The simulator reports the elaboration error as a warning, so the check is
# built without -Wno-fatal, and the legal depth shows the command works.
for depth in 7 15 16 34; do
  runs=$((runs + 1))
  verilator --lint-only -Wno-lint -Wno-style --top-module elastic_buffer "-GFIFO_DEPTH=$depth" \
    $package $fifo_files rtl/elastic_buffer.sv > "$build/receive_fifo/depth$depth.log" 2>&1
  status=$?
  message=$(grep -m1 -o "FIFO_DEPTH $depth is not an even value from 8 to 32" "$build/receive_fifo/depth$depth.log")
  if [ $depth -eq 16 ] && [ $status -eq 0 ] && [ -z "$message" ]; then
    echo "pass depth $depth accepted"
  elif [ $depth -ne 16 ] && [ $status -ne 0 ] && [ -n "$message" ]; then
    echo "pass depth $depth rejected: $message"
  else
    echo "FAIL depth $depth (exit $status, see $build/receive_fifo/depth$depth.log)"
    failures=$((failures + 1))
  fi
done

echo "$runs runs, $failures failures"
[ $failures -eq 0 ]

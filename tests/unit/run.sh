#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : build and run the unit testbenches
# ----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
jobs=${UNIT_JOBS:-4}
failures=0

# Build one testbench in Verilator and run it. It passes only on exit status
# 0 and its own PASS line.
run_bench() {
  local name=$1
  shift
  local folder=$build/$name
  mkdir -p "$folder"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       --top-module "$name" -Mdir "$folder" -o "$name" "$@" > "$folder/build.log" 2>&1; then
    echo "FAIL $name (build, see $folder/build.log)"
    failures=$((failures + 1))
    return
  fi
  if "$folder/$name" > "$folder/run.log" 2>&1 && grep -q "^PASS $name" "$folder/run.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $folder/run.log)"
    failures=$((failures + 1))
  fi
}

cd "$root"

# ============================================================================
# Deskew
# ============================================================================
run_bench deskew_tb \
  rtl/lttpr_pkg.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv \
  tb/models/fakeram_32x46.sv rtl/sram_32x46.sv \
  rtl/lane_deskew.sv rtl/deskew_control.sv tests/unit/deskew_tb.sv

# ============================================================================
# Clocks, resets and TX start
# ============================================================================
run_bench clock_reset_tb \
  rtl/lttpr_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv \
  rtl/clock_mux.sv rtl/clock_buf.sv rtl/output_gate.sv \
  tests/unit/models/ICGx2_ASAP7_75t_R.sv tests/unit/models/AO22x2_ASAP7_75t_R.sv \
  tests/unit/models/INVx2_ASAP7_75t_R.sv tests/unit/models/BUFx4_ASAP7_75t_R.sv \
  rtl/clock_reset.sv rtl/tx_start_control.sv rtl/band_ports.sv rtl/event_hold.sv \
  tests/unit/clock_reset_tb.sv

# ============================================================================
# Register file
# ============================================================================
run_bench axi_regs_tb \
  rtl/lttpr_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/clock_gate.sv \
  rtl/clock_mux.sv rtl/clock_buf.sv rtl/output_gate.sv \
  tests/unit/models/ICGx2_ASAP7_75t_R.sv tests/unit/models/AO22x2_ASAP7_75t_R.sv \
  tests/unit/models/INVx2_ASAP7_75t_R.sv tests/unit/models/BUFx4_ASAP7_75t_R.sv \
  rtl/clock_reset.sv rtl/axi_regs.sv rtl/aux_receiver.sv rtl/aux_request.sv \
  rtl/aux_transmitter.sv rtl/link_training.sv tests/unit/axi_regs_tb.sv

# ============================================================================
# Link training
# ============================================================================
run_bench link_training_tb \
  rtl/lttpr_pkg.sv rtl/sync_bit.sv rtl/clock_gate.sv rtl/output_gate.sv \
  tests/unit/models/ICGx2_ASAP7_75t_R.sv \
  rtl/aux_receiver.sv rtl/aux_request.sv rtl/aux_transmitter.sv rtl/link_training.sv \
  tests/unit/link_training_tb.sv

# ============================================================================
# Top-level wiring
# ============================================================================
run_bench lttpr_top_tb \
  rtl/lttpr_pkg.sv $(ls rtl/*.sv | grep -v lttpr_pkg) \
  tests/unit/models/ICGx2_ASAP7_75t_R.sv tests/unit/models/AO22x2_ASAP7_75t_R.sv \
  tests/unit/models/INVx2_ASAP7_75t_R.sv tests/unit/models/BUFx4_ASAP7_75t_R.sv \
  tb/models/fakeram_32x46.sv tests/unit/lttpr_top_tb.sv

# ============================================================================
# Lane core-clock units
# ============================================================================
run_bench encoder_tb \
  rtl/encode_8b10b.sv tests/unit/encoder_tb.sv

run_bench tx_pairing_tb \
  rtl/lttpr_pkg.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv rtl/encode_8b10b.sv \
  rtl/tx_encoder.sv tests/unit/code_8b10b_tb_pkg.sv tests/unit/tx_pairing_tb.sv

run_bench scrambler_tb \
  rtl/lttpr_pkg.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv \
  rtl/scrambler_lfsr.sv rtl/tx_scrambler.sv rtl/rx_descrambler.sv \
  tests/unit/scrambler_tb.sv

run_bench fec_tracker_tb \
  rtl/lttpr_pkg.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv \
  rtl/gf_multiply_constant.sv rtl/saturating_counter.sv rtl/fec_tracker.sv \
  tests/unit/rs_tb_pkg.sv tests/unit/fec_tracker_tb.sv

run_bench parity_update_tb \
  rtl/lttpr_pkg.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv \
  rtl/gf_multiply_constant.sv rtl/scrambler_lfsr.sv rtl/prbs7_byte.sv rtl/encode_8b10b.sv \
  rtl/tx_pattern_gen.sv rtl/tx_scrambler.sv rtl/tx_encoder.sv rtl/fec_parity_update.sv \
  tests/unit/rs_tb_pkg.sv tests/unit/parity_update_tb.sv

run_bench pattern_tb \
  rtl/lttpr_pkg.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv \
  rtl/scrambler_lfsr.sv rtl/prbs7_byte.sv rtl/saturating_counter.sv \
  rtl/tx_pattern_gen.sv rtl/tx_scrambler.sv rtl/rx_descrambler.sv rtl/pattern_checker.sv \
  tests/unit/pattern_tb.sv

run_bench counter_tb \
  rtl/lttpr_pkg.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv \
  rtl/saturating_counter.sv tests/unit/counter_tb.sv

run_bench lane_tb \
  rtl/lttpr_pkg.sv rtl/clock_gate.sv tests/unit/models/ICGx2_ASAP7_75t_R.sv \
  rtl/sync_bit.sv rtl/reset_sync.sv rtl/output_gate.sv \
  tests/unit/models/AO22x2_ASAP7_75t_R.sv tests/unit/models/INVx2_ASAP7_75t_R.sv \
  rtl/decode_8b10b.sv rtl/gray_counter.sv rtl/fifo_write_control.sv rtl/fifo_read_control.sv \
  rtl/rx_aligner.sv rtl/rx_decoder.sv rtl/elastic_buffer.sv rtl/tx_fifo.sv \
  rtl/scrambler_lfsr.sv rtl/gf_multiply_constant.sv rtl/prbs7_byte.sv rtl/encode_8b10b.sv \
  rtl/saturating_counter.sv rtl/rx_descrambler.sv rtl/fec_tracker.sv rtl/pattern_checker.sv \
  rtl/tx_pattern_gen.sv rtl/tx_scrambler.sv rtl/tx_encoder.sv rtl/fec_parity_update.sv \
  rtl/lane_control.sv rtl/lttpr_lane.sv tests/unit/lane_tb.sv

# ============================================================================
# Receive path and FIFOs, with depth and clock sweeps of their own
# ============================================================================
if ! "$root/tests/unit/run_receive_fifo.sh"; then
  failures=$((failures + 1))
fi

exit $((failures > 0))

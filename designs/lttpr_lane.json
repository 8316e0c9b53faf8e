{
  "top": "lttpr_lane",
  "files": [
    "rtl/lttpr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/decode_8b10b.sv",
    "rtl/elastic_buffer.sv",
    "rtl/encode_8b10b.sv",
    "rtl/fec_parity_update.sv",
    "rtl/fec_tracker.sv",
    "rtl/fifo_read_control.sv",
    "rtl/fifo_write_control.sv",
    "rtl/gf_multiply_constant.sv",
    "rtl/gray_counter.sv",
    "rtl/lane_control.sv",
    "rtl/output_gate.sv",
    "rtl/pattern_checker.sv",
    "rtl/prbs7_byte.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_aligner.sv",
    "rtl/rx_decoder.sv",
    "rtl/rx_descrambler.sv",
    "rtl/saturating_counter.sv",
    "rtl/scrambler_lfsr.sv",
    "rtl/sync_bit.sv",
    "rtl/tx_encoder.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_pattern_gen.sv",
    "rtl/tx_scrambler.sv",
    "rtl/lttpr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_rx",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "clk_tx",
      "period_ns": 2.469,
      "target_ns": 2.469
    }
  ],
  "reset": {
    "port": "ctl_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ctl_tx_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "lttpr_tb",
    "files": [
      "rtl/aux_receiver.sv",
      "rtl/aux_request.sv",
      "rtl/aux_transmitter.sv",
      "rtl/axi_regs.sv",
      "rtl/band_ports.sv",
      "rtl/clock_buf.sv",
      "rtl/clock_mux.sv",
      "rtl/clock_reset.sv",
      "rtl/deskew_control.sv",
      "rtl/event_hold.sv",
      "rtl/lane_deskew.sv",
      "rtl/link_training.sv",
      "rtl/sram_32x46.sv",
      "rtl/tx_start_control.sv",
      "rtl/lttpr.sv",
      "tb/lttpr_tb_pkg.sv",
      "tb/lane_source.sv",
      "tb/lane_monitor.sv",
      "tb/axi_master.sv",
      "tb/aux_device.sv",
      "tb/lttpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=skew",
      "+test=reset_top",
      "+test=reset_lane",
      "+test=lane_down",
      "+test=axi",
      "+test=training",
      "+test=fec",
      "+test=false_sr",
      "+test=tx_pause",
      "+test=cold_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lttpr_lane.mk",
    "sdc": [
      "constraints/lttpr_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
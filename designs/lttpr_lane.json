{
  "top": "lttpr_lane",
  "files": [
    "rtl/lttpr_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/rx_aligner.sv",
    "rtl/rx_decoder.sv",
    "rtl/elastic_buffer.sv",
    "rtl/rx_descrambler.sv",
    "rtl/pattern_checker.sv",
    "rtl/fec_tracker.sv",
    "rtl/tx_pattern_gen.sv",
    "rtl/tx_scrambler.sv",
    "rtl/tx_encoder.sv",
    "rtl/fec_parity_update.sv",
    "rtl/tx_fifo.sv",
    "rtl/lttpr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_rx",   "period_ns": 2.469, "target_ns": 2.469},
    {"port": "clk_tx",   "period_ns": 2.469, "target_ns": 2.469}
  ],
  "reset": {"port": "ctl_rst", "active": "high", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n",   "active": "low",  "sync": false},
    {"port": "tx_rst_n",   "active": "low",  "sync": false},
    {"port": "ctl_tx_rst", "active": "high", "sync": true}
  ],
  "bench": {
    "top": "lttpr_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/clock_buf.sv",
      "rtl/lane_deskew.sv",
      "rtl/deskew_control.sv",
      "rtl/axi_regs.sv",
      "rtl/link_training.sv",
      "rtl/lttpr.sv",
      "tb/lttpr_tb_pkg.sv",
      "tb/lane_source.sv",
      "tb/lane_monitor.sv",
      "tb/axi_master.sv",
      "tb/aux_device.sv",
      "tb/lttpr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "bench_symbols_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "lttpr",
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
    "rtl/lttpr_lane.sv",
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
    "rtl/lttpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_rx0",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "clk_rx1",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "clk_rx2",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "clk_rx3",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "clk_tx",
      "period_ns": 2.469,
      "target_ns": 2.469
    },
    {
      "port": "clk_test",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lttpr_tb",
    "files": [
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
  "macros": [
    "fakeram_32x46",
    "lttpr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lttpr.mk",
    "sdc": [
      "constraints/lttpr.func.sdc"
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
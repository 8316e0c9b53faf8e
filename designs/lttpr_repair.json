{
  "top": "lttpr",
  "files": [
    "build/repair/src/rtl/lttpr_pkg.sv",
    "build/repair/src/rtl/clock_gate.sv",
    "build/repair/src/rtl/decode_8b10b.sv",
    "build/repair/src/rtl/elastic_buffer.sv",
    "build/repair/src/rtl/encode_8b10b.sv",
    "build/repair/src/rtl/fec_parity_update.sv",
    "build/repair/src/rtl/fec_tracker.sv",
    "build/repair/src/rtl/fifo_read_control.sv",
    "build/repair/src/rtl/fifo_write_control.sv",
    "build/repair/src/rtl/gf_multiply_constant.sv",
    "build/repair/src/rtl/gray_counter.sv",
    "build/repair/src/rtl/lane_control.sv",
    "build/repair/src/rtl/output_gate.sv",
    "build/repair/src/rtl/pattern_checker.sv",
    "build/repair/src/rtl/prbs7_byte.sv",
    "build/repair/src/rtl/reset_sync.sv",
    "build/repair/src/rtl/rx_aligner.sv",
    "build/repair/src/rtl/rx_decoder.sv",
    "build/repair/src/rtl/rx_descrambler.sv",
    "build/repair/src/rtl/saturating_counter.sv",
    "build/repair/src/rtl/scrambler_lfsr.sv",
    "build/repair/src/rtl/sync_bit.sv",
    "build/repair/src/rtl/tx_encoder.sv",
    "build/repair/src/rtl/tx_fifo.sv",
    "build/repair/src/rtl/tx_pattern_gen.sv",
    "build/repair/src/rtl/tx_scrambler.sv",
    "build/repair/src/rtl/lttpr_lane.sv",
    "build/repair/src/rtl/aux_receiver.sv",
    "build/repair/src/rtl/aux_request.sv",
    "build/repair/src/rtl/aux_transmitter.sv",
    "build/repair/src/rtl/axi_regs.sv",
    "build/repair/src/rtl/band_ports.sv",
    "build/repair/src/rtl/clock_buf.sv",
    "build/repair/src/rtl/clock_mux.sv",
    "build/repair/src/rtl/clock_reset.sv",
    "build/repair/src/rtl/deskew_control.sv",
    "build/repair/src/rtl/event_hold.sv",
    "build/repair/src/rtl/lane_deskew.sv",
    "build/repair/src/rtl/link_training.sv",
    "build/repair/src/rtl/sram_32x46.sv",
    "build/repair/src/rtl/tx_start_control.sv",
    "build/repair/src/rtl/lttpr.sv"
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
      "build/repair/src/tb/lttpr_tb_pkg.sv",
      "build/repair/src/tb/lane_source.sv",
      "build/repair/src/tb/lane_monitor.sv",
      "build/repair/src/tb/axi_master.sv",
      "build/repair/src/tb/aux_device.sv",
      "build/repair/src/tb/lttpr_tb.sv"
    ],
    "inc": [
      "build/repair/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=full",
      "+test=skew",
      "+test=reset_top +reset_case=running_tx",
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
      "constraints/eco/lttpr.func.sdc"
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

// ----------------------------------------------------------------------------
// axi_regs.sv : AXI4-Lite slave and register file
// ----------------------------------------------------------------------------
module axi_regs (
  input  logic             clk_cfg,
  input  logic             rst,
  input  logic             port_enable,
  input  logic             scan_en,

  // AXI4-Lite
  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  input  logic [3:0]       s_axi_wstrb,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,
  output logic             irq,

  // Controls in force
  output logic [3:0]       lane_enable,
  output logic             scramble_enable,
  output logic             fec_enable,
  output logic [2:0]       check_pattern,
  output logic [2:0]       tx_pattern,
  output logic [79:0]      custom_pattern,
  output logic             substitute_enable,
  output logic [8:0]       substitute_match,
  output logic [8:0]       substitute_value,
  output logic [3:0]       counter_clear,
  output logic [9:0]       aux_half_bit,

  // Training controller
  input  logic [7:0]       link_bw_set,
  input  logic [4:0]       lane_count_set,
  input  logic             lane_count_written,
  input  logic [7:0]       training_pattern_set,
  input  logic [7:0]       repeater_mode,
  input  logic [2:0]       training_pattern,
  input  logic             aux_answered,
  input  logic             training_changed,

  // Status, clk_core registers
  input  logic [3:0]       lane_lock,
  input  logic [3:0]       lane_up,
  input  logic [3:0]       check_lock,
  input  logic [3:0]       eb_overflow,
  input  logic [3:0][15:0] symbol_errors,
  input  logic [3:0][15:0] code_errors,
  input  logic [3:0][15:0] disparity_errors,
  input  logic [3:0][15:0] fec_errors,
  input  logic             deskew_aligned,
  input  logic             deskew_error,

  // Status, clk_tx registers
  input  logic             tx_started,
  input  logic             tx_underflow_toggle
);

  // Word addresses
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CONTROL       = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] WORD_AUX_HALF_BIT  = 10'h005;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'h006;
  localparam logic [9:0] WORD_SUBSTITUTE    = 10'h007;
  localparam logic [9:0] WORD_CUSTOM0       = 10'h008;
  localparam logic [9:0] WORD_CUSTOM1       = 10'h009;
  localparam logic [9:0] WORD_CUSTOM2       = 10'h00A;
  localparam logic [9:0] WORD_TRAINING      = 10'h00C;
  localparam logic [5:0] WORD_COUNTERS      = 6'h01;

  localparam logic [31:0] ID_VALUE       = 32'h4C54_0100;
  localparam logic [9:0]  HALF_BIT_RESET = 10'd266;
  localparam logic [9:0]  HALF_BIT_MIN   = 10'd4;

  // Write of the selected bytes over an old value
  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] data,
                                        input logic [3:0]  strobe);
    for (int index = 0; index < 4; index++) begin
      merge[8*index +: 8] = strobe[index] ? data[8*index +: 8] : old_value[8*index +: 8];
    end
  endfunction

  // ==========================================================================
  // Write channel
  // ==========================================================================
  // The handshakes use the registers ahead of the output gates, so that the
  // reset's clock-free assertion reaches only the gates. Whatever the slave
  // takes while the gates are shut is cleared by the synchronous reset
  // before they open.
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [9:0]  aw_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        aw_clk;
  logic        w_clk;

  assign aw_take      = s_axi_awvalid & awready_q;
  assign w_take       = s_axi_wvalid & wready_q;
  assign write_fire   = aw_held_q & w_held_q;
  assign aw_held_next = aw_take | (aw_held_q & ~write_fire);
  assign w_held_next  = w_take | (w_held_q & ~write_fire);
  assign bvalid_next  = write_fire | (bvalid_q & ~s_axi_bready);

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q  <= ~w_held_next & ~bvalid_next;
      bvalid_q  <= bvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
    end
  end

  clock_gate u_aw_gate (
    .clk         (clk_cfg),
    .enable      (aw_take | rst),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (rst) begin
      aw_word_q <= '0;
    end else begin
      aw_word_q <= s_axi_awaddr[11:2];
    end
  end

  clock_gate u_w_gate (
    .clk         (clk_cfg),
    .enable      (w_take | rst),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (rst) begin
      w_data_q <= '0;
      w_strb_q <= '0;
    end else begin
      w_data_q <= s_axi_wdata;
      w_strb_q <= s_axi_wstrb;
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================
  logic        arready_q;
  logic        rvalid_q;
  logic        ar_held_q;
  logic [9:0]  ar_word_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        ar_take;
  logic        ar_held_next;
  logic        rvalid_next;
  logic        ar_clk;
  logic        rdata_clk;

  assign ar_take      = s_axi_arvalid & arready_q;
  assign ar_held_next = ar_take;
  assign rvalid_next  = ar_held_q | (rvalid_q & ~s_axi_rready);

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      arready_q <= ~ar_held_next & ~rvalid_next;
      rvalid_q  <= rvalid_next;
      ar_held_q <= ar_held_next;
    end
  end

  clock_gate u_ar_gate (
    .clk         (clk_cfg),
    .enable      (ar_take | rst),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (rst) begin
      ar_word_q <= '0;
    end else begin
      ar_word_q <= s_axi_araddr[11:2];
    end
  end

  // A read completing with a write of the same register takes the value
  // from before the write, because both act on the same edge.
  clock_gate u_rdata_gate (
    .clk         (clk_cfg),
    .enable      (ar_held_q | rst),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_value;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================
  logic [12:0] control_q;
  logic [5:0]  irq_enable_q;
  logic [9:0]  half_bit_q;
  logic [18:0] substitute_q;
  logic [31:0] custom0_q;
  logic [31:0] custom1_q;
  logic [15:0] custom2_q;
  logic [5:0]  irq_status_q;
  logic [3:0]  counter_clear_q;

  logic [31:0] control_word;
  logic [31:0] irq_enable_word;
  logic [31:0] half_bit_word;
  logic [31:0] substitute_word;
  logic [31:0] custom2_word;
  logic [31:0] control_merged;
  logic [31:0] irq_enable_merged;
  logic [31:0] half_bit_merged;
  logic [31:0] substitute_merged;
  logic [31:0] custom0_merged;
  logic [31:0] custom1_merged;
  logic [31:0] custom2_merged;

  // CONTROL as stored: [3:0] lane_enable, [4] scramble, [5] fec,
  // [6] override, [9:7] tx_pattern, [12:10] check_pattern
  assign control_word = {13'd0, control_q[12:10], 1'b0, control_q[9:7], 3'd0,
                         control_q[6], 2'd0, control_q[5:0]};
  assign irq_enable_word = {26'd0, irq_enable_q};
  assign half_bit_word   = {22'd0, half_bit_q};
  assign substitute_word = {substitute_q[18], 6'd0, substitute_q[17:9], 7'd0, substitute_q[8:0]};
  assign custom2_word    = {16'd0, custom2_q};

  assign control_merged    = merge(control_word, w_data_q, w_strb_q);
  assign irq_enable_merged = merge(irq_enable_word, w_data_q, w_strb_q);
  assign half_bit_merged   = merge(half_bit_word, w_data_q, w_strb_q);
  assign substitute_merged = merge(substitute_word, w_data_q, w_strb_q);
  assign custom0_merged    = merge(custom0_q, w_data_q, w_strb_q);
  assign custom1_merged    = merge(custom1_q, w_data_q, w_strb_q);
  assign custom2_merged    = merge(custom2_word, w_data_q, w_strb_q);

  // Write selects
  logic write_control;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_half_bit;
  logic write_counter_clear;
  logic write_substitute;
  logic write_custom0;
  logic write_custom1;
  logic write_custom2;

  assign write_control       = write_fire & (aw_word_q == WORD_CONTROL);
  assign write_irq_status    = write_fire & (aw_word_q == WORD_IRQ_STATUS);
  assign write_irq_enable    = write_fire & (aw_word_q == WORD_IRQ_ENABLE);
  assign write_half_bit      = write_fire & (aw_word_q == WORD_AUX_HALF_BIT);
  assign write_counter_clear = write_fire & (aw_word_q == WORD_COUNTER_CLEAR);
  assign write_substitute    = write_fire & (aw_word_q == WORD_SUBSTITUTE);
  assign write_custom0       = write_fire & (aw_word_q == WORD_CUSTOM0);
  assign write_custom1       = write_fire & (aw_word_q == WORD_CUSTOM1);
  assign write_custom2       = write_fire & (aw_word_q == WORD_CUSTOM2);

  // CONTROL
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk_cfg),
    .enable      (write_control | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      control_q <= {3'd0, 3'd0, 1'b0, 1'b0, 1'b1, 4'hF};
    end else begin
      control_q <= {control_merged[18:16], control_merged[14:12], control_merged[8],
                    control_merged[5:0]};
    end
  end

  // IRQ_ENABLE
  logic irq_enable_clk;

  clock_gate u_irq_enable_gate (
    .clk         (clk_cfg),
    .enable      (write_irq_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (rst) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= irq_enable_merged[5:0];
    end
  end

  // AUX_HALF_BIT, held at its minimum
  logic half_bit_clk;

  clock_gate u_half_bit_gate (
    .clk         (clk_cfg),
    .enable      (write_half_bit | rst),
    .test_enable (scan_en),
    .gated_clk   (half_bit_clk)
  );

  always_ff @(posedge half_bit_clk) begin
    if (rst) begin
      half_bit_q <= HALF_BIT_RESET;
    end else if (half_bit_merged[9:0] < HALF_BIT_MIN) begin
      half_bit_q <= HALF_BIT_MIN;
    end else begin
      half_bit_q <= half_bit_merged[9:0];
    end
  end

  // SUBSTITUTE
  logic substitute_clk;

  clock_gate u_substitute_gate (
    .clk         (clk_cfg),
    .enable      (write_substitute | rst),
    .test_enable (scan_en),
    .gated_clk   (substitute_clk)
  );

  always_ff @(posedge substitute_clk) begin
    if (rst) begin
      substitute_q <= '0;
    end else begin
      substitute_q <= {substitute_merged[31], substitute_merged[24:16], substitute_merged[8:0]};
    end
  end

  // CUSTOM0 to CUSTOM2
  logic custom0_clk;
  logic custom1_clk;
  logic custom2_clk;

  clock_gate u_custom0_gate (
    .clk         (clk_cfg),
    .enable      (write_custom0 | rst),
    .test_enable (scan_en),
    .gated_clk   (custom0_clk)
  );

  clock_gate u_custom1_gate (
    .clk         (clk_cfg),
    .enable      (write_custom1 | rst),
    .test_enable (scan_en),
    .gated_clk   (custom1_clk)
  );

  clock_gate u_custom2_gate (
    .clk         (clk_cfg),
    .enable      (write_custom2 | rst),
    .test_enable (scan_en),
    .gated_clk   (custom2_clk)
  );

  always_ff @(posedge custom0_clk) begin
    if (rst) begin
      custom0_q <= '0;
    end else begin
      custom0_q <= custom0_merged;
    end
  end

  always_ff @(posedge custom1_clk) begin
    if (rst) begin
      custom1_q <= '0;
    end else begin
      custom1_q <= custom1_merged;
    end
  end

  always_ff @(posedge custom2_clk) begin
    if (rst) begin
      custom2_q <= '0;
    end else begin
      custom2_q <= custom2_merged[15:0];
    end
  end

  // COUNTER_CLEAR, one clk_cfg cycle
  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      counter_clear_q <= '0;
    end else if (write_counter_clear & w_strb_q[0]) begin
      counter_clear_q <= w_data_q[3:0];
    end else begin
      counter_clear_q <= '0;
    end
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================
  logic       underflow_toggle_sync;
  logic       tx_started_sync;
  logic       underflow_toggle_q;
  logic [3:0] lock_q;
  logic [3:0] overflow_q;
  logic [5:0] irq_event;
  logic [5:0] irq_clear;
  logic       irq_q;

  sync_bit #(
    .WIDTH (2)
  ) u_tx_sync (
    .clk (clk_cfg),
    .d   ({tx_started, tx_underflow_toggle}),
    .q   ({tx_started_sync, underflow_toggle_sync})
  );

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      underflow_toggle_q <= 1'b0;
      lock_q             <= '0;
      overflow_q         <= '0;
    end else begin
      underflow_toggle_q <= underflow_toggle_sync;
      lock_q             <= lane_lock;
      overflow_q         <= eb_overflow;
    end
  end

  assign irq_event[0] = deskew_error;
  assign irq_event[1] = underflow_toggle_sync ^ underflow_toggle_q;
  assign irq_event[2] = |(lock_q & ~lane_lock);
  assign irq_event[3] = |(eb_overflow & ~overflow_q);
  assign irq_event[4] = aux_answered;
  assign irq_event[5] = training_changed;

  // An event in the cycle of a write-1-clear keeps its bit set.
  assign irq_clear = {6{write_irq_status & w_strb_q[0]}} & w_data_q[5:0];

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_event;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  // ==========================================================================
  // Controls in force
  // ==========================================================================
  logic        override;
  logic [3:0]  count_enables;
  logic [3:0]  lane_enable_q;
  logic        scramble_enable_q;
  logic        fec_enable_q;
  logic [2:0]  check_pattern_q;
  logic [2:0]  tx_pattern_q;

  assign override = control_q[6];

  always_comb begin
    case (lane_count_set)
      5'd1:    count_enables = 4'b0001;
      5'd2:    count_enables = 4'b0011;
      default: count_enables = 4'b1111;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      lane_enable_q     <= 4'hF;
      scramble_enable_q <= 1'b1;
      fec_enable_q      <= 1'b0;
      check_pattern_q   <= '0;
      tx_pattern_q      <= '0;
    end else if (override) begin
      lane_enable_q     <= control_q[3:0];
      scramble_enable_q <= control_q[4];
      fec_enable_q      <= control_q[5];
      check_pattern_q   <= control_q[12:10];
      tx_pattern_q      <= control_q[9:7];
    end else begin
      lane_enable_q     <= lane_count_written ? count_enables : control_q[3:0];
      scramble_enable_q <= control_q[4] & ~training_pattern_set[5];
      fec_enable_q      <= control_q[5];
      check_pattern_q   <= training_pattern;
      tx_pattern_q      <= training_pattern;
    end
  end

  assign lane_enable       = lane_enable_q;
  assign scramble_enable   = scramble_enable_q;
  assign fec_enable        = fec_enable_q;
  assign check_pattern     = check_pattern_q;
  assign tx_pattern        = tx_pattern_q;
  assign custom_pattern    = {custom2_q, custom1_q, custom0_q};
  assign substitute_enable = substitute_q[18];
  assign substitute_match  = substitute_q[8:0];
  assign substitute_value  = substitute_q[17:9];
  assign counter_clear     = counter_clear_q;
  assign aux_half_bit      = half_bit_q;

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] status_word;
  logic [31:0] training_word;
  logic [15:0] counter_value;
  logic [1:0]  counter_lane;

  assign status_word = {11'd0, scramble_enable_q, 1'b0, tx_pattern_q, 2'd0, check_lock,
                        tx_started_sync, deskew_aligned, lane_up, lane_lock};

  assign training_word = {repeater_mode, training_pattern_set, 3'd0, lane_count_set, link_bw_set};

  assign counter_lane = ar_word_q[3:2];

  always_comb begin
    case (ar_word_q[1:0])
      2'd0:    counter_value = symbol_errors[counter_lane];
      2'd1:    counter_value = code_errors[counter_lane];
      2'd2:    counter_value = disparity_errors[counter_lane];
      default: counter_value = fec_errors[counter_lane];
    endcase
  end

  always_comb begin
    case (ar_word_q)
      WORD_ID:           read_value = ID_VALUE;
      WORD_CONTROL:      read_value = control_word;
      WORD_STATUS:       read_value = status_word;
      WORD_IRQ_STATUS:   read_value = {26'd0, irq_status_q};
      WORD_IRQ_ENABLE:   read_value = irq_enable_word;
      WORD_AUX_HALF_BIT: read_value = half_bit_word;
      WORD_SUBSTITUTE:   read_value = substitute_word;
      WORD_CUSTOM0:      read_value = custom0_q;
      WORD_CUSTOM1:      read_value = custom1_q;
      WORD_CUSTOM2:      read_value = custom2_word;
      WORD_TRAINING:     read_value = training_word;
      default: begin
        if (ar_word_q[9:4] == WORD_COUNTERS) begin
          read_value = {16'd0, counter_value};
        end else begin
          read_value = '0;
        end
      end
    endcase
  end

  // ==========================================================================
  // Output gating
  // ==========================================================================
  output_gate #(
    .WIDTH (6)
  ) u_port_gate (
    .data_in     ({awready_q, wready_q, bvalid_q, arready_q, rvalid_q, irq_q}),
    .rst_async_n (port_enable),
    .data_out    ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})
  );

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = rdata_q;

endmodule

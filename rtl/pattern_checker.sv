// ----------------------------------------------------------------------------
// pattern_checker.sv : received test pattern phase lock and error count
// ----------------------------------------------------------------------------
module pattern_checker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  mode,
  input  logic [79:0] custom,
  input  logic        count_clear,
  input  logic        in_valid,
  input  logic        in_raw,
  input  logic        in_control,
  input  logic [7:0]  in_received_byte,
  input  logic [7:0]  in_clear_byte,
  output logic        locked,
  output logic [15:0] errors
);

  import lttpr_pkg::*;

  localparam logic [7:0] BYTE_D10_2 = 8'h4A;
  localparam logic [7:0] BYTE_D11_6 = 8'hCB;
  localparam logic [7:0] BYTE_D0_0  = 8'h00;
  localparam logic [9:0] PHASE_0    = 10'b00_0000_0001;
  localparam logic [9:0] PHASE_3    = 10'b00_0000_1000;

  logic [2:0] mode_q;
  logic       restart;
  logic       checking_q;
  logic       tps2_q;
  logic       tps3_q;
  logic       tps4_q;
  logic       prbs7_q;
  logic       custom_q;
  logic       locked_q;
  logic [9:0] phase_q;
  logic [3:0] run_q;
  logic [8:0] frame_q;
  logic [6:0] history_q;
  logic       seeded_q;
  logic       last_bs_q;
  logic       last_d11_6_q;
  logic       before_last_bs_q;
  logic       error_q;

  logic       decoded;
  logic       control;
  logic       is_bs;
  logic       is_sr;
  logic       is_d11_6;
  logic [7:0] custom_byte;
  logic [7:0] prbs_byte;
  logic [6:0] prbs_history;
  logic       expected_control;
  logic [7:0] expected_byte;
  logic [7:0] compare_byte;
  logic       match;

  // Mode in force
  assign restart = (mode != mode_q);

  // One flag a mode, set at the restart, to keep the decode off the check path
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q     <= PATTERN_OFF;
      checking_q <= 1'b0;
      tps2_q     <= 1'b0;
      tps3_q     <= 1'b0;
      tps4_q     <= 1'b0;
      prbs7_q    <= 1'b0;
      custom_q   <= 1'b0;
    end else if (restart) begin
      mode_q     <= mode;
      checking_q <= (mode != PATTERN_OFF) && (mode != 3'd7);
      tps2_q     <= (mode == PATTERN_TPS2);
      tps3_q     <= (mode == PATTERN_TPS3);
      tps4_q     <= (mode == PATTERN_TPS4);
      prbs7_q    <= (mode == PATTERN_PRBS7);
      custom_q   <= (mode == PATTERN_CUSTOM);
    end
  end

  // Received symbol class, before descrambling
  assign decoded  = !in_raw;
  assign control  = in_control;
  assign is_bs    = decoded && control && (in_received_byte == BYTE_BS);
  assign is_sr    = decoded && control && (in_received_byte == BYTE_SR);
  assign is_d11_6 = decoded && !control && (in_received_byte == BYTE_D11_6);

  // Custom byte at the current phase
  always_comb begin
    custom_byte = '0;
    for (int index = 0; index < 10; index++) begin
      custom_byte = custom_byte | (custom[8 * index +: 8] & {8{phase_q[index]}});
    end
  end

  prbs7_byte u_prbs (
    .history      (history_q),
    .data         (prbs_byte),
    .next_history (prbs_history)
  );

  // Expected symbol
  always_comb begin
    expected_control = 1'b0;
    expected_byte    = BYTE_D10_2;
    if ((tps2_q || tps3_q) && (phase_q[0] || phase_q[2])) begin
      expected_control = 1'b1;
      expected_byte    = BYTE_BS;
    end else if ((tps2_q || tps3_q) && (phase_q[1] || phase_q[3])) begin
      expected_byte = BYTE_D11_6;
    end else if (tps3_q && (phase_q[6] || phase_q[7])) begin
      expected_byte = BYTE_D11_6;
    end else if (tps4_q && frame_q == 9'd0) begin
      expected_control = 1'b1;
      expected_byte    = BYTE_SR;
    end else if (tps4_q && frame_q == 9'd1) begin
      expected_control = 1'b1;
      expected_byte    = BYTE_BS;
    end else if (tps4_q) begin
      expected_byte = BYTE_D0_0;
    end else if (prbs7_q) begin
      expected_byte = prbs_byte;
    end else if (custom_q) begin
      expected_byte = custom_byte;
    end
  end

  // TPS4 is the one scrambled pattern
  assign compare_byte = tps4_q ? in_clear_byte : in_received_byte;
  assign match        = decoded && (control == expected_control) && (compare_byte == expected_byte);

  // Previous two symbols, for the TPS2 and TPS3 lock
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      last_bs_q        <= 1'b0;
      last_d11_6_q     <= 1'b0;
      before_last_bs_q <= 1'b0;
    end else if (in_valid) begin
      last_bs_q        <= is_bs;
      last_d11_6_q     <= is_d11_6;
      before_last_bs_q <= last_bs_q;
    end
  end

  // Phase lock and check
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      locked_q  <= 1'b0;
      phase_q   <= PHASE_0;
      run_q     <= '0;
      frame_q   <= '0;
      history_q <= '0;
      seeded_q  <= 1'b0;
      error_q   <= 1'b0;
    end else if (in_valid && checking_q && locked_q) begin
      phase_q   <= {phase_q[8:0], phase_q[9]};
      frame_q   <= frame_q + 9'd1;
      history_q <= prbs_history;
      error_q   <= !match;
    end else if (in_valid && checking_q) begin
      error_q <= 1'b0;
      if (tps2_q || tps3_q) begin
        // K28.5 D11.6 K28.5 occurs only at the start of the pattern. A
        // single K28.5 D11.6 pair can be either of the two, and the symbol
        // before it may have gone with the restart or be the old pattern's.
        if (is_bs && last_d11_6_q && before_last_bs_q) begin
          locked_q <= 1'b1;
          phase_q  <= PHASE_3;
        end
      end else if (tps4_q) begin
        if (is_sr) begin
          locked_q <= 1'b1;
          frame_q  <= 9'd1;
        end
      end else if (prbs7_q) begin
        // Three bytes must follow the seed before lock, because the bytes
        // first seen after a mode change can still be the old pattern's. A
        // miss seeds again, and a zero history would only ever predict zeros.
        if (seeded_q && match) begin
          locked_q  <= (run_q == 4'd2);
          history_q <= prbs_history;
          run_q     <= run_q + 4'd1;
        end else begin
          seeded_q  <= decoded && !control && (in_received_byte[6:0] != 7'd0);
          history_q <= in_received_byte[6:0];
          run_q     <= '0;
        end
      end else begin
        // Ten matches in a row lock TPS1 and CUSTOM80, and a miss slips the
        // phase by one, so that a pattern that repeats part of itself
        // cannot hold a false phase.
        if (match) begin
          locked_q <= (run_q == 4'd9);
          phase_q  <= {phase_q[8:0], phase_q[9]};
          run_q    <= run_q + 4'd1;
        end else begin
          run_q <= '0;
        end
      end
    end else begin
      error_q <= 1'b0;
    end
  end

  assign locked = locked_q;

  // Symbol errors
  saturating_counter u_errors (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (count_clear),
    .increment (error_q),
    .count     (errors)
  );

endmodule

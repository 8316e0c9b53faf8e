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
  localparam logic [9:0] PHASE_2    = 10'b00_0000_0100;

  logic [2:0] mode_q;
  logic       restart;
  logic       checking;
  logic       locked_q;
  logic [9:0] phase_q;
  logic [3:0] run_q;
  logic [8:0] frame_q;
  logic [6:0] history_q;
  logic       last_bs_q;
  logic       last_d11_6_q;
  logic       before_last_d11_6_q;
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
  assign restart  = (mode != mode_q);
  assign checking = (mode_q != PATTERN_OFF) && (mode_q != 3'd7);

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
    case (mode_q)
      PATTERN_TPS2: begin
        if (phase_q[0] || phase_q[2]) begin
          expected_control = 1'b1;
          expected_byte    = BYTE_BS;
        end else if (phase_q[1] || phase_q[3]) begin
          expected_byte = BYTE_D11_6;
        end
      end
      PATTERN_TPS3: begin
        if (phase_q[0] || phase_q[2]) begin
          expected_control = 1'b1;
          expected_byte    = BYTE_BS;
        end else if (phase_q[1] || phase_q[3] || phase_q[6] || phase_q[7]) begin
          expected_byte = BYTE_D11_6;
        end
      end
      PATTERN_TPS4: begin
        if (frame_q == 9'd0) begin
          expected_control = 1'b1;
          expected_byte    = BYTE_SR;
        end else begin
          expected_byte = BYTE_D0_0;
        end
      end
      PATTERN_PRBS7: expected_byte = prbs_byte;
      PATTERN_CUSTOM: expected_byte = custom_byte;
      default: expected_byte = BYTE_D10_2;
    endcase
  end

  // TPS4 is the one scrambled pattern
  assign compare_byte = (mode_q == PATTERN_TPS4) ? in_clear_byte : in_received_byte;
  assign match        = decoded && (control == expected_control) && (compare_byte == expected_byte);

  // Previous two symbols, for the TPS2 and TPS3 lock
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      last_bs_q           <= 1'b0;
      last_d11_6_q        <= 1'b0;
      before_last_d11_6_q <= 1'b0;
    end else if (in_valid) begin
      last_bs_q           <= is_bs;
      last_d11_6_q        <= is_d11_6;
      before_last_d11_6_q <= last_d11_6_q;
    end
  end

  // Phase lock and check
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      mode_q    <= rst ? PATTERN_OFF : mode;
      locked_q  <= 1'b0;
      phase_q   <= PHASE_0;
      run_q     <= '0;
      frame_q   <= '0;
      history_q <= '0;
      error_q   <= 1'b0;
    end else if (in_valid && checking && locked_q) begin
      phase_q   <= {phase_q[8:0], phase_q[9]};
      frame_q   <= frame_q + 9'd1;
      history_q <= prbs_history;
      error_q   <= !match;
    end else if (in_valid && checking) begin
      error_q <= 1'b0;
      case (mode_q)
        PATTERN_TPS2, PATTERN_TPS3: begin
          // Lock on the first of the two K28.5 D11.6 pairs, the one whose
          // K28.5 follows no D11.6.
          if (is_d11_6 && last_bs_q && !before_last_d11_6_q) begin
            locked_q <= 1'b1;
            phase_q  <= PHASE_2;
          end
        end
        PATTERN_TPS4: begin
          if (is_sr) begin
            locked_q <= 1'b1;
            frame_q  <= 9'd1;
          end
        end
        PATTERN_PRBS7: begin
          // Seven zero bits never occur in PRBS7 and would seed the stuck
          // all-zero state, so such a byte seeds nothing.
          if (decoded && !control && (in_received_byte[6:0] != 7'd0)) begin
            locked_q  <= 1'b1;
            history_q <= in_received_byte[6:0];
          end
        end
        default: begin
          // TPS1 locks on its first match. CUSTOM80 locks after ten matches
          // in a row, and a miss slips the phase by one, so that a pattern
          // that repeats part of itself cannot hold a false phase.
          if (match) begin
            locked_q <= (mode_q == PATTERN_TPS1) || (run_q == 4'd9);
            phase_q  <= {phase_q[8:0], phase_q[9]};
            run_q    <= run_q + 4'd1;
          end else begin
            run_q <= '0;
          end
        end
      endcase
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

// ----------------------------------------------------------------------------
// rx_aligner.sv : comma search and symbol lock
// ----------------------------------------------------------------------------
module rx_aligner (
  input  logic        clk_rx,
  input  logic        rst_n,
  input  logic [19:0] rx_data,
  input  logic [1:0]  violation,
  output logic [19:0] aligned_data,
  output logic        aligned_valid,
  output logic        lock
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0101111100;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1010000011;
  localparam int         ACQUIRE_COUNT  = 3;
  localparam int         ERROR_LIMIT    = 4;
  localparam int         CLEAN_SYMBOLS  = 256;

  // ==========================================================================
  // Capture and window
  // ==========================================================================

  // Port register: no reset, so that nothing lies between pin and flop
  logic [19:0] capture_q;
  logic [19:0] previous_q;
  logic [19:0] older_q;

  always_ff @(posedge clk_rx) begin
    capture_q <= rx_data;
  end

  always_ff @(posedge clk_rx) begin
    if (!rst_n) begin
      previous_q <= '0;
      older_q    <= '0;
    end else begin
      previous_q <= capture_q;
      older_q    <= previous_q;
    end
  end

  // ==========================================================================
  // Comma search
  // ==========================================================================

  logic [39:0] search_window;
  logic [19:0] comma;
  logic [19:0] comma_q;

  assign search_window = {capture_q, previous_q};

  always_comb begin
    for (int offset = 0; offset < 20; offset++) begin
      comma[offset] = (search_window[offset +: 10] == COMMA_NEGATIVE) || (search_window[offset +: 10] == COMMA_POSITIVE);
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!rst_n) begin
      comma_q <= '0;
    end else begin
      comma_q <= comma;
    end
  end

  // Single group alignment and its offset
  // Offsets o and o + 10 give the same group boundaries and differ only in
  // the pairing of groups into words, so hits are compared modulo 10. The
  // pairing of the first hit is kept.
  logic       comma_seen;
  logic       comma_single;
  logic [4:0] comma_offset;
  logic [9:0] comma_boundary;
  logic [3:0] comma_phase;
  logic [3:0] candidate_phase;

  assign comma_boundary = comma_q[9:0] | comma_q[19:10];
  assign comma_seen     = |comma_q;
  assign comma_single   = comma_seen && ((comma_boundary & (comma_boundary - 10'd1)) == 10'd0);

  always_comb begin
    comma_offset = 5'd0;
    for (int offset = 19; offset >= 0; offset--) begin
      if (comma_q[offset]) begin
        comma_offset = 5'(offset);
      end
    end
  end

  // ==========================================================================
  // Lock state machine
  // ==========================================================================

  logic       locked_q;
  logic [4:0] offset_q;
  logic [4:0] candidate_q;

  assign comma_phase     = (comma_offset >= 5'd10) ? 4'(comma_offset - 5'd10) : comma_offset[3:0];
  assign candidate_phase = (candidate_q >= 5'd10) ? 4'(candidate_q - 5'd10) : candidate_q[3:0];
  logic [1:0] hits_q;
  logic [2:0] errors_q;
  logic [8:0] clean_q;

  // Violation count of this word
  logic [2:0] errors_sum;
  logic       errors_full;
  logic [8:0] clean_next;
  logic       first_clears;

  // The older symbol can complete the clean run by itself. The count is then
  // cleared between the two symbols, and the newer symbol starts it again.
  assign first_clears = !violation[0] && clean_q == 9'(CLEAN_SYMBOLS - 1);

  always_comb begin
    if (first_clears) begin
      errors_sum = 3'(violation[1]);
    end else begin
      errors_sum = errors_q + 3'(violation[0]) + 3'(violation[1]);
    end
  end

  assign errors_full = errors_sum >= 3'(ERROR_LIMIT);

  always_comb begin
    if (violation[1]) begin
      clean_next = 9'd0;
    end else if (violation[0] || first_clears) begin
      clean_next = 9'd1;
    end else begin
      clean_next = clean_q + 9'd2;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!rst_n) begin
      locked_q    <= 1'b0;
      offset_q    <= 5'd0;
      candidate_q <= 5'd0;
      hits_q      <= 2'd0;
      errors_q    <= 3'd0;
      clean_q     <= 9'd0;
    end else if (!locked_q) begin
      errors_q <= 3'd0;
      clean_q  <= 9'd0;
      if (comma_seen && !comma_single) begin
        hits_q <= 2'd0;
      end else if (comma_single && hits_q != 2'd0 && comma_phase == candidate_phase) begin
        hits_q <= hits_q + 2'd1;
        if (hits_q == 2'(ACQUIRE_COUNT - 1)) begin
          locked_q <= 1'b1;
          offset_q <= candidate_q;
          hits_q   <= 2'd0;
        end
      end else if (comma_single) begin
        candidate_q <= comma_offset;
        hits_q      <= 2'd1;
      end
    end else if (errors_full) begin
      locked_q <= 1'b0;
      errors_q <= 3'd0;
      clean_q  <= 9'd0;
    end else if (clean_next >= 9'(CLEAN_SYMBOLS)) begin
      errors_q <= 3'd0;
      clean_q  <= 9'd0;
    end else begin
      errors_q <= errors_sum;
      clean_q  <= clean_next;
    end
  end

  // ==========================================================================
  // Aligned word
  // ==========================================================================

  // The older pair lines up with comma_q, so the word at the locked offset
  // starts on the comma that was counted.
  logic [39:0] shift_window;
  logic [19:0] shifted;
  logic [19:0] aligned_q;
  logic        aligned_valid_q;

  assign shift_window = {previous_q, older_q};
  assign shifted      = 20'(shift_window >> offset_q);

  always_ff @(posedge clk_rx) begin
    if (!rst_n) begin
      aligned_q       <= '0;
      aligned_valid_q <= 1'b0;
    end else begin
      aligned_q       <= shifted;
      aligned_valid_q <= locked_q;
    end
  end

  assign aligned_data  = aligned_q;
  assign aligned_valid = aligned_valid_q;
  assign lock          = locked_q;

endmodule

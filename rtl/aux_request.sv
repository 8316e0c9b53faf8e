// ----------------------------------------------------------------------------
// aux_request.sv : AUX request parser and DPCD snoop
// ----------------------------------------------------------------------------
module aux_request (
  input  logic        clk_cfg,
  input  logic        rst,
  input  logic        scan_en,

  // Decoder
  input  logic        frame_start,
  input  logic        bit_valid,
  input  logic        bit_value,
  input  logic        frame_done,
  input  logic        expect_request,

  // Request outcome, one cycle after the frame
  output logic        request_done,
  output logic        request_answer,
  output logic        request_read,
  output logic [3:0]  request_length,
  output logic [9:0]  request_offset,

  // Snooped and own DPCD registers
  output logic [7:0]  link_bw_set,
  output logic [4:0]  lane_count_set,
  output logic        lane_count_written,
  output logic [7:0]  training_pattern_set,
  output logic        training_pattern_written,
  output logic [7:0]  repeater_mode
);

  localparam logic [3:0]  COMM_WRITE          = 4'b1000;
  localparam logic [3:0]  COMM_READ           = 4'b1001;
  localparam logic [17:0] SNOOP_WORD          = 18'h00040;
  localparam logic [17:0] REPEATER_MODE_WORD  = 18'h3C000;
  localparam logic [9:0]  OWN_RANGE_BLOCK     = 10'h3C0;
  localparam logic [7:0]  REPEATER_MODE_RESET = 8'h55;

  // ==========================================================================
  // Bit count and header
  // ==========================================================================
  logic [7:0]  bit_count_q;
  logic [31:0] header_q;
  logic [6:0]  byte_q;
  logic        header_shift;
  logic        header_clk;
  logic        byte_clk;

  always_ff @(posedge clk_cfg) begin
    if (rst | frame_start) begin
      bit_count_q <= '0;
    end else if (bit_valid & (bit_count_q != '1)) begin
      bit_count_q <= bit_count_q + 1'b1;
    end
  end

  // Header: COMM [31:28], ADDR [27:8], LEN [7:0]
  assign header_shift = bit_valid & (bit_count_q < 8'd32);

  clock_gate u_header_gate (
    .clk         (clk_cfg),
    .enable      (header_shift | rst),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (rst) begin
      header_q <= '0;
    end else begin
      header_q <= {header_q[30:0], bit_value};
    end
  end

  clock_gate u_byte_gate (
    .clk         (clk_cfg),
    .enable      (bit_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    if (rst) begin
      byte_q <= '0;
    end else begin
      byte_q <= {byte_q[5:0], bit_value};
    end
  end

  // ==========================================================================
  // Data bytes
  // ==========================================================================
  // The byte address is loaded once ADDR has arrived, after 24 bits, and
  // steps after every data byte, so that a burst is snooped byte by byte.
  logic [19:0] byte_address_q;
  logic        address_load;
  logic        byte_end;
  logic        address_clk;
  logic [7:0]  data_byte;
  logic        snoop_word;
  logic        capture_link_bw;
  logic        capture_lane_count;
  logic        capture_pattern;
  logic        capture_repeater;

  assign address_load = bit_valid & (bit_count_q == 8'd23);
  assign byte_end     = bit_valid & (bit_count_q[7:5] != 3'd0) & (bit_count_q[2:0] == 3'd7);
  assign data_byte    = {byte_q[6:0], bit_value};

  clock_gate u_address_gate (
    .clk         (clk_cfg),
    .enable      (address_load | byte_end | rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      byte_address_q <= '0;
    end else if (address_load) begin
      byte_address_q <= {header_q[18:0], bit_value};
    end else begin
      byte_address_q <= byte_address_q + 1'b1;
    end
  end

  assign snoop_word         = byte_address_q[19:2] == SNOOP_WORD;
  assign capture_link_bw    = byte_end & snoop_word & (byte_address_q[1:0] == 2'd0);
  assign capture_lane_count = byte_end & snoop_word & (byte_address_q[1:0] == 2'd1);
  assign capture_pattern    = byte_end & snoop_word & (byte_address_q[1:0] == 2'd2);
  assign capture_repeater   = byte_end & (byte_address_q[19:2] == REPEATER_MODE_WORD)
                            & (byte_address_q[1:0] == 2'd3);

  // Pending values, taken over at the end of a good frame
  logic       pending_link_bw_q;
  logic       pending_lane_count_q;
  logic       pending_pattern_q;
  logic       pending_repeater_q;
  logic [7:0] link_bw_pending_q;
  logic [4:0] lane_count_pending_q;
  logic [7:0] pattern_pending_q;
  logic [7:0] repeater_pending_q;
  logic       link_bw_pending_clk;
  logic       lane_count_pending_clk;
  logic       pattern_pending_clk;
  logic       repeater_pending_clk;

  always_ff @(posedge clk_cfg) begin
    if (rst | frame_start) begin
      pending_link_bw_q    <= 1'b0;
      pending_lane_count_q <= 1'b0;
      pending_pattern_q    <= 1'b0;
      pending_repeater_q   <= 1'b0;
    end else begin
      pending_link_bw_q    <= pending_link_bw_q | capture_link_bw;
      pending_lane_count_q <= pending_lane_count_q | capture_lane_count;
      pending_pattern_q    <= pending_pattern_q | capture_pattern;
      pending_repeater_q   <= pending_repeater_q | capture_repeater;
    end
  end

  clock_gate u_link_bw_pending_gate (
    .clk         (clk_cfg),
    .enable      (capture_link_bw | rst),
    .test_enable (scan_en),
    .gated_clk   (link_bw_pending_clk)
  );

  clock_gate u_lane_count_pending_gate (
    .clk         (clk_cfg),
    .enable      (capture_lane_count | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_count_pending_clk)
  );

  clock_gate u_pattern_pending_gate (
    .clk         (clk_cfg),
    .enable      (capture_pattern | rst),
    .test_enable (scan_en),
    .gated_clk   (pattern_pending_clk)
  );

  clock_gate u_repeater_pending_gate (
    .clk         (clk_cfg),
    .enable      (capture_repeater | rst),
    .test_enable (scan_en),
    .gated_clk   (repeater_pending_clk)
  );

  always_ff @(posedge link_bw_pending_clk) begin
    if (rst) begin
      link_bw_pending_q <= '0;
    end else begin
      link_bw_pending_q <= data_byte;
    end
  end

  always_ff @(posedge lane_count_pending_clk) begin
    if (rst) begin
      lane_count_pending_q <= '0;
    end else begin
      lane_count_pending_q <= data_byte[4:0];
    end
  end

  always_ff @(posedge pattern_pending_clk) begin
    if (rst) begin
      pattern_pending_q <= '0;
    end else begin
      pattern_pending_q <= data_byte;
    end
  end

  always_ff @(posedge repeater_pending_clk) begin
    if (rst) begin
      repeater_pending_q <= '0;
    end else begin
      repeater_pending_q <= data_byte;
    end
  end

  // ==========================================================================
  // Frame check
  // ==========================================================================
  // A request is good when its length field is at most 15 and the frame
  // holds exactly the header, plus LEN + 1 bytes for a write.
  logic [3:0] comm;
  logic [7:0] length_field;
  logic       short_length;
  logic       in_range;
  logic       good_read;
  logic       good_write;
  logic       commit;

  assign comm         = header_q[31:28];
  assign length_field = header_q[7:0];
  assign short_length = length_field[7:4] == 4'd0;
  assign in_range     = (header_q[27:18] == OWN_RANGE_BLOCK) & (header_q[17:16] != 2'b11);
  assign good_read    = (comm == COMM_READ) & short_length & (bit_count_q == 8'd32);
  assign good_write   = (comm == COMM_WRITE) & short_length
                      & (bit_count_q == 8'd40 + {1'b0, length_field[3:0], 3'd0});
  assign commit       = frame_done & expect_request & good_write;

  // ==========================================================================
  // Snooped and own registers
  // ==========================================================================
  logic [7:0] link_bw_set_q;
  logic [4:0] lane_count_set_q;
  logic       lane_count_written_q;
  logic [7:0] training_pattern_set_q;
  logic       training_pattern_written_q;
  logic [7:0] repeater_mode_q;
  logic       commit_link_bw;
  logic       commit_lane_count;
  logic       commit_pattern;
  logic       commit_repeater;
  logic       link_bw_clk;
  logic       lane_count_clk;
  logic       pattern_clk;
  logic       repeater_clk;

  // A burst that reaches 0x00100 to 0x00102 never starts in the own range.
  assign commit_link_bw    = commit & pending_link_bw_q;
  assign commit_lane_count = commit & pending_lane_count_q;
  assign commit_pattern    = commit & pending_pattern_q;
  assign commit_repeater   = commit & pending_repeater_q & in_range;

  clock_gate u_link_bw_gate (
    .clk         (clk_cfg),
    .enable      (commit_link_bw | rst),
    .test_enable (scan_en),
    .gated_clk   (link_bw_clk)
  );

  clock_gate u_lane_count_gate (
    .clk         (clk_cfg),
    .enable      (commit_lane_count | rst),
    .test_enable (scan_en),
    .gated_clk   (lane_count_clk)
  );

  clock_gate u_pattern_gate (
    .clk         (clk_cfg),
    .enable      (commit_pattern | rst),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  clock_gate u_repeater_gate (
    .clk         (clk_cfg),
    .enable      (commit_repeater | rst),
    .test_enable (scan_en),
    .gated_clk   (repeater_clk)
  );

  always_ff @(posedge link_bw_clk) begin
    if (rst) begin
      link_bw_set_q <= '0;
    end else begin
      link_bw_set_q <= link_bw_pending_q;
    end
  end

  always_ff @(posedge lane_count_clk) begin
    if (rst) begin
      lane_count_set_q <= '0;
    end else begin
      lane_count_set_q <= lane_count_pending_q;
    end
  end

  always_ff @(posedge pattern_clk) begin
    if (rst) begin
      training_pattern_set_q <= '0;
    end else begin
      training_pattern_set_q <= pattern_pending_q;
    end
  end

  always_ff @(posedge repeater_clk) begin
    if (rst) begin
      repeater_mode_q <= REPEATER_MODE_RESET;
    end else begin
      repeater_mode_q <= repeater_pending_q;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      lane_count_written_q       <= 1'b0;
      training_pattern_written_q <= 1'b0;
    end else begin
      lane_count_written_q       <= lane_count_written_q | commit_lane_count;
      training_pattern_written_q <= commit_pattern;
    end
  end

  assign link_bw_set              = link_bw_set_q;
  assign lane_count_set           = lane_count_set_q;
  assign lane_count_written       = lane_count_written_q;
  assign training_pattern_set     = training_pattern_set_q;
  assign training_pattern_written = training_pattern_written_q;
  assign repeater_mode            = repeater_mode_q;

  // ==========================================================================
  // Request outcome
  // ==========================================================================
  logic request_done_q;
  logic request_answer_q;

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      request_done_q   <= 1'b0;
      request_answer_q <= 1'b0;
    end else begin
      request_done_q   <= frame_done;
      request_answer_q <= frame_done & expect_request & in_range & (good_read | good_write);
    end
  end

  assign request_done   = request_done_q;
  assign request_answer = request_answer_q;
  assign request_read   = comm == COMM_READ;
  assign request_length = length_field[3:0];
  assign request_offset = header_q[17:8];

endmodule

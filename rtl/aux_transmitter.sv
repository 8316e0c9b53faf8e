// ----------------------------------------------------------------------------
// aux_transmitter.sv : AUX reply framing and Manchester-II encoder
// ----------------------------------------------------------------------------
module aux_transmitter (
  input  logic       clk_cfg,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       half_tick,

  // Reply request
  input  logic       start,
  input  logic       read,
  input  logic [3:0] length,
  input  logic [9:0] offset,
  input  logic [7:0] repeater_mode,

  output logic       line,
  output logic       line_enable,
  output logic       done
);

  localparam logic [5:0] GAP_LAST      = 6'd63;
  localparam logic [5:0] SYNC_LAST     = 6'd31;
  localparam logic [5:0] MARK_LAST     = 6'd7;
  localparam logic [3:0] BYTE_LAST     = 4'd15;
  localparam logic [7:0] REPLY_ACK     = 8'h00;

  typedef enum logic [2:0] {
    IDLE,
    GAP,
    SYNC,
    SYNC_END,
    PAYLOAD,
    STOP
  } state_t;

  // ==========================================================================
  // Own DPCD range, read data
  // ==========================================================================
  logic [9:0] offset_q;
  logic [7:0] read_data;

  always_comb begin
    case (offset_q)
      10'd0:   read_data = 8'h14;
      10'd1:   read_data = 8'h1E;
      10'd2:   read_data = 8'h80;
      10'd3:   read_data = repeater_mode;
      10'd4:   read_data = 8'h04;
      default: read_data = 8'h00;
    endcase
  end

  // ==========================================================================
  // Half-bit sequence
  // ==========================================================================
  // Each half_tick starts the next half bit, and the line register takes
  // that half bit's level on the same edge.
  state_t     state_q;
  state_t     state_next;
  logic [5:0] index_q;
  logic [5:0] index_next;
  logic [4:0] bytes_left_q;
  logic [7:0] byte_q;
  logic [7:0] byte_next;
  logic       byte_load;
  logic       data_load;
  logic       level_next;
  logic       enable_next;
  logic       done_next;
  logic       byte_clk;
  logic       idle;

  assign idle = state_q == IDLE;

  always_comb begin
    state_next  = state_q;
    index_next  = index_q + 1'b1;
    byte_next   = byte_q;
    byte_load   = 1'b0;
    data_load   = 1'b0;
    level_next  = line;
    enable_next = line_enable;
    done_next   = 1'b0;
    case (state_q)
      GAP: begin
        level_next = 1'b0;
        if (index_q == GAP_LAST) begin
          state_next  = SYNC;
          index_next  = '0;
          enable_next = 1'b1;
        end
      end
      SYNC: begin
        level_next = index_next[0];
        if (index_q == SYNC_LAST) begin
          state_next = SYNC_END;
          index_next = '0;
          level_next = 1'b1;
        end
      end
      SYNC_END: begin
        level_next = ~index_next[2];
        if (index_q == MARK_LAST) begin
          state_next = PAYLOAD;
          index_next = '0;
          level_next = byte_q[7];
        end
      end
      PAYLOAD: begin
        if (~index_q[0]) begin
          level_next = ~byte_q[7];
        end else if (index_q[3:0] != BYTE_LAST) begin
          byte_next  = {byte_q[6:0], 1'b0};
          byte_load  = 1'b1;
          level_next = byte_q[6];
        end else if (bytes_left_q != '0) begin
          byte_next  = read_data;
          byte_load  = 1'b1;
          data_load  = 1'b1;
          index_next = '0;
          level_next = read_data[7];
        end else begin
          state_next = STOP;
          index_next = '0;
          level_next = 1'b1;
        end
      end
      STOP: begin
        level_next = ~index_next[2];
        if (index_q == MARK_LAST) begin
          state_next  = IDLE;
          level_next  = 1'b0;
          enable_next = 1'b0;
          done_next   = 1'b1;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic line_q;
  logic line_enable_q;
  logic done_q;

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      state_q       <= IDLE;
      index_q       <= '0;
      bytes_left_q  <= '0;
      offset_q      <= '0;
      line_q        <= 1'b0;
      line_enable_q <= 1'b0;
      done_q        <= 1'b0;
    end else if (idle) begin
      done_q <= 1'b0;
      if (start) begin
        state_q      <= GAP;
        index_q      <= '0;
        bytes_left_q <= read ? {1'b0, length} + 5'd1 : 5'd0;
        offset_q     <= offset;
      end
    end else if (half_tick) begin
      state_q       <= state_next;
      index_q       <= index_next;
      line_q        <= level_next;
      line_enable_q <= enable_next;
      done_q        <= done_next;
      if (data_load) begin
        bytes_left_q <= bytes_left_q - 1'b1;
        offset_q     <= offset_q + 1'b1;
      end
    end else begin
      done_q <= 1'b0;
    end
  end

  // The first byte is the ACK and its four zero bits.
  clock_gate u_byte_gate (
    .clk         (clk_cfg),
    .enable      ((idle & start) | (half_tick & byte_load) | rst),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk) begin
    if (rst | idle) begin
      byte_q <= REPLY_ACK;
    end else begin
      byte_q <= byte_next;
    end
  end

  assign line        = line_q;
  assign line_enable = line_enable_q;
  assign done        = done_q;

endmodule

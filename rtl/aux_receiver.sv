// ----------------------------------------------------------------------------
// aux_receiver.sv : AUX line synchronizer and Manchester-II decoder
// ----------------------------------------------------------------------------
module aux_receiver (
  input  logic       clk_cfg,
  input  logic       rst,
  input  logic       aux_rx,
  input  logic       hold_idle,
  input  logic [9:0] half_bit,

  output logic       frame_start,
  output logic       bit_valid,
  output logic       bit_value,
  output logic       frame_done,
  output logic       idle
);

  // Timing is kept in clk_cfg cycles from the last reference edge. Windows
  // are half a half-bit wide on each side of the nominal edge. The STOP end
  // is taken 5 cycles early to make up for the synchronizer, the edge
  // register and the reply start, so that the reply gap holds at the pins.
  typedef enum logic [2:0] {
    IDLE,
    SYNC,
    SYNC_END_HIGH,
    SYNC_END_LOW,
    DATA,
    STOP_HIGH,
    STOP_LOW
  } state_t;

  // ==========================================================================
  // Line
  // ==========================================================================
  logic line_sync;
  logic line;
  logic line_q;
  logic rise;
  logic fall;
  logic edge_seen;

  sync_bit u_line_sync (
    .clk (clk_cfg),
    .d   (aux_rx),
    .q   (line_sync)
  );

  assign line = line_sync & ~hold_idle;

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      line_q <= 1'b0;
    end else begin
      line_q <= line;
    end
  end

  assign rise      = line & ~line_q;
  assign fall      = ~line & line_q;
  assign edge_seen = rise | fall;

  // ==========================================================================
  // Thresholds
  // ==========================================================================
  logic [12:0] half;
  logic [12:0] quarter;
  logic [12:0] early_q;
  logic [12:0] late_q;
  logic [12:0] stop_end_q;
  logic [12:0] long_early_q;
  logic [12:0] long_late_q;

  assign half    = {3'd0, half_bit};
  assign quarter = {4'd0, half_bit[9:1]};

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      early_q      <= '0;
      late_q       <= '0;
      stop_end_q   <= '0;
      long_early_q <= '0;
      long_late_q  <= '0;
    end else begin
      early_q      <= half + quarter;
      late_q       <= (half << 1) + quarter;
      stop_end_q   <= (half << 2) - 13'd5;
      long_early_q <= (half << 2) + quarter;
      long_late_q  <= (half << 2) + half + quarter;
    end
  end

  // ==========================================================================
  // Decoder
  // ==========================================================================
  state_t      state_q;
  state_t      state_next;
  logic [12:0] elapsed_q;
  logic        restart;
  logic        early_reached;
  logic        late_reached;
  logic        stop_end_reached;
  logic        long_early_reached;
  logic        long_late_reached;
  logic        start_pulse;
  logic        bit_pulse;
  logic        done_pulse;

  assign early_reached      = elapsed_q >= early_q;
  assign late_reached       = elapsed_q >= late_q;
  assign stop_end_reached   = elapsed_q >= stop_end_q;
  assign long_early_reached = elapsed_q >= long_early_q;
  assign long_late_reached  = elapsed_q >= long_late_q;

  always_comb begin
    state_next  = state_q;
    restart     = 1'b0;
    start_pulse = 1'b0;
    bit_pulse   = 1'b0;
    done_pulse  = 1'b0;
    case (state_q)
      IDLE: begin
        if (rise) begin
          state_next  = SYNC;
          restart     = 1'b1;
          start_pulse = 1'b1;
        end
      end
      SYNC: begin
        if (edge_seen & early_reached) begin
          state_next = rise ? SYNC : IDLE;
          restart    = 1'b1;
        end else if (late_reached) begin
          state_next = line ? SYNC_END_HIGH : IDLE;
        end
      end
      SYNC_END_HIGH: begin
        if (fall) begin
          state_next = long_early_reached ? SYNC_END_LOW : IDLE;
          restart    = 1'b1;
        end else if (long_late_reached) begin
          state_next = IDLE;
        end
      end
      SYNC_END_LOW: begin
        if (edge_seen & long_early_reached) begin
          state_next = DATA;
          restart    = 1'b1;
          bit_pulse  = 1'b1;
        end else if (long_late_reached) begin
          state_next = IDLE;
        end
      end
      DATA: begin
        if (edge_seen & early_reached) begin
          restart   = 1'b1;
          bit_pulse = 1'b1;
        end else if (late_reached) begin
          state_next = line ? STOP_HIGH : IDLE;
        end
      end
      STOP_HIGH: begin
        if (fall) begin
          state_next = long_early_reached ? STOP_LOW : IDLE;
          restart    = 1'b1;
        end else if (long_late_reached) begin
          state_next = IDLE;
        end
      end
      STOP_LOW: begin
        if (edge_seen) begin
          state_next = IDLE;
        end else if (stop_end_reached) begin
          state_next = IDLE;
          done_pulse = 1'b1;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (rst | hold_idle) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst | restart) begin
      elapsed_q <= '0;
    end else if (elapsed_q != '1) begin
      elapsed_q <= elapsed_q + 1'b1;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  logic frame_start_q;
  logic bit_valid_q;
  logic bit_value_q;
  logic frame_done_q;

  always_ff @(posedge clk_cfg) begin
    if (rst | hold_idle) begin
      frame_start_q <= 1'b0;
      bit_valid_q   <= 1'b0;
      bit_value_q   <= 1'b0;
      frame_done_q  <= 1'b0;
    end else begin
      frame_start_q <= start_pulse;
      bit_valid_q   <= bit_pulse;
      bit_value_q   <= fall;
      frame_done_q  <= done_pulse;
    end
  end

  assign frame_start = frame_start_q;
  assign bit_valid   = bit_valid_q;
  assign bit_value   = bit_value_q;
  assign frame_done  = frame_done_q;
  assign idle        = state_q == IDLE;

endmodule

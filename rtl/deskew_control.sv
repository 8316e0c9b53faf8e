// ----------------------------------------------------------------------------
// deskew_control.sv : marker search and lockstep read across lanes
// ----------------------------------------------------------------------------
module deskew_control #(
  parameter int LANES = 4
) (
  input  logic                  clk_core,
  input  logic                  core_rst,

  // Lanes, bit i = lane i
  input  logic [LANES-1:0]      lane_up,
  input  logic [LANES-1:0]      lane_available,
  input  logic [LANES-1:0]      lane_overflow,
  input  logic [LANES-1:0]      marker_found,
  input  logic [LANES-1:0]      marker_late,
  input  logic [LANES-1:0]      word_end,
  input  logic [LANES-1:0][1:0] word_bits,
  output logic                  marker_clear,
  output logic                  read_load,
  output logic                  read_advance,

  // Fill pacing
  input  logic                  pattern_active,
  input  logic                  fill_room,
  input  logic                  tx_release,
  output logic                  fill_advance,

  // Status
  output logic                  deskew_error,
  output logic                  aligned
);

  // Cycles between the pointer load and the first read, long enough for the
  // first SRAM fetch of every lane to land after losing the port once
  localparam logic [1:0] WAIT_LAST = 2'd3;

  typedef enum logic [2:0] {
    CLEAR,
    SEARCH,
    LOAD,
    WAIT,
    ALIGNED
  } state_t;

  state_t           state_q;
  state_t           state_next;
  logic [LANES-1:0] up_q;
  logic [1:0]       wait_count_q;
  logic             deskew_error_q;
  logic             error_event;
  logic             retry_q;

  // ==========================================================================
  // Lane conditions
  // ==========================================================================
  logic       up_change;
  logic       any_up;
  logic       all_found;
  logic       any_late;
  logic       all_available;
  logic       any_overflow;
  logic       any_word_end;
  logic [1:0] bits_set;
  logic [1:0] bits_clear;
  logic       word_mismatch;

  assign up_change     = lane_up != up_q;
  assign any_up        = |lane_up;
  assign all_found     = &(marker_found | ~lane_up);
  assign any_late      = |(marker_late & lane_up);
  assign all_available = &(lane_available | ~lane_up);
  assign any_overflow  = |(lane_overflow & lane_up);
  assign any_word_end  = |(word_end & lane_up);

  // Word bits of every up lane must agree
  always_comb begin
    bits_set   = '0;
    bits_clear = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bits_set   = bits_set | ({2{lane_up[lane]}} & word_bits[lane]);
      bits_clear = bits_clear | ({2{lane_up[lane]}} & ~word_bits[lane]);
    end
  end

  assign word_mismatch = any_word_end & |(bits_set & bits_clear);

  // ==========================================================================
  // State machine
  // ==========================================================================
  always_comb begin
    state_next  = state_q;
    error_event = 1'b0;
    case (state_q)
      CLEAR: begin
        state_next = SEARCH;
      end
      SEARCH: begin
        if (up_change) begin
          state_next = CLEAR;
        end else if (any_late) begin
          state_next  = CLEAR;
          error_event = all_found | retry_q;
        end else if (any_up & all_found) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (up_change) begin
          state_next = CLEAR;
        end else begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (up_change) begin
          state_next = CLEAR;
        end else if (any_overflow) begin
          state_next  = CLEAR;
          error_event = 1'b1;
        end else if (wait_count_q == WAIT_LAST) begin
          state_next = ALIGNED;
        end
      end
      ALIGNED: begin
        if (up_change) begin
          state_next = CLEAR;
        end else if (any_overflow | word_mismatch) begin
          state_next  = CLEAR;
          error_event = 1'b1;
        end
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  // A search that starts between two lanes' markers misses the earlier lane's
  // marker and runs out of window. Such a first attempt restarts silently;
  // the error is raised when the late marker itself is seen or when the
  // retry runs out of window too.
  always_ff @(posedge clk_core) begin
    if (core_rst | up_change | (state_q == LOAD)) begin
      retry_q <= 1'b0;
    end else if ((state_q == SEARCH) & any_late) begin
      retry_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      state_q        <= CLEAR;
      up_q           <= '0;
      wait_count_q   <= '0;
      deskew_error_q <= 1'b0;
    end else begin
      state_q        <= state_next;
      up_q           <= lane_up;
      wait_count_q   <= (state_q == WAIT) ? wait_count_q + 1'b1 : 2'd0;
      deskew_error_q <= error_event;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  // A change of the up set stops the read in the cycle it is seen, so that a
  // lane that has just come up never outputs from an unloaded pointer.
  assign marker_clear = state_q == CLEAR;
  assign read_load    = state_q == LOAD;
  assign read_advance = (state_q == ALIGNED) & ~up_change & all_available;

  // Until the lanes are aligned, a TX pattern is sent on fill symbols paced
  // by the TX FIFOs' start level, in the same cycles on every lane. They go
  // out in pairs, because a TX FIFO drops an even group whose partner waits
  // 32 cycles, and the room flag can stay low that long. A pair starts only
  // while the TX FIFO writers are released, because a writer in reset
  // drops what it gets, and an odd count dropped would split later pairs.
  logic fill_second_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fill_second_q <= 1'b0;
    end else begin
      fill_second_q <= fill_advance & ~fill_second_q;
    end
  end

  assign fill_advance = (state_q != ALIGNED) & pattern_active & ((fill_room & tx_release) | fill_second_q);
  assign deskew_error = deskew_error_q;
  assign aligned      = state_q == ALIGNED;

endmodule

// ----------------------------------------------------------------------------
// fifo_write_control.sv : FIFO writer pointer and reset handshake
// ----------------------------------------------------------------------------
module fifo_write_control #(
  parameter int FIFO_DEPTH    = lttpr_pkg::FIFO_DEPTH,
  parameter int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH),
  parameter int ADDRESS_WIDTH = $clog2(FIFO_DEPTH)
) (
  input  logic                     clk,
  input  logic                     local_rst,
  input  logic                     writer_release,
  input  logic                     reader_ready_sync,
  input  logic [POINTER_WIDTH-1:0] read_gray,
  input  logic                     advance,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [POINTER_WIDTH-1:0] write_gray,
  output logic                     writable,
  output logic                     running,
  output logic                     request
);

  localparam int                       OFFSET       = (2 ** POINTER_WIDTH - 2 * FIFO_DEPTH) / 2;
  localparam logic [POINTER_WIDTH-1:0] INITIAL_GRAY = POINTER_WIDTH'(OFFSET) ^ POINTER_WIDTH'(OFFSET / 2);

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  typedef enum logic [2:0] {
    FREEZE   = 3'd0,
    CLEAR    = 3'd1,
    WAIT_LOW = 3'd2,
    WAIT_REL = 3'd3,
    RUN      = 3'd4
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   request_q;

  // The local reset acts through the transitions, since it must not hold
  // the machine in FREEZE. In WAIT_LOW and WAIT_REL it also returns to
  // FREEZE, so that a start from any state passes CLEAR before the first
  // write.
  always_comb begin
    state_next = state_q;
    case (state_q)
      RUN: begin
        if (local_rst || !writer_release) begin
          state_next = FREEZE;
        end
      end
      FREEZE: begin
        if (!reader_ready_sync) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        state_next = WAIT_LOW;
      end
      WAIT_LOW: begin
        if (local_rst) begin
          state_next = FREEZE;
        end else if (!writer_release) begin
          state_next = WAIT_REL;
        end
      end
      WAIT_REL: begin
        if (local_rst) begin
          state_next = FREEZE;
        end else if (writer_release) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = FREEZE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state_q   <= state_next;
    request_q <= (state_next == FREEZE) || (state_next == CLEAR) || (state_next == WAIT_LOW);
  end

  assign running = state_q == RUN;
  assign request = request_q;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic                     clearing;
  logic                     stepping;
  logic [POINTER_WIDTH-1:0] full_gray;
  logic [POINTER_WIDTH-1:0] read_gray_sync;
  logic [POINTER_WIDTH-1:0] read_copy_q;

  assign clearing = state_q == CLEAR;
  assign stepping = advance && writable;

  gray_counter #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .START      (0)
  ) u_write_pointer (
    .clk     (clk),
    .clear   (clearing),
    .advance (stepping),
    .value   (),
    .gray    (write_gray),
    .address (address)
  );

  // Same pointer advanced by FIFO_DEPTH: the read pointer stands here when
  // the FIFO is full.
  gray_counter #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .START      (FIFO_DEPTH)
  ) u_full_pointer (
    .clk     (clk),
    .clear   (clearing),
    .advance (stepping),
    .value   (),
    .gray    (full_gray),
    .address ()
  );

  // Read pointer copy
  sync_bit #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_sync (
    .clk (clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  always_ff @(posedge clk) begin
    if (clearing) begin
      read_copy_q <= INITIAL_GRAY;
    end else begin
      read_copy_q <= read_gray_sync;
    end
  end

  assign writable = running && (read_copy_q != full_gray);

endmodule

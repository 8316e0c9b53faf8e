// ----------------------------------------------------------------------------
// fifo_read_control.sv : FIFO reader pointer and reset handshake
// ----------------------------------------------------------------------------
module fifo_read_control #(
  parameter int FIFO_DEPTH    = lttpr_pkg::FIFO_DEPTH,
  parameter int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH),
  parameter int ADDRESS_WIDTH = $clog2(FIFO_DEPTH),
  parameter int LEVEL_WIDTH   = $clog2(FIFO_DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     local_rst,
  input  logic                     request,
  input  logic [POINTER_WIDTH-1:0] write_gray,
  input  logic                     advance,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [POINTER_WIDTH-1:0] read_gray,
  output logic                     available,
  output logic [LEVEL_WIDTH-1:0]   level,
  output logic                     resetting,
  output logic                     ready
);

  localparam int                       OFFSET        = (2 ** POINTER_WIDTH - 2 * FIFO_DEPTH) / 2;
  localparam logic [POINTER_WIDTH-1:0] INITIAL_GRAY  = POINTER_WIDTH'(OFFSET) ^ POINTER_WIDTH'(OFFSET / 2);
  localparam int                       SETTLE_CYCLES = 3;
  localparam int                       ESCAPE_CYCLES = 63;

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  logic                     request_sync;
  logic [POINTER_WIDTH-1:0] write_gray_sync;

  sync_bit #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_bit #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  // The hold keeps the reader in reset for SETTLE_CYCLES after both the
  // local reset and the request have gone. The writer clears its pointer
  // only one writer cycle before it drops the request, and a metastable
  // pointer bit can arrive a cycle after the request. Without the hold, a
  // fast writer could release the reader onto a half-synchronized pointer.
  //
  // After a local reset alone the hold also waits for the writer to answer
  // with its request, because a reset shorter than a writer clock period
  // can pass unseen there, leaving its pointer uncleared. A writer that
  // has already cleared and waits for the release never answers, so after
  // ESCAPE_CYCLES without an answer the hold also ends when the settled
  // write pointer reads the cleared value. Nothing written before the
  // reset can then lie ahead of the read pointer. ESCAPE_CYCLES exceeds
  // the answer time of a running writer at the lowest link rate.
  logic       hold_q;
  logic       answered_q;
  logic [5:0] wait_q;
  logic       settled;
  logic       escaped;

  assign settled = wait_q >= 6'(SETTLE_CYCLES);
  assign escaped = (wait_q == 6'(ESCAPE_CYCLES)) && (write_gray_sync == INITIAL_GRAY);

  // The answer stays valid for the rest of the hold, because the writer
  // stays cleared until this reader is ready again.
  always_ff @(posedge clk) begin
    if (local_rst || request_sync) begin
      hold_q <= 1'b1;
      wait_q <= 6'd0;
      if (request_sync) begin
        answered_q <= 1'b1;
      end else if (!hold_q) begin
        answered_q <= 1'b0;
      end
    end else if (hold_q) begin
      if ((answered_q && settled) || escaped) begin
        hold_q <= 1'b0;
      end
      if (wait_q != 6'(ESCAPE_CYCLES)) begin
        wait_q <= wait_q + 6'd1;
      end
    end
  end

  logic ready_q;

  assign resetting = local_rst || request_sync || hold_q;

  always_ff @(posedge clk) begin
    ready_q <= !resetting;
  end

  assign ready = ready_q;

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [POINTER_WIDTH-1:0] read_value;
  logic [POINTER_WIDTH-1:0] write_copy_q;

  gray_counter #(
    .FIFO_DEPTH (FIFO_DEPTH),
    .START      (0)
  ) u_read_pointer (
    .clk     (clk),
    .clear   (resetting),
    .advance (advance),
    .value   (read_value),
    .gray    (read_gray),
    .address (address)
  );

  always_ff @(posedge clk) begin
    if (resetting) begin
      write_copy_q <= INITIAL_GRAY;
    end else begin
      write_copy_q <= write_gray_sync;
    end
  end

  assign available = !resetting && (write_copy_q != read_gray);

  // Fill level
  logic [POINTER_WIDTH-1:0] write_value;
  logic [POINTER_WIDTH:0]   difference;

  always_comb begin
    write_value[POINTER_WIDTH-1] = write_copy_q[POINTER_WIDTH-1];
    for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
      write_value[bit_index] = write_value[bit_index + 1] ^ write_copy_q[bit_index];
    end
  end

  always_comb begin
    difference = {1'b0, write_value} - {1'b0, read_value};
    if (difference[POINTER_WIDTH]) begin
      difference = difference + (POINTER_WIDTH + 1)'(2 * FIFO_DEPTH);
    end
  end

  assign level = LEVEL_WIDTH'(difference);

endmodule

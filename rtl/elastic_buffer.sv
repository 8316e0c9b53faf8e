// ----------------------------------------------------------------------------
// elastic_buffer.sv : receive clock to core clock symbol FIFO
// ----------------------------------------------------------------------------
module elastic_buffer #(
  parameter int FIFO_DEPTH = lttpr_pkg::FIFO_DEPTH
) (
  input  logic        clk_rx,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [49:0] write_data,
  output logic        drop_toggle,
  input  logic        clk_core,
  input  logic        read_rst,
  output logic        read_valid,
  output logic [24:0] read_symbol,
  output logic        read_ready,
  input  logic        scan_en
);

  localparam int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH);

  // ==========================================================================
  // Write side (clk_rx)
  // ==========================================================================

  logic                     write_local_rst;
  logic                     writer_ready_sync;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic                     writable;
  logic                     running;
  logic                     request;
  logic                     store;
  logic                     reader_ready;
  logic                     overflow_q;

  assign write_local_rst = !write_rst_n;

  sync_bit #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk (clk_rx),
    .d   (reader_ready),
    .q   (writer_ready_sync)
  );

  fifo_write_control #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_write_control (
    .clk               (clk_rx),
    .local_rst         (write_local_rst),
    .writer_release    (writer_ready_sync),
    .reader_ready_sync (writer_ready_sync),
    .read_gray         (read_gray),
    .advance           (write_valid),
    .address           (write_address),
    .write_gray        (write_gray),
    .writable          (writable),
    .running           (running),
    .request           (request)
  );

  assign store = write_valid && writable;

  // Overflow toggle
  // It changes once for each dropped word. It clears only after the reader
  // has answered the reset request, so that the clear reaches clk_core while
  // the reader is still in reset and is not taken for a drop.
  always_ff @(posedge clk_rx) begin
    if (request && !writer_ready_sync) begin
      overflow_q <= 1'b0;
    end else if (write_valid && running && !writable) begin
      overflow_q <= !overflow_q;
    end
  end

  assign drop_toggle = overflow_q;

  // ==========================================================================
  // Storage words
  // ==========================================================================

  // Words carry no reset: the pointers guard every read.
  logic [FIFO_DEPTH-1:0][49:0] word_bank;

  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_word
    logic        word_clk;
    logic [49:0] word_q;

    clock_gate u_word_gate (
      .clk         (clk_rx),
      .enable      (store && write_address == ADDRESS_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= write_data;
    end

    assign word_bank[index] = word_q;
  end

  // ==========================================================================
  // Read side (clk_core)
  // ==========================================================================

  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     available;
  logic                     resetting;
  logic                     take;

  fifo_read_control #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_read_control (
    .clk       (clk_core),
    .local_rst (read_rst),
    .request   (request),
    .write_gray (write_gray),
    .advance   (take),
    .address   (read_address),
    .read_gray (read_gray),
    .available (available),
    .level     (),
    .resetting (resetting),
    .ready     (reader_ready)
  );

  assign read_ready = reader_ready;

  // Read data register: a word is taken while the previous one gives up
  // its second symbol, so symbols leave at one a cycle.
  logic        held_q;
  logic        second_q;
  logic [49:0] read_word_q;
  logic        read_word_clk;

  assign take = available && (!held_q || second_q);

  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word_q <= word_bank[read_address];
  end

  always_ff @(posedge clk_core) begin
    if (resetting) begin
      held_q   <= 1'b0;
      second_q <= 1'b0;
    end else if (held_q && !second_q) begin
      second_q <= 1'b1;
    end else begin
      held_q   <= available;
      second_q <= 1'b0;
    end
  end

  // Unpack register
  logic [24:0] symbol_q;
  logic        symbol_valid_q;

  always_ff @(posedge clk_core) begin
    if (resetting) begin
      symbol_q       <= '0;
      symbol_valid_q <= 1'b0;
    end else begin
      symbol_q       <= second_q ? read_word_q[49:25] : read_word_q[24:0];
      symbol_valid_q <= held_q;
    end
  end

  assign read_valid  = symbol_valid_q;
  assign read_symbol = symbol_q;

endmodule

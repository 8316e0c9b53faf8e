// ----------------------------------------------------------------------------
// tx_fifo.sv : core clock to transmit clock group FIFO
// ----------------------------------------------------------------------------
module tx_fifo #(
  parameter int FIFO_DEPTH  = lttpr_pkg::FIFO_DEPTH,
  parameter int START_LEVEL = lttpr_pkg::TX_START_LEVEL
) (
  input  logic        clk_core,
  input  logic        write_rst,
  input  logic        writer_release,
  input  logic        write_valid,
  input  logic [9:0]  write_group,
  input  logic        clk_tx,
  input  logic        read_rst_n,
  input  logic        read_rst_async_n,
  input  logic        tx_start,
  output logic [19:0] tx_data,
  output logic        read_ready,
  output logic        fill,
  output logic        underflow,
  input  logic        scan_en
);

  localparam int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(FIFO_DEPTH);
  localparam int LEVEL_WIDTH   = $clog2(FIFO_DEPTH + 1);
  localparam int PARTNER_WAIT  = 32;

  // ==========================================================================
  // Write side (clk_core)
  // ==========================================================================

  logic                     reader_ready;
  logic                     writer_ready_sync;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic                     writable;
  logic                     running;
  logic                     request;
  logic                     store_even;
  logic                     store_odd;

  sync_bit #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk (clk_core),
    .d   (reader_ready),
    .q   (writer_ready_sync)
  );

  fifo_write_control #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_write_control (
    .clk               (clk_core),
    .local_rst         (write_rst),
    .writer_release    (writer_release),
    .reader_ready_sync (writer_ready_sync),
    .read_gray         (read_gray),
    .advance           (store_odd),
    .address           (write_address),
    .write_gray        (write_gray),
    .writable          (writable),
    .running           (running),
    .request           (request)
  );

  // Bank select: the bank follows every group, so all lanes pair the same
  // groups into words even when one of them drops a pair on full.
  logic                            odd_group_q;
  logic                            pair_open_q;
  logic [$clog2(PARTNER_WAIT)-1:0] wait_count_q;
  logic                            partner_late;

  assign store_even = write_valid && !odd_group_q && writable;
  assign store_odd  = write_valid && odd_group_q && pair_open_q && writable;

  // An even group left PARTNER_WAIT cycles without its odd partner is
  // dropped, so that a stream restarted after a stop begins a new word.
  // Paired traffic waits at most about 13 cycles, at the lowest link rate.
  assign partner_late = odd_group_q && !write_valid && wait_count_q == $bits(wait_count_q)'(PARTNER_WAIT - 1);

  always_ff @(posedge clk_core) begin
    if (!running || partner_late) begin
      odd_group_q <= 1'b0;
      pair_open_q <= 1'b0;
    end else if (write_valid) begin
      odd_group_q <= !odd_group_q;
      pair_open_q <= store_even;
    end
  end

  // Partner wait
  always_ff @(posedge clk_core) begin
    if (!running || !odd_group_q || write_valid || partner_late) begin
      wait_count_q <= '0;
    end else begin
      wait_count_q <= wait_count_q + 1'b1;
    end
  end

  // ==========================================================================
  // Storage banks
  // ==========================================================================

  // Words carry no reset: the pointers guard every read.
  logic [FIFO_DEPTH-1:0][19:0] word_bank;

  for (genvar index = 0; index < FIFO_DEPTH; index++) begin : g_word
    logic       even_clk;
    logic       odd_clk;
    logic [9:0] even_q;
    logic [9:0] odd_q;

    clock_gate u_even_gate (
      .clk         (clk_core),
      .enable      (store_even && write_address == ADDRESS_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    clock_gate u_odd_gate (
      .clk         (clk_core),
      .enable      (store_odd && write_address == ADDRESS_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_q <= write_group;
    end

    always_ff @(posedge odd_clk) begin
      odd_q <= write_group;
    end

    assign word_bank[index] = {odd_q, even_q};
  end

  // ==========================================================================
  // Read side (clk_tx)
  // ==========================================================================

  logic                     read_local_rst;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     available;
  logic [LEVEL_WIDTH-1:0]   level;
  logic                     resetting;
  logic                     start_q;
  logic                     reading;
  logic                     starved;

  assign read_local_rst = !read_rst_n;

  fifo_read_control #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_read_control (
    .clk        (clk_tx),
    .local_rst  (read_local_rst),
    .request    (request),
    .write_gray (write_gray),
    .advance    (reading),
    .address    (read_address),
    .read_gray  (read_gray),
    .available  (available),
    .level      (level),
    .resetting  (resetting),
    .ready      (reader_ready)
  );

  // Port register of tx_start
  always_ff @(posedge clk_tx) begin
    if (read_local_rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= tx_start;
    end
  end

  assign reading = start_q && available;
  assign starved = start_q && !available && !resetting;

  // Status registers
  logic fill_q;
  logic starved_q;
  logic underflow_q;

  always_ff @(posedge clk_tx) begin
    if (resetting) begin
      fill_q      <= 1'b0;
      starved_q   <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      fill_q      <= level >= LEVEL_WIDTH'(START_LEVEL);
      starved_q   <= starved;
      underflow_q <= starved && !starved_q;
    end
  end

  assign read_ready = reader_ready;
  assign fill       = fill_q;
  assign underflow  = underflow_q;

  // TX port register, forced to zero without a clock by the domain reset
  logic [19:0] tx_q;

  always_ff @(posedge clk_tx) begin
    if (!reading) begin
      tx_q <= '0;
    end else begin
      tx_q <= word_bank[read_address];
    end
  end

  output_gate #(
    .WIDTH (20)
  ) u_tx_gate (
    .data_in     (tx_q),
    .rst_async_n (read_rst_async_n),
    .data_out    (tx_data)
  );

endmodule

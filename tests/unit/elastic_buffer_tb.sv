// ----------------------------------------------------------------------------
// elastic_buffer_tb.sv : elastic buffer unit testbench
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module elastic_buffer_tb #(
  parameter int FIFO_DEPTH = 16
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int write_ps;
  int read_ps;
  int phase_ps;
  int seed;
  int episodes;
  int errors;

  initial begin
    if (!$value$plusargs("write_ps=%d", write_ps)) write_ps = 2469;
    if (!$value$plusargs("read_ps=%d", read_ps)) read_ps = 941;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("episodes=%d", episodes)) episodes = 24;
    errors = 0;
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_rx;
  logic clk_core;
  bit   write_clock_on;
  bit   read_clock_on;

  initial begin
    clk_rx         = 1'b0;
    write_clock_on = 1'b1;
    #(phase_ps + 1);
    forever begin
      #(write_ps / 2);
      if (write_clock_on || clk_rx) clk_rx = !clk_rx;
      #(write_ps - write_ps / 2);
      if (write_clock_on || clk_rx) clk_rx = !clk_rx;
    end
  end

  initial begin
    clk_core      = 1'b0;
    read_clock_on = 1'b1;
    forever begin
      #(read_ps / 2);
      if (read_clock_on || clk_core) clk_core = !clk_core;
      #(read_ps - read_ps / 2);
      if (read_clock_on || clk_core) clk_core = !clk_core;
    end
  end

  logic rx_rst_raw_n;
  logic rx_rst_async_n;
  logic rx_rst_sync_n;
  logic ctl_rst;

  reset_sync u_rx_reset (
    .clk         (clk_rx),
    .rst_in_n    (rx_rst_raw_n),
    .test_mode   (1'b0),
    .rst_async_n (rx_rst_async_n),
    .rst_sync_n  (rx_rst_sync_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        write_valid;
  logic [49:0] write_data;
  logic        drop_toggle;
  logic        read_valid;
  logic [24:0] read_symbol;
  logic        read_ready;

  elastic_buffer #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) dut (
    .clk_rx      (clk_rx),
    .write_rst_n (rx_rst_sync_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .drop_toggle (drop_toggle),
    .clk_core    (clk_core),
    .read_rst    (ctl_rst),
    .read_valid  (read_valid),
    .read_symbol (read_symbol),
    .read_ready  (read_ready),
    .scan_en     (1'b0)
  );

  // ==========================================================================
  // Writer model
  // ==========================================================================

  // Every stored word carries its store number, so the reader side can
  // tell order, loss and age from the data alone.
  int  stored_count;
  int  gap_percent;
  bit  traffic_on;
  bit  expect_toggle;
  int  drops;

  function automatic logic [49:0] word_of(int number);
    logic [23:0] tag;
    tag = 24'(number);
    return {tag, 1'b1, tag, 1'b0};
  endfunction

  initial begin
    stored_count    = 0;
    gap_percent     = 0;
    traffic_on      = 1'b0;
    expect_toggle   = 1'b0;
    drops           = 0;
    write_valid     = 1'b0;
    write_data      = word_of(0);
  end

  always @(posedge clk_rx) begin
    if (dut.store) begin
      stored_count = stored_count + 1;
    end
    // The toggle changes once a dropped word, and clears once the reader
    // has answered the writer's reset request
    if (write_valid && dut.running && !dut.writable) begin
      drops = drops + 1;
      expect_toggle <= !expect_toggle;
    end
    if (dut.request && !dut.writer_ready_sync) begin
      expect_toggle <= 1'b0;
    end
    if (rx_rst_sync_n === 1'b1 && drop_toggle !== expect_toggle) begin
      $display("ERROR drop toggle %0b, expected %0b at %0t", drop_toggle, expect_toggle, $time);
      errors = errors + 1;
    end
    write_valid <= traffic_on && (($urandom % 100) >= gap_percent);
    write_data  <= word_of(stored_count);
  end

  // ==========================================================================
  // Reader check
  // ==========================================================================

  int  expected_number;
  bit  expected_second;
  bit  jump_allowed;
  int  reset_floor;
  int  jump_floor;
  bit  episode_open;
  bit  ready_fell;
  bit  released;
  int  symbols_read;
  int  stale_reads;
  int  run_length;
  int  longest_run;
  int  stall_symbols;
  int  stall_drops;

  initial begin
    expected_number = 0;
    expected_second = 1'b0;
    jump_allowed    = 1'b1;
    reset_floor     = 0;
    jump_floor      = 0;
    episode_open    = 1'b0;
    ready_fell      = 1'b0;
    released        = 1'b0;
    symbols_read    = 0;
    stale_reads     = 0;
    run_length      = 0;
    longest_run     = 0;
  end

  always @(posedge clk_core) begin
    if (episode_open && !read_ready) begin
      ready_fell = 1'b1;
    end
    if (episode_open && ready_fell && read_ready) begin
      episode_open = 1'b0;
      released     = 1'b1;
      jump_allowed = 1'b1;
      jump_floor   = reset_floor;
    end

    if (read_valid) begin
      int  number;
      bit  second;

      run_length = run_length + 1;
      if (run_length > longest_run) begin
        longest_run = run_length;
      end
      number       = int'(read_symbol[24:1]);
      second       = read_symbol[0];
      symbols_read = symbols_read + 1;

      if (released && number < reset_floor) begin
        $display("ERROR word %0d written before the reset read after release at %0t", number, $time);
        stale_reads = stale_reads + 1;
        errors      = errors + 1;
      end

      if (number == expected_number && second == expected_second) begin
        expected_second = !second;
        expected_number = second ? number + 1 : number;
        jump_allowed    = 1'b0;
      end else if (jump_allowed && !second && number > expected_number && number >= jump_floor && number < stored_count) begin
        expected_second = 1'b1;
        expected_number = number;
        jump_allowed    = 1'b0;
      end else begin
        $display("ERROR read word %0d half %0b, expected word %0d half %0b at %0t", number, second, expected_number, expected_second, $time);
        errors = errors + 1;
        expected_second = !second;
        expected_number = second ? number + 1 : number;
      end
    end else begin
      run_length = 0;
    end
  end

  // ==========================================================================
  // Pointer checks
  // ==========================================================================

  int gray_steps;

  logic [$clog2(2*FIFO_DEPTH)-1:0] write_gray_before;
  logic [$clog2(2*FIFO_DEPTH)-1:0] read_gray_before;
  bit                              write_running_before;
  bit                              read_running_before;

  initial begin
    gray_steps = 0;
  end

  always @(posedge clk_rx) begin
    if (write_running_before && dut.write_gray != write_gray_before && $countones(dut.write_gray ^ write_gray_before) != 1) begin
      $display("ERROR write Gray pointer stepped %b to %b", write_gray_before, dut.write_gray);
      errors = errors + 1;
    end
    if (write_running_before && dut.write_gray != write_gray_before) begin
      gray_steps = gray_steps + 1;
    end
    write_gray_before    = dut.write_gray;
    write_running_before = dut.running;
  end

  always @(posedge clk_core) begin
    if (read_running_before && dut.read_gray != read_gray_before && $countones(dut.read_gray ^ read_gray_before) != 1) begin
      $display("ERROR read Gray pointer stepped %b to %b", read_gray_before, dut.read_gray);
      errors = errors + 1;
    end
    read_gray_before    = dut.read_gray;
    read_running_before = !dut.resetting;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic write_cycles(int count);
    repeat (count) @(posedge clk_rx);
  endtask

  task automatic read_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic open_episode();
    reset_floor  = stored_count;
    episode_open = 1'b1;
    ready_fell   = 1'b0;
    released     = 1'b0;
  endtask

  task automatic wait_release();
    int guard;
    guard = 0;
    while (episode_open && guard < 20000) begin
      @(posedge clk_core);
      guard = guard + 1;
    end
    if (episode_open) begin
      $display("ERROR reader not released after reset at %0t", $time);
      errors = errors + 1;
      episode_open = 1'b0;
    end
  endtask

  int reset_addresses[int];
  int waiting_writer_resets = 0;
  int escapes = 0;

  always @(posedge clk_core) begin
    if (dut.u_read_control.hold_q && !dut.u_read_control.answered_q && dut.u_read_control.escaped && !ctl_rst && !dut.u_read_control.request_sync) begin
      escapes = escapes + 1;
    end
  end

  task automatic reset_writer(int cycles);
    reset_addresses[int'(dut.write_address)] = 1;
    open_episode();
    #($urandom % write_ps);
    rx_rst_raw_n = 1'b0;
    write_cycles(cycles);
    #($urandom % write_ps);
    rx_rst_raw_n = 1'b1;
    wait_release();
  endtask

  task automatic reset_reader(int cycles);
    reset_addresses[int'(dut.read_address)] = 1;
    @(posedge clk_core);
    open_episode();
    ctl_rst <= 1'b1;
    read_cycles(cycles);
    ctl_rst <= 1'b0;
    wait_release();
  endtask

  task automatic drain_check(string name);
    traffic_on = 1'b1;
    write_cycles(20);
    traffic_on = 1'b0;
    write_cycles(8);
    read_cycles(6 * FIFO_DEPTH + 40);
    if (expected_number != stored_count || expected_second) begin
      $display("ERROR %s: %0d words stored, reader stopped before word %0d half %0b", name, stored_count, expected_number, expected_second);
      errors = errors + 1;
    end
  endtask

  initial begin
    rx_rst_raw_n = 1'b0;
    ctl_rst      = 1'b1;
    #(20 * write_ps);
    rx_rst_raw_n = 1'b1;
    read_cycles(3);
    ctl_rst <= 1'b0;
    open_episode();
    wait_release();

    // Plain traffic
    traffic_on = 1'b1;
    write_cycles(3 * FIFO_DEPTH + 200);
    drain_check("traffic");

    // Resets of one side alone in mid-traffic
    for (int episode = 0; episode < episodes; episode++) begin
      int length;

      traffic_on  = 1'b1;
      gap_percent = (episode % 3) * 20;
      write_cycles(20 + ($urandom % (4 * FIFO_DEPTH)));
      length = (episode % 4 < 2) ? 2 : 200;

      // Some resets meet an empty FIFO
      if (episode % 5 == 4) begin
        traffic_on = 1'b0;
        read_cycles(4 * FIFO_DEPTH);
      end
      if (episode % 2 == 0) begin
        reset_writer(length);
      end else begin
        reset_reader(length);
      end
      write_cycles(10 + ($urandom % 50));
    end
    gap_percent = 0;
    write_cycles(50);
    drain_check("resets");

    // Reader reset while the writer waits for the release: the writer never
    // answers there, so the reader must leave reset on its own.
    for (int attempt = 0; attempt < 8; attempt++) begin
      int guard;

      traffic_on = 1'b1;
      write_cycles(30 + ($urandom % 40));
      open_episode();
      rx_rst_raw_n = 1'b0;
      write_cycles(2);
      rx_rst_raw_n = 1'b1;
      guard = 0;
      while (!(dut.u_write_control.state_q == 3'd3 && read_ready) && guard < 2000) begin
        @(posedge clk_core);
        guard = guard + 1;
      end
      if (guard < 2000) begin
        waiting_writer_resets = waiting_writer_resets + 1;
        ctl_rst <= 1'b1;
        read_cycles(2);
        ctl_rst <= 1'b0;
        ready_fell = 1'b0;
        released   = 1'b0;
        episode_open = 1'b1;
      end
      wait_release();
    end
    drain_check("waiting writer");
    if (waiting_writer_resets == 0) begin
      $display("ERROR no reader reset met a writer waiting for the release");
      errors = errors + 1;
    end

    // A stalled reader must see a full FIFO, not an empty one. The FIFO is
    // empty when the clock stops, so the stopped synchronizers hold an
    // empty view and every word read afterwards was written in the stall.
    read_clock_on = 1'b0;
    #(2 * read_ps);
    stall_drops = drops;
    traffic_on = 1'b1;
    write_cycles(3 * FIFO_DEPTH);
    if (dut.writable || drops == stall_drops) begin
      $display("ERROR stalled reader: writable %0b, %0d drops after %0d write cycles", dut.writable, drops - stall_drops, 3 * FIFO_DEPTH);
      errors = errors + 1;
    end
    traffic_on = 1'b0;
    write_cycles(2);
    longest_run   = 0;
    stall_symbols = symbols_read;
    read_clock_on = 1'b1;
    read_cycles(2 * FIFO_DEPTH + 20);
    stall_symbols = symbols_read - stall_symbols;
    if (longest_run != 2 * FIFO_DEPTH || stall_symbols != 2 * FIFO_DEPTH) begin
      $display("ERROR after the stall %0d symbols came out, %0d back to back, expected %0d", stall_symbols, longest_run, 2 * FIFO_DEPTH);
      errors = errors + 1;
    end
    drain_check("stall");

    $display("depth %0d write %0d ps read %0d ps phase %0d ps: %0d words stored, %0d symbols read, %0d drops, %0d Gray steps, %0d reset addresses, %0d resets of a waiting writer, %0d unanswered resets, longest run %0d",
             FIFO_DEPTH, write_ps, read_ps, phase_ps, stored_count, symbols_read, drops, gray_steps, reset_addresses.size(), waiting_writer_resets, escapes, longest_run);
    if (reset_addresses.size() < 6) begin
      $display("ERROR resets met only %0d pointer values", reset_addresses.size());
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule

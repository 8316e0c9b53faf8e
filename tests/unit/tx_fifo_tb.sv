// ----------------------------------------------------------------------------
// tx_fifo_tb.sv : TX FIFO unit testbench
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module tx_fifo_tb #(
  parameter int FIFO_DEPTH = 16
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  int core_ps;
  int tx_ps;
  int phase_ps;
  int seed;
  int episodes;
  int errors;

  initial begin
    if (!$value$plusargs("core_ps=%d", core_ps)) core_ps = 941;
    if (!$value$plusargs("tx_ps=%d", tx_ps)) tx_ps = 2469;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("episodes=%d", episodes)) episodes = 24;
    errors = 0;
    void'($urandom(seed));
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_core;
  logic clk_tx;
  bit   tx_clock_on;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(core_ps / 2);
      clk_core = !clk_core;
      #(core_ps - core_ps / 2);
      clk_core = !clk_core;
    end
  end

  initial begin
    clk_tx      = 1'b0;
    tx_clock_on = 1'b1;
    #(phase_ps + 1);
    forever begin
      #(tx_ps / 2);
      if (tx_clock_on || clk_tx) clk_tx = !clk_tx;
      #(tx_ps - tx_ps / 2);
      if (tx_clock_on || clk_tx) clk_tx = !clk_tx;
    end
  end

  logic tx_rst_raw_n;
  logic tx_rst_async_n;
  logic tx_rst_sync_n;
  logic ctl_tx_rst;

  reset_sync u_tx_reset (
    .clk         (clk_tx),
    .rst_in_n    (tx_rst_raw_n),
    .test_mode   (1'b0),
    .rst_async_n (tx_rst_async_n),
    .rst_sync_n  (tx_rst_sync_n)
  );

  // ==========================================================================
  // Device under test and the top's share of the protocol
  // ==========================================================================

  logic        write_valid;
  logic [9:0]  write_group;
  logic        write_first;
  logic        tx_start;
  logic [19:0] tx_data;
  logic        read_ready;
  logic        fill;
  logic        underflow;
  logic [1:0]  release_sync_q;

  tx_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) dut (
    .clk_core         (clk_core),
    .write_rst        (ctl_tx_rst),
    .writer_release   (release_sync_q[1]),
    .write_valid      (write_valid),
    .write_group      (write_group),
    .write_first      (write_first),
    .clk_tx           (clk_tx),
    .read_rst_n       (tx_rst_sync_n),
    .read_rst_async_n (tx_rst_async_n),
    .tx_start         (tx_start),
    .tx_data          (tx_data),
    .read_ready       (read_ready),
    .fill             (fill),
    .underflow        (underflow),
    .scan_en          (1'b0)
  );

  always @(posedge clk_core) begin
    release_sync_q <= {release_sync_q[0], read_ready};
  end

  // Start control: set on fill, cleared by underflow and by the reset, or
  // held at 1 across an underflow
  bit start_allowed;
  bit start_forced;

  always @(posedge clk_tx or negedge tx_rst_async_n) begin
    if (!tx_rst_async_n) begin
      tx_start <= 1'b0;
    end else if (start_forced) begin
      tx_start <= 1'b1;
    end else if (underflow || !start_allowed) begin
      tx_start <= 1'b0;
    end else if (fill) begin
      tx_start <= 1'b1;
    end
  end

  // ==========================================================================
  // Writer model
  // ==========================================================================

  // Word n is sent as its low ten bits, then its high ten bits; numbering
  // starts at 1 so that no word equals the idle value.
  int  pairs_stored;
  bit  traffic_on;
  bit  stopping;
  bit  burst_mode;
  int  credit;
  int  drops;
  int  direct_groups;

  // Listed groups go out in order whatever bank they meet. An entry of -1
  // is a cycle without a group, and FIRST_FLAG marks the first group of an
  // alignment.
  localparam int FIRST_FLAG = 'h400;

  int  listed_groups[$];
  bit  listed_valid;
  int  listed_group;

  initial begin
    pairs_stored = 0;
    traffic_on   = 1'b0;
    stopping     = 1'b0;
    burst_mode   = 1'b0;
    credit       = 0;
    drops        = 0;
    direct_groups = 0;
    listed_valid = 1'b0;
    listed_group = 0;
    write_valid  = 1'b0;
    write_first  = 1'b0;
  end

  assign write_group = listed_valid ? 10'(listed_group) :
                       dut.odd_group_q ? 10'((pairs_stored + 1) >> 10) : 10'(pairs_stored + 1);

  always @(posedge clk_core) begin
    bit offer;
    bit odd_after;
    int entry;

    // Nonblocking, as the word number feeds the group the DUT takes now
    if (dut.store_odd) begin
      pairs_stored <= pairs_stored + 1;
    end
    if (write_valid && !dut.odd_group_q && dut.running && !dut.writable) begin
      drops = drops + 1;
    end

    // Group rate matched to the reader, with jitter, or bursts
    credit = credit + core_ps;
    offer  = 1'b0;
    if (burst_mode) begin
      offer = ($urandom % 100) < 90;
    end else if (credit >= tx_ps / 2) begin
      offer  = ($urandom % 100) < 97;
      credit = offer ? credit - tx_ps / 2 : credit;
    end
    if (credit > 4 * tx_ps) begin
      credit = 0;
    end
    odd_after = (write_valid && dut.running) ? !dut.odd_group_q : dut.odd_group_q;
    if (listed_groups.size() > 0) begin
      entry = listed_groups.pop_front();
      listed_group <= entry & 'h3FF;
      listed_valid <= entry >= 0;
      write_valid  <= entry >= 0;
      write_first  <= entry >= 0 && (entry & FIRST_FLAG) != 0;
    end else if (direct_groups > 0) begin
      direct_groups = direct_groups - 1;
      listed_valid <= 1'b0;
      write_valid  <= 1'b1;
      write_first  <= 1'b0;
    end else begin
      listed_valid <= 1'b0;
      write_valid  <= traffic_on && offer && !(stopping && !odd_after);
      write_first  <= 1'b0;
    end
  end

  // ==========================================================================
  // Reader check
  // ==========================================================================

  int  expected_number;
  bit  jump_allowed;
  int  reset_floor;
  int  jump_floor;
  bit  episode_open;
  bit  ready_fell;
  bit  released;
  int  words_read;
  int  run_length;
  int  longest_run;
  int  stall_words;
  int  underflows;
  bit  read_before;
  bit  recording;
  int  recorded_words[$];

  initial begin
    expected_number = 1;
    jump_allowed    = 1'b1;
    reset_floor     = 1;
    jump_floor      = 1;
    episode_open    = 1'b0;
    ready_fell      = 1'b0;
    released        = 1'b0;
    words_read      = 0;
    run_length      = 0;
    longest_run     = 0;
    underflows      = 0;
    read_before     = 1'b0;
    recording       = 1'b0;
  end

  always @(posedge clk_tx) begin
    if (episode_open && !read_ready) begin
      ready_fell = 1'b1;
    end
    if (episode_open && ready_fell && read_ready) begin
      episode_open = 1'b0;
      released     = 1'b1;
      jump_allowed = 1'b1;
      jump_floor   = reset_floor;
    end
    if (underflow) begin
      underflows = underflows + 1;
    end

    // A word on its way out is lost when the reset clears the port
    if (read_before && tx_rst_async_n) begin
      int number;

      number     = int'(tx_data);
      words_read = words_read + 1;
      if (recording) begin
        recorded_words.push_back(number);
      end
      run_length = run_length + 1;
      if (run_length > longest_run) begin
        longest_run = run_length;
      end
      if (released && number < reset_floor) begin
        $display("ERROR word %0d written before the reset sent after release at %0t", number, $time);
        errors = errors + 1;
      end
      if (number == (expected_number & 20'hFFFFF)) begin
        expected_number = expected_number + 1;
        jump_allowed    = 1'b0;
      end else if (jump_allowed && number > expected_number && number >= jump_floor && number <= pairs_stored) begin
        expected_number = number + 1;
        jump_allowed    = 1'b0;
      end else begin
        $display("ERROR sent word %0d, expected %0d at %0t", number, expected_number, $time);
        errors = errors + 1;
        expected_number = number + 1;
      end
    end else begin
      run_length = 0;
      if (tx_data !== 20'd0) begin
        $display("ERROR idle TX word %h at %0t", tx_data, $time);
        errors = errors + 1;
      end
    end
    read_before = dut.reading && tx_rst_async_n;
  end

  // The output gate must clear the port at once, without a clock edge
  always @(negedge tx_rst_async_n) begin
    #1;
    if (tx_data !== 20'd0) begin
      $display("ERROR TX port %h one ps after the reset asserted at %0t", tx_data, $time);
      errors = errors + 1;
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

  always @(posedge clk_core) begin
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

  always @(posedge clk_tx) begin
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

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic tx_cycles(int count);
    repeat (count) @(posedge clk_tx);
  endtask

  task automatic open_episode();
    reset_floor  = pairs_stored + 1;
    episode_open = 1'b1;
    ready_fell   = 1'b0;
    released     = 1'b0;
  endtask

  task automatic wait_release();
    int guard;
    guard = 0;
    while (episode_open && guard < 20000) begin
      @(posedge clk_tx);
      guard = guard + 1;
    end
    if (episode_open) begin
      $display("ERROR reader not released after reset at %0t", $time);
      errors = errors + 1;
      episode_open = 1'b0;
    end
  endtask

  int reset_addresses[int];
  int stop_lengths[6] = '{1, 13, 31, 32, 33, 200};

  task automatic reset_writer(int cycles);
    reset_addresses[int'(dut.write_address)] = 1;
    @(posedge clk_core);
    open_episode();
    ctl_tx_rst <= 1'b1;
    core_cycles(cycles);
    ctl_tx_rst <= 1'b0;
    wait_release();
  endtask

  task automatic reset_reader(int cycles);
    reset_addresses[int'(dut.read_address)] = 1;
    open_episode();
    #($urandom % tx_ps);
    tx_rst_raw_n = 1'b0;
    tx_cycles(cycles);
    #($urandom % tx_ps);
    tx_rst_raw_n = 1'b1;
    wait_release();
  endtask

  task automatic stop_traffic();
    burst_mode = 1'b0;
    stopping   = 1'b1;
    @(posedge clk_core);
    while (dut.odd_group_q || write_valid) begin
      @(posedge clk_core);
    end
    traffic_on = 1'b0;
    stopping   = 1'b0;
  endtask

  task automatic write_pairs(int count);
    direct_groups = 2 * count;
    core_cycles(2 * count + 1);
  endtask

  function automatic int low_group(int number);
    return number & 'h3FF;
  endfunction

  function automatic int high_group(int number);
    return (number >> 10) & 'h3FF;
  endfunction

  // Three words in groups, with a stop after an odd number of groups. A stop
  // of 32 cycles or more discards the group before it, here a stray group,
  // and the restart begins a new word. So does a restart on the first group
  // of an alignment, after a stop of any length. A shorter stop without it
  // pairs across the stop.
  task automatic pair_wait(int stop_cycles, bit restart_first);
    int  first;
    bit  discard;
    int  stray;

    first   = pairs_stored + 1;
    discard = stop_cycles >= 32 || restart_first;
    stray   = ~(first + 1) & 'h3FF;
    recorded_words.delete();
    recording = 1'b1;
    listed_groups.push_back(low_group(first));
    listed_groups.push_back(high_group(first));
    listed_groups.push_back(discard ? stray : low_group(first + 1));
    repeat (stop_cycles) listed_groups.push_back(-1);
    if (discard) begin
      listed_groups.push_back(low_group(first + 1) | (restart_first ? FIRST_FLAG : 0));
    end
    listed_groups.push_back(high_group(first + 1));
    listed_groups.push_back(low_group(first + 2));
    listed_groups.push_back(high_group(first + 2));
    while (listed_groups.size() > 0) begin
      @(posedge clk_core);
    end
    core_cycles(2);
    tx_cycles(FIFO_DEPTH + 10);
    recording = 1'b0;
    if (recorded_words.size() != 3 || recorded_words[0] != first || recorded_words[1] != first + 1 || recorded_words[2] != first + 2) begin
      $display("ERROR stop of %0d cycles, first flag %0b: words %p sent, expected %0d to %0d", stop_cycles,
               restart_first, recorded_words, first, first + 2);
      errors = errors + 1;
    end
  endtask

  task automatic drain_check(string name);
    traffic_on = 1'b1;
    core_cycles(40);
    stop_traffic();
    tx_cycles(3 * FIFO_DEPTH + 20);
    if (expected_number != pairs_stored + 1) begin
      $display("ERROR %s: %0d words stored, last word sent %0d", name, pairs_stored, expected_number - 1);
      errors = errors + 1;
    end
  endtask

  initial begin
    tx_rst_raw_n  = 1'b0;
    ctl_tx_rst    = 1'b1;
    start_allowed = 1'b1;
    start_forced  = 1'b0;
    #(20 * tx_ps);
    tx_rst_raw_n = 1'b1;
    core_cycles(3);
    ctl_tx_rst <= 1'b0;
    open_episode();
    wait_release();

    // Fill flag and underflow on an empty FIFO
    start_allowed = 1'b0;
    tx_cycles(8);
    if (fill) begin
      $display("ERROR fill high on an empty FIFO");
      errors = errors + 1;
    end
    write_pairs(1);
    tx_cycles(8);
    if (!fill || pairs_stored != 1) begin
      $display("ERROR fill %0b with %0d words stored", fill, pairs_stored);
      errors = errors + 1;
    end
    write_pairs(FIFO_DEPTH / 2 - 1);
    start_allowed = 1'b1;
    tx_cycles(FIFO_DEPTH / 2 + 10);
    if (underflows != 1 || fill) begin
      $display("ERROR %0d underflow pulses, fill %0b on an emptied FIFO", underflows, fill);
      errors = errors + 1;
    end

    // Plain traffic
    traffic_on = 1'b1;
    core_cycles(8 * FIFO_DEPTH + 400);
    drain_check("traffic");

    // A reader halts at its underflow and sends nothing more until tx_start
    // has fallen, though words arrive
    begin
      int words_before;
      int underflows_before;

      words_before      = words_read;
      underflows_before = underflows;
      start_forced      = 1'b1;
      tx_cycles(8);
      write_pairs(4);
      tx_cycles(3 * FIFO_DEPTH);
      if (words_read != words_before || underflows != underflows_before + 1 || !fill) begin
        $display("ERROR halted reader sent %0d words, %0d underflow pulses, fill %0b",
                 words_read - words_before, underflows - underflows_before, fill);
        errors = errors + 1;
      end
      start_forced  = 1'b0;
      start_allowed = 1'b0;
      tx_cycles(2);
      start_allowed = 1'b1;
      tx_cycles(20);
      if (words_read != words_before + 4) begin
        $display("ERROR %0d words sent after tx_start fell, expected 4", words_read - words_before);
        errors = errors + 1;
      end
    end

    // Resets of one side alone in mid-traffic
    for (int episode = 0; episode < episodes; episode++) begin
      int length;

      traffic_on = 1'b1;
      burst_mode = episode % 3 == 2;
      core_cycles(40 + ($urandom % (8 * FIFO_DEPTH)));
      length = (episode % 4 < 2) ? 2 : 200;

      // Some resets meet an empty FIFO
      if (episode % 5 == 4) begin
        stop_traffic();
        tx_cycles(2 * FIFO_DEPTH);
      end
      if (episode % 2 == 0) begin
        reset_writer(length);
      end else begin
        reset_reader(length);
      end
      core_cycles(20 + ($urandom % 100));
    end
    burst_mode = 1'b0;
    core_cycles(100);
    drain_check("resets");

    // A reader whose clock stops must see a full FIFO, not an empty one. The
    // FIFO is empty when the clock stops, so every word sent afterwards was
    // written while it stood.
    tx_clock_on = 1'b0;
    core_cycles(4);
    traffic_on = 1'b1;
    burst_mode = 1'b1;
    core_cycles(8 * FIFO_DEPTH);
    if (dut.writable) begin
      $display("ERROR writer still writable with the reader clock stopped");
      errors = errors + 1;
    end
    stop_traffic();
    longest_run  = 0;
    stall_words   = words_read;
    start_allowed = 1'b0;
    tx_clock_on   = 1'b1;
    tx_cycles(6);
    if (dut.level != FIFO_DEPTH || !fill) begin
      $display("ERROR reader sees %0d words, fill %0b after the stop", dut.level, fill);
      errors = errors + 1;
    end
    start_allowed = 1'b1;
    tx_cycles(2 * FIFO_DEPTH);
    stall_words = words_read - stall_words;
    if (longest_run != FIFO_DEPTH || stall_words != FIFO_DEPTH) begin
      $display("ERROR after the stop %0d words went out, %0d back to back, expected %0d", stall_words, longest_run, FIFO_DEPTH);
      errors = errors + 1;
    end
    drain_check("stall");

    // Stop after an odd number of groups
    foreach (stop_lengths[index]) begin
      pair_wait(stop_lengths[index], 1'b0);
    end
    pair_wait(0, 1'b1);
    pair_wait(13, 1'b1);
    drain_check("pair wait");

    $display("depth %0d core %0d ps tx %0d ps phase %0d ps: %0d words stored, %0d sent, %0d pairs dropped, %0d underflows, %0d Gray steps, %0d reset addresses, longest run %0d",
             FIFO_DEPTH, core_ps, tx_ps, phase_ps, pairs_stored, words_read, drops, underflows, gray_steps, reset_addresses.size(), longest_run);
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

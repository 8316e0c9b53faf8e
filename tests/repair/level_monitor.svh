// ----------------------------------------------------------------------------
// level_monitor.svh : TX FIFO levels of lane 0, seen by both sides
// ----------------------------------------------------------------------------
// Included at the end of a repair bench by levels.sh. The histograms count
// the reader's level at every clk_tx edge while it reads and the writer's
// level at every core edge while it runs, both after TX start.

  localparam int LEVEL_POINTER = $clog2(2 * lttpr_pkg::FIFO_DEPTH);

  function automatic int level_value(input logic [LEVEL_POINTER-1:0] gray);
    int value;
    value = 0;
    for (int bit_index = LEVEL_POINTER - 1; bit_index >= 0; bit_index--) begin
      value = (value << 1) | ((value & 1) ^ int'(gray[bit_index]));
    end
    return value;
  endfunction

  function automatic int level_between(input logic [LEVEL_POINTER-1:0] write_gray, input logic [LEVEL_POINTER-1:0] read_gray);
    int difference;
    difference = level_value(write_gray) - level_value(read_gray);
    if (difference < 0) difference += 2 * lttpr_pkg::FIFO_DEPTH;
    return difference;
  endfunction

  int writer_levels [lttpr_pkg::FIFO_DEPTH + 1];
  int reader_levels [lttpr_pkg::FIFO_DEPTH + 1];
  int level_drops;

  always @(posedge clk_core) begin : writer_level
    int level;
    level = level_between(dut.u_lane0.u_tx_fifo.write_gray, dut.u_lane0.u_tx_fifo.u_write_control.read_copy_q);
    if (dut.u_lane0.u_tx_fifo.running && dut.u_lane0.u_tx_fifo.start_q && level <= lttpr_pkg::FIFO_DEPTH) begin
      writer_levels[level]++;
    end
    if (dut.u_lane0.u_tx_fifo.write_valid && dut.u_lane0.u_tx_fifo.running && !dut.u_lane0.u_tx_fifo.writable) begin
      level_drops++;
    end
  end

  always @(posedge clk_tx) begin : reader_level
    if (dut.u_lane0.u_tx_fifo.start_q && !dut.u_lane0.u_tx_fifo.halted_q) begin
      reader_levels[dut.u_lane0.u_tx_fifo.level]++;
    end
  end

  final begin
    string writer_line;
    string reader_line;
    writer_line = "";
    reader_line = "";
    for (int level = 0; level <= lttpr_pkg::FIFO_DEPTH; level++) begin
      if (writer_levels[level] != 0) writer_line = {writer_line, $sformatf(" %0d:%0d", level, writer_levels[level])};
      if (reader_levels[level] != 0) reader_line = {reader_line, $sformatf(" %0d:%0d", level, reader_levels[level])};
    end
    $display("LEVELS depth %0d writer%s", lttpr_pkg::FIFO_DEPTH, writer_line);
    $display("LEVELS depth %0d reader%s", lttpr_pkg::FIFO_DEPTH, reader_line);
    $display("LEVELS depth %0d drops %0d", lttpr_pkg::FIFO_DEPTH, level_drops);
  end

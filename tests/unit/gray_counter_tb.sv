// ----------------------------------------------------------------------------
// gray_counter_tb.sv : Gray pointer check at every allowed depth
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module gray_counter_tb;

  logic clk;
  logic clear;
  logic advance;
  int   errors;
  int   depths_checked;

  initial begin
    clk = 1'b0;
    forever #500 clk = !clk;
  end

  // Every even depth from 8 to 32, over two full turns of the pointer
  for (genvar depth = 8; depth <= 32; depth += 2) begin : g_depth
    localparam int WIDTH = $clog2(2 * depth);

    logic [WIDTH-1:0]         value;
    logic [WIDTH-1:0]         gray;
    logic [$clog2(depth)-1:0] address;

    gray_counter #(
      .FIFO_DEPTH (depth),
      .START      (0)
    ) dut (
      .clk     (clk),
      .clear   (clear),
      .advance (advance),
      .value   (value),
      .gray    (gray),
      .address (address)
    );

    initial begin
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] previous;
      bit               seen[int];
      int               step;

      wait (!clear);
      @(negedge clk);
      first  = gray;
      previous = gray;
      for (step = 1; step <= 4 * depth; step++) begin
        @(negedge clk);
        if ($countones(gray ^ previous) != 1) begin
          $display("ERROR depth %0d step %0d: Gray %b to %b", depth, step, previous, gray);
          errors = errors + 1;
        end
        if (gray != (value ^ (value >> 1))) begin
          $display("ERROR depth %0d: Gray %b does not match value %0d", depth, gray, value);
          errors = errors + 1;
        end
        if (int'(address) != step % depth) begin
          $display("ERROR depth %0d step %0d: address %0d", depth, step, address);
          errors = errors + 1;
        end
        if (step <= 2 * depth) begin
          seen[int'(gray)] = 1'b1;
        end
        if ((step % (2 * depth) == 0) != (gray == first)) begin
          $display("ERROR depth %0d step %0d: pointer back at its start out of turn", depth, step);
          errors = errors + 1;
        end
        previous = gray;
      end
      if (seen.size() != 2 * depth) begin
        $display("ERROR depth %0d: %0d codes in a turn", depth, seen.size());
        errors = errors + 1;
      end
      depths_checked = depths_checked + 1;
    end
  end

  initial begin
    errors         = 0;
    depths_checked = 0;
    clear          = 1'b1;
    advance        = 1'b0;
    repeat (2) @(posedge clk);
    clear   <= 1'b0;
    advance <= 1'b1;
    repeat (140) @(posedge clk);
    if (depths_checked != 13) begin
      $display("ERROR %0d depths checked", depths_checked);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

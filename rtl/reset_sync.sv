// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with clock-free assertion
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic release1_q;
  logic release2_q;
  logic hold1_q;
  logic hold2_q;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release1_q <= 1'b0;
      release2_q <= 1'b0;
    end else begin
      release1_q <= 1'b1;
      release2_q <= release1_q;
    end
  end

  assign rst_async_n = test_mode ? rst_in_n : release2_q;

  // Assertion resynchronized for the domain's synchronous resets, so that
  // running registers in this and related domains never see it change
  // between clock edges.
  always_ff @(posedge clk) begin
    hold1_q <= rst_async_n;
    hold2_q <= hold1_q;
  end

  assign rst_sync_n = test_mode ? rst_in_n : hold2_q;

endmodule

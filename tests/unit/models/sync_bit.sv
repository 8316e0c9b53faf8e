// ----------------------------------------------------------------------------
// sync_bit.sv : synchronizer with random capture delay for unit benches
// ----------------------------------------------------------------------------
module sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] late_q;

  // Each changing bit may resolve to its old value for one cycle, on its
  // own, as a metastable first stage can. Multi-bit jumps then arrive
  // skewed, which a Gray step survives and a binary jump does not.
  always_ff @(posedge clk) begin
    for (int index = 0; index < WIDTH; index++) begin
      if (d[index] != stage1_q[index] && !late_q[index] && ($urandom % 2 == 0)) begin
        late_q[index] <= 1'b1;
      end else begin
        stage1_q[index] <= d[index];
        late_q[index]   <= 1'b0;
      end
    end
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule

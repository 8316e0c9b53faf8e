// ----------------------------------------------------------------------------
// output_gate.sv : asynchronous reset gating of output ports
// ----------------------------------------------------------------------------
module output_gate #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             rst_async_n,
  output logic [WIDTH-1:0] data_out
);

  assign data_out = data_in & {WIDTH{rst_async_n}};

endmodule

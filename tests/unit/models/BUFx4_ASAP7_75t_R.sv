// ----------------------------------------------------------------------------
// BUFx4_ASAP7_75t_R.sv : behavioural buffer for unit benches
// ----------------------------------------------------------------------------
module BUFx4_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule

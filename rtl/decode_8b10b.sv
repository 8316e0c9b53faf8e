// ----------------------------------------------------------------------------
// decode_8b10b.sv : 8b/10b code group lookup
// ----------------------------------------------------------------------------
module decode_8b10b (
  input  logic [9:0] code,
  output logic [7:0] value,
  output logic       control,
  output logic       legal_negative,
  output logic       legal_positive,
  output logic       rd_set,
  output logic       rd_next
);

endmodule

// ----------------------------------------------------------------------------
// deskew_control.sv : marker search and lockstep read across lanes
// ----------------------------------------------------------------------------
module deskew_control #(
  parameter int LANES = 4
) (
  input  logic                  clk_core,
  input  logic                  core_rst,

  // Lanes, bit i = lane i
  input  logic [LANES-1:0]      lane_up,
  input  logic [LANES-1:0]      lane_available,
  input  logic [LANES-1:0]      lane_overflow,
  input  logic [LANES-1:0]      marker_found,
  input  logic [LANES-1:0]      marker_late,
  input  logic [LANES-1:0]      word_end,
  input  logic [LANES-1:0][1:0] word_bits,
  output logic                  marker_clear,
  output logic                  read_load,
  output logic                  read_advance,

  // Status
  output logic                  deskew_error,
  output logic                  aligned
);

endmodule

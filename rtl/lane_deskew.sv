// ----------------------------------------------------------------------------
// lane_deskew.sv : one lane's deskew buffer and read bypass
// ----------------------------------------------------------------------------
module lane_deskew
  import lttpr_pkg::*;
(
  input  logic              clk_core,
  input  logic              core_rst,
  input  logic              scan_en,
  input  logic              fec_enable,

  // Lane side
  input  logic              dsk_wr_valid,
  input  logic [SLOT_W-1:0] dsk_wr_slot,
  input  logic              dsk_wr_sr,
  input  logic              dsk_wr_fec_start,
  input  logic              dsk_wr_up,
  output logic              dsk_rd_valid,
  output logic [SLOT_W-1:0] dsk_rd_slot,

  // Deskew control
  output logic              lane_up,
  output logic              lane_available,
  output logic              lane_overflow,
  output logic              marker_found,
  output logic              marker_late,
  output logic              word_end,
  output logic [1:0]        word_bits,
  input  logic              marker_clear,
  input  logic              read_load,
  input  logic              read_advance,

  // SRAM
  output logic              sram_enable,
  output logic              sram_write_enable,
  output logic [4:0]        sram_address,
  output logic [WORD_W-1:0] sram_write_data,
  input  logic [WORD_W-1:0] sram_read_data
);

endmodule

// ----------------------------------------------------------------------------
// sram_32x46.sv : single-port 32 x 46 deskew SRAM
// ----------------------------------------------------------------------------
module sram_32x46 (
  input  logic        clk_core,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  fakeram_32x46 u_macro (
    .clk     (clk_core),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

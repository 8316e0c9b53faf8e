// ----------------------------------------------------------------------------
// lttpr_pkg.sv : shared constants of the retimer core
// ----------------------------------------------------------------------------
package lttpr_pkg;

  // Sizing
  localparam int FIFO_DEPTH     = 32;
  localparam int TX_START_LEVEL = FIFO_DEPTH / 2;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS  = 7;
  localparam int SCAN_CHAINS      = 4 * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Symbols and slots
  localparam int SLOT_W = 11;
  localparam int WORD_W = 46;

  localparam logic [7:0] BYTE_BS = 8'hBC;
  localparam logic [7:0] BYTE_SR = 8'h1C;
  localparam logic [7:0] BYTE_PM = 8'hDC;

  localparam logic [SLOT_W-1:0] SLOT_FILL = {1'b0, 1'b0, 1'b1, BYTE_BS};

  // FEC framing
  localparam int FEC_DATA_GROUPS   = 500;
  localparam int FEC_PARITY_GROUPS = 8;

  // Deskew
  localparam int DESKEW_SLOTS  = 128;
  localparam int DESKEW_WINDOW = 64;

  // Pattern modes
  localparam logic [2:0] PATTERN_OFF    = 3'd0;
  localparam logic [2:0] PATTERN_TPS1   = 3'd1;
  localparam logic [2:0] PATTERN_TPS2   = 3'd2;
  localparam logic [2:0] PATTERN_TPS3   = 3'd3;
  localparam logic [2:0] PATTERN_TPS4   = 3'd4;
  localparam logic [2:0] PATTERN_PRBS7  = 3'd5;
  localparam logic [2:0] PATTERN_CUSTOM = 3'd6;

endpackage

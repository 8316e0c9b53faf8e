# ----------------------------------------------------------------------------
# lane_pins_astray.def : placed lane with a band-side pin on the east
# ----------------------------------------------------------------------------
# Whole rows, aspect 4, 58.7% utilization and one sound chain, so that the
# checker can fail only on the side of ctl_rst.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lttpr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) FS ;
    - chain_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - chain_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1458 0 ) N ;
    - chain_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - chain_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 1458 270 ) FS ;
    - chain_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - chain_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 1458 540 ) N ;
    - chain_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 108 810 ) FS ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1458 810 ) FS ;
END COMPONENTS
PINS 11 ;
    - clk_rx + NET clk_rx + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 540 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 300 ) N ;
    - clk_tx + NET clk_tx + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 4278 540 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 4278 300 ) N ;
    - ctl_rst + NET ctl_rst + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 4278 780 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1872 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2064 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2256 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2448 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -2160 -144 ) ( 2160 144 )
        + FIXED ( 2160 300 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -2160 -144 ) ( 2160 144 )
        + FIXED ( 2160 780 ) N ;
END PINS
NETS 15 ;
    - clk_core ( PIN clk_core ) ( chain_flop_0 CLK ) ( chain_flop_1 CLK ) ( chain_flop_2 CLK ) ( chain_flop_3 CLK ) ( chain_flop_4 CLK ) ( chain_flop_5 CLK ) ( chain_flop_6 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain_flop_0 SE ) ( chain_flop_1 SE ) ( chain_flop_2 SE ) ( chain_flop_3 SE ) ( chain_flop_4 SE ) ( chain_flop_5 SE ) ( chain_flop_6 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( chain_flop_0 QN ) ( chain_flop_1 SI ) ( chain_flop_1 D ) + USE SIGNAL ;
    - chain_1 ( chain_flop_1 QN ) ( chain_flop_2 SI ) ( chain_flop_2 D ) + USE SIGNAL ;
    - chain_2 ( chain_flop_2 QN ) ( chain_flop_3 SI ) ( chain_flop_3 D ) + USE SIGNAL ;
    - chain_3 ( chain_flop_3 QN ) ( chain_flop_4 SI ) ( chain_flop_4 D ) + USE SIGNAL ;
    - chain_4 ( chain_flop_4 QN ) ( chain_flop_5 SI ) ( chain_flop_5 D ) + USE SIGNAL ;
    - chain_5 ( chain_flop_5 QN ) ( chain_flop_6 SI ) ( chain_flop_6 D ) + USE SIGNAL ;
    - chain_6 ( chain_flop_6 QN ) ( scan_out_buffer_0 A ) ( PIN tx_data[0] ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - rx_data[0] ( PIN rx_data[0] ) ( chain_flop_0 D ) + USE SIGNAL ;
    - ctl_rst ( PIN ctl_rst ) + USE SIGNAL ;
    - clk_rx ( PIN clk_rx ) + USE CLOCK ;
    - clk_tx ( PIN clk_tx ) + USE CLOCK ;
END NETS
END DESIGN

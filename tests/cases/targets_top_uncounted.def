# ----------------------------------------------------------------------------
# targets_top_uncounted.def : top whose summary leaves out an RX delay cell
# ----------------------------------------------------------------------------
# The top of targets_top.def with a hold buffer and one RX delay chain cell
# added. Its summary counts the hold buffer alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lttpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15480 47400 ) ;
ROW ROW_0 asap7sc7p5t 5040 11880 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_lane0 lttpr_lane + FIXED ( 5040 40920 ) N ;
    - u_lane1 lttpr_lane + FIXED ( 5040 24570 ) N ;
    - u_lane2 lttpr_lane + FIXED ( 5040 9720 ) FS ;
    - u_lane3 lttpr_lane + FIXED ( 5040 2160 ) FS ;
    - u_sram fakeram_32x46 + FIXED ( 4700 12500 ) N ;
    - u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 5040 11880 ) N ;
    - u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 5400 11880 ) N ;
    - u_buffer2 BUFx2_ASAP7_75t_L + PLACED ( 5760 11880 ) N ;
    - u_buffer3 BUFx2_ASAP7_75t_SL + PLACED ( 6120 11880 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 6480 11880 ) N ;
    - rx_delay_u_lane0_rx_data_0 HB4xp67_ASAP7_75t_R + PLACED ( 6840 11880 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 800 + SHAPE STRIPE ( 0 30000 ) ( 15480 30000 )
      NEW M8 800 + SHAPE STRIPE ( 10000 0 ) ( 10000 47400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 0 20000 ) ( 15480 20000 )
      NEW M8 800 + SHAPE STRIPE ( 12000 0 ) ( 12000 47400 ) ;
END SPECIALNETS
NETS 8 ;
    - ctl_north ( PIN ctl_north ) ( u_buffer0 A ) + USE SIGNAL
      + ROUTED M6 ( 8000 44000 ) VIA67
      NEW M7 ( 8000 44000 ) ( * 22000 )
      NEW M6 ( 8000 22000 ) VIA67 ;
    - band_link ( u_buffer0 Y ) ( u_buffer1 A ) + USE SIGNAL
      + ROUTED M2 ( 5200 12015 ) ( 5600 * ) ;
    - band_across ( u_buffer1 Y ) ( u_buffer2 A ) + USE SIGNAL
      + ROUTED M5 ( 6000 8000 ) ( * 12000 ) ;
    - lane1_in ( u_buffer2 Y ) ( u_lane1 band_in ) + USE SIGNAL
      + ROUTED M5 ( 7740 23800 ) ( * 24600 ) ;
    - lane3_in ( PIN lane3_in ) ( u_lane3 band_in ) + USE SIGNAL
      + ROUTED M5 ( 7740 4000 ) ( * 3480 ) ;
    - lane2_out ( u_lane2 band_out ) ( PIN lane2_out ) + USE SIGNAL
      + ROUTED M5 ( 7740 11600 ) ( * 11040 ) ;
    - ctl_drop ( PIN ctl_drop ) ( u_buffer3 A ) + USE SIGNAL
      + ROUTED M7 ( 9000 46000 ) ( * 41500 )
      NEW M6 ( 9000 41500 ) VIA67 ;
    - north_out ( u_buffer3 Y ) ( PIN north_out ) + USE SIGNAL
      + ROUTED M7 ( 14000 46000 ) ( * 43000 )
      NEW M7 ( 14000 43000 ) VIA78
      NEW M8 ( 14000 43000 ) ( * 30000 ) ;
END NETS
END DESIGN

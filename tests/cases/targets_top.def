# ----------------------------------------------------------------------------
# targets_top.def : routed top with lanes 0 and 1 15 um apart
# ----------------------------------------------------------------------------
# The other channel is 6.21 um, the band holds an SRAM, one cell in four is
# SLVT, and the only M7 run crosses lanes 0 and 1, so that of the layout
# targets the top misses only the channel between lanes 0 and 1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lttpr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15480 47400 ) ;
ROW ROW_0 asap7sc7p5t 5040 11880 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_lane0 lttpr_lane + FIXED ( 5040 40920 ) N ;
    - u_lane1 lttpr_lane + FIXED ( 5040 24570 ) N ;
    - u_lane2 lttpr_lane + FIXED ( 5040 9720 ) FS ;
    - u_lane3 lttpr_lane + FIXED ( 5040 2160 ) FS ;
    - u_sram fakeram_32x46 + FIXED ( 4700 12500 ) N ;
    - u_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 5040 11880 ) N ;
    - u_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 5400 11880 ) N ;
    - u_buffer2 BUFx2_ASAP7_75t_L + PLACED ( 5760 11880 ) N ;
    - u_buffer3 BUFx2_ASAP7_75t_SL + PLACED ( 6120 11880 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 800 + SHAPE STRIPE ( 0 30000 ) ( 15480 30000 )
      NEW M8 800 + SHAPE STRIPE ( 10000 0 ) ( 10000 47400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 800 + SHAPE STRIPE ( 0 20000 ) ( 15480 20000 )
      NEW M8 800 + SHAPE STRIPE ( 12000 0 ) ( 12000 47400 ) ;
END SPECIALNETS
NETS 2 ;
    - ctl_north ( PIN ctl_north ) ( u_buffer0 A ) + USE SIGNAL
      + ROUTED M6 ( 8000 44000 ) VIA67
      NEW M7 ( 8000 44000 ) ( * 22000 )
      NEW M6 ( 8000 22000 ) VIA67 ;
    - band_link ( u_buffer0 Y ) ( u_buffer1 A ) + USE SIGNAL
      + ROUTED M2 ( 5200 12015 ) ( 5600 * ) ;
END NETS
END DESIGN

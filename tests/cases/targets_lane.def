# ----------------------------------------------------------------------------
# targets_lane.def : routed lane with a signal wire on M7
# ----------------------------------------------------------------------------
# Whole rows, aspect 4 and 57.6% utilization, so that of the layout targets
# the lane misses only the M7 segment of scan_link.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lttpr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1350 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_gate0 ICGx8DC_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_gate1 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
    - u_gate2 ICGx8DC_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_gate3 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 270 ) FS ;
    - u_gate4 ICGx8DC_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_gate5 ICGx8DC_ASAP7_75t_R + PLACED ( 2592 540 ) N ;
    - FILLER_0_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5184 0 ) N ;
    - FILLER_1_0 DECAPx1_ASAP7_75t_R + PLACED ( 5184 270 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 5400 270 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 810 ) ( 5400 810 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 5400 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 5400 540 ) ;
END SPECIALNETS
NETS 2 ;
    - clock_gated ( u_gate0 GCLK ) ( u_gate1 CLK ) + USE CLOCK
      + ROUTED M2 ( 1000 135 ) ( 3000 * )
      NEW M2 ( 3000 135 ) VIA23
      NEW M3 ( 3000 135 ) ( * 1215 ) ;
    - scan_link ( u_gate2 GCLK ) ( u_gate5 ENA ) + USE SIGNAL
      + ROUTED M6 ( 2700 405 ) VIA67
      NEW M7 ( 2700 405 ) ( * 675 )
      NEW M6 ( 2700 675 ) VIA67 ;
END NETS
END DESIGN

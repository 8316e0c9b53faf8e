# ----------------------------------------------------------------------------
# targets_lane.lef : abstract of the lane of targets_lane.def
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lttpr_lane
  CLASS BLOCK ;
  SIZE 5.4 BY 1.35 ;
  PIN band_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.688 0 2.712 0.084 ;
    END
  END band_in
  PIN band_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.168 0 3.192 0.084 ;
    END
  END band_out
END lttpr_lane

END LIBRARY

# ----------------------------------------------------------------------------
# targets_lane.lef : abstract of the lane of targets_lane.def
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lttpr_lane
  CLASS BLOCK ;
  SIZE 5.4 BY 1.35 ;
END lttpr_lane

END LIBRARY

# ----------------------------------------------------------------------------
# lane_cts_wires.tcl : clock wire values for the tree builder
# ----------------------------------------------------------------------------
# The platform estimates clock wires at about 51 ohm/um, near M2. The trees
# are routed on M4 to M6, so they are built with M5's values, which give
# shallower trees with less insertion.
set_wire_rc -clock -layer M5

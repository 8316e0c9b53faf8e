# ----------------------------------------------------------------------------
# top_route_layers.tcl : M7 for top signals beside the lanes kept out
# ----------------------------------------------------------------------------
# The lanes fill M1 to M6 with their own routing, so top signals cross
# them on M7. Such a run must land on M6 beyond the lane's edge, so M7 stays
# open over the north strip, the channels and the margin, and along the
# band's edges. The side strips, which no run across a lane needs, and the
# band's inside get routing obstructions on M7. The final report takes
# them out again before it writes the DEF.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die   [$block getDieArea]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lttpr_lane"} {
    lappend lanes [$inst getBBox]
  }
}
if {![llength $lanes]} {
  error "top_route_layers: no lane placed"
}
set left  [[lindex $lanes 0] xMin]
set right [[lindex $lanes 0] xMax]
foreach box $lanes {
  if {[$box xMin] != $left || [$box xMax] != $right} {
    error "top_route_layers: the lanes do not share one column"
  }
}

odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $left [$die yMax]
odb::dbObstruction_create $block $layer $right [$die yMin] [$die xMax] [$die yMax]

# The band is the widest gap between lanes.
set edges [lsort -integer [concat {*}[lmap box $lanes {list [$box yMin] [$box yMax]}]]]
set band {0 0}
foreach {top_of_lower bottom_of_upper} [lrange $edges 1 end-1] {
  if {$bottom_of_upper - $top_of_lower > [lindex $band 1] - [lindex $band 0]} {
    set band [list $top_of_lower $bottom_of_upper]
  }
}
set landing [expr {round($::env(TOP_M7_LANDING) * [$block getDbUnitsPerMicron])}]
odb::dbObstruction_create $block $layer $left [expr {[lindex $band 0] + $landing}] \
  $right [expr {[lindex $band 1] - $landing}]
puts "top_route_layers: M7 kept out of both side strips and the band beside [llength $lanes] lanes"

# Hold repair after the global route
source [file join [file dirname [info script]] top_hold_cells.tcl]

# ----------------------------------------------------------------------------
# top_outline.tcl : top die from the lane outline and the regions
# ----------------------------------------------------------------------------
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lane  [$db findMaster lttpr_lane]
if {$lane eq "NULL"} {
  error "top_outline: no lttpr_lane master"
}
set lane_width  [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

proc rows_up {length} {
  expr {ceil($length / 0.27 - 1e-6) * 0.27}
}
proc sites_up {length} {
  expr {ceil($length / 0.054 - 1e-6) * 0.054}
}

# North to south: strip, lane 0, channel, lane 1, band, lane 2, channel,
# lane 3, margin
set north   [rows_up $::env(TOP_NORTH_STRIP)]
set channel [rows_up $::env(TOP_CHANNEL)]
set band    [rows_up $::env(TOP_BAND)]
set south   [rows_up $::env(TOP_SOUTH_MARGIN)]
set side    [sites_up $::env(TOP_SIDE_STRIP)]
if {abs($lane_height / 0.27 - round($lane_height / 0.27)) > 1e-6} {
  error "top_outline: lane height $lane_height is not a whole number of rows"
}

set height [expr {$north + 4 * $lane_height + 2 * $channel + $band + $south}]
set width  [expr {2 * $side + $lane_width}]
set outline [format "0 0 %.3f %.3f" $width $height]
set ::env(DIE_AREA)  $outline
set ::env(CORE_AREA) $outline
puts [format "top_outline: die %.3f x %.3f um; north %.2f, channel %.2f, band %.2f, south %.2f, sides %.3f" \
  $width $height $north $channel $band $south $side]

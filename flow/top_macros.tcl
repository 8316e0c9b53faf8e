# ----------------------------------------------------------------------------
# top_macros.tcl : lanes and deskew SRAMs
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc rows_up {length} {
  expr {ceil($length / 0.27 - 1e-6) * 0.27}
}
proc sites_near {length} {
  expr {round($length / 0.054) * 0.054}
}

proc macro_size {inst dbu} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# ============================================================================
# Lanes
# ============================================================================
# Lanes 2 and 3 are mirrored about the x axis, so that every lane's south
# edge, which carries its band-side pins, faces the band.
set north   [rows_up $::env(TOP_NORTH_STRIP)]
set channel [rows_up $::env(TOP_CHANNEL)]
set band    [rows_up $::env(TOP_BAND)]
set side    [expr {ceil($::env(TOP_SIDE_STRIP) / 0.054 - 1e-6) * 0.054}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lttpr_lane" && [regexp {^u_lane([0-3])$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 4} {
  error "top_macros: found lanes [lsort [dict keys $lanes]]"
}
lassign [macro_size [dict get $lanes 0] $dbu] lane_width lane_height

# Without -exact each macro moves by less than a track pitch, so that its
# pins sit on the top's routing tracks. At the exact row positions the
# router found no access point to any lane or SRAM pin.
set top_edge $die_height
foreach index {0 1 2 3} gap [list $north $channel $band $channel] {
  set top_edge [expr {$top_edge - $gap}]
  set y [expr {$top_edge - $lane_height}]
  set orientation [expr {$index < 2 ? "R0" : "MX"}]
  place_macro -macro_name [[dict get $lanes $index] getName] \
    -location [list $side $y] -orientation $orientation
  dict set lane_bottom $index $y
  set top_edge $y
}
set band_low  [expr {[dict get $lane_bottom 2] + $lane_height}]
set band_high [dict get $lane_bottom 1]

# ============================================================================
# Deskew SRAMs
# ============================================================================
# SRAMs 0 and 1 sit in the north half of the band, 2 and 3 in the south
# half. The even ones lie west of the deskew logic mirrored about the y
# axis, the odd ones east of it, so that every SRAM's pin edge faces it.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]] && [regexp {g_deskew\\?\[([0-3])} [$inst getName] -> index]} {
    dict set srams $index $inst
  }
}
if {[dict size $srams] != 4} {
  error "top_macros: found SRAMs [lsort [dict keys $srams]]"
}

set middle [expr {$die_width / 2.0}]
set logic  [expr {$::env(TOP_DESKEW_WIDTH) / 2.0}]

# The two SRAMs of a column stand TOP_SRAM_GAP apart at the middle of the
# band, and the band's wiring between the deskew logic and its east end
# passes the column above, between and below them. The gaps next to the
# lanes also carry the wiring of the lanes' band-side pins, so they take
# the rest of the band's height.
set column_height 0.0
dict for {index inst} $srams {
  if {$index < 2} {
    set column_height [expr {$column_height + [lindex [macro_size $inst $dbu] 1]}]
  }
}
set sram_gap [expr {($band_high - $band_low - $column_height - $::env(TOP_SRAM_GAP)) / 2.0}]
dict for {index inst} $srams {
  lassign [macro_size $inst $dbu] width height
  if {$index % 2 == 0} {
    set x [sites_near [expr {$middle - $logic - $width}]]
    set orientation MY
  } else {
    set x [sites_near [expr {$middle + $logic}]]
    set orientation R0
  }
  if {$index < 2} {
    set y [expr {floor(($band_high - $sram_gap - $height) / 0.27 + 1e-6) * 0.27}]
  } else {
    set y [expr {ceil(($band_low + $sram_gap) / 0.27 - 1e-6) * 0.27}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  dict set columns [expr {$index % 2}] [list $x [expr {$x + $width}]]
}

# The band's east-west wiring passes each SRAM column above, between and
# below its SRAMs. With TOP_SRAM_COLUMN_BLOCK set, a soft blockage keeps
# the placer's cells out of the column's free rows, so that their pins do
# not take those tracks (release 1.4, runs/repair_01.rst).
if {[info exists ::env(TOP_SRAM_COLUMN_BLOCK)] && $::env(TOP_SRAM_COLUMN_BLOCK) ne ""} {
  dict for {side span} $columns {
    lassign $span left right
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($band_low * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($band_high * $dbu)}]]
    $blockage setSoft
  }
}

# The channel between lanes 0 and 1 carries lane 0's band-side wiring east
# to west, and its horizontal tracks run short where the register file's
# cells gather. With TOP_CHANNEL_BLOCK set to two x values in um, a soft
# blockage keeps the placer's cells out of that stretch of the channel.
if {[info exists ::env(TOP_CHANNEL_BLOCK)] && $::env(TOP_CHANNEL_BLOCK) ne ""} {
  lassign $::env(TOP_CHANNEL_BLOCK) block_left block_right
  set channel_low [expr {[dict get $lane_bottom 1] + $lane_height}]
  set blockage [odb::dbBlockage_create $block [expr {round($block_left * $dbu)}] [expr {round($channel_low * $dbu)}] \
    [expr {round($block_right * $dbu)}] [expr {round([dict get $lane_bottom 0] * $dbu)}]]
  $blockage setSoft
}

# ============================================================================
# TX start control
# ============================================================================
# TX start control takes every lane's TX status and drives TX start to all
# four lanes. With TOP_TX_START_EAST set, a region keeps it and the clk_tx
# side of the sent-count synchronizer in the band's east end, beside the
# clk_tx port, so that the band's clk_tx registers stay within the clock
# plan's 20 ps of the lanes' TX registers. Without it, the read count that
# deskew's TX FIFO window takes drew them to the deskew logic, and their
# clk_tx branch arrived 41 ps later at FF (release 1.4, runs/repair_01.rst).
if {[info exists ::env(TOP_TX_START_EAST)] && $::env(TOP_TX_START_EAST) ne ""} {
  set east_left [expr {[lindex [dict get $columns 1] 1] + $::env(TOP_TX_START_GAP)}]
  set east_right [expr {$die_width - $side}]
  set region [odb::dbRegion_create $block tx_start_east]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($east_left * $dbu)}] [expr {round(($band_low - $channel) * $dbu)}] \
    [expr {round($east_right * $dbu)}] [expr {round($band_high * $dbu)}]
  set group [odb::dbGroup_create $region tx_start_east]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match {u_tx_start.*} [$inst getName]] || [string match {u_sent_sync.*} [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "top_macros: no TX start cells for the east region"
  }
  puts [format "top_macros: %d TX start cells kept east of %.2f um" $members $east_left]
}

puts [format "top_macros: band %.2f to %.2f um, lanes at %s" $band_low $band_high $lane_bottom]

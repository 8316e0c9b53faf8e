# ----------------------------------------------------------------------------
# lane_outline.tcl : partition outline from the cell area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Netlist area, with every DFFHQN as its scan twin
set cell_area 0.0
set scan_delta 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master $dbu]}]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_.*)$} [$master getName] -> suffix]} {
    set twin [$db findMaster SDFH$suffix]
    set scan_delta [expr {$scan_delta + [master_area $twin $dbu] - [master_area $master $dbu]}]
  }
}
set placed_area [expr {($cell_area + $scan_delta) * (1.0 + $::env(OUTLINE_GROWTH))}]

# Outline in whole rows and sites, taps included
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area   [master_area $tap_master $dbu]
set aspect     $::env(OUTLINE_ASPECT)
set target     $::env(OUTLINE_UTILIZATION)
set core_area  [expr {$placed_area / $target}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows   [expr {int(round(sqrt($core_area / $aspect) / $row_height))}]
  set height [expr {$rows * $row_height}]
  set sites  [expr {int(ceil($core_area / $height / $site_width))}]
  set width  [expr {$sites * $site_width}]
  set taps   [expr {$rows * (ceil($width / 25.0) + 2)}]
  set core_area [expr {($placed_area + $taps * $tap_area) / $target}]
}

# A later release keeps a released outline, given in whole sites and rows.
if {[info exists ::env(LANE_OUTLINE)] && $::env(LANE_OUTLINE) ne ""} {
  lassign $::env(LANE_OUTLINE) sites rows
  set width  [expr {$sites * $site_width}]
  set height [expr {$rows * $row_height}]
}

set outline [format "0 0 %.3f %.3f" $width $height]
set ::env(DIE_AREA)  $outline
set ::env(CORE_AREA) $outline
puts [format "outline %.3f x %.3f um, %d rows, aspect %.2f, cells %.1f um2, scan %.1f um2, placed estimate %.1f um2" \
  $width $height $rows [expr {$width / $height}] $cell_area $scan_delta $placed_area]

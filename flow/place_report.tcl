# ----------------------------------------------------------------------------
# place_report.tcl : timing and area of the placed design
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(REPORTS_DIR)/3_place_timing.rpt

# Paths for reading
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $out
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $out

# Figures
set summary [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $summary [format "setup_wns_ps  %.1f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps  %.1f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_ps   %.1f" [sta::worst_slack -min -corner fast]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -corner slow -path_group $name -group_path_count 1]
  if {$paths ne ""} {
    puts $summary [format "wns_%s_ps %.1f" $name [get_property [lindex $paths 0] slack]]
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
puts $summary [format "cells         %d" $cells]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization   %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format "free_utilization %.3f" [expr {$cell_area / ($core_area - $macro_area)}]]
dict for {vt count} $counts {
  puts $summary [format "share_%s      %.3f" $vt [expr {double($count) / $cells}]]
}
close $summary

write_def     $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# ----------------------------------------------------------------------------
# stage_report.tcl : timing, clocks and area after a layout stage
# ----------------------------------------------------------------------------
# The caller sets report_stage, which names the files.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set paths $::env(REPORTS_DIR)/${report_stage}_timing.rpt

# Paths and clocks for reading
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $paths
report_checks -path_delay min -corner slow -group_path_count 3 -digits 1 >> $paths
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 1 >> $paths
  report_clock_skew -corner $corner -digits 1 >> $paths
}

# Figures
set summary [open $::env(REPORTS_DIR)/${report_stage}_summary.txt w]
puts $summary [format "setup_wns_ps       %.1f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ps       %.1f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_fast_ps   %.1f" [sta::worst_slack -min -corner fast]]
puts $summary [format "hold_tns_fast_ps   %.1f" [sta::total_negative_slack -min -corner fast]]
puts $summary [format "hold_wns_slow_ps   %.1f" [sta::worst_slack -min -corner slow]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -corner slow -path_group $name -group_path_count 1]
  if {$worst ne ""} {
    puts $summary [format "wns_%s_ps %.1f" $name [get_property [lindex $worst 0] slack]]
  }
}

# Cells by kind: repair names its hold buffers hold*, the tree its cells
# clkbuf* and clkload*, and the insertion balance its chains *_pad*. The
# top's RX delay chains (rx_delay_*) serve hold and count as hold cells.
set area {}
set count {}
set vt_count {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  if {[string match hold* $name] || [string match rx_delay_* $name]} {
    set kind hold
  } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match *_pad* $name]} {
    set kind clock
  } else {
    set kind logic
  }
  dict incr count $kind
  dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] + $cell_area : $cell_area}]
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set cell_area [tcl::mathop::+ {*}[dict values $area]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "cells              %d" $cells]
puts $summary [format "cell_area_um2      %.1f" $cell_area]
puts $summary [format "utilization        %.3f" [expr {$cell_area / $core_area}]]
foreach kind {logic clock hold} {
  set kind_count [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  set kind_area  [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
  puts $summary [format "%-6s cells %6d area_um2 %8.1f share %.4f" $kind $kind_count $kind_area [expr {$kind_area / $cell_area}]]
}
dict for {vt vt_cells} $vt_count {
  puts $summary [format "share_%-3s          %.3f" $vt [expr {double($vt_cells) / $cells}]]
}
close $summary

# ----------------------------------------------------------------------------
# metal_timing.tcl : slack of a level and through the changed nets
# ----------------------------------------------------------------------------
# METAL_TIMING_DB and METAL_TIMING_SPEF give the routed level, and
# METAL_TIMING_NAME the report's name. Paths through the touched nets that
# exist in that database are reported apart.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(METAL_TIMING_SPEF)
}

set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/6_metal_touched.txt]
set nets {}
foreach name [regexp -all -inline {\S+} [read $file]] {
  if {[$block findNet $name] ne "NULL" && ![string match spare_g*_one $name] && ![string match spare_g*_zero $name]} {
    lappend nets [get_nets $name]
  }
}
close $file

set report [open $::env(REPORTS_DIR)/$::env(METAL_TIMING_NAME).rpt w]
puts $report "database: $::env(METAL_TIMING_DB)"
puts $report [format "%-28s %10.1f" "setup_wns_ss_ps" [sta::worst_slack -max -corner slow]]
puts $report [format "%-28s %10.1f" "hold_wns_ff_ps" [sta::worst_slack -min -corner fast]]
puts $report [format "%-28s %10.1f" "hold_wns_ss_ps" [sta::worst_slack -min -corner slow]]
foreach {corner delay label} {slow max setup_ss fast min hold_ff slow min hold_ss} {
  set paths {}
  if {[llength $nets]} {
    set paths [find_timing_paths -through $nets -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  }
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $report [format "%-28s %10.1f  %s to %s" "${label}_through_change_ps" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts $report [format "%-28s %10s" "${label}_through_change_ps" "no path"]
  }
}
close $report

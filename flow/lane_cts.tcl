# ----------------------------------------------------------------------------
# lane_cts.tcl : insertion balance and timing repair behind the tree
# ----------------------------------------------------------------------------

# ============================================================================
# Constraints with the tree
# ============================================================================
# Port budgets count from the mean clock arrival once the tree stands, so
# the SDC is read again. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Insertion balance
# ============================================================================
# The clk_rx and clk_tx trees have fewer sinks than clk_core and come out
# shallower. A chain of buffers at each clock pin brings the mean insertion
# of every tree at SS to one target, so that the registers of all three
# clocks share one window, also where one test clock drives all three pins.
# mean_clock_arrival is defined by the file that the SDC sources.
proc mean_insertion {clock} {
  return [mean_clock_arrival $clock slow]
}

proc pad_clock {clock count} {
  set block [ord::get_db_block]
  for {set i 0} {$i < $count} {incr i} {
    set net [[[$block findBTerm $clock] getNet] getName]
    insert_buffer -net $net -buffer_cell $::env(CTS_PAD_BUFFER) \
      -buffer_name ${clock}_pad -net_name ${clock}_pad
  }
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set before {}
foreach clock $clocks {
  dict set before $clock [mean_insertion $clock]
}
set target [tcl::mathfunc::max $::env(CTS_INSERTION_TARGET) {*}[dict values $before]]

# One buffer first, to measure the step of each chain
set step {}
foreach clock $clocks {
  if {[dict get $before $clock] < $target - 10} {
    pad_clock $clock 1
  }
}
foreach clock $clocks {
  set now [mean_insertion $clock]
  if {$now > [dict get $before $clock]} {
    dict set step $clock [expr {$now - [dict get $before $clock]}]
    if {[dict get $step $clock] < 5} {
      error "lane_cts: one $::env(CTS_PAD_BUFFER) adds only [dict get $step $clock] ps to $clock"
    }
    set missing [expr {$target - $now}]
    pad_clock $clock [expr {max(0, round($missing / [dict get $step $clock]))}]
  }
}

set balance [open $::env(REPORTS_DIR)/4_cts_balance.rpt w]
puts $balance [format "%-10s %10s %10s %10s" clock before_ps step_ps after_ps]
foreach clock $clocks {
  set step_ps [expr {[dict exists $step $clock] ? [dict get $step $clock] : 0.0}]
  puts $balance [format "%-10s %10.1f %10.1f %10.1f" $clock [dict get $before $clock] $step_ps [mean_insertion $clock]]
}
puts $balance [format "target_ps %.1f" $target]
close $balance

# ============================================================================
# Timing repair
# ============================================================================
# The SDC holds scan_en at 0, which hides every scan path. It is freed here
# so that hold repair sees the shift paths of each chain, which stay in one
# clock.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# From release 1.3 on, repair keeps the synchronizers' SLVT first stages.
# They are held only once the tree stands, because the tree builder stops
# on a held flop.
if {[info exists ::env(SYNC_SLVT)] && $::env(SYNC_SLVT)} {
  source [file join [file dirname [info script]] sync_flops.tcl]
  foreach inst [sync_first_stages [ord::get_db_block]] {
    $inst setDoNotTouch 1
  }
}
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_stage 4_cts
source [file join [file dirname [info script]] stage_report.tcl]

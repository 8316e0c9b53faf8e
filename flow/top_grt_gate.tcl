# ----------------------------------------------------------------------------
# top_grt_gate.tcl : judge the top's global route before detailed routing
# ----------------------------------------------------------------------------
set report_stage 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]

# ============================================================================
# Overflow
# ============================================================================
# Tracks over the router's reserved capacity, summed over the gcells of
# the congestion report, which the router writes only where some remain.
set overflow 0
set report $::env(REPORTS_DIR)/congestion.rpt
if {[file exists $report]} {
  set text [read [set file [open $report]]]
  close $file
  foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    incr overflow [expr {$usage - $capacity}]
  }
}

# ============================================================================
# Verdict
# ============================================================================
set faults {}
set setup [sta::worst_slack -max -corner slow]
set hold  [sta::worst_slack -min -corner fast]
if {$overflow > $::env(ROUTE_GATE_OVERFLOW)} {
  lappend faults "overflow of $overflow tracks over $::env(ROUTE_GATE_OVERFLOW)"
}
if {$setup < $::env(ROUTE_GATE_SETUP)} {
  lappend faults [format "setup WNS %.1f ps under %s ps" $setup $::env(ROUTE_GATE_SETUP)]
}
if {$hold < $::env(ROUTE_GATE_HOLD)} {
  lappend faults [format "hold WNS %.1f ps under %s ps" $hold $::env(ROUTE_GATE_HOLD)]
}

set record [open $::env(REPORTS_DIR)/5_1_grt_gate.rpt w]
puts $record "overflow_tracks $overflow"
puts $record [format "setup_wns_ps %.1f" $setup]
puts $record [format "hold_wns_ps %.1f" $hold]
foreach fault $faults {
  puts $record "fault: $fault"
}
close $record
if {[llength $faults]} {
  error "top_grt_gate: [join $faults {; }]"
}
puts "top_grt_gate: overflow $overflow tracks, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"

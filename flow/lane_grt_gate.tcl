# ----------------------------------------------------------------------------
# lane_grt_gate.tcl : judge the global route before detailed routing
# ----------------------------------------------------------------------------
set report_stage 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]

# ============================================================================
# Overflow
# ============================================================================
# The router stops on overflow unless told to accept it, and writes a
# congestion report only where edges stay over capacity.
set overflow 0
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  if {[file size $report] > 0} {
    incr overflow
  }
}

# ============================================================================
# Verdict
# ============================================================================
# Detailed routing takes most of the run, so a global route that misses
# timing by more than the gate's margins stops here.
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
set faults {}
if {$overflow} {
  lappend faults "$overflow congestion reports with overflow"
}
if {$setup_wns < $::env(ROUTE_GATE_SETUP)} {
  lappend faults [format "setup WNS %.1f ps under %s ps" $setup_wns $::env(ROUTE_GATE_SETUP)]
}
if {$hold_wns < $::env(ROUTE_GATE_HOLD)} {
  lappend faults [format "hold WNS %.1f ps under %s ps" $hold_wns $::env(ROUTE_GATE_HOLD)]
}

set record [open $::env(REPORTS_DIR)/5_1_grt_gate.rpt w]
foreach fault $faults {
  puts "grt_gate: $fault"
  puts $record $fault
}
close $record
if {$faults ne ""} {
  error "grt_gate: [llength $faults] faults in the global route"
}
puts "grt_gate: no faults"

# ----------------------------------------------------------------------------
# top_rx_delay.tcl : RX data delay cells in the west strip
# ----------------------------------------------------------------------------
# The RX capture registers sit about 300 ps of insertion behind each lane's
# clk_rx pin, so every RX data bit passes a chain of delay cells in the
# west strip. The chain is sized so that each bit reaches its lane pin at
# least TOP_RX_MIN_PS after clk_rx reaches the lane's clk_rx pin at FF,
# which is the lane's own minimum input budget, and no later than
# TOP_RX_MAX_PS at SS, its maximum.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Early and late arrival over both edges, from the clock's port edge
proc data_window {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set early {}
  set late {}
  foreach line [split $text \n] {
    foreach {edge times} [regexp -all -inline {[rf] (-?[0-9.]+:-?[0-9.]+)} $line] {
      lassign [split [lindex $times 0] :] low high
      lappend early $low
      lappend late $high
    }
  }
  if {![llength $early]} {
    error "top_rx_delay: no arrival at [get_full_name $pin]"
  }
  list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Margin of each bit: early data at FF and late data at SS, less the
# arrival of clk_rx at the lane's pin
proc rx_margins {bits} {
  set margins {}
  foreach bit $bits {
    set lane [file dirname $bit]
    set fast_clock [clock_arrival [get_pins $lane/clk_rx] fast]
    set slow_clock [clock_arrival [get_pins $lane/clk_rx] slow]
    lassign [data_window [get_pins $bit] fast] early
    lassign [data_window [get_pins $bit] slow] - late
    dict set margins $bit [list [expr {$early - $fast_clock}] [expr {$late - $slow_clock}]]
  }
  return $margins
}

proc add_delay_cell {bit} {
  set term [[[ord::get_db_block] findInst [file dirname $bit]] findITerm [file tail $bit]]
  set box  [$term getBBox]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set x    [expr {$::env(TOP_SIDE_STRIP) / 2.0}]
  set y    [expr {double([$box yMin]) / $dbu}]
  set name [regsub -all {[^A-Za-z0-9]+} $bit _]
  set cell [insert_buffer -load_pins [get_pins $bit] -buffer_cell $::env(TOP_RX_DELAY_CELL) \
    -location [list $x $y] -buffer_name rx_delay_$name -net_name rx_delay_$name]
  set_dont_touch [get_full_name $cell]
}

# ============================================================================
# Bits
# ============================================================================
set bits {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lttpr_lane"} {
    foreach term [$inst getITerms] {
      if {[string match rx_data* [[$term getMTerm] getName]]} {
        lappend bits "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
}
if {![llength $bits]} {
  error "top_rx_delay: no rx_data pin on any lane"
}

# ============================================================================
# Step of one cell
# ============================================================================
set before [rx_margins $bits]
set probe  [lindex $bits 0]
add_delay_cell $probe
detailed_placement
estimate_parasitics -placement
lassign [dict get [rx_margins [list $probe]] $probe] fast_after slow_after
lassign [dict get $before $probe] fast_before slow_before
set fast_step [expr {$fast_after - $fast_before}]
set slow_step [expr {$slow_after - $slow_before}]
if {$fast_step < 5.0} {
  error "top_rx_delay: one $::env(TOP_RX_DELAY_CELL) adds only $fast_step ps at FF"
}

# ============================================================================
# Chains
# ============================================================================
# One length for all bits, from the bit with the least margin at FF
set least [tcl::mathfunc::min {*}[lmap {bit margin} $before {lindex $margin 0}]]
set cells [expr {max(1, int(ceil(($::env(TOP_RX_MIN_PS) - $least) / $fast_step)))}]
foreach bit $bits {
  for {set i [expr {$bit eq $probe ? 1 : 0}]} {$i < $cells} {incr i} {
    add_delay_cell $bit
  }
}
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Check
# ============================================================================
set after [rx_margins $bits]
set fast_least [tcl::mathfunc::min {*}[lmap {bit margin} $after {lindex $margin 0}]]
set slow_most  [tcl::mathfunc::max {*}[lmap {bit margin} $after {lindex $margin 1}]]
set report [open $::env(REPORTS_DIR)/4_rx_delay.rpt w]
puts $report [format "cell            %s" $::env(TOP_RX_DELAY_CELL)]
puts $report [format "cells_per_bit   %d" $cells]
puts $report [format "bits            %d" [llength $bits]]
puts $report [format "step_ps         %.1f at FF, %.1f at SS" $fast_step $slow_step]
puts $report [format "least_ff_ps     %.1f before, %.1f after, at least %s" $least $fast_least $::env(TOP_RX_MIN_PS)]
puts $report [format "most_ss_ps      %.1f after, at most %s" $slow_most $::env(TOP_RX_MAX_PS)]
close $report
puts [format "top_rx_delay: %d cells a bit, least %.1f ps at FF, most %.1f ps at SS" $cells $fast_least $slow_most]
if {$fast_least < $::env(TOP_RX_MIN_PS) || $slow_most > $::env(TOP_RX_MAX_PS)} {
  error "top_rx_delay: RX chains miss the lane's input budget, see 4_rx_delay.rpt"
}

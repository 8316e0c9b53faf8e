# ----------------------------------------------------------------------------
# top_cts.tcl : divider and SRAM taps, delay cells and repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_clock_levels.tcl]

# ============================================================================
# Constraints with the tree
# ============================================================================
# Port budgets count from the mean clock arrival once the tree stands, so
# the SDC is read again. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
clock_levels_report $::env(REPORTS_DIR)/4_cts_levels_tree.rpt {slow fast}

proc mean_arrival {pins corner} {
  lindex [arrival_stats [lmap pin $pins {clock_arrival [get_pins $pin] $corner}]] 2
}

proc pad_sink {sink count name} {
  set buffers {}
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -load_pins [get_pins $sink] -buffer_cell $::env(CTS_PAD_BUFFER) \
      -buffer_name ${name}_pad -net_name ${name}_pad]
    set_dont_touch [get_full_name $buffer]
    lappend buffers [get_full_name $buffer]
  }
  detailed_placement
  estimate_parasitics -placement
  return $buffers
}

# ============================================================================
# Lane clock pins
# ============================================================================
# The tree builder balances the band's registers against the lanes' own
# insertion by its own measure. Where the band's mean stays later than the
# lanes' registers by the view, buffers at every lane clock pin of that
# root close the gap, which keeps the trunk's pins together.
foreach root {clk_core clk_tx} {
  set kinds [sink_kinds [dict get [tree_of [dict get $::top_root_muxes $root]] sinks]]
  set pins [dict get $kinds lanes]
  set views [view_insertions $pins slow]
  set inside [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $views $pin slow}]] / [llength $pins]}]
  set gap [expr {[mean_arrival [dict get $kinds registers] slow] - [mean_arrival $pins slow] - $inside}]
  set count 0
  set pad_gap [expr {[info exists ::env(TOP_LANE_PAD_GAP)] ? $::env(TOP_LANE_PAD_GAP) : 15.0}]
  if {$gap > $pad_gap} {
    set before [mean_arrival $pins slow]
    set trial {}
    foreach pin $pins {
      lappend trial {*}[pad_sink $pin 1 [regsub -all {[^A-Za-z0-9]+} $pin _]]
    }
    set step [expr {[mean_arrival $pins slow] - $before}]
    set count [expr {max(1, round($gap / $step))}]

    # From release 1.3 on (TOP_LANE_PAD_ROUND), the trial pads come out
    # again where one pad a pin would take the band further from the lanes'
    # registers than it stands: clk_tx's band, 16.2 ps behind, ended 23.3 ps
    # ahead of them after routing with one.
    if {[info exists ::env(TOP_LANE_PAD_ROUND)] && $::env(TOP_LANE_PAD_ROUND)
        && round($gap / $step) == 0 && [llength $trial]} {
      foreach buffer $trial {
        unset_dont_touch $buffer
      }
      remove_buffers {*}$trial
      detailed_placement
      estimate_parasitics -placement
      set count 0
    }
    foreach pin $pins {
      if {$count > 1} {
        pad_sink $pin [expr {$count - 1}] [regsub -all {[^A-Za-z0-9]+} $pin _]
      }
    }
  }
  puts [format "top_cts: %s band %.1f ps behind the lanes' registers, %d buffers at each lane pin" $root $gap $count]
}

set core_tree [tree_of [dict get $::top_root_muxes clk_core]]
set core_band [dict get [sink_kinds [dict get $core_tree sinks]] registers]

# ============================================================================
# Divider
# ============================================================================
# clk_cfg must reach its registers in the window of the band's clk_core
# registers, which leaves its path from the divider's clock pin little
# time. The divider and the cells to clk_cfg's buffer are made stronger.
# Of the earliest clk_core nets, wherever they run, the divider takes the
# one that brings clk_cfg closest at both corners, behind a buffer of its
# own, and a chain of buffers makes up what is left.
set cfg_registers [dict get [sink_kinds [dict get [tree_of [dict get $::top_root_muxes clk_cfg]] sinks]] registers]
set divider [lindex [dict keys [dict get $::top_detached divider]] 0]
set ::top_cfg_registers $cfg_registers
set ::top_core_band $core_band

# Repair would size the cells after the divider back, since the path is
# data as well. The divider stays free, so that hold repair can buffer the
# scan path from its output.
replace_cell [file dirname $divider] $::env(TOP_DIVIDER_CELL)

# From release 1.2 on, repair buffers that placement put between the
# divider and clk_cfg's own buffer come out (see the split below).
if {[info exists ::env(TOP_CFG_DATA_SPLIT)] && $::env(TOP_CFG_DATA_SPLIT)} {
  set extra {}
  set net [[[dict get $::top_root_muxes clk_cfg] findITerm B1] getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      break
    }
    if {[string match BUF* [[$driver getMaster] getName]] && ![string match *u_cfg_buf* [$driver getName]]} {
      lappend extra [$driver getName]
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  if {[llength $extra]} {
    remove_buffers {*}$extra
    puts "top_cts: repair buffers taken off clk_cfg's path: $extra"
  }
}

set net [[[dict get $::top_root_muxes clk_cfg] findITerm B1] getNet]
while {1} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential]} {
    break
  }
  if {[string match INV* [[$driver getMaster] getName]]} {
    replace_cell [$driver getName] $::env(TOP_DIVIDER_INVERTER)
  }
  set_dont_touch [$driver getName]
  foreach term [$driver getITerms] {
    if {[$term isInputSignal]} {
      set net [$term getNet]
    }
  }
}

# From release 1.2 on, the divider's logic loads leave the inverter ahead of
# clk_cfg's buffer through a buffer of their own, and the inverter's net is
# held, so that no repair buffer stands on clk_cfg's path: one put 40 ps on
# clk_cfg (run record power_02).
if {[info exists ::env(TOP_CFG_DATA_SPLIT)] && $::env(TOP_CFG_DATA_SPLIT)} {
  set buffer_in [[[dict get $::top_root_muxes clk_cfg] findITerm B1] getNet]
  set clock_buffer ""
  foreach term [$buffer_in getITerms] {
    if {[$term isOutputSignal]} {
      set clock_buffer [$term getInst]
    }
  }
  set clock_in ""
  foreach term [$clock_buffer getITerms] {
    if {[$term isInputSignal]} {
      set clock_in [$term getNet]
    }
  }
  set loads {}
  foreach term [$clock_in getITerms] {
    if {[$term isInputSignal] && [$term getInst] ne $clock_buffer} {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
  }
  if {[llength $loads]} {
    insert_buffer -load_pins [get_pins $loads] -buffer_cell $::env(CTS_PAD_BUFFER) \
      -buffer_name divider_data -net_name divider_data
  }
  set_dont_touch [get_nets [$clock_in getName]]
  puts "top_cts: [llength $loads] logic loads of the divider behind their own buffer"
}
estimate_parasitics -placement

set ranked {}
foreach net [dict get $core_tree free_nets] {
  lappend ranked [list [net_arrival $net slow] $net]
}
# A tap must not move the band itself, so both are held to the band's mean
# before it.
set targets [lmap corner {slow fast} {mean_arrival $core_band $corner}]

# The tap's buffer drives a long wire to the divider, whose clock pin then
# takes a buffer of its own against the slow edge at its end. The tap
# buffer stands beside the net's driver or beside the net's pin nearest
# the divider, and both are tried with the pin's buffer in place.
proc divider_tap {divider net beside} {
  set tap [tap_buffer $divider $net divider $::env(TOP_TAP_BUFFER) $beside]
  set box [[sink_term $divider] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [insert_buffer -load_pins [get_pins $divider] -buffer_cell $::env(CTS_PAD_BUFFER) \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name divider_pin -net_name divider_pin]
  detailed_placement
  estimate_parasitics -placement
  list $tap $pin
}

set best ""
foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(TOP_DIVIDER_TAPS) - 1}]] {
  set net [lindex $candidate 1]
  foreach beside {driver nearest} {
    set buffers [divider_tap $divider $net $beside]
    set miss 0.0
    foreach corner {slow fast} target $targets {
      set miss [expr {max($miss, abs([mean_arrival $cfg_registers $corner] - $target))
                      + abs([mean_arrival $core_band $corner] - $target)}]
    }
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $beside]
    }
    remove_buffers {*}[lmap buffer $buffers {get_full_name $buffer}]
    estimate_parasitics -placement
  }
}
lassign $best - tap beside
foreach buffer [divider_tap $divider $tap $beside] {
  set_dont_touch [get_full_name $buffer]
}
set early [expr {[mean_arrival $core_band slow] - [mean_arrival $cfg_registers slow]}]
if {$early > 15.0} {
  pad_sink $divider 1 divider
  set step [expr {$early + [mean_arrival $cfg_registers slow] - [mean_arrival $core_band slow]}]
  pad_sink $divider [expr {max(0, round($early / $step) - 1)}] divider
}
puts [format "top_cts: divider behind a buffer on %s, clk_cfg band %.1f ps, clk_core band %.1f ps" \
  [$tap getName] [mean_arrival $cfg_registers slow] [mean_arrival $core_band slow]]

# From release 1.2 on, where clk_cfg still reaches its registers after the
# band's clk_core registers, every other load of the divider's net takes
# pad buffers, so that the band, the lanes and the SRAMs move later
# together and clk_cfg does not (run record power_02).
if {[info exists ::env(TOP_CFG_ROOT_PAD)] && $::env(TOP_CFG_ROOT_PAD)} {
  set tap_net [[[$block findInst [get_full_name [lindex [get_cells divider_tap*] 0]]] findITerm A] getNet]
  proc root_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && ![string match divider_tap* [[$term getInst] getName]]} {
        lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
      }
    }
    return $loads
  }
  set late [expr {[mean_arrival $cfg_registers slow] - [mean_arrival $core_band slow]}]
  set pads 0
  if {$late > 25.0} {
    set before [mean_arrival $core_band slow]
    set buffer [insert_buffer -load_pins [get_pins [root_loads $tap_net]] -buffer_cell $::env(TOP_ROOT_PAD_CELL) \
      -buffer_name root_pad -net_name root_pad]
    set buffers [list [get_full_name $buffer]]
    detailed_placement
    estimate_parasitics -placement
    set step [expr {[mean_arrival $core_band slow] - $before}]
    set pads 1
    # Routing brought clk_cfg about 10 ps nearer than the tree step's
    # estimate, so the pads leave up to 25 ps of it.
    for {} {$pads < ceil(($late - 25.0) / $step)} {incr pads} {
      set buffer [insert_buffer -load_pins [get_pins [lindex $buffers end]/A] -buffer_cell $::env(TOP_ROOT_PAD_CELL) \
        -buffer_name root_pad -net_name root_pad]
      lappend buffers [get_full_name $buffer]
      detailed_placement
      estimate_parasitics -placement
    }
    foreach buffer $buffers {
      set_dont_touch $buffer
    }
  }
  puts [format "top_cts: clk_cfg band %.1f ps after clk_core's, %d pad buffers on the root; now %.1f and %.1f ps" \
    $late $pads [mean_arrival $cfg_registers slow] [mean_arrival $core_band slow]]
}

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each SRAM pin must lead its own input registers by 30 to 60 ps at SS and
# at FF. Its 25 fF pin on a register net delayed that net's registers by up
# to 85 ps, so the pin takes a buffer of its own beside it. Every net near
# the pin ahead of any clock gate is tried at both corners, and the one
# that leaves the input registers where they were and the lead nearest the
# window keeps it. A lead of
# buffer stages grows about 2.2 times from FF to SS, which leaves almost no
# choice that keeps both corners inside.
proc lead_miss {slow fast} {
  expr {($slow < 30.0 ? 30.0 - $slow : max(0.0, $slow - 60.0)) + ($fast < 30.0 ? 30.0 - $fast : max(0.0, $fast - 60.0))}
}

proc sram_leads {pin registers} {
  lmap corner {slow fast} {
    expr {[mean_arrival $registers $corner] - [clock_arrival [get_pins $pin] $corner]}
  }
}

dict for {sram old_net} [dict get $::top_detached srams] {
  set pin  "$sram/clk"
  set sink $pin
  if {[dict exists $::top_detached gates $sram]} {
    set sink "[dict get $::top_detached gates $sram]/CLK"
  }
  set name [regsub -all {[^A-Za-z0-9]+} $sram _]
  set registers [input_registers [$block findInst $sram] clk]
  set before [lmap corner {slow fast} {mean_arrival $registers $corner}]

  set best ""
  foreach net [nets_near $sink [dict get $core_tree free_nets] $::env(TOP_TAP_REACH)] {
    set buffer [tap_buffer $sink $net $name $::env(CTS_PAD_BUFFER) sink]
    lassign [sram_leads $pin $registers] slow fast
    set moved [tcl::mathfunc::max {*}[lmap corner {slow fast} old $before {
      expr {abs([mean_arrival $registers $corner] - $old)}
    }]]
    set miss [expr {[lead_miss $slow $fast] + $moved}]
    set off  [expr {abs($slow - 45.0) + abs($fast - 45.0)}]
    if {$best eq "" || $miss < [lindex $best 0] || ($miss == [lindex $best 0] && $off < [lindex $best 1])} {
      set best [list $miss $off $net]
    }
    remove_buffers [get_full_name $buffer]
    estimate_parasitics -placement
  }
  if {$best eq ""} {
    error "top_cts: no clock net near $pin"
  }
  set net [lindex $best 2]
  set_dont_touch [get_full_name [tap_buffer $sink $net $name $::env(CTS_PAD_BUFFER) sink]]
  puts [format "top_cts: %s behind a buffer on %s, leads %.1f ps at SS and %.1f ps at FF" $pin [$net getName] \
    {*}[sram_leads $pin $registers]]
}

# ============================================================================
# RX data delay cells
# ============================================================================
source [file join [file dirname [info script]] top_rx_delay.tcl]

# ============================================================================
# Timing repair
# ============================================================================
# The SDC holds scan_en at 0, which hides every scan path. It is freed here
# so that hold repair sees the shift paths of each chain.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

source [file join [file dirname [info script]] top_hold_cells.tcl]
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
clock_levels_report $::env(REPORTS_DIR)/4_cts_levels.rpt {slow fast} [sram_registers]

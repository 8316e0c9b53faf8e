# ----------------------------------------------------------------------------
# top_eco_cfg.tcl : functional clk_cfg trim choice on the routed top
# ----------------------------------------------------------------------------
# In func the tree step brings the clk_cfg registers to the band's clk_core
# registers on estimated wires, and routing moved their offset by up to
# 16 ps (release 1.4, runs/repair_01.rst), against the clock plan's 20 ps.
# This session reads the routed database and its extracted wires in func,
# writes the trim that the trials below choose, and the ECO makes it. An
# offset within ECO_CFG_KEEP ps at both corners keeps the routed tree as it
# is, where it keeps the lane pins within their limit.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_spef -corner slow $::env(ECO_BASE)/6_final.spef
read_spef -corner fast $::env(ECO_BASE)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] top_clock_levels.tcl]
set roots [root_muxes]

# ============================================================================
# Band registers
# ============================================================================
set core_band [dict get [sink_kinds [dict get [tree_of [dict get $roots clk_core]] sinks]] registers]
set divider [lindex [input_registers [dict get $roots clk_cfg] ""] 0]
set core_band [lsearch -all -inline -not -exact $core_band $divider]
set cfg_band [dict get [sink_kinds [dict get [tree_of [dict get $roots clk_cfg]] sinks]] registers]
if {![llength $core_band] || ![llength $cfg_band]} {
  error "top_eco_cfg: [llength $core_band] clk_core and [llength $cfg_band] clk_cfg band registers"
}

proc band_offsets {cfg_band core_band} {
  lmap corner {slow fast} {
    set cfg  [lmap pin $cfg_band {clock_arrival [get_pins $pin] $corner}]
    set core [lmap pin $core_band {clock_arrival [get_pins $pin] $corner}]
    expr {[tcl::mathop::+ {*}$cfg] / [llength $cfg] - [tcl::mathop::+ {*}$core] / [llength $core]}
  }
}

proc offset_score {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# ============================================================================
# Trials
# ============================================================================
# The tree step pads the root ahead of every clk_core load but the divider
# until clk_cfg is late by no more than 25 ps on estimated wires, and each
# pad also takes the clk_core lane pins further from the top's port. A
# delay cell ahead of clk_cfg's functional input moves clk_cfg alone later;
# one root pad fewer moves every other clk_core sink earlier. Each cell is
# tried with the pads as they are and with one pad fewer. A choice must
# keep every clk_core lane pin within ECO_CFG_PIN_LIMIT ps of the port at
# SS, and of those the one that leaves the larger corner offset smallest is
# kept.
set mux [dict get $roots clk_cfg]
set input [[$mux findITerm B1] getNet]
unset_dont_touch [$mux getName]
unset_dont_touch [get_nets [$input getName]]
set lane_pins [lmap lane {0 1 2 3} {string cat u_lane $lane /clk_core}]

proc pin_latest {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival [get_pins $pin] slow}]
}

proc try_cells {mux cfg_band core_band lane_pins pads_off} {
  set found {}
  foreach cell [concat none $::env(ECO_CFG_CELL_LIST)] {
    if {$cell ne "none"} {
      set buffer [insert_buffer -load_pins [get_pins [$mux getName]/B1] -buffer_cell $cell \
        -buffer_name cfg_func_trial -net_name cfg_func_trial]
    }
    lappend found [list $pads_off $cell [pin_latest $lane_pins] {*}[band_offsets $cfg_band $core_band]]
    if {$cell ne "none"} {
      remove_buffers [get_full_name $buffer]
    }
  }
  return $found
}

# The last pad of the root's chain drives the loads
set last_pad ""
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match root_pad* [$inst getName]]} {
    continue
  }
  set feeds_pad 0
  foreach term [[output_net $inst] getITerms] {
    if {[$term isInputSignal] && [string match root_pad* [[$term getInst] getName]]} {
      set feeds_pad 1
    }
  }
  if {!$feeds_pad} {
    set last_pad [$inst getName]
  }
}

set before [band_offsets $cfg_band $core_band]
set trials [try_cells $mux $cfg_band $core_band $lane_pins 0]
if {$last_pad ne ""} {
  unset_dont_touch $last_pad
  remove_buffers $last_pad
  lappend trials {*}[try_cells $mux $cfg_band $core_band $lane_pins 1]
}

set best ""
foreach trial $trials {
  lassign $trial pads_off cell latest slow fast
  if {$latest > $::env(ECO_CFG_PIN_LIMIT)} {
    continue
  }
  set score [offset_score [list $slow $fast]]
  if {$pads_off == 0 && $cell eq "none" && $score <= $::env(ECO_CFG_KEEP)} {
    set score -1.0
  }
  if {$best eq "" || $score < [lindex $best 0] - 0.05} {
    set best [list $score {*}$trial]
  }
}
set record [open $::env(REPORTS_DIR)/6_eco_cfg.rpt w]
puts $record [format "before %.1f %.1f" {*}$before]
puts $record "last root pad [expr {$last_pad eq {} ? {none} : $last_pad}]"
foreach trial $trials {
  puts $record [format "trial pads_off %d %-22s pins %7.1f offsets %8.1f %8.1f" {*}$trial]
}
if {$best eq ""} {
  puts $record "choice none"
  close $record
  error "top_eco_cfg: no choice keeps the clk_core lane pins within $::env(ECO_CFG_PIN_LIMIT) ps"
}
lassign $best - pads_off cell latest slow fast
puts $record [format "choice %s %d %s %.1f %.1f %.1f" $cell $pads_off [expr {$pads_off ? $last_pad : {none}}] $latest $slow $fast]
close $record
puts [format "top_eco_cfg: clk_cfg band offset %.1f and %.1f ps, choice %s with %d root pad off" {*}$before $cell $pads_off]

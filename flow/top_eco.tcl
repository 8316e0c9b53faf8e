# ----------------------------------------------------------------------------
# top_eco.tcl : test-clock trim and shift hold on the routed top
# ----------------------------------------------------------------------------
# The test-clock delays and the shift repair are set at the tree step on
# estimated wires, and routing moved the partition pins of clk_rx2 and
# clk_rx3 up to 38 ps away from clk_core in shift. On the routed database,
# with its extracted wires, small delay cells at the root muxes' clk_test
# inputs bring each lane's clk_rx and clk_tx pins onto its clk_core pin,
# hold in shift is repaired where it misses, and only the touched nets are
# routed again. The result is the input of the final report of its own
# flow variant.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_spef -corner slow $::env(ECO_BASE)/6_final.spef
read_spef -corner fast $::env(ECO_BASE)/6_final.spef
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] top_clock_levels.tcl]
set block [ord::get_db_block]
set roots [root_muxes]
clock_levels_report $::env(REPORTS_DIR)/6_eco_before.rpt {slow fast} {} 1
set insts_before [lmap inst [$block getInsts] {$inst getName}]

# ============================================================================
# Test-clock trim
# ============================================================================
# Each lane's clk_rx and clk_tx pins are compared with its own clk_core
# pin at SS and FF. A root takes the one delay cell that most reduces the
# wider of its two offsets, if any does.
proc lane_pin {lane port} {
  return "u_lane$lane/$port"
}

proc root_offset {name corner} {
  set offsets {}
  foreach lane {0 1 2 3} {
    set port [expr {$name eq "clk_tx" ? "clk_tx" : "clk_rx"}]
    if {$name ne "clk_tx" && $name ne "clk_rx$lane"} {
      continue
    }
    set core [clock_arrival [get_pins [lane_pin $lane clk_core]] $corner]
    set own  [clock_arrival [get_pins [lane_pin $lane $port]] $corner]
    lappend offsets [expr {$core - $own}]
  }
  expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}
}

# The wider offset of SS and FF, which a cell moves unequally
proc root_miss {name} {
  expr {max(abs([root_offset $name slow]), abs([root_offset $name fast]))}
}

# The mux and its test-clock net are held since the tree step, and are
# freed for the trials: a held mux keeps a trial buffer in place when it
# is taken out.
proc add_delay {mux cell} {
  set name [regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
  unset_dont_touch [$mux getName]
  unset_dont_touch [get_nets [[[$mux findITerm A1] getNet] getName]]
  insert_buffer -load_pins [get_pins [$mux getName]/A1] -buffer_cell $cell \
    -buffer_name ${name}_test_trim -net_name ${name}_test_trim
}

proc drop_delay {buffer} {
  remove_buffers [get_full_name $buffer]
}

# Cells are chosen by trial on the extracted wires, then put in once the
# incremental global route has started, so that it sees them as changes.
set trims [open $::env(REPORTS_DIR)/6_eco_trim.rpt w]
puts $trims [format "%-8s %8s %8s %8s  %s" root ss_ps ff_ps miss_ps cell]
set chosen {}
foreach name {clk_tx clk_rx0 clk_rx1 clk_rx2 clk_rx3} {
  set mux  [dict get $roots $name]
  set best [list [root_miss $name] none]
  foreach cell $::env(ECO_TRIM_CELL_LIST) {
    set buffer [add_delay $mux $cell]
    set left [root_miss $name]
    drop_delay $buffer
    if {$left < [lindex $best 0] - 2.0} {
      set best [list $left $cell]
    }
  }
  if {[lindex $best 1] ne "none"} {
    dict set chosen $name [lindex $best 1]
  }
  puts $trims [format "%-8s %8.1f %8.1f %8.1f  %s" $name [root_offset $name slow] [root_offset $name fast] {*}$best]
}
close $trims

remove_fillers
global_route -start_incremental
dict for {name cell} $chosen {
  set buffer [add_delay [dict get $roots $name] $cell]
  set_dont_touch [get_full_name $buffer]
  set_dont_touch [[dict get $roots $name] getName]
  foreach term [[$block findInst [get_full_name $buffer]] getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      set_dont_touch [get_nets [[$term getNet] getName]]
    }
  }
}

# ============================================================================
# Divider clock
# ============================================================================
# The divider hangs on an early clk_core net behind a buffer beside that
# net's driver, so its clock pin can end a long wire, whose slew reached
# 82 ps at TT against 60. A buffer beside the pin keeps the slew in, and
# its delay moves clk_cfg toward the band's window, which it reached early.
set divider [lindex [input_registers [dict get $roots clk_cfg] ""] 0]
set divider_box [[$block findInst [file dirname $divider]] getBBox]
set divider_net [[[$block findInst [file dirname $divider]] findITerm [file tail $divider]] getNet]
unset_dont_touch [get_nets [$divider_net getName]]
set buffer [insert_buffer -load_pins [get_pins $divider] -buffer_cell $::env(CTS_PAD_BUFFER) \
  -location [list [expr {double([$divider_box xMin]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([$divider_box yMin]) / [$block getDbUnitsPerMicron]}]] \
  -buffer_name divider_pin -net_name divider_pin]
set_dont_touch [get_full_name $buffer]
set_dont_touch [get_nets [$divider_net getName]]
puts "top_eco: $divider behind [get_full_name $buffer]"

# ============================================================================
# Hold in shift
# ============================================================================
source [file join [file dirname [info script]] top_hold_cells.tcl]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -verbose

# ============================================================================
# Placement and routing of the changes
# ============================================================================
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $insts_before} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "top_eco: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

clock_levels_report $::env(REPORTS_DIR)/6_eco_after.rpt {slow fast} {} 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ----------------------------------------------------------------------------
# top_test_clock.tcl : test-clock delay cells and repair in shift
# ----------------------------------------------------------------------------
# In shift clk_test drives every root mux, so the functional trees, which
# differ in depth, set its arrival at each partition pin. Buffers at each
# mux's clk_test input bring every partition pin within 20 ps of the
# latest, and clk_cfg's registers into the band's window. Hold and setup
# are then repaired with the shift constraints, in a session of its own on
# the database of the tree step.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] top_clock_levels.tcl]
set block [ord::get_db_block]
set roots [root_muxes]
clock_levels_report $::env(REPORTS_DIR)/4_test_clock_before.rpt {slow fast} {} 1

# ============================================================================
# Test-clock star
# ============================================================================
# Placement left a chain of repair buffers from the clk_test port across
# the die, which reached the east strip 400 ps late. They are taken out:
# a strong buffer at the port drives one buffer beside each root mux. The
# tree builder is not used here, since it rebuilds the functional trees
# behind the muxes.
set chain {}
set pending [list [[$block findBTerm clk_test] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && $inst ni [dict values $roots]} {
      lappend chain [$inst getName]
      lappend pending [output_net $inst]
    }
  }
}
# The resizer keeps some of them as constrained, so those are taken out
# by hand: their loads move to their input net.
foreach name $chain {
  unset_dont_touch $name
}
dict for {name mux} $roots {
  unset_dont_touch [$mux getName]
}
if {[llength $chain]} {
  remove_buffers {*}$chain
}
foreach name $chain {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
    error "top_test_clock: $name on the clk_test net is no buffer"
  }
  set input_net  ""
  set output_net [output_net $inst]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      set input_net [$term getNet]
    }
  }
  if {$input_net eq "" || $output_net eq "NULL"} {
    error "top_test_clock: $name on the clk_test net has no input or no output"
  }
  foreach term [$output_net getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input_net
    }
  }
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      $term disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
dict for {name mux} $roots {
  set_dont_touch [$mux getName]
}
puts "top_test_clock: [llength $chain] buffers taken off the clk_test net"

set port_net [[$block findBTerm clk_test] getNet]
set box [[$block findBTerm clk_test] getBBox]
set dbu [$block getDbUnitsPerMicron]
set loads {}
foreach term [$port_net getITerms] {
  if {[$term isInputSignal]} {
    lappend loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
}
insert_buffer -net [$port_net getName] -buffer_cell $::env(TOP_TEST_ROOT_BUFFER) \
  -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 2.0}]] \
  -buffer_name clk_test_root -net_name clk_test_root
dict for {name mux} $roots {
  unset_dont_touch [$mux getName]
  set mux_box [$mux getBBox]
  insert_buffer -load_pins [get_pins [$mux getName]/A1] -buffer_cell $::env(CTS_PAD_BUFFER) \
    -location [list [expr {double([$mux_box xMin]) / $dbu}] [expr {double([$mux_box yMin]) / $dbu}]] \
    -buffer_name ${name}_test_input -net_name ${name}_test_input
  set_dont_touch [$mux getName]
}
detailed_placement
estimate_parasitics -placement
clock_levels_report $::env(REPORTS_DIR)/4_test_clock_star.rpt {slow fast} {} 1

# ============================================================================
# Delay at the root muxes
# ============================================================================
# Each root's level is the mean arrival at SS of its partition pins, or of
# its registers for clk_cfg, which has no partition pin.
proc root_level {roots name} {
  set kinds [sink_kinds [dict get [tree_of [dict get $roots $name]] sinks]]
  set pins [expr {$name eq "clk_cfg" ? [dict get $kinds registers] : [dict get $kinds lanes]}]
  lindex [arrival_stats [lmap pin $pins {clock_arrival [get_pins $pin] slow}]] 2
}

proc pad_test_input {mux count} {
  set name [regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
  unset_dont_touch [$mux getName]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -load_pins [get_pins [$mux getName]/A1] -buffer_cell $::env(CTS_PAD_BUFFER) \
      -buffer_name ${name}_test_delay -net_name ${name}_test_delay]
    set_dont_touch [get_full_name $buffer]
  }
  set_dont_touch [$mux getName]
  detailed_placement
  estimate_parasitics -placement
}

set core_kinds [sink_kinds [dict get [tree_of [dict get $roots clk_core]] sinks]]
set latest [tcl::mathfunc::max {*}[lmap name [dict keys $roots] {
  expr {$name eq "clk_cfg" ? 0.0 : [root_level $roots $name]}
}]]

set delays [open $::env(REPORTS_DIR)/4_test_clock.rpt w]
puts $delays [format "%-8s %10s %10s %8s %6s %10s" root before_ps target_ps step_ps cells after_ps]
foreach name [concat [lsearch -all -inline -not [dict keys $roots] clk_cfg] clk_cfg] {
  set mux    [dict get $roots $name]
  set target $latest
  if {$name eq "clk_cfg"} {
    set target [lindex [arrival_stats [lmap pin [dict get $core_kinds registers] {clock_arrival [get_pins $pin] slow}]] 2]
  }
  set before [root_level $roots $name]
  set early  [expr {$target - $before}]
  set step   0.0
  set count  0
  if {$early > 10.0} {
    pad_test_input $mux 1
    set step [expr {[root_level $roots $name] - $before}]
    if {$step < 5.0} {
      error "top_test_clock: one $::env(CTS_PAD_BUFFER) adds only $step ps before $name's mux"
    }
    set count [expr {max(1, round($early / $step))}]
    pad_test_input $mux [expr {$count - 1}]
  }
  puts $delays [format "%-8s %10.1f %10.1f %8.1f %6d %10.1f" $name $before $target $step $count [root_level $roots $name]]
}
close $delays

# ============================================================================
# Test-clock distribution
# ============================================================================
# The buffers from the clk_test port to the muxes, delay cells included,
# are a clock path only in shift, so later repair in func must leave them
# as they are.
set pending [list [[$block findBTerm clk_test] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set_dont_touch [$net getName]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && $inst ni [dict values $roots]} {
      set_dont_touch [$inst getName]
      lappend pending [output_net $inst]
    }
  }
}

# ============================================================================
# Timing repair in shift
# ============================================================================
set report_stage 4_shift_before
source [file join [file dirname [info script]] stage_report.tcl]

# Only the func repair follows the global route, so shift keeps wider
# margins here than the flow's.
source [file join [file dirname [info script]] top_hold_cells.tcl]
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_SHIFT_HOLD_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_SHIFT_SETUP_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_shift
source [file join [file dirname [info script]] stage_report.tcl]
clock_levels_report $::env(REPORTS_DIR)/4_test_clock_levels.rpt {slow fast} {} 1

write_db $::env(RESULTS_DIR)/4_1_cts.odb

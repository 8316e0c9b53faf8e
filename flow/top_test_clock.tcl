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
if {[llength $chain]} {
  remove_buffers {*}$chain
}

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
# Each root's level is the mean arrival of its partition pins, or of its
# registers for clk_cfg, which has no partition pin. Whole BUFx4 steps of
# 31 ps left clk_rx2 17 ps early, which failed the lane's elastic-buffer
# crossing by 32 ps in shift, so each root takes the mix of the two delay
# cells that comes nearest the latest root at SS and at FF together.
proc root_level {roots name} {
  set kinds [sink_kinds [dict get [tree_of [dict get $roots $name]] sinks]]
  set pins [expr {$name eq "clk_cfg" ? [dict get $kinds registers] : [dict get $kinds lanes]}]
  lmap corner {slow fast} {
    lindex [arrival_stats [lmap pin $pins {clock_arrival [get_pins $pin] $corner}]] 2
  }
}

proc pad_test_input {mux count cell} {
  set name [regsub -all {[^A-Za-z0-9]+} [$mux getName] _]
  set added {}
  unset_dont_touch [$mux getName]
  for {set i 0} {$i < $count} {incr i} {
    lappend added [get_full_name [insert_buffer -load_pins [get_pins [$mux getName]/A1] -buffer_cell $cell \
      -buffer_name ${name}_test_delay -net_name ${name}_test_delay]]
  }
  set_dont_touch [$mux getName]
  detailed_placement
  estimate_parasitics -placement
  return $added
}

proc steps {roots name cell} {
  set before [root_level $roots $name]
  set probe  [pad_test_input [dict get $roots $name] 1 $cell]
  set step   [lmap now [root_level $roots $name] old $before {expr {$now - $old}}]
  remove_buffers {*}$probe
  estimate_parasitics -placement
  if {[lindex $step 1] < 3.0} {
    error "top_test_clock: one $cell adds only [lindex $step 1] ps at FF before $name's mux"
  }
  return $step
}

set core_kinds [sink_kinds [dict get [tree_of [dict get $roots clk_core]] sinks]]
set latest {0.0 0.0}
dict for {name mux} $roots {
  if {$name ne "clk_cfg"} {
    set latest [lmap level [root_level $roots $name] most $latest {expr {max($level, $most)}}]
  }
}

set delays [open $::env(REPORTS_DIR)/4_test_clock.rpt w]
puts $delays [format "%-8s %16s %16s %8s %8s %16s" root before_ps target_ps coarse fine after_ps]
foreach name [concat [lsearch -all -inline -not [dict keys $roots] clk_cfg] clk_cfg] {
  set mux    [dict get $roots $name]
  set target $latest
  if {$name eq "clk_cfg"} {
    set target [lmap corner {slow fast} {
      lindex [arrival_stats [lmap pin [dict get $core_kinds registers] {clock_arrival [get_pins $pin] $corner}]] 2
    }]
  }
  set before [root_level $roots $name]
  set best   {0 0 0.0}
  if {[lindex $target 0] - [lindex $before 0] > 5.0} {
    set coarse [steps $roots $name $::env(CTS_PAD_BUFFER)]
    set fine   [steps $roots $name $::env(TOP_TEST_TRIM_CELL)]
    set best ""
    for {set n 0} {$n <= 40} {incr n} {
      for {set m 0} {$m <= 3} {incr m} {
        set off [tcl::mathfunc::max {*}[lmap aim $target old $before big $coarse small $fine {
          expr {abs($aim - $old - $n * $big - $m * $small)}
        }]]
        if {$best eq "" || $off < [lindex $best 2]} {
          set best [list $n $m $off]
        }
      }
    }
    pad_test_input $mux [lindex $best 0] $::env(CTS_PAD_BUFFER)
    pad_test_input $mux [lindex $best 1] $::env(TOP_TEST_TRIM_CELL)
  }
  puts $delays [format "%-8s %7.1f %8.1f %7.1f %8.1f %8d %8d %7.1f %8.1f" $name {*}$before {*}$target \
    [lindex $best 0] [lindex $best 1] {*}[root_level $roots $name]]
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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_shift
source [file join [file dirname [info script]] stage_report.tcl]
clock_levels_report $::env(REPORTS_DIR)/4_test_clock_levels.rpt {slow fast} {} 1

write_db $::env(RESULTS_DIR)/4_1_cts.odb

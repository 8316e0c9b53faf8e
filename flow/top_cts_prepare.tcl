# ----------------------------------------------------------------------------
# top_cts_prepare.tcl : root muxes, wire values and sinks off the tree
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_clock_levels.tcl]

# The trees run on M5 to M7, so they are built with M5's values, not the
# platform's estimate near M2.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Root muxes beside their ports
# ============================================================================
# Each functional clock's mux stands at its port, and clk_cfg's beside the
# divider's buffer. They stay where they are, so that the tree builder
# neither moves nor copies the root.
set ::top_root_muxes [root_muxes]
dict for {name mux} $::top_root_muxes {
  if {$name eq "clk_cfg"} {
    continue
  }
  set box [[$block findBTerm $name] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + 2 * $dbu), [$die xMax] - 3 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $dbu), [$die yMax] - 2 * $dbu)}]
  $mux setLocation $x $y
}

# From release 1.2 on, clk_cfg's mux stands at the centre of its registers:
# where the placer left it at their south end, the tree took six levels
# (run record power_02).
if {[info exists ::env(TOP_CFG_MUX_CENTRED)] && $::env(TOP_CFG_MUX_CENTRED)} {
  set mux [dict get $::top_root_muxes clk_cfg]
  set xs {}
  set ys {}
  foreach term [[output_net $mux] getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "top_cts_prepare: clk_cfg's mux drives nothing"
  }
  $mux setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# The divider hangs on an early tap of clk_core's trunk, which enters the
# band from the north-west, under clk_core's mux. With TOP_DIVIDER_AT_TRUNK
# set, the divider stands there, in the band's top row at that mux's x.
# The placer left it anywhere between x 20 and 110 um, and clk_cfg reached
# its band from 9 ps before to 172 ps after clk_core, the later the further
# east. Each 25 ps late took a pad buffer on clk_core's root, and 11 of them
# moved the lanes' clk_core pins 413 ps from the port (release 1.5,
# runs/repair_02.rst).
if {[info exists ::env(TOP_DIVIDER_AT_TRUNK)] && $::env(TOP_DIVIDER_AT_TRUNK)} {
  set divider_pins [input_registers [dict get $::top_root_muxes clk_cfg] ""]
  if {[llength $divider_pins] != 1} {
    error "top_cts_prepare: clk_cfg's mux has [llength $divider_pins] registers at its inputs"
  }
  set divider [$block findInst [lindex [split [lindex $divider_pins 0] /] 0]]
  set lane [$block findInst u_lane1]
  if {$lane eq "NULL"} {
    error "top_cts_prepare: no u_lane1"
  }
  lassign [[dict get $::top_root_muxes clk_core] getLocation] trunk_x -
  $divider setLocation $trunk_x [expr {[[$lane getBBox] yMin] - [[$divider getMaster] getHeight]}]
  puts [format "top_cts_prepare: divider %s at %.2f um, under clk_core's mux" [$divider getName] \
    [expr {double($trunk_x) / $dbu}]]
}
detailed_placement
dict for {name mux} $::top_root_muxes {
  $mux setPlacementStatus FIRM
  set_dont_touch [$mux getName]
  puts [format "top_cts_prepare: %s mux at %.2f %.2f" $name \
    [expr {double([[$mux getBBox] xMin]) / $dbu}] [expr {double([[$mux getBBox] yMin]) / $dbu}]]
}

# ============================================================================
# Sinks off the tree
# ============================================================================
# SRAM clock pins and the clk_cfg divider come off before the tree, which
# would otherwise put them on a macro tree or balance them with the band.
# They are hung on the tree afterwards. An SRAM behind its own clock gate
# comes off with the gate, whose clock pin is then the sink.
set ::top_detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "lttpr_lane"} {
    set term [$inst findITerm clk]
    set gate ""
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
        set gate [$other getInst]
      }
    }
    if {$gate ne ""} {
      set term [$gate findITerm CLK]
      dict set ::top_detached gates [$inst getName] [$gate getName]
    }
    dict set ::top_detached srams [$inst getName] [[$term getNet] getName]
    $term disconnect
  }
}

set divider [lindex [input_registers [dict get $::top_root_muxes clk_cfg] ""] 0]
if {$divider eq ""} {
  error "top_cts_prepare: no register drives the clk_cfg mux"
}
set term [[$block findInst [file dirname $divider]] findITerm [file tail $divider]]
dict set ::top_detached divider $divider [[$term getNet] getName]
$term disconnect
puts "top_cts_prepare: off the tree [dict size [dict get $::top_detached srams]] SRAM pins and $divider"

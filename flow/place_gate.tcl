# ----------------------------------------------------------------------------
# place_gate.tcl : stop the flow on an unsound placed design
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set faults {}

# Release 1.2 on restores input buffers that placement took out.
if {[info exists ::env(PORT_BUFFER_CELL)] && $::env(PORT_BUFFER_CELL) ne ""} {
  source [file join [file dirname [info script]] port_buffers.tcl]
}

# ============================================================================
# Timing constraints
# ============================================================================
# check_setup returns 0 once it finds anything. An SDC line that matches
# nothing shows only where the SDC is first read, so the make target reads
# that log.
if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend faults "check_setup found unclocked registers, clock or loop faults"
}

# Ports under a full false path in the written SDC
proc false_path_ports {sdc} {
  set channel [open $sdc]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set ports {from {} to {}}
  foreach line [split $text "\n"] {
    if {![string match "set_false_path *" $line] || [regexp -- {-(setup|hold|through) } $line]} {
      continue
    }
    foreach side {from to} {
      if {[regexp -- "-$side (.*?)( -\[a-z_\]+ |\$)" $line -> objects]} {
        foreach {-> name} [regexp -all -inline {get_ports \{([^\}]*)\}} $objects] {
          dict lappend ports $side $name
        }
      }
    }
  }
  return $ports
}

# An endpoint without a check passes only where the SDC cuts every path to
# it on purpose: an output under false_path -to, or a pin whose every start
# point is an input under false_path -from.
set report $::env(REPORTS_DIR)/3_3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set cut [false_path_ports $::env(RESULTS_DIR)/2_floorplan.sdc]
set unconstrained 0
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^  (\S+)$} $line -> endpoint]} {
    continue
  }
  if {$endpoint in [dict get $cut to]} {
    continue
  }
  set cut_starts 0
  set other_starts 0
  set pin [sta::find_pin $endpoint]
  if {$pin ne "NULL" && $pin ne ""} {
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_full_name $start] in [dict get $cut from]} {
        incr cut_starts
      } else {
        incr other_starts
      }
    }
  }
  if {$cut_starts && !$other_starts} {
    continue
  }
  incr unconstrained
  puts "place_gate: unconstrained endpoint $endpoint"
}
close $channel
if {$unconstrained} {
  lappend faults "$unconstrained endpoints are not constrained"
}

# ============================================================================
# Macros
# ============================================================================
set die    [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ============================================================================
# Supplies
# ============================================================================
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "place_gate: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies} {
  lappend faults "$open_supplies supply pins are not connected"
}
# Cells are not on their rows before legalization, so the grid itself is
# checked as at the floorplan.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "supply [$net getName]: $message"
    }
  }
}

# ============================================================================
# Spare cells
# ============================================================================
# Added after the checks, since spare flops are unclocked on purpose
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# ============================================================================
# Verdict
# ============================================================================
write_def     $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v

set record [open $::env(REPORTS_DIR)/3_3_place_gate.rpt w]
foreach fault $faults {
  puts "place_gate: $fault"
  puts $record $fault
}
close $record

# CI stops here on any fault, the full flow records them and goes on
if {$faults ne "" && $::env(PLACE_GATE) eq "stop"} {
  error "place_gate: [llength $faults] faults in the placed design"
}
puts "place_gate: [llength $faults] faults"

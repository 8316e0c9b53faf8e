# ----------------------------------------------------------------------------
# flat_clocks.tcl : register clock arrivals across the hierarchy
# ----------------------------------------------------------------------------
# One session a corner, in sta, in the functional mode. Every arrival is
# written early and late, from the clock's edge at its top port.
source [file join [file dirname [info script]] flat_session.tcl]

set corner $::env(FLAT_CORNER)
set out    [open $::env(FLAT_OUT) w]
puts $out "kind\tcorner\tclock\tlevel\tpin\tearly_ps\tlate_ps"
set count 0

proc level_of {name} {
  expr {[regexp {^(u_lane[0-9]+)/} $name -> lane] ? $lane : "top"}
}

# The level is the pin's own unless given, as for a top cell at a lane's pin.
proc write_row {kind clock pin early late {level ""}} {
  global out corner count
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "flat_clocks: no arrival at [get_full_name $pin] for $clock"
  }
  set name [get_full_name $pin]
  if {$level eq ""} {
    set level [level_of $name]
  }
  puts $out [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $kind $corner $clock $level $name $early $late]
  incr count
}

# ============================================================================
# Dividers
# ============================================================================
# A register that drives the source pin of a generated clock starts that
# clock's tree. It is written as a divider, and its output as the source
# from which the generated clock's insertion counts.
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
    dict set dividers [get_full_name $pin] $name
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      set early [expr {min([get_property $output arrival_min_rise], [get_property $output arrival_min_fall])}]
      set late  [expr {min([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
      write_row source $name $output $early $late
    }
  }
}

# ============================================================================
# Registers by clock
# ============================================================================
# Arrival of the active edge at each clock pin, SRAM clock pins included.
set registers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set kind [expr {[dict exists $dividers [get_full_name $pin]] ? "divider" : "register"}]
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      write_row $kind $name $pin $early $late
      dict lappend registers [get_full_name $pin] [list $name $pin $early $late]
    }
  }
}

# ============================================================================
# Partition clock pins
# ============================================================================
# A hierarchical pin has no arrival of its own, so each lane clock pin is
# bracketed by the top cell that drives it and the lane cells that it
# drives.
foreach lane $lanes {
  foreach port [get_pins $lane/clk_*] {
    set port_name [file tail [get_full_name $port]]
    set drivers [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets $lane/$port_name] -filter "direction == input"]
    if {![llength $drivers] || ![llength $loads]} {
      error "flat_clocks: $lane/$port_name has no driver or no load"
    }
    foreach driver $drivers {
      foreach clock [lsort -unique [lmap clock [get_property $driver clocks] {get_name $clock}]] {
        write_row pin_driver $clock $driver [get_property $driver arrival_min_rise] \
          [get_property $driver arrival_max_rise] $lane
      }
    }
    foreach load $loads {
      foreach clock [lsort -unique [lmap clock [get_property $load clocks] {get_name $clock}]] {
        write_row pin_load $clock $load [get_property $load arrival_min_rise] \
          [get_property $load arrival_max_rise]
      }
    }
  }
}

# ============================================================================
# TX port registers
# ============================================================================
# Registers in the fan-in of each lane's TX data ports, taken from the rows
# above.
foreach lane $lanes {
  regexp {([0-9]+)$} $lane -> index
  set ports [get_ports -quiet tx${index}_data*]
  if {![llength $ports]} {
    continue
  }
  foreach pin [get_fanin -to $ports -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $registers $name]} {
      foreach row [dict get $registers $name] {
        write_row tx_port {*}$row
      }
    }
  }
}

puts $out "end\t$corner\t$count"
close $out

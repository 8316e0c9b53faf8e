# ----------------------------------------------------------------------------
# top_clock_levels.tcl : clock arrivals of the top's roots by level
# ----------------------------------------------------------------------------
# Sourced by the tree, test-clock and report steps. Times are in ps, the
# midpoint of early and late arrival of the rising edge.

# ============================================================================
# Arrivals
# ============================================================================
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc arrival_stats {values} {
  if {![llength $values]} {
    return {0 0.0 0.0 0.0}
  }
  set sorted [lsort -real $values]
  list [llength $sorted] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]
}

# With ideal clocks a block's clock pin arrives at minus the insertion that
# its timing view gives, so the view's insertion is read that way, the
# midpoint of its earliest and latest register.
proc view_insertions {pins corners} {
  unset_propagated_clock [all_clocks]
  set found {}
  foreach pin $pins {
    foreach corner $corners {
      set ideal [clock_arrival [get_pins $pin] $corner]
      dict set found $pin $corner [expr {$ideal eq "" ? 0.0 : -$ideal}]
    }
  }
  set_propagated_clock [all_clocks]
  return $found
}

# ============================================================================
# Roots and their sinks
# ============================================================================
# A root mux has a clock port on its functional input, or for clk_cfg the
# divider's buffer; clk_test reaches all of them. The walk follows the
# clk_test net through its buffers.
proc root_muxes {} {
  set block [ord::get_db_block]
  set roots {}
  foreach port {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_tx} {
    foreach term [[[$block findBTerm $port] getNet] getITerms] {
      if {[$term isInputSignal]} {
        dict set roots $port [$term getInst]
      }
    }
  }
  set pending [list [[$block findBTerm clk_test] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {$inst in [dict values $roots]} {
        continue
      }
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        }
      }
      if {$inputs == 1} {
        lappend pending [output_net $inst]
      } else {
        dict set roots clk_cfg $inst
      }
    }
  }
  if {[dict size $roots] != 7} {
    error "root_muxes: found [dict keys $roots]"
  }
  return $roots
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  return NULL
}

# {sinks {iterm names} nets {db nets} free_nets {db nets ahead of any
# clock gate} reach {net name: sinks below it}} below a root instance
proc tree_of {root} {
  set sinks {}
  set nets {}
  set free_nets {}
  set pending [list [list [output_net $root] 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    lappend nets $net
    if {!$gated} {
      lappend free_nets $net
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst   [$term getInst]
      set master [$inst getMaster]
      set gate   [string match ICG* [$master getName]]
      if {[$master isBlock] || ([$master isSequential] && !$gate)} {
        lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
      } else {
        lappend pending [list [output_net $inst] [expr {$gated || $gate}]]
      }
    }
  }
  set reach {}
  foreach net [lreverse $nets] {
    set count 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst   [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        incr count
      } else {
        set below [output_net $inst]
        if {$below ne "NULL" && [dict exists $reach [$below getName]]} {
          incr count [dict get $reach [$below getName]]
        }
      }
    }
    dict set reach [$net getName] $count
  }
  list sinks $sinks nets $nets free_nets $free_nets reach $reach
}

# Register clock pins behind a block's input pins, through buffers and
# inverters
proc input_registers {inst clock_pin} {
  set found {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getMTerm] getName] eq $clock_pin} {
      continue
    }
    set net [$term getNet]
    for {set step 0} {$step < 8} {incr step} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [$driver getMaster]
      if {[$master isSequential]} {
        foreach clock [$driver getITerms] {
          if {[[$clock getMTerm] getSigType] eq "CLOCK"} {
            lappend found "[$driver getName]/[[$clock getMTerm] getName]"
          }
        }
        break
      }
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  lsort -unique $found
}

# {SRAM clock pin: its input registers} of every SRAM
proc sram_registers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "lttpr_lane"} {
      dict set found "[$inst getName]/clk" [input_registers $inst clk]
    }
  }
  return $found
}

# Sinks of a root split into lane pins, SRAM pins and registers
proc sink_kinds {sinks} {
  set kinds {lanes {} srams {} registers {}}
  set block [ord::get_db_block]
  foreach sink $sinks {
    set inst [$block findInst [file dirname $sink]]
    set master [[$inst getMaster] getName]
    if {$master eq "lttpr_lane"} {
      dict lappend kinds lanes $sink
    } elseif {[[$inst getMaster] isBlock]} {
      dict lappend kinds srams $sink
    } else {
      dict lappend kinds registers $sink
    }
  }
  return $kinds
}

# ============================================================================
# Tree edits
# ============================================================================
proc sink_term {sink} {
  [[ord::get_db_block] findInst [file dirname $sink]] findITerm [file tail $sink]
}

proc move_sink {sink net} {
  set term [sink_term $sink]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  estimate_parasitics -placement
}

proc net_arrival {net corner} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [clock_arrival [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] $corner]
    }
  }
  return ""
}

# A sink on a trunk net comes behind a buffer of its own, so that its
# wire and pin do not load the trunk: beside the sink, beside the net's
# driver, or beside the net's pin nearest the sink.
proc tap_buffer {sink net name cell beside} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set near [[sink_term $sink] getBBox]
  set box  $near
  set distance 1e12
  foreach term [$net getITerms] {
    set other [[$term getInst] getBBox]
    set apart [expr {abs([$other xMin] - [$near xMin]) + abs([$other yMin] - [$near yMin])}]
    if {($beside eq "driver" && [$term isOutputSignal]) || ($beside eq "nearest" && $apart < $distance)} {
      set box $other
      set distance $apart
    }
  }
  move_sink $sink $net
  set buffer [insert_buffer -load_pins [get_pins $sink] -buffer_cell $cell \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name ${name}_tap -net_name ${name}_tap]
  detailed_placement
  estimate_parasitics -placement
  return $buffer
}

# Nets with a pin within reach of the sink, earliest first

proc nets_near {sink nets reach} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set box  [[sink_term $sink] getBBox]
  set near {}
  foreach net $nets {
    set distance 1e9
    foreach term [$net getITerms] {
      set other [[$term getInst] getBBox]
      set distance [expr {min($distance, double(abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])) / $dbu)}]
    }
    if {$distance < $reach} {
      lappend near $net
    }
  }
  return $near
}

# ============================================================================
# Level report
# ============================================================================
# One line a root, level and corner, and the misses of the clock plan:
# partition pins of a trunk within 20 ps, each level within 80 ps, the
# band's mean within 20 ps of the lanes' registers (pin and view), SRAM
# pins 30 to 60 ps ahead of their input registers. In shift every
# partition pin is compared across all roots.
proc clock_levels_report {file corners {srams {}} {across 0}} {
  set roots [root_muxes]
  set lane_pins {}
  dict for {name root} $roots {
    dict set kinds $name [sink_kinds [dict get [tree_of $root] sinks]]
    lappend lane_pins {*}[dict get $kinds $name lanes]
  }
  set views [view_insertions $lane_pins $corners]

  # The divider stands early on purpose and is no band register.
  set divider [lindex [input_registers [dict get $roots clk_cfg] ""] 0]
  dict set kinds clk_core registers [lsearch -all -inline -not -exact [dict get $kinds clk_core registers] $divider]

  set out [open $file w]
  puts $out [format "%-6s %-8s %-10s %6s %8s %8s %8s %8s" corner root level sinks least_ps mean_ps most_ps spread_ps]
  set misses {}
  foreach corner $corners {
    set all_pins {}
    set core_registers ""
    dict for {name root} $roots {
      set pins [lmap pin [dict get $kinds $name lanes] {clock_arrival [get_pins $pin] $corner}]
      set inside [lmap pin [dict get $kinds $name lanes] arrival [lrange $pins 0 end] {
        expr {$arrival + [dict get $views $pin $corner]}
      }]
      set registers [lmap pin [dict get $kinds $name registers] {clock_arrival [get_pins $pin] $corner}]
      set registers [lsearch -all -inline -not -exact $registers ""]
      lappend all_pins {*}$pins
      foreach level {pins lane_registers band} values [list $pins $inside $registers] {
        if {![llength $values]} {
          continue
        }
        lassign [arrival_stats $values] count least mean most
        puts $out [format "%-6s %-8s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner $name $level $count $least $mean $most [expr {$most - $least}]]
        dict set means $corner $name $level $mean
        if {$level eq "pins" && $count > 1 && $most - $least > 20.0} {
          lappend misses [format "%s %s: partition pins spread %.1f ps" $corner $name [expr {$most - $least}]]
        }
        if {$level ne "pins" && $most - $least > 80.0} {
          lappend misses [format "%s %s %s: spread %.1f ps" $corner $name $level [expr {$most - $least}]]
        }
      }
      if {[dict exists $means $corner $name band] && [dict exists $means $corner $name lane_registers]} {
        set gap [expr {[dict get $means $corner $name band] - [dict get $means $corner $name lane_registers]}]
        if {abs($gap) > 20.0} {
          lappend misses [format "%s %s: band mean %.1f ps from the lanes' registers" $corner $name $gap]
        }
      }
    }
    lassign [arrival_stats $all_pins] count least mean most
    puts $out [format "%-6s %-8s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner all pins $count $least $mean $most [expr {$most - $least}]]
    if {$across && $most - $least > 20.0} {
      lappend misses [format "%s: partition pins of all roots spread %.1f ps" $corner [expr {$most - $least}]]
    }

    # clk_cfg reaches its registers in the window of the band's clk_core
    if {[dict exists $means $corner clk_cfg band] && [dict exists $means $corner clk_core band]} {
      set gap [expr {[dict get $means $corner clk_cfg band] - [dict get $means $corner clk_core band]}]
      puts $out [format "%-6s clk_cfg band mean from clk_core band mean %.1f ps" $corner $gap]
      if {abs($gap) > 20.0} {
        lappend misses [format "%s clk_cfg: band mean %.1f ps from clk_core's" $corner $gap]
      }
    }

    dict for {sram registers} $srams {
      set sram_arrival [clock_arrival [get_pins $sram] $corner]
      lassign [arrival_stats [lmap pin $registers {clock_arrival [get_pins $pin] $corner}]] count least mean most
      set lead [expr {$mean - $sram_arrival}]
      puts $out [format "%-6s sram %-40s %8.1f ps, %d input registers %8.1f to %8.1f, lead %.1f ps" \
        $corner $sram $sram_arrival $count $least $most $lead]
      if {$lead < 30.0 || $lead > 60.0} {
        lappend misses [format "%s %s: leads its input registers by %.1f ps" $corner $sram $lead]
      }
    }
  }
  foreach miss $misses {
    puts $out "miss: $miss"
  }
  puts $out "misses [llength $misses]"
  close $out
  return $misses
}

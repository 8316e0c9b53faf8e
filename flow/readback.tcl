# ----------------------------------------------------------------------------
# readback.tcl : worst slack per clock, hierarchical or flat
# ----------------------------------------------------------------------------
# One session a view, corner and mode, in sta. The hierarchical view links
# the top's netlist with the lane's Liberty view of the corner, the flat view
# links both netlists, each lane copy with the lane's parasitics under its
# instance.
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
set view $::env(READBACK_VIEW)
if {$view eq "flat"} {
  read_verilog $::env(READBACK_LANE_NETLIST)
}
read_verilog $::env(READBACK_TOP_NETLIST)
link_design lttpr

read_spef $::env(READBACK_TOP_SPEF)
set lanes {}
foreach cell [get_cells -filter "ref_name == lttpr_lane" *] {
  lappend lanes [get_full_name $cell]
}
if {[llength $lanes] != 4} {
  error "readback: the top holds [llength $lanes] lanes, not 4"
}
if {$view eq "flat"} {
  foreach lane $lanes {
    read_spef -path $lane $::env(READBACK_LANE_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(READBACK_SDC)
set_propagated_clock [all_clocks]

# In shift scan_en holds each clock gate's test enable at 1, through which
# the timer passes no clock edge, so the gated registers would go untimed.
# The test enable is held at 0 instead in both views and modes, which leaves
# the gate's enable free and passes the clock with the same delays.
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]
if {![llength $gate_enables]} {
  error "readback: no clock gate found"
}
set_case_analysis 0 $gate_enables

# The lane's views carry no derate, so the top's derates apply to their arcs
# as to any cell's. With the lane's cells left at 1.0, the hierarchical view
# was 14 ps optimistic on lane outputs in clk_tx at SS.

set corner $::env(READBACK_CORNER)
set mode   $::env(READBACK_MODE)
set out    [open $::env(READBACK_OUT) w]
puts $out "kind\tscope\tclass\tview\tcorner\tmode\tclock\tlaunch\tvalue\tstart\tend"

# ============================================================================
# Worst paths by capture clock and class
# ============================================================================
# Class max_delay is a path under set_max_delay or set_min_delay, port a path
# from an input or to an output of the top, register any other. A path found
# by sta lives only until its next search, so each is read at once into
# {launch slack start end}. With top_only set, endpoints inside a lane are passed
# over.
proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}
}

proc sweep {delay top_only args} {
  set worst {}
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 10000000 \
    -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    if {$top_only && [regexp {^u_lane[0-9]+/} $end]} {
      continue
    }
    if {[$path is_path_delay]} {
      set class max_delay
    } elseif {[string first / $start] < 0 || [string first / $end] < 0} {
      set class port
    } else {
      set class register
    }
    set name [clock_name [get_property $path endpoint_clock]]
    if {![dict exists $worst $name $class]} {
      dict set worst $name $class [list [clock_name [get_property $path startpoint_clock]] \
        [format %.1f [get_property $path slack]] $start $end]
    }
  }
  return $worst
}

proc pick {worst name class} {
  expr {[dict exists $worst $name $class] ? [dict get $worst $name $class] : ""}
}

proc worse {first second} {
  if {$first eq "" || ($second ne "" && [lindex $second 1] < [lindex $first 1])} {
    return $second
  }
  return $first
}

proc record {out kind scope class view corner mode clock worst} {
  if {$worst eq ""} {
    set worst {- none - -}
  }
  puts $out [join [list $kind $scope $class $view $corner $mode $clock {*}$worst] \t]
  flush $out
}

# Scope all holds every path that both views hold. In the flat view a path
# that stays inside one lane has no counterpart in the other, where the lane
# is an arc model, so there it is the worst path to an endpoint of the top
# or through a lane's boundary pins. Scope lane is the worst path into or
# out of a lane, where the lane's views are read.
set inputs {}
set outputs {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[string match clk_* [get_name $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}

set classes {register port max_delay}
foreach {kind delay} {setup max hold min} {
  if {$view eq "hier"} {
    set all [sweep $delay 0]
    set into [sweep $delay 0 -to $inputs]
    set out_of [sweep $delay 0 -through $outputs]
    set names [lsort -unique [concat [dict keys $into] [dict keys $out_of]]]
    set lane {}
    foreach name $names {
      foreach class $classes {
        dict set lane $name $class [worse [pick $into $name $class] [pick $out_of $name $class]]
      }
    }
  } else {
    set top_end [sweep $delay 1]
    set lane [sweep $delay 0 -through [concat $inputs $outputs]]
    set names [lsort -unique [concat [dict keys $top_end] [dict keys $lane]]]
    set all {}
    foreach name $names {
      foreach class $classes {
        dict set all $name $class [worse [pick $top_end $name $class] [pick $lane $name $class]]
      }
    }
  }
  foreach name [concat [lmap clock [all_clocks] {get_name $clock}] unclocked] {
    foreach class $classes {
      record $out $kind all $class $view $corner $mode $name [pick $all $name $class]
      record $out $kind lane $class $view $corner $mode $name [pick $lane $name $class]
    }
  }
}

# ============================================================================
# Mean register clock arrival
# ============================================================================
# Port budgets count from a register near this mean, which takes in the
# lanes' registers in the flat view only.
foreach clock [all_clocks] {
  puts $out [format "mean\t-\t-\t%s\t%s\t%s\t%s\t-\t%.1f\t-\t-" $view $corner $mode [get_name $clock] \
    [mean_clock_arrival $clock]]
}

puts $out "end\t$view\t$corner\t$mode"
close $out

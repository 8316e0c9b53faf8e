# ----------------------------------------------------------------------------
# flat_timing.tcl : hold by path class across the hierarchy
# ----------------------------------------------------------------------------
# One session a corner and mode, in sta. In func the session writes each
# register's clock, which the shift session of the same corner reads, since
# clk_test alone clocks every register there.
source [file join [file dirname [info script]] flat_session.tcl]

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set out    [open $::env(FLAT_OUT) w]
puts $out "kind\tcorner\tmode\tname\tvalue\tstart\tend"

# ============================================================================
# Registers by functional clock
# ============================================================================
proc register_clocks {} {
  set found {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set found [get_full_name $pin] [get_name $clock]
    }
  }
  return $found
}

if {$mode eq "func"} {
  set domains [register_clocks]
  set map [open $::env(FLAT_DOMAINS) w]
  dict for {pin clock} $domains {
    puts $map "$pin\t$clock"
  }
  close $map
} else {
  set domains {}
  set map [open $::env(FLAT_DOMAINS)]
  foreach line [split [read $map] \n] {
    if {$line ne ""} {
      dict set domains {*}[split $line \t]
    }
  }
  close $map
}

# Register clock pins by name, of whatever clock
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] $pin
}

# ============================================================================
# Hold by path class
# ============================================================================
# Each class is the worst hold path over its own set of pins: SRAM input
# pins, scan inputs of flops and the scan_out ports, paths through a lane's
# boundary pins, and register pairs of different functional clocks.
proc worst_hold {out corner mode class args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $out "hold\t$corner\t$mode\t$class\tnone\t-\t-"
    return
  }
  set path [lindex $paths 0]
  puts $out [format "hold\t%s\t%s\t%s\t%.1f\t%s\t%s" $corner $mode $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  flush $out
}

# ============================================================================
# Scan flops in shift
# ============================================================================
# In shift scan_en holds each scan flop's SE at 1, so the flop takes SI and
# never captures D, but the kit's Liberty gives the checks at D no
# condition. Hold at D is left out flop by flop where case analysis holds SE
# at 1. A flop whose SE is not held keeps its checks. Spare flops, whose
# inputs are all tied low, are not counted.
if {$mode eq "shift"} {
  set scan_flops {}
  foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    if {![string match spare_g* [get_name $flop]]} {
      lappend scan_flops $flop
    }
  }
  if {![llength $scan_flops]} {
    error "flat_timing: no scan flop found"
  }
  set uncaptured {}
  foreach enable [get_pins -of_objects $scan_flops -filter "name == SE"] {
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend uncaptured [get_pins [get_full_name [get_cells -of_objects $enable]]/D]
    }
  }
  puts "flat_timing: hold at D left out on [llength $uncaptured] of [llength $scan_flops] scan flops"
  set_false_path -hold -to $uncaptured
}

set sram_pins {}
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_32x46"] {
  lappend sram_pins {*}[get_pins -of_objects $sram -filter "direction == input"]
}
worst_hold $out $corner $mode sram_pin -to $sram_pins

set scan_ends [concat [get_pins -hierarchical */SI] [get_ports scan_out*]]
worst_hold $out $corner $mode scan_segment -to $scan_ends

set boundary {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {![string match clk_* [get_name $pin]]} {
      lappend boundary $pin
    }
  }
}
worst_hold $out $corner $mode partition_port -through $boundary

# The crossing class comes from a sweep of the worst hold paths to every
# endpoint under TOP_CROSSING_LIMIT ps, since sta failed on sets of
# register pins as -from and -to. A class without such a path shows as none.
set instance_domains {}
dict for {name clock} $domains {
  dict set instance_domains [file dirname $name] $clock
}
set worst ""
set sweep [find_timing_paths -path_delay min -slack_max $::env(FLAT_CROSSING_LIMIT) \
  -group_path_count 1000000 -endpoint_path_count 4]
foreach path $sweep {
  set from [file dirname [get_full_name [get_property $path startpoint]]]
  set to   [file dirname [get_full_name [get_property $path endpoint]]]
  if {![dict exists $instance_domains $from] || ![dict exists $instance_domains $to]} {
    continue
  }
  if {[dict get $instance_domains $from] eq [dict get $instance_domains $to]} {
    continue
  }
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
if {$worst eq ""} {
  puts $out "hold\t$corner\t$mode\tdomain_crossing\tnone\t-\t-"
} else {
  puts $out [format "hold\t%s\t%s\tdomain_crossing\t%.1f\t%s\t%s" $corner $mode [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
worst_hold $out $corner $mode all

# ============================================================================
# Clock windows
# ============================================================================
# Midpoint of early and late arrival of each register's clock pin, by
# functional clock and level.
set arrivals {}
dict for {name pin} $register_pins {
  if {![dict exists $domains $name]} {
    continue
  }
  set level [expr {[regexp {^(u_lane[0-9]+)/} $name -> lane] ? $lane : "top"}]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
    dict lappend arrivals "[dict get $domains $name] $level" [expr {($early + $late) / 2.0}]
  }
}
dict for {key values} $arrivals {
  lassign $key clock level
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  puts $out [format "window\t%s\t%s\t%s/%s\t%.1f %.1f %.1f %d\t-\t-" $corner $mode $clock $level \
    [lindex $sorted 0] $mean [lindex $sorted end] [llength $sorted]]
}

# ============================================================================
# Hold buffers by level
# ============================================================================
# Repair names its hold buffers hold*, and the top's RX delay chains
# (rx_delay_*) serve hold too, as in the final summaries; macros, physical
# cells and spare cells (spare_g*) are left out of the standard-cell area.
if {$mode eq "func"} {
  set area {}
  foreach cell [get_cells -hierarchical *] {
    set lib_cell [lindex [get_lib_cells -of_objects $cell] 0]
    if {$lib_cell in {"" NULL} || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set name  [get_full_name $cell]
    set leaf  [lindex [split $name /] end]
    if {[string match spare_g* $leaf]} {
      continue
    }
    set level [expr {[string match u_lane* $name] ? "lane" : "top"}]
    set kind  [expr {[string match hold* $leaf] || [string match rx_delay_* $leaf] ? "hold" : "other"}]
    set before [expr {[dict exists $area $level $kind] ? [dict get $area $level $kind] : 0.0}]
    dict set area $level $kind [expr {$before + [get_property $lib_cell area]}]
  }
  dict for {level kinds} $area {
    set hold [expr {[dict exists $kinds hold] ? [dict get $kinds hold] : 0.0}]
    set total [expr {$hold + [dict get $kinds other]}]
    puts $out [format "area\t%s\t%s\t%s\t%.2f %.2f\t-\t-" $corner $mode $level $hold $total]
  }
}

puts $out "end\t$corner\t$mode"
close $out

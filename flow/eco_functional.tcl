# ----------------------------------------------------------------------------
# eco_functional.tcl : functional ECO on a routed database
# ----------------------------------------------------------------------------
# The edits of eco_cones.py go into the released routed database: the new
# cells of the changed cones, the endpoints moved to them, and the old
# drivers left without loads taken out. The new cells are placed beside
# their pins with every other cell locked, only the nets whose pins changed
# are routed again, and the rows are filled again. Hold is repaired only
# on the endpoints of the change, and only where it misses. The result is
# the input of the final report of the flow variant.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE)/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
# The change is timed in one mode: ECO_TIMING_SDC where the change's hold
# binds in another mode than ECO_SDC's.
if {[info exists ::env(ECO_TIMING_SDC)]} {
  set timing_sdc $::env(ECO_TIMING_SDC)
} else {
  set timing_sdc $::env(ECO_SDC)
}
read_sdc $timing_sdc
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/6_eco_functional.rpt w]

# ============================================================================
# Starting state
# ============================================================================
set status_before {}
set location_before {}
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [$inst getPlacementStatus]
  dict set location_before [$inst getName] [$inst getLocation]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# ============================================================================
# Edit commands of eco_cones.py
# ============================================================================
set new_cells {}
set touched {}
set old_drivers {}
set near {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_functional: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_functional: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_functional: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco_functional: net $name exists already"
  }
  odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco_functional: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "eco_functional: instance $name not created"
  }
  lappend ::new_cells $name
}

proc eco_connect {name pin net_name} {
  set net [find_net $net_name]
  [find_iterm [find_inst $name] $pin] connect $net
  dict set ::touched $net_name 1
}

# An endpoint leaves its old net for the new cone's output
proc eco_move {name pin net_name} {
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set driver [net_driver $old]
    if {$driver ne "NULL"} {
      lappend ::old_drivers [$driver getName]
    }
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  dict set ::touched $net_name 1
}

proc eco_near {name other} {
  dict set ::near $name $other
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  set name [string map {\\[ [ \\] ]} [pin_name $iterm]]
  get_pins [string map {[ \\[ ] \\]} $name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

# ============================================================================
# Old drivers without loads
# ============================================================================
# A cell whose outputs drive nothing goes, and so, in turn, may the cells
# before it. Registers, clock gates, macros and the cells named in the RTL
# stay whatever they drive.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC_DFF|TAP|FILL|DECAP)} [$master getName]]} {
    return 0
  }
  set name [$inst getName]
  return [expr {[regexp {(^|\.)_[0-9]+_$} $name] || [regexp {^(rebuffer|split|hold|place|clone|input|output|wire)[0-9]} $name]}]
}

proc has_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        return 1
      }
    }
  }
  return 0
}

set removed {}
set queue $old_drivers
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![sweepable $inst] || [has_loads $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    } else {
      dict set touched [$net getName] 1
      set driver [net_driver $net]
      if {$driver ne "NULL"} {
        lappend inputs [$driver getName]
      }
    }
  }
  lappend removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  lappend queue {*}$inputs
}

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell starts at the centre of the placed cells on its nets, cells
# of the cone after those before them, and is legalized with every other
# cell locked.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell isPlaced]} {
        lappend points [$cell getLocation]
      }
    }
  }
  return $points
}

set pending $new_cells
for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
  set left {}
  foreach name $pending {
    set inst [find_inst $name]
    if {[dict exists $near $name]} {
      set points [list [[find_inst [dict get $near $name]] getLocation]]
    } else {
      set points [placed_neighbours $inst]
    }
    if {![llength $points]} {
      lappend left $name
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending]} {
  error "eco_functional: no place found for $pending"
}

foreach inst [$block getInsts] {
  if {[dict exists $status_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_before $name]} {
    $inst setPlacementStatus [dict get $status_before $name]
  }
}

# ============================================================================
# Hold on the endpoints of the change
# ============================================================================
# An endpoint of the change whose hold slack at the fast corner is under
# ECO_HOLD_MARGIN gets delay cells ahead of its pin, one at a time and
# legalized each time, up to ECO_HOLD_CELLS of them. No other endpoint is
# repaired.
proc change_endpoints {} {
  set endpoints {}
  foreach name $::new_cells {
    foreach iterm [[find_inst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {![$other isOutputSignal]} {
            lappend endpoints $other
          }
        }
      }
    }
  }
  return $endpoints
}

proc hold_slack {iterm} {
  set paths [find_timing_paths -to [sta_pin $iterm] -path_delay min -corner fast -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc legalize {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::status_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::status_before $name]} {
      $inst setPlacementStatus [dict get $::status_before $name]
    }
  }
}

set pads {}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set margin $::env(ECO_HOLD_MARGIN)
  set pad_master [$db findMaster $::env(ECO_HOLD_CELL)]
  if {$pad_master eq "NULL"} {
    error "eco_functional: no master $::env(ECO_HOLD_CELL)"
  }
  for {set round 0} {$round < $::env(ECO_HOLD_CELLS)} {incr round} {
    estimate_parasitics -placement
    set padded 0
    foreach iterm [change_endpoints] {
      if {[[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set slack [hold_slack $iterm]
      if {$slack eq "" || $slack >= $margin} {
        continue
      }
      set name [format "eco_hold%d" [expr {[llength $pads] + 1}]]
      set net [$iterm getNet]
      set pad [odb::dbInst_create $block $pad_master $name]
      set pad_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $pad_net
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $pad_net
      set location [[$iterm getInst] getLocation]
      $pad setLocation {*}$location
      $pad setPlacementStatus PLACED
      dict set touched [$net getName] 1
      dict set touched ${name}_net 1
      lappend new_cells $name
      lappend pads [format "%s before %s, hold %.1f ps at fast" $name [pin_name $iterm] $slack]
      incr padded
    }
    if {!$padded} {
      break
    }
    legalize
  }
  estimate_parasitics -placement
  foreach iterm [change_endpoints] {
    set slack [hold_slack $iterm]
    if {$slack ne "" && $slack < $margin} {
      error "eco_functional: [pin_name $iterm] keeps a hold slack of $slack ps after $::env(ECO_HOLD_CELLS) rounds"
    }
  }
}
puts $report "delay cells for hold: [llength $pads]"
foreach line $pads {
  puts $report "  $line"
}

estimate_parasitics -placement
set endpoints {}
foreach name $new_cells {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} {
          lappend endpoints [sta_pin $other]
        }
      }
      foreach bterm [[$iterm getNet] getBTerms] {
        lappend endpoints [get_ports [$bterm getName]]
      }
    }
  }
}
puts $report "timed in: $timing_sdc"
puts $report "cells added: [llength $new_cells]"
puts $report "cells removed: [llength $removed]"
foreach line $removed {
  puts $report "  removed $line"
}
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -through $endpoints -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      puts $report [format "worst %s through the change at %s: %.1f ps, %s to %s" $delay $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    } else {
      puts $report "worst $delay through the change at $corner: no path"
    }
  }
}
flush $report

# ============================================================================
# Routing of the touched nets
# ============================================================================
foreach name $new_cells {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $report "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_functional_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

# The top's clock levels in shift, as the released top's ECO reports them
if {[info exists ::env(ECO_LEVELS_SDC)]} {
  read_sdc $::env(ECO_LEVELS_SDC)
  set_propagated_clock [all_clocks]
  source [file join [file dirname [info script]] top_clock_levels.tcl]
  clock_levels_report $::env(REPORTS_DIR)/6_eco_after.rpt {slow fast} {} 1
}

# ============================================================================
# Result
# ============================================================================
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $location_before $name] && [$inst getLocation] ne [dict get $location_before $name]} {
    incr moved
  }
}
puts $report "cells moved: $moved"
puts $report "new cells: [join $new_cells { }]"
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb

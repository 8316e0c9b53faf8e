# ----------------------------------------------------------------------------
# spare_cells.tcl : spare cell groups after global placement
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ============================================================================
# Group contents
# ============================================================================
# One cell of each kind, then the extra cells of a full group of 24 in the
# order that they are added, AOI22 and OAI22 first. The kit has no 2:1
# mux: AO22x1 stands in, with one of the group's inverters on the select.
set spare_kinds {
  inv1  INVx1_ASAP7_75t_R
  inv3  INVx3_ASAP7_75t_R
  buf2  BUFx2_ASAP7_75t_R
  buf4  BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  nand3 NAND3x1_ASAP7_75t_R
  nor3  NOR3x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  mux   AO22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
  gate  ICGx1_ASAP7_75t_R
}
set spare_extra_kinds {
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
}
set spare_extras {aoi22 oai22 inv1 inv1 nand2 nor2 mux flop inv3}

# NAND inputs rest at one and all others at zero, so that an ECO which
# takes over one input finds the others non-controlling.
set tied_high {nand2 nand3}

# Spares are 2% of the cells that the level ends with. The tree and the
# repairs add about a fifth to the cells at global placement.
set spare_share  0.02
set spare_growth 1.2

# Every register must lie within 20 um of a spare cell. Groups are planned
# at 16 um from their centres, which leaves room for legalization.
set plan_radius  16.0
set rule_radius  20.0

# Cells of a group fill rows of this width (um) around its centre
set cluster_width 3.0

# No group stands within this distance (um) of an SRAM. The SRAMs block
# M1 to M4 and take all their pins on M4, so the gcells along their edges
# have few tracks left, and a group's tie nets there overflowed them.
set ::sram_masters   fakeram_*
set ::sram_clearance 3.0

set base_kinds  [dict keys $spare_kinds]
set full_group  [expr {[llength $base_kinds] + [llength $spare_extras]}]
set spare_kinds [dict merge $spare_kinds $spare_extra_kinds]
foreach {kind cell} $spare_kinds {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spare_cells: no cell $cell"
  }
}
foreach cell {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R} {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spare_cells: no cell $cell"
  }
}

# ============================================================================
# Registers and cell count
# ============================================================================
proc spare_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set ::macro_boxes {}
set cell_area  0.0
set own_cells  0
set registers  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match $::sram_masters [$master getName]]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[string match spare_g* [$inst getName]]} {
    error "spare_cells: the design already holds spare cells"
  }
  incr own_cells
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    dict set registers [$inst getName] [spare_centre $inst]
  }
}
set free_area      [expr {$core_area - $macro_area}]
set target_spares  [expr {round($spare_share * $spare_growth * $own_cells)}]
set target_groups  [expr {max(1, round(double($target_spares) / $full_group))}]

# ============================================================================
# Rows
# ============================================================================
set rows {}
set row_lines {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth]]
  dict lappend row_lines [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}

# Global placement leaves some registers over a macro. They are taken at
# the nearest point of a row, where legalization will put them.
proc on_rows {x y row_lines} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  dict for {y_min segments} $row_lines {
    foreach segment $segments {
      lassign $segment x_min x_max y_max
      if {$y >= $y_min && $y <= $y_max && $x >= $x_min && $x <= $x_max} {
        return 1
      }
    }
  }
  return 0
}

proc row_point {x y rows} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach row $rows {
    lassign $row x_min x_max y_min y_max
    set row_x [expr {min(max($x, double($x_min) / $dbu), double($x_max) / $dbu)}]
    set row_y [expr {($y_min + $y_max) / 2.0 / $dbu}]
    set distance [expr {hypot($row_x - $x, $row_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best  $distance
      set point [list $row_x $row_y]
    }
  }
  return $point
}

set off_rows 0
dict for {name centre} $registers {
  if {![on_rows {*}$centre $row_lines]} {
    dict set registers $name [row_point {*}$centre $rows]
    incr off_rows
  }
}

# ============================================================================
# Anchor groups
# ============================================================================
# Lane: the registers at the band-side ports and at the TX data ports. Top:
# the registers of each band unit, the AXI registers and link training.
proc port_registers {patterns registers} {
  set found {}
  set outputs [get_ports -quiet $patterns -filter "direction==output"]
  set inputs  [get_ports -quiet $patterns -filter "direction==input"]
  set cells {}
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  foreach cell $cells {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $registers $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

proc clear_of_srams {x y} {
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    set dx [expr {max(0.0, $x_min - $x, $x - $x_max)}]
    set dy [expr {max(0.0, $y_min - $y, $y - $y_max)}]
    if {hypot($dx, $dy) < $::sram_clearance} {
      return 0
    }
  }
  return 1
}

proc prefix_registers {prefix registers} {
  set found {}
  foreach name [dict keys $registers] {
    if {[string first $prefix [string map {\\ ""} $name]] == 0} {
      lappend found $name
    }
  }
  return $found
}

if {$::env(DESIGN_NAME) eq "lttpr_lane"} {
  set anchors [list \
    band [port_registers {ctl_* sts_* dsk_wr_* dsk_rd_* tx_start} $registers] \
    tx   [port_registers {tx_data*} $registers]]
} else {
  set anchors {}
  foreach band {0 1 2 3} {
    lappend anchors band$band [prefix_registers "g_band\[$band\]." $registers]
  }
  lappend anchors axi      [prefix_registers "u_axi_regs." $registers]
  lappend anchors training [prefix_registers "u_link_training." $registers]
}

# A group stands at the anchor's register nearest the anchor's centroid,
# which always lies on rows.
set groups {}
foreach {origin names} $anchors {
  if {$names eq ""} {
    error "spare_cells: no registers at anchor $origin"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [dict get $registers $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set mean_x [expr {$sum_x / [llength $names]}]
  set mean_y [expr {$sum_y / [llength $names]}]
  set best ""
  foreach name $names {
    lassign [dict get $registers $name] x y
    if {![clear_of_srams $x $y]} {
      continue
    }
    set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare_cells: every register at anchor $origin lies next to an SRAM"
  }
  lappend groups [list $origin {*}[dict get $registers $best]]
}

# ============================================================================
# Cover of the remaining registers
# ============================================================================
set register_x {}
set register_y {}
foreach {name centre} $registers {
  lappend register_x [lindex $centre 0]
  lappend register_y [lindex $centre 1]
}

proc nearest_group {x y groups} {
  set nearest 1e9
  foreach group $groups {
    set distance [expr {hypot($x - [lindex $group 1], $y - [lindex $group 2])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Each new group stands on the register that brings the most uncovered
# registers within the planning radius.
while 1 {
  set open_x {}
  set open_y {}
  foreach x $register_x y $register_y {
    if {[nearest_group $x $y $groups] > $plan_radius} {
      lappend open_x $x
      lappend open_y $y
    }
  }
  if {$open_x eq ""} {
    break
  }
  set best_count 0
  foreach cx $register_x cy $register_y {
    if {![clear_of_srams $cx $cy]} {
      continue
    }
    set count 0
    foreach x $open_x y $open_y {
      if {hypot($x - $cx, $y - $cy) <= $plan_radius} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best [list $cx $cy]
    }
  }
  if {$best_count == 0} {
    error "spare_cells: no place clear of the SRAMs covers the remaining registers"
  }
  lappend groups [list cover {*}$best]
}

# Cover groups that later ones made redundant go, the newest first
for {set index [expr {[llength $groups] - 1}]} {$index >= [llength $anchors] / 2} {incr index -1} {
  set others [lreplace $groups $index $index]
  set needed 0
  foreach x $register_x y $register_y {
    if {[nearest_group $x $y $others] > $plan_radius} {
      set needed 1
      break
    }
  }
  if {!$needed} {
    set groups $others
  }
}
set cover_groups [llength $groups]

# Groups short of the target go to the register farthest from any group
while {[llength $groups] < $target_groups} {
  set farthest -1
  foreach x $register_x y $register_y {
    if {![clear_of_srams $x $y]} {
      continue
    }
    set distance [nearest_group $x $y $groups]
    if {$distance > $farthest} {
      set farthest $distance
      set best [list $x $y]
    }
  }
  lappend groups [list fill {*}$best]
}

# ============================================================================
# Group size
# ============================================================================
# Where the cover needs more groups than the target, each group drops
# extra cells, last added first, but keeps one cell of every base kind.
set group_count [llength $groups]
set group_size  [expr {round(double($target_spares) / $group_count)}]
set group_size  [expr {min($full_group, max([llength $base_kinds], $group_size))}]
set group_cells {}
foreach {kind cell} $spare_kinds {
  dict set group_cells $kind 0
}
foreach kind [concat $base_kinds [lrange $spare_extras 0 [expr {$group_size - [llength $base_kinds] - 1}]]] {
  dict incr group_cells $kind
}

# ============================================================================
# Clusters
# ============================================================================
# Cells fill the row segments nearest the centre, each over a window of
# cluster_width on the site grid, or the whole segment where it is
# narrower. They overlap the placed cells until the detailed placer
# legalizes them.
proc cluster_places {cx cy widths rows window} {
  set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
  set centre_x [expr {round($cx * $dbu)}]
  set centre_y [expr {round($cy * $dbu)}]
  set order {}
  foreach row $rows {
    lassign $row x_min x_max y_min y_max
    set dx [expr {max(0, $x_min - $centre_x, $centre_x - $x_max)}]
    set dy [expr {abs(($y_min + $y_max) / 2 - $centre_y)}]
    lappend order [list [expr {hypot($dx, $dy)}] $row]
  }
  set places {}
  set next 0
  foreach entry [lsort -real -index 0 $order] {
    lassign [lindex $entry 1] x_min x_max y_min y_max orient site
    set span  [expr {min($window, $x_max - $x_min)}]
    set start [expr {min(max($centre_x - $span / 2, $x_min), $x_max - $span)}]
    set start [expr {$x_min + (($start - $x_min + $site - 1) / $site) * $site}]
    set x $start
    while {$next < [llength $widths]} {
      set width [lindex $widths $next]
      if {$x + $width > $start + $span || $x + $width > $x_max} {
        break
      }
      lappend places [list $x $y_min $orient]
      set x [expr {$x + $width}]
      incr next
    }
    if {$next == [llength $widths]} {
      return $places
    }
  }
  error "spare_cells: no rows for a group at $cx $cy"
}

# ============================================================================
# Spare cells
# ============================================================================
set window      [expr {round($cluster_width * $dbu)}]
set dont_touch  {}
set tie_nets    {}
set spare_insts {}
set kind_totals {}
set group_index 0
foreach group $groups {
  lassign $group origin cx cy
  set prefix [format "spare_g%02d" $group_index]

  # Ties
  set one  [odb::dbNet_create $block ${prefix}_one]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  set members {}
  set high [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] ${prefix}_tiehi_0]
  [$high findITerm H] connect $one
  set low  [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tielo_0]
  [$low findITerm L] connect $zero
  lappend members $high $low
  lappend dont_touch ${prefix}_tiehi_0 ${prefix}_tielo_0
  lappend tie_nets ${prefix}_one ${prefix}_zero

  # Spares, inputs tied and outputs open. Clock pins take the tie-low net
  # too, which keeps the flops and the clock gate off the tree.
  foreach {kind cell} $spare_kinds {
    set level [expr {$kind in $tied_high ? $one : $zero}]
    for {set i 0} {$i < [dict get $group_cells $kind]} {incr i} {
      set name ${prefix}_${kind}_$i
      set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $level
        }
      }
      lappend members $inst
      lappend spare_insts $inst
      dict incr kind_totals $kind
      # A flop under dont_touch stops the tree builder, so flops stay free
      if {$kind ne "flop"} {
        lappend dont_touch $name
      }
    }
  }

  # Cluster
  set widths {}
  foreach inst $members {
    lappend widths [[$inst getMaster] getWidth]
  }
  foreach inst $members place [cluster_places $cx $cy $widths $rows $window] {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr group_index
}

global_connect
set_dont_touch $dont_touch
set_dont_touch $tie_nets

# Supplies of the new cells
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      error "spare_cells: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# ============================================================================
# Distances and report
# ============================================================================
# Distance from each register's centre to the nearest spare cell's centre
set spare_x {}
set spare_y {}
foreach inst $spare_insts {
  lassign [spare_centre $inst] x y
  lappend spare_x $x
  lappend spare_y $y
}
set worst 0.0
set worst_name ""
set total 0.0
set over_plan 0
set over_rule 0
foreach {name centre} $registers {
  lassign $centre rx ry
  set nearest 1e9
  foreach x $spare_x y $spare_y {
    set distance [expr {hypot($x - $rx, $y - $ry)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set total [expr {$total + $nearest}]
  if {$nearest > $plan_radius} {
    incr over_plan
  }
  if {$nearest > $rule_radius} {
    incr over_rule
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}

set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
puts $report "Spare cells of $::env(DESIGN_NAME) after global placement"
puts $report ""
puts $report [format "%-28s %d" "cells before spares" $own_cells]
puts $report [format "%-28s %d" "target spares" $target_spares]
puts $report [format "%-28s %d" "groups" $group_count]
puts $report [format "%-28s %d" "groups at anchors and cover" $cover_groups]
puts $report [format "%-28s %d" "spares per group" $group_size]
puts $report [format "%-28s %d" "spares" [llength $spare_insts]]
puts $report [format "%-28s %d" "tie cells" [expr {2 * $group_count}]]
puts $report [format "%-28s %.3f" "utilization without spares" [expr {$cell_area / $free_area}]]
puts $report [format "%-28s %.3f" "utilization with spares" [expr {($cell_area + $spare_area) / $free_area}]]
puts $report [format "%-28s %d" "registers" [dict size $registers]]
puts $report [format "%-28s %d" "registers off the rows" $off_rows]
puts $report [format "%-28s %.2f" "mean distance (um)" [expr {$total / max(1, [dict size $registers])}]]
puts $report [format "%-28s %.2f %s" "worst distance (um)" $worst $worst_name]
puts $report [format "%-28s %d" "registers over $plan_radius um" $over_plan]
puts $report [format "%-28s %d" "registers over $rule_radius um" $over_rule]
puts $report ""
puts $report [format "%-8s %-22s %s" kind cell spares]
foreach {kind cell} $spare_kinds {
  puts $report [format "%-8s %-22s %d" $kind $cell [expr {[dict exists $kind_totals $kind] ? [dict get $kind_totals $kind] : 0}]]
}
puts $report ""
puts $report [format "%-8s %-10s %9s %9s" group origin x_um y_um]
set group_index 0
foreach group $groups {
  lassign $group origin cx cy
  puts $report [format "%-8s %-10s %9.3f %9.3f" [format "g%02d" $group_index] $origin $cx $cy]
  incr group_index
}
close $report
puts "spare_cells: $group_count groups, [llength $spare_insts] spares, worst register distance [format %.2f $worst] um"

# ----------------------------------------------------------------------------
# metal_route.tcl : detailed route of the touched nets
# ----------------------------------------------------------------------------
# Every net's wire is compared with the release's after routing, so that the
# report names each net that the router changed, the touched ones and any
# neighbour, and the layers of the changed shapes.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] metal_wires.tcl]
read_db $::env(RESULTS_DIR)/6_metal_2_grt.odb

set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/6_metal_touched.txt]
set touched [regexp -all -inline {\S+} [read $file]]
close $file

# Other nets held
# With METAL_HOLD at 1 every untouched net's wire is FIXED while the router
# runs, and gets its own type back after. The router moved a neighbour's
# wire where a change crossed a crowded stretch of the lane, and
# dont_touch on the nets did not stop it.
set held {}
if {$::env(METAL_HOLD)} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched || [$net getWire] eq "NULL"} {
      continue
    }
    dict set held [$net getName] [$net getWireType]
    $net setWireType FIXED
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -verbose 1

dict for {name type} $held {
  [$block findNet $name] setWireType $type
}

# ============================================================================
# Changed wires
# ============================================================================
set start [read_wire_shapes $::env(RESULTS_DIR)/6_metal_wires_start.txt]
set layers {}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set before [expr {[dict exists $start $name] ? [dict get $start $name] : {}}]
  set after [wire_shapes $net]
  if {$before eq $after} {
    continue
  }
  set gone [lmap shape $before {expr {$shape in $after ? [continue] : $shape}}]
  set new  [lmap shape $after {expr {$shape in $before ? [continue] : $shape}}]
  set net_layers {}
  foreach shape [concat $gone $new] {
    foreach layer [split [lindex [split $shape :] 0] +] {
      dict incr net_layers $layer
      dict incr layers $layer
    }
  }
  dict set changed $name [list [llength $gone] [llength $new] [lsort [dict keys $net_layers]]]
}
set neighbours [lmap name [dict keys $changed] {expr {$name in $touched ? [continue] : $name}}]

set report [open $::env(REPORTS_DIR)/6_metal_route.rpt w]
puts $report "routing layers of the change: $::env(METAL_ROUTING_LAYERS)"
puts $report "other nets held as FIXED: [dict size $held]"
set file [open $::env(REPORTS_DIR)/6_metal_drc.rpt]
puts $report "violations after detailed routing: [regexp -all {violation type} [read $file]]"
close $file
puts $report "nets touched by the change: [llength $touched]"
puts $report "nets rerouted: [dict size $changed], of which neighbours: [llength $neighbours]"
puts $report [format "%-40s %6s %6s  %s" net gone new layers]
dict for {name figures} $changed {
  puts $report [format "%-40s %6d %6d  %s" $name {*}[lrange $figures 0 1] [join [lindex $figures 2] { }]]
}
puts $report "shapes changed by layer:"
foreach layer [lsort [dict keys $layers]] {
  puts $report [format "  %-6s %6d" $layer [dict get $layers $layer]]
}
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ----------------------------------------------------------------------------
# metal_finish.tcl : routed change read back and compared with the release
# ----------------------------------------------------------------------------
# The spliced DEF becomes the variant's filled database. No cell moved,
# so the release's filler cells stand as they are. Every net's wire is
# compared with the release's, so that the report names each net that
# changed, the rerouted and cut ones and any neighbour, and the layers of
# the changed shapes.
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] metal_wires.tcl]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/6_metal_3_route.def
set block [ord::get_db_block]

proc read_words {path} {
  set file [open $path]
  set words [regexp -all -inline {\S+} [read $file]]
  close $file
  return $words
}

foreach {kind name} [read_words $::env(RESULTS_DIR)/6_metal_dont_touch.txt] {
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "metal_finish: no $kind $name to hold as dont_touch"
  }
  $object setDoNotTouch 1
}

# ============================================================================
# Changed wires
# ============================================================================
set touched [read_words $::env(RESULTS_DIR)/6_metal_touched.txt]
set reroute [read_words $::env(RESULTS_DIR)/6_metal_reroute.txt]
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
  set how [expr {$name in $reroute ? "routed" : ($name in $touched ? "cut" : "neighbour")}]
  dict set changed $name [list $how [llength $gone] [llength $new] [lsort [dict keys $net_layers]]]
}
set neighbours [llength [lsearch -all -index 0 [dict values $changed] neighbour]]

set report [open $::env(REPORTS_DIR)/6_metal_route.rpt w]
puts $report "routing layers of the change: $::env(METAL_ROUTING_LAYERS)"
set file [open $::env(REPORTS_DIR)/6_metal_drc.rpt]
puts $report "violations after detailed routing: [regexp -all {violation type} [read $file]]"
close $file
puts $report "nets touched by the change: [llength $touched], routed anew: [llength $reroute]"
puts $report "nets rerouted or cut: [dict size $changed], of which neighbours: $neighbours"
puts $report [format "%-40s %-9s %6s %6s  %s" net change gone new layers]
dict for {name figures} $changed {
  puts $report [format "%-40s %-9s %6d %6d  %s" $name {*}[lrange $figures 0 2] [join [lindex $figures 3] { }]]
}
puts $report "shapes changed by layer:"
foreach layer [lsort [dict keys $layers]] {
  puts $report [format "  %-6s %6d" $layer [dict get $layers $layer]]
}
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb

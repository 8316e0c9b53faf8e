# ----------------------------------------------------------------------------
# metal_route.tcl : detailed route of the rewired nets, all others held
# ----------------------------------------------------------------------------
# This session is a scratch copy read from DEF, and only the wiring of the
# rerouted nets leaves it. The router moves the wires of neighbours and
# clock trunks whatever their wire type or dont_touch, so every other net
# with a wire is made special here, its wire turned into special shapes
# that the router must route around.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/6_metal_2_trim.def

set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/6_metal_reroute.txt]
set reroute [regexp -all -inline {\S+} [read $file]]
close $file

# ============================================================================
# Held nets
# ============================================================================
set held 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [$net getName] in $reroute || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
        [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held as special wires, [llength $reroute] to route"

# ============================================================================
# Guides of the rerouted nets
# ============================================================================
set file [open $::env(RESULTS_DIR)/6_metal_2_grt.guide]
set guides [split [read $file] \n]
close $file
set out [open $::env(RESULTS_DIR)/6_metal_3_route.guide w]
set keep 0
set depth 0
foreach line $guides {
  set text [string trim $line]
  if {$depth == 0 && $text ne "" && $text ne "("} {
    set keep [expr {$text in $reroute}]
  }
  if {$text eq "("} {
    incr depth
  } elseif {$text eq ")"} {
    incr depth -1
  }
  if {$keep && $text ne ""} {
    puts $out $text
  }
}
close $out
read_guides $::env(RESULTS_DIR)/6_metal_3_route.guide

# ============================================================================
# Detailed route
# ============================================================================
lassign [split $::env(METAL_ROUTING_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(REPORTS_DIR)/6_metal_drc.rpt -verbose 1

foreach name $reroute {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "metal_route: $name has no wire after detailed routing"
  }
}
write_def $::env(RESULTS_DIR)/6_metal_3_scratch.def

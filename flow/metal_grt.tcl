# ----------------------------------------------------------------------------
# metal_grt.tcl : global route of the nets that the change rewired
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] metal_wires.tcl]
read_db $::env(RESULTS_DIR)/6_metal_1_connect.odb

set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/6_metal_reroute.txt]
set reroute [regexp -all -inline {\S+} [read $file]]
close $file

# Layers of the change
# M1 and the cuts between the routing layers go with them, since every
# via onto a cell pin draws its M1 enclosure.
lassign [split $::env(METAL_ROUTING_LAYERS) -] bottom top
set tech [ord::get_db_tech]
set allowed {M1}
set inside 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name eq $bottom || $name eq "V1"} {
    set inside 1
  }
  if {$inside && [$layer getType] in {ROUTING CUT}} {
    lappend allowed $name
  }
  if {$name eq $top} {
    break
  }
}

# A net routed anew loses its whole old wire, so that wire must lie on
# the change's layers.
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_grt: no net $name"
  }
  foreach shape [wire_shapes $net] {
    foreach layer [split [lindex [split $shape :] 0] +] {
      if {$layer ni $allowed} {
        error "metal_grt: the old wire of $name uses $layer, outside the change's layers [join $allowed { }]"
      }
    }
  }
}

set_routing_layers -signal $::env(METAL_ROUTING_LAYERS)
global_route -start_incremental
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

write_guides $::env(RESULTS_DIR)/6_metal_2_grt.guide
write_def $::env(RESULTS_DIR)/6_metal_2_grt.def
write_db $::env(RESULTS_DIR)/6_metal_2_grt.odb

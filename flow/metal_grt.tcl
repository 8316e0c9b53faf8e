# ----------------------------------------------------------------------------
# metal_grt.tcl : global route of the nets that the change touched
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_metal_1_connect.odb

set block [ord::get_db_block]
set file [open $::env(RESULTS_DIR)/6_metal_touched.txt]
set touched [regexp -all -inline {\S+} [read $file]]
close $file

# The touched nets are routed anew on the layers that the change may take.
# Untouched nets keep their routes, whatever layers they use.
set_routing_layers -signal $::env(METAL_ROUTING_LAYERS)
global_route -start_incremental
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_grt: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_metal_2_grt.odb

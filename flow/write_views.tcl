# ----------------------------------------------------------------------------
# write_views.tcl : abstract and timing view of a block
# ----------------------------------------------------------------------------
# One corner a session: with several corners loaded, every view takes the
# slow corner's clock-to-output. The SDC is read with LTTPR_VIEWS set, so
# that no driving cell adds its delay to the arcs.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# A routed block is timed on its tree and its extracted wires, a placed one
# on estimates with ideal clocks.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# The parent's tree gives the source latency.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

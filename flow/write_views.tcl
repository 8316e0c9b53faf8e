# ----------------------------------------------------------------------------
# write_views.tcl : abstract and timing view of a block
# ----------------------------------------------------------------------------
# One corner a session: with several corners loaded, every view takes the
# slow corner's clock-to-output. The SDC files are read in order with
# LTTPR_VIEWS set, so that no driving cell adds its delay to the arcs.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# A routed block is timed on its tree and its extracted wires, a placed one
# on estimates with ideal clocks.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
} else {
  foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# In shift scan_en holds each clock gate's test enable at 1, through which
# the timer passes no clock edge, so the view would lose every gated
# register's arcs. The test enable is held at 0 instead, which passes the
# clock with the same delays.
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
if {[llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
}

# The parent's tree gives the source latency.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

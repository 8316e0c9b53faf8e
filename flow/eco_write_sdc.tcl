# ----------------------------------------------------------------------------
# eco_write_sdc.tcl : functional constraints of an ECO for its final report
# ----------------------------------------------------------------------------
# The final report of the flow variant times the ECO's result against the
# ECO's functional constraints, written out as the flow writes its own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------------
# lane_shift_hold.tcl : hold repair of the lane in scan shift
# ----------------------------------------------------------------------------
# In shift one test clock drives all three clock pins, so paths between the
# lane's clocks and from scan_in to the clk_rx and clk_tx chains have hold
# checks that the functional constraints cut. This session of its own
# repairs them on the database of the clock-tree step.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report_stage 4_shift_before
source [file join [file dirname [info script]] stage_report.tcl]

repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_shift
source [file join [file dirname [info script]] stage_report.tcl]

write_db $::env(RESULTS_DIR)/4_1_cts.odb

# ----------------------------------------------------------------------------
# lane_shift_repair.tcl : timing repair of the lane in scan shift
# ----------------------------------------------------------------------------
# In shift one test clock drives all three clock pins, so paths between the
# lane's clocks and from scan_in to the clk_rx and clk_tx chains have hold
# checks that the functional constraints cut. With test_mode at 1 the resets
# bypass their synchronizers and reach the registers through the reset
# logic, bounded for setup. This session of its own repairs both on the
# database of the clock-tree step.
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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_stage 4_shift
source [file join [file dirname [info script]] stage_report.tcl]

write_db $::env(RESULTS_DIR)/4_1_cts.odb

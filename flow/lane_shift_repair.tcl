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

# The top brings clk_test to the three pins within 20 ps of each other, so
# the repair takes clk_rx and clk_tx up to 20 ps before or after clk_core.
# Paths inside one domain share their pin, and the common-path credit takes
# the spread off them again. Sign-off takes source latency only on a clock,
# so the shift constraints themselves keep the pins at one time.
set_clock_latency -source -early -20 [get_ports {clk_rx clk_tx}]
set_clock_latency -source -late   20 [get_ports {clk_rx clk_tx}]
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

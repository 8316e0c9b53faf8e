# ----------------------------------------------------------------------------
# lttpr_lane.shift.sdc : lane partition constraints, scan shift mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
# The top's root muxes deliver clk_test on all three clock pins, balanced to
# within 20 ps of each other, so one clock stands on every port.
set test_period 5000

create_clock -name clk_test -period $test_period [get_ports {clk_core clk_rx clk_tx}]

set_clock_uncertainty -setup 60 [get_clocks clk_test]
set_clock_uncertainty -hold  8  [get_clocks clk_test]

# ============================================================================
# Mode
# ============================================================================
# Shift: reset synchronizers bypassed from the pins, scan muxes on the scan
# path and clock gates forced open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Drivers and loads
# ============================================================================
# Left out where the block's timing views are written, as in the functional
# constraints.
if {![info exists ::env(LTTPR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_rx clk_tx}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx_data* ctl_* dsk_rd_* tx_start scan_in*}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx_rst_n tx_rst_n test_mode scan_en}]
}

set_load 10 [get_ports {dsk_wr_* sts_* scan_out*}]
set_load 4  [get_ports tx_data*]

source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival clk_test]

# ============================================================================
# clk_test: scan ports
# ============================================================================
# The top gives the tester half the period at its pins. Its own path to a
# partition pin (port buffer and up to 170 um of wire with repeaters, about
# 250 ps at SS) is added, and the partition keeps 40% of the period.
set scan_share 0.60

set_input_delay  {*}$test_reference -max [expr {$scan_share * $test_period}] [get_ports scan_in*]
set_input_delay  {*}$test_reference -min 0                                   [get_ports scan_in*]
set_output_delay {*}$test_reference -max [expr {$scan_share * $test_period}] [get_ports scan_out*]
set_output_delay {*}$test_reference -min 0                                   [get_ports scan_out*]

# ============================================================================
# clk_test: functional ports
# ============================================================================
# Functional ports keep the shares of the functional mode, now of the
# clk_test period. The PHY ports are timed against the pin as in func.
set band_share    0.70
set tx_output_max 1200

set_input_delay  -clock clk_test -min 350            [get_ports rx_data*]
set_input_delay  -clock clk_test -max 2060           [get_ports rx_data*]
set_output_delay -clock clk_test -max $tx_output_max [get_ports tx_data*]
set_output_delay -clock clk_test -min -100           [get_ports tx_data*]

set band_inputs  [get_ports {ctl_* dsk_rd_* tx_start}]
set band_outputs [get_ports {dsk_wr_* sts_*}]

set_input_delay  {*}$test_reference -max [expr {$band_share * $test_period}] $band_inputs
set_input_delay  {*}$test_reference -min 60                                  $band_inputs
set_output_delay {*}$test_reference -max [expr {$band_share * $test_period}] $band_outputs
set_output_delay {*}$test_reference -min 0                                   $band_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================
# In test mode rx_rst_n and tx_rst_n reach the registers straight from the
# pins, with no clock. Bound: one clk_core period, as in func.
set reset_ports [get_ports {rx_rst_n tx_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
# No hold or removal check, since the tester holds the resets still in shift
set_false_path -hold -from $reset_ports

# The tx_rst_n output gate on tx_data acts without a clock. Into an output
# the bound counts to the receiving register, so the port's own budget is
# added.
set_max_delay [expr {941 + $tx_output_max}] -ignore_clock_latency \
  -from [get_ports tx_rst_n] -to [get_ports tx_data*]

# ----------------------------------------------------------------------------
# lttpr.shift.sdc : top-level constraints, scan shift mode, release 1.2
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
set test_period 5000

create_clock -name clk_test -period $test_period [get_ports clk_test]

set_clock_uncertainty -setup 60 [get_clocks clk_test]
set_clock_uncertainty -hold  8  [get_clocks clk_test]

# ============================================================================
# Mode
# ============================================================================
# Shift: the seven root muxes pass clk_test, reset synchronizers are bypassed
# from the ports, scan muxes take the scan path and clock gates are open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The deskew SRAM has only a typical view, so it takes 10% on delays both
# ways and 10% more on its setup and hold checks.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_32x46]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_32x46]

# ============================================================================
# Drivers and loads
# ============================================================================
set north_inputs  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                              s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set north_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                              s_axi_rvalid s_axi_rdata* s_axi_rresp* irq aux_tx aux_tx_en cfg_phase}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_rx* clk_tx clk_test}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx*_data* aux_rx scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $north_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {*rst_n test_mode scan_en}]

set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival clk_test]

# ============================================================================
# clk_test: scan ports
# ============================================================================
# The tester gets half the period on each side.
set scan_share 0.50

set_input_delay  {*}$test_reference -max [expr {$scan_share * $test_period}] [get_ports scan_in*]
set_input_delay  {*}$test_reference -min 0                                   [get_ports scan_in*]
set_output_delay {*}$test_reference -max [expr {$scan_share * $test_period}] [get_ports scan_out*]
set_output_delay {*}$test_reference -min 0                                   [get_ports scan_out*]

# ============================================================================
# clk_test: functional ports
# ============================================================================
# Functional ports keep their functional budgets, now on clk_test and from
# its mean arrival, since no PHY clock is running.
set tx_output_max 900
set north_budget  940

set_input_delay  {*}$test_reference -min 80             [get_ports rx*_data*]
set_input_delay  {*}$test_reference -max 900            [get_ports rx*_data*]
set_output_delay {*}$test_reference -max $tx_output_max [get_ports tx*_data*]
set_output_delay {*}$test_reference -min -100           [get_ports tx*_data*]

set_input_delay  {*}$test_reference -max $north_budget $north_inputs
set_input_delay  {*}$test_reference -min 0             $north_inputs
set_output_delay {*}$test_reference -max $north_budget $north_outputs
set_output_delay {*}$test_reference -min 0             $north_outputs

# ============================================================================
# Asynchronous inputs
# ============================================================================
# In test mode the resets reach the registers straight from the ports, and
# aux_rx still enters its synchronizer, with no clock. Bound: one clk_core
# period, as in func.
set asynchronous_inputs [get_ports {rst_n cfg_rst_n rx*_rst_n tx_rst_n aux_rx}]
set_max_delay 941 -ignore_clock_latency -from $asynchronous_inputs
# No hold or removal check, since the tester holds these inputs still in shift
set_false_path -hold -from $asynchronous_inputs

set gated_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid
                              irq aux_tx aux_tx_en cfg_phase}]

# In test mode the resets reach the output gates straight from the ports.
# Into an output the bound counts to the receiving register, so the port's
# own budget is added.
set_max_delay [expr {941 + $north_budget}] -ignore_clock_latency \
  -from [get_ports {rst_n cfg_rst_n}] -to $gated_outputs

# Likewise rst_n and tx_rst_n reach the lanes' TX port gates through each
# lane's tx_rst_n, and so the TX ports, with the TX output budget added as
# in the lane's own shift constraints. The lanes' views of release 1.2
# carry these arcs in shift.
set_max_delay [expr {941 + $tx_output_max}] -ignore_clock_latency \
  -from [get_ports {rst_n tx_rst_n}] -to [get_ports tx*_data*]

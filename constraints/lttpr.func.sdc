# ----------------------------------------------------------------------------
# lttpr.func.sdc : top-level constraints, functional mode
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
set core_period 941
set rx_period   2469
set tx_period   2469

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx0  -period $rx_period   [get_ports clk_rx0]
create_clock -name clk_rx1  -period $rx_period   [get_ports clk_rx1]
create_clock -name clk_rx2  -period $rx_period   [get_ports clk_rx2]
create_clock -name clk_rx3  -period $rx_period   [get_ports clk_rx3]
create_clock -name clk_tx   -period $tx_period   [get_ports clk_tx]

# clk_cfg is defined on the kit buffer after the divider register, because
# the tree builder fails on a clock defined at the register's own output.
# Layout is read flat, so this is the leaf pin.
set cfg_clock_pin [get_pins u_clock_reset.u_cfg_buf.u_buf/Y]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $cfg_clock_pin

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_cfg]
set_clock_uncertainty -setup 60 [get_clocks {clk_rx* clk_tx}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_cfg clk_rx* clk_tx}]

# ============================================================================
# Mode
# ============================================================================
# Functional mode: root muxes pass the functional clocks, reset synchronizers
# in use, scan muxes and clock-gate test enables off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The deskew SRAM has only a typical view, so it takes 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -early 0.90 -cell_check [get_lib_cells */fakeram_32x46]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_32x46]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_rx* clk_tx clk_test}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx*_data* s_axi_* aux_rx scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n cfg_rst_n rx*_rst_n tx_rst_n}]

set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk_rx0 to clk_rx3: RX PHY
# ============================================================================
# Counted from clk_rx at the pin, where the PHY launches data and clock
# together.
for {set lane 0} {$lane < 4} {incr lane} {
  set_input_delay -clock clk_rx$lane -min 80  [get_ports rx${lane}_data*]
  set_input_delay -clock clk_rx$lane -max 900 [get_ports rx${lane}_data*]
}

# ============================================================================
# clk_tx: TX PHY
# ============================================================================
# Counted from clk_tx at the pin, where the PHY samples and needs 100 ps of
# hold.
set_output_delay -clock clk_tx -max 900  [get_ports tx*_data*]
set_output_delay -clock clk_tx -min -100 [get_ports tx*_data*]

# ============================================================================
# clk_cfg: AXI4-Lite and AUX
# ============================================================================
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
                           s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                            s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]

set cfg_reference [at_mean_arrival clk_cfg]
set_input_delay  {*}$cfg_reference -max 940 $axi_inputs
set_input_delay  {*}$cfg_reference -min 0   $axi_inputs
set_output_delay {*}$cfg_reference -max 940 $axi_outputs
set_output_delay {*}$cfg_reference -min 0   $axi_outputs

# The AUX PHY samples aux_tx and aux_tx_en without a clock. They keep the AXI
# budget, so that both change together within one clk_cfg window.
set_output_delay {*}$cfg_reference -max 940 [get_ports {aux_tx aux_tx_en}]
set_output_delay {*}$cfg_reference -min 0   [get_ports {aux_tx aux_tx_en}]

# ============================================================================
# clk_core: clock phase
# ============================================================================
# The AXI master samples cfg_phase on clk_core. Its budget is the period less
# 30 ps of uncertainty, 117 ps for the north-strip register's clock-to-output
# and port buffer at SS with 5% late derate, 50 ps for that register's offset
# from the mean arrival (half the 100 ps clk_core window) and 4 ps of port
# wire: 941 - 201 = 740 ps.
set core_reference [at_mean_arrival clk_core]
set_output_delay {*}$core_reference -max 740 [get_ports cfg_phase]
set_output_delay {*}$core_reference -min 0   [get_ports cfg_phase]

# ============================================================================
# Scan
# ============================================================================
# scan_out is sampled by the tester only in shift, where it is timed on
# clk_test. In this mode it carries the last register of a chain and nothing
# reads it.
set_false_path -to [get_ports scan_out*]

# ============================================================================
# Clock-domain crossings
# ============================================================================
# clk_core and clk_cfg are synchronous 2:1 and timed together. TX start
# (clk_tx) reaches clk_core only through two-flop synchronizers. Bound: one
# clk_core period, the faster clock, so the bit settles before the next
# sampling edge.
set crossing_bound $core_period

# Bounded above; hold is not checked because the clocks are asynchronous.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
set_false_path -hold                                -from [get_clocks clk_tx] -to [get_clocks clk_core]

# ============================================================================
# Asynchronous inputs
# ============================================================================
# Resets have no clock. Their release reaches only reset synchronizers, and
# their assertion forces the output gates without a clock. aux_rx enters a
# two-flop synchronizer in clk_cfg. Bound: one clk_core period, so that the
# gated outputs fall within a core cycle and every synchronizer sees the
# change well inside one cycle of its clock. Hold and removal are not
# checked, since the release is resynchronized.
set asynchronous_inputs [get_ports {rst_n cfg_rst_n rx*_rst_n tx_rst_n aux_rx}]
set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

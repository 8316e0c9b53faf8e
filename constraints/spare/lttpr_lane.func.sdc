# ----------------------------------------------------------------------------
# lttpr_lane.func.sdc : lane partition constraints, functional mode, 1.3
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================
set core_period 941
set rx_period   2469
set tx_period   2469

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx   -period $rx_period   [get_ports clk_rx]
create_clock -name clk_tx   -period $tx_period   [get_ports clk_tx]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks {clk_rx clk_tx}]
set_clock_uncertainty -hold  8  [get_clocks {clk_rx clk_tx}]

# ============================================================================
# Mode
# ============================================================================
# Functional mode: reset synchronizers in use, scan muxes and clock-gate
# test enables off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Drivers stand for the top's clock-tree buffers and repeaters. They are left
# out where the block's timing views are written, because the view would add
# the clock driver's delay to every arc.
if {![info exists ::env(LTTPR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_rx clk_tx}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rx_data* ctl_* dsk_rd_* tx_start}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {*_rst_n test_mode scan_en scan_in*}]
}

# Band side: up to 45 um of top wiring before the first repeater
set_load 10 [get_ports {dsk_wr_* sts_* scan_out*}]
# TX PHY side: the east-strip port buffer beside the pin
set_load 4  [get_ports tx_data*]

source /opt/signoff/sdc.tcl

# ============================================================================
# clk_rx: RX PHY
# ============================================================================
# Budgets count from clk_rx at the partition pin. The top gives 80 ps min and
# 900 ps max at its own pin, and each bit then passes an input buffer and ten
# HB4xp67 delay cells in the west strip. Minimum: 80 + 361 (chain at FF, 5%
# early) + 14 (buffer at FF) - 105 (clk_rx from top pin to partition pin, at
# most 100 ps, 5% late) = 350 ps. It holds against capture insertion up to
# about 320 ps at FF. Maximum: 900 + 1119 (chain at SS, 5% late) + 30
# (buffer) + 10 (wire) with no clock credit = 2059 ps, taken as 2060 ps.
set_input_delay -clock clk_rx -min 350  [get_ports rx_data*]
set_input_delay -clock clk_rx -max 2060 [get_ports rx_data*]

# ============================================================================
# clk_tx: TX PHY
# ============================================================================
# Budgets count from clk_tx at the partition pin. Maximum: the PHY's 900 ps,
# plus up to 250 ps of top clk_tx insertion ahead of the partition pin, plus
# 50 ps for the east-strip buffer and wire at SS = 1200 ps. Minimum: the PHY's
# 100 ps hold, taken at the partition pin, where the top only adds delay.
set tx_output_max 1200

set_output_delay -clock clk_tx -max $tx_output_max [get_ports tx_data*]
set_output_delay -clock clk_tx -min -100           [get_ports tx_data*]

# ============================================================================
# clk_core: band side
# ============================================================================
# Registered at both ends. The top keeps 70% of the period (659 ps): about
# 130 ps for 90 um of wire with two repeaters at SS, 55 ps for the band input
# buffer and setup, 60 ps of register offset between levels and 30 ps of
# uncertainty, which leaves about 380 ps for hold buffers. The partition
# keeps 30% (282 ps) for clock-to-output or setup (about 120 ps at
# SS) and its own 40 ps register offset. Minimum input: 40 ps offset + 8 ps
# uncertainty + 12 ps hold = 60 ps.
#
# The control and pattern pins feed the compare of their registers' clock
# gates, which must settle a gate's setup (50 ps at SS) ahead of a gate
# clock that leads the registers by about 35 ps. Every ctl_* pin comes from
# the top's band port registers, so all take one budget: the top keeps 55%
# (518 ps) of the period, which still leaves it about 270 ps for hold
# buffers, and the partition 45%.
set band_share    0.70
set control_share 0.55
set core_band_inputs    [get_ports dsk_rd_*]
set core_control_inputs [get_ports ctl_*]
set core_band_outputs   [get_ports {dsk_wr_* sts_lock sts_check_lock sts_*_errors sts_eb_overflow}]

set core_reference [at_mean_arrival clk_core]
set_input_delay  {*}$core_reference -max [expr {$band_share * $core_period}]    $core_band_inputs
set_input_delay  {*}$core_reference -min 60                                     $core_band_inputs
set_input_delay  {*}$core_reference -max [expr {$control_share * $core_period}] $core_control_inputs
set_input_delay  {*}$core_reference -min 60                                     $core_control_inputs
set_output_delay {*}$core_reference -max [expr {$band_share * $core_period}]    $core_band_outputs
set_output_delay {*}$core_reference -min 0                                      $core_band_outputs

# ============================================================================
# clk_tx: band side
# ============================================================================
set tx_band_inputs  [get_ports tx_start]
set tx_band_outputs [get_ports sts_tx_*]

set tx_reference [at_mean_arrival clk_tx]
set_input_delay  {*}$tx_reference -max [expr {$band_share * $tx_period}] $tx_band_inputs
set_input_delay  {*}$tx_reference -min 60                                $tx_band_inputs
set_output_delay {*}$tx_reference -max [expr {$band_share * $tx_period}] $tx_band_outputs
set_output_delay {*}$tx_reference -min 0                                 $tx_band_outputs

# ============================================================================
# Scan
# ============================================================================
# Scan ports carry nothing in this mode. They keep a nominal 10% of the
# clk_core period outside, so that every port has a budget. Chains of clk_rx
# and clk_tx start and end at them through the crossing bounds below.
set scan_share 0.10

set_input_delay  {*}$core_reference -max [expr {$scan_share * $core_period}] [get_ports scan_in*]
set_input_delay  {*}$core_reference -min 0                                   [get_ports scan_in*]
set_output_delay {*}$core_reference -max [expr {$scan_share * $core_period}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0                                   [get_ports scan_out*]

# scan_in carries no data while scan_en is held at 0. Sign-off's equivalence
# proves every register and every output but scan_out equal to the RTL under
# scan_en = 0, and in the RTL scan_in reaches no register.
set_false_path -from [get_ports scan_in*] -to [get_clocks clk_core]

# scan_out carries no data while scan_en is held at 0. It is unspecified in
# func (Interface Specification, section 3), and the RTL ties it to 0.
# Equivalence does not compare it, so this rests on the interface alone.
set_false_path -from [get_clocks clk_core] -to [get_ports scan_out*]

# ============================================================================
# Clock-domain crossings
# ============================================================================
# Elastic buffer (clk_rx to clk_core) and TX FIFO (clk_core to clk_tx): Gray
# pointers and reset handshakes through two-flop synchronizers, and FIFO
# words held stable until the pointer has been synchronized. Bound: one
# clk_core period (941 ps), the faster clock of each pair. A pointer bit then
# settles within one period of either clock, so at most one bit of a Gray
# pointer is in flight at a sampling edge, and a FIFO word settles a full
# clk_core cycle before the two synchronizer stages pass its pointer.
set crossing_bound $core_period

# Write pointer, request, status and scan_out into clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# Read pointer and ready back into clk_rx
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# TX FIFO words, write pointer and request into clk_tx
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tx]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]

# TX FIFO read pointer, ready and scan_out back into clk_core
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_tx] -to [get_clocks clk_core]
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]

# ============================================================================
# Asynchronous resets
# ============================================================================
# rx_rst_n and tx_rst_n have no clock. Their release reaches only reset
# synchronizers, and their assertion clears the TX port register without a
# clock. Bound: one clk_core period, so that the release reaches every
# synchronizer well inside one cycle of its clock.
set reset_ports [get_ports {rx_rst_n tx_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# No hold or removal check on an asynchronous input
set_false_path -hold -from $reset_ports


# ----------------------------------------------------------------------------
# lttpr_lane.view_clocks.sdc : clk_test per clock pin, for timing views
# ----------------------------------------------------------------------------
# Read after the lane's shift constraints, where the block's timing views
# are written. One clk_test on all three clock pins gives every arc of a
# view the first pin, clk_core, so that the top would time each clk_rx and
# clk_tx arc from the clk_core branch of its tree. Here each pin has a clock
# of its own, with clk_test's uncertainty, and the view keeps an arc per
# pin, as in func. clk_test is defined anew on clk_core alone, which the
# timer reports with a warning.
create_clock -name clk_test    -period $test_period [get_ports clk_core]
create_clock -name clk_test_rx -period $test_period [get_ports clk_rx]
create_clock -name clk_test_tx -period $test_period [get_ports clk_tx]

set_clock_uncertainty -setup 60 [get_clocks {clk_test_rx clk_test_tx}]
set_clock_uncertainty -hold  8  [get_clocks {clk_test_rx clk_test_tx}]

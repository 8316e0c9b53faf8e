# Manakin-LTTPR top: limits from the specification
kind = "block"
kit  = "asap7"

# planned 15,000 cells at the top level; ceiling twice the estimate
cells = 30000

[limits]
# 2% static drop a rail, split: 1.5% at the top, 0.5% inside a partition
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_32x46 = 1.2

# functional clocks; uncertainty is [hold, setup]
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name           = "clk_rx*"
modes          = ["func"]
period_ns      = 2.469
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "clk_tx"
modes          = ["func"]
period_ns      = 2.469
uncertainty_ns = [0.008, 0.060]

# scan shift: one tester clock on every root
[[timing.clock]]
name           = "clk_test"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.060]

# RX PHY, west: data and clk_rx leave the PHY together, so the
# budget counts from clk_rx at the pin
[[timing.port]]
name     = "rx*_data"
modes    = ["func"]
input_ns = [0.080, 0.900]
against  = "pin"

# TX PHY, east: the PHY samples on clk_tx at the pin, 100 ps hold
[[timing.port]]
name      = "tx*_data"
modes     = ["func"]
output_ns = [-0.100, 0.900]
against   = "pin"

# AXI4-Lite, north, on clk_cfg
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.000, 0.940]
output_ns = [0.000, 0.940]

# symbols a lane delivers at its TX port per 1,000 core cycles in the workload
# (HBR3 gives 762); printed by the bench as 'FIGURE symbols_per_kcycle N'
[[goal]]
figure = "bench_symbols_per_kcycle"
min    = 760

# Manakin-LTTPR lane partition: limits from the specification
kind = "block"
kit  = "asap7"

# estimated at 19,000 cells; ceiling twice the estimate
cells = 38000

[limits]
# 2% static drop a rail, split: 0.5% inside a partition, 1.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# functional clocks; uncertainty is [hold, setup]
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_rx"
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

# outline at RTL freeze: placed cell area at 58% utilization, in whole rows
[[goal]]
figure = "die_area_um2"
max    = 3345

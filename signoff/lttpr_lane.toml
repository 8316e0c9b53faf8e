include = "signoff/lttpr_lane.limits.toml"
design  = "designs/lttpr_lane.json"

[vars]
build = "build/lttpr_lane"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/lttpr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lttpr_lane.shift.sdc"]

# ============================================================================
# Partition port budgets
# ============================================================================
# RX and TX count from the clock at the partition pin. The band side counts
# from the mean clock arrival and keeps 30% of the period inside the
# partition.
[[timing.port]]
name     = "rx_data*"
modes    = ["func"]
input_ns = [0.350, 2.060]
against  = "pin"

[[timing.port]]
name      = "tx_data*"
modes     = ["func"]
output_ns = [-0.100, 1.200]
against   = "pin"

[[timing.port]]
name     = "ctl_*"
modes    = ["func"]
input_ns = [0.060, 0.658]

[[timing.port]]
name     = "dsk_rd_*"
modes    = ["func"]
input_ns = [0.060, 0.658]

[[timing.port]]
name      = "dsk_wr_*"
modes     = ["func"]
output_ns = [0.000, 0.658]

[[timing.port]]
name     = "tx_start"
modes    = ["func"]
input_ns = [0.060, 1.728]

[[timing.port]]
name      = "sts_tx_*"
modes     = ["func"]
output_ns = [0.000, 1.728]

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.000, 0.658]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.000, 3.000]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.000, 3.000]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

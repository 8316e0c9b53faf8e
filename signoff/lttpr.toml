include = "signoff/lttpr.limits.toml"
design  = "design.json"

# clk_cfg is divided from clk_core by two and reaches its registers in the
# clk_core window, so transfers between them are ordinary synchronous paths.
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
build = "build/lttpr"
lane  = "build/lttpr_lane"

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

[[macro]]
name = "lttpr_lane"
lef  = "$lane/lttpr_lane.lef"
gds  = "$lane/6_final.gds"
lib  = { slow = "$lane/lttpr_lane_SS.lib", typical = "$lane/lttpr_lane_TT.lib", fast = "$lane/lttpr_lane_FF.lib" }

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/lttpr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lttpr.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# cfg_phase changes every core cycle, so it has its own clk_core budget.
[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [0.000, 0.740]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.000, 2.500]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.000, 2.500]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

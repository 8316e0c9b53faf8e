# ----------------------------------------------------------------------------
# lttpr_metal.toml : sign-off configuration of a metal-only top ECO
# ----------------------------------------------------------------------------
# A top ECO made from the spare cells of routed release 1.3, in the metal
# layers that a change may take, over the release's lane views. The
# release's routed top is copied to $build/start by the first stage, so the
# start stays as it was. "release" is the release's level folder, which
# holds its synthesized netlist, and "lanes" the folder of the lane views
# that it was routed against.
include = "signoff/lttpr.limits.toml"
design  = "designs/lttpr_spare.json"

# Bump sites as in the specification, section 11: a checkerboard of VDD and
# VSS bumps, 43.2 um apart in x and 40 um in y. Each 16 um pad lands on the
# M9 straps of its rail beneath it, and each is fed at three points along
# every such strap.
power.sources.VDD = [
  ["M9", 16.0, 14.73], ["M9", 16.0, 20.73], ["M9", 16.0, 26.73], ["M9", 22.0, 14.73], ["M9", 22.0, 20.73], ["M9", 22.0, 26.73],  # bump at 19.1, 20.7
  ["M9", 100.0, 14.73], ["M9", 100.0, 20.73], ["M9", 100.0, 26.73], ["M9", 106.0, 14.73], ["M9", 106.0, 20.73], ["M9", 106.0, 26.73], ["M9", 112.0, 14.73], ["M9", 112.0, 20.73], ["M9", 112.0, 26.73],  # bump at 105.5, 20.7
  ["M9", 58.0, 54.73], ["M9", 58.0, 60.73], ["M9", 58.0, 66.73], ["M9", 64.0, 54.73], ["M9", 64.0, 60.73], ["M9", 64.0, 66.73],  # bump at 62.3, 60.7
  ["M9", 16.0, 94.73], ["M9", 16.0, 100.73], ["M9", 16.0, 106.73], ["M9", 22.0, 94.73], ["M9", 22.0, 100.73], ["M9", 22.0, 106.73],  # bump at 19.1, 100.7
  ["M9", 100.0, 94.73], ["M9", 100.0, 100.73], ["M9", 100.0, 106.73], ["M9", 106.0, 94.73], ["M9", 106.0, 100.73], ["M9", 106.0, 106.73], ["M9", 112.0, 94.73], ["M9", 112.0, 100.73], ["M9", 112.0, 106.73],  # bump at 105.5, 100.7
  ["M9", 58.0, 134.73], ["M9", 58.0, 140.73], ["M9", 58.0, 146.73], ["M9", 64.0, 134.73], ["M9", 64.0, 140.73], ["M9", 64.0, 146.73],  # bump at 62.3, 140.7
]
power.sources.VSS = [
  ["M9", 61.0, 14.73], ["M9", 61.0, 20.73], ["M9", 61.0, 26.73], ["M9", 67.0, 14.73], ["M9", 67.0, 20.73], ["M9", 67.0, 26.73],  # bump at 62.3, 20.7
  ["M9", 13.0, 54.73], ["M9", 13.0, 60.73], ["M9", 13.0, 66.73], ["M9", 19.0, 54.73], ["M9", 19.0, 60.73], ["M9", 19.0, 66.73], ["M9", 25.0, 54.73], ["M9", 25.0, 60.73], ["M9", 25.0, 66.73],  # bump at 19.1, 60.7
  ["M9", 103.0, 54.73], ["M9", 103.0, 60.73], ["M9", 103.0, 66.73], ["M9", 109.0, 54.73], ["M9", 109.0, 60.73], ["M9", 109.0, 66.73],  # bump at 105.5, 60.7
  ["M9", 61.0, 94.73], ["M9", 61.0, 100.73], ["M9", 61.0, 106.73], ["M9", 67.0, 94.73], ["M9", 67.0, 100.73], ["M9", 67.0, 106.73],  # bump at 62.3, 100.7
  ["M9", 13.0, 134.73], ["M9", 13.0, 140.73], ["M9", 13.0, 146.73], ["M9", 19.0, 134.73], ["M9", 19.0, 140.73], ["M9", 19.0, 146.73], ["M9", 25.0, 134.73], ["M9", 25.0, 140.73], ["M9", 25.0, 146.73],  # bump at 19.1, 140.7
  ["M9", 103.0, 134.73], ["M9", 103.0, 140.73], ["M9", 103.0, 146.73], ["M9", 109.0, 134.73], ["M9", 109.0, 140.73], ["M9", 109.0, 146.73],  # bump at 105.5, 140.7
]

# Power is averaged over the sustained workload's measuring window, which
# the bench prints, and not over its reset and alignment.
power.from_ns = "window_start_ns"
power.to_ns   = "window_end_ns"

# clk_cfg is divided from clk_core by two and reaches its registers in the
# clk_core window, so transfers between them are ordinary synchronous paths.
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
build   = "build/spare/metal/lttpr"
release = "build/spare/lttpr"
lanes   = "build/spare/lttpr/lane_routed"

[files]
synth = "$release/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ============================================================================
# Metal-only change
# ============================================================================
# Cells, fill, pins and outline stay as in the release. Only M1, V1, M2, V2
# and M3 may change, five single-exposure EUV masks. V3 is one more such
# mask but reaches only M4, which is self-aligned double patterning like
# M5 to M7, with V4 to V7 in litho-etch litho-etch, two masks or more a
# layer. M1 is among them because every via onto a cell pin draws its M1
# enclosure.
[frozen]
start  = "$build/start/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# The lane views that the release's top was routed against, in one folder:
# the clipped abstract, the Liberty views and the lane's GDS.
[[macro]]
name = "lttpr_lane"
lef  = "$lanes/lttpr_lane.lef"
gds  = "$lanes/6_final.gds"
lib  = { slow = "$lanes/lttpr_lane_SS.lib", typical = "$lanes/lttpr_lane_TT.lib", fast = "$lanes/lttpr_lane_FF.lib" }

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/eco/lttpr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/power/lttpr.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# The specification's budgets bind in func. Drivers and loads stand for the
# PHYs and the system's own buffers.
[[timing.port]]
name   = "clk_*"
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name   = "rx*_data"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name    = "tx*_data"
modes   = ["func"]
load_ff = 5

[[timing.port]]
name    = "s_axi_*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# cfg_phase changes every core cycle, so it has its own clk_core budget.
[[timing.port]]
name      = "cfg_phase"
modes     = ["func"]
output_ns = [0.000, 0.670]
load_ff   = 5

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.000, 0.940]
load_ff   = 5

[[timing.port]]
name      = "aux_tx*"
modes     = ["func"]
output_ns = [0.000, 0.940]
load_ff   = 5

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.000, 0.094]
load_ff   = 5

[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.000, 0.094]
driver   = "BUFx2_ASAP7_75t_R"

# In shift every port is timed on clk_test, with its functional budget.
[[timing.port]]
name     = "rx*_data"
modes    = ["shift"]
input_ns = [0.080, 0.900]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "tx*_data"
modes     = ["shift"]
output_ns = [-0.100, 0.900]
load_ff   = 5

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.000, 0.940]
output_ns = [0.000, 0.940]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cfg_phase"
modes     = ["shift"]
output_ns = [0.000, 0.940]
load_ff   = 5

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.000, 0.940]
load_ff   = 5

[[timing.port]]
name      = "aux_tx*"
modes     = ["shift"]
output_ns = [0.000, 0.940]
load_ff   = 5

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.000, 2.500]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.000, 2.500]
load_ff   = 5

# Static controls and asynchronous inputs
[[timing.port]]
name   = "test_mode"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "*rst_n"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "aux_rx"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "chain ends of every domain reach scan_out, which the tester reads only in shift"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
modes  = ["func"]
reason = "scan_in reaches the lanes' first scan flops of every domain, which take it only in shift"

[[crossing]]
scheme = "synchroniser"
from   = ["aux_rx"]
reason = "AUX line from the PHY, asynchronous, into a two-flop synchronizer in clk_cfg"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tx_start.ready_all_q", "u_tx_start.tx_start_q", "u_tx_start.underflow_toggle_q",
          "u_tx_start.fill_room_q"]
reason = "TX start levels, the fill room flag and the underflow toggle, from clk_tx into clk_core and clk_cfg"

[[crossing]]
scheme = "synchroniser"
from   = ["deskew_aligned_q"]
reason = "deskew's aligned state, a registered level, into TX start control's two-flop synchronizer in clk_tx"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rx*_rst_n", "tx_rst_n"]
to     = ["u_lane*.rx_rst_n", "u_lane*.tx_rst_n"]
modes  = ["func"]
reason = "raw lane resets pass to the partitions, which release them through their own reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n", "tx_rst_n"]
modes  = ["func"]
reason = "raw resets, asserted without a clock and released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n", "rx*_rst_n", "tx_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the resets still during shift"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access completes with OKAY, unmapped addresses included (Interface Specification, sections 2 and 4.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word-aligned and the protection attributes are ignored (Interface Specification, section 2)"

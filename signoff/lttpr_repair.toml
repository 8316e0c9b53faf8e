# ----------------------------------------------------------------------------
# lttpr_repair.toml : sign-off configuration of the top, release 1.4
# ----------------------------------------------------------------------------
# A new layout of the top from release 1.4's mended RTL, with release 1.3's
# spare cells and margins, over the new lane's views and GDS, under the same
# locked limits. Its RTL is the patched copy under build/repair/src.
include = "signoff/lttpr.limits.toml"
design  = "designs/lttpr_repair.json"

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
build = "build/repair/lttpr"
lane  = "build/repair/lttpr_lane"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ============================================================================
# Margins of release 1.3, kept in release 1.4
# ============================================================================
# The base keeps room for a metal-only fix: hold at every corner at least
# 5 ps, in both modes. The top's setup at SS must keep 30 ps in func and
# stay positive in shift; the run's setup figure is the worse of the two
# modes, so the func margin is read from the slack check's item
# setup/func/SS (README, section 2).
[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ============================================================================
# Power goals of release 1.2, kept with the spares in
# ============================================================================
# Release 1.1 drew 33.15 mW at TT over the workload window (run signoff_03),
# about 4.04 mW of it in the top's own cells. The power release must draw
# 20% less in all and 10% less in the top's own cells, with the SRAM
# allowance of 1.2 mW each unchanged.
[[goal]]
figure = "power_mw"
max    = 26.5

[[goal]]
figure = "own_cells_power_mw"
value  = "power_mw - macro_power_mw"
max    = 3.65

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# The routed lane's views. The abstract is the copy that the top was routed
# against, whose obstructions end at the outline: the written abstract
# reaches 23 nm beyond it over the band-side pins, where the top's wires
# must land. The merged GDS is checked with the lane's real shapes.
[[macro]]
name = "lttpr_lane"
lef  = "$build/lane_routed/lttpr_lane.lef"
gds  = "$lane/6_final.gds"
lib  = { slow = "$lane/routed/lttpr_lane_SS.lib", typical = "$lane/routed/lttpr_lane_TT.lib", fast = "$lane/routed/lttpr_lane_FF.lib" }
report = "build/repair/signoff/lttpr_lane/report.json"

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
          "u_tx_start.credit_gray_q", "u_tx_start.read_gray_q"]
reason = "TX start levels, the underflow level, and the fill credit and read counts in Gray code, from clk_tx into clk_core and clk_cfg"

[[crossing]]
scheme = "synchroniser"
from   = ["sent_gray_q"]
reason = "count of groups sent to the lanes in Gray code, one bit changing per core cycle, into TX start control's synchronizer in clk_tx"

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

# ============================================================================
# Faults
# ============================================================================
# The TX FIFO restart before TX start, taken out of the patched RTL, must
# fail the restart runs after a deskew error. In release 1.4 TX start
# comes from the count of groups sent and leaves the twelve runs no window
# where the restart acts, so DR-19's bench case passes without it.
[[fault]]
name    = "no_tx_fifo_restart"
build   = "sh tests/faults/top_no_tx_restart.sh build/repair/src"
command = "SWEEP_SOURCES=build/repair/src BUILD=build SWEEP_JOBS=4 tests/restart/run_sweeps.sh --deskew-error"
says    = "runs failed (deskew-error)"

# ----------------------------------------------------------------------------
# lttpr_lane_repair.toml : sign-off configuration of the lane, release 1.4
# ----------------------------------------------------------------------------
# A new layout of the lane from release 1.4's mended RTL, with release 1.3's
# spare cells and margins, under the same locked limits. Its RTL is the
# patched copy under build/repair/src.
include = "signoff/lttpr_lane.limits.toml"
design  = "designs/lttpr_lane_repair.json"

# Power is averaged over the sustained workload's measuring window, which
# the top's bench prints, and not over its reset and alignment.
power.from_ns = "window_start_ns"
power.to_ns   = "window_end_ns"

[vars]
build = "build/repair/lttpr_lane"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ============================================================================
# Margins of release 1.3, kept in release 1.4
# ============================================================================
# The base keeps room for a metal-only fix: setup at SS at least 30 ps and
# hold at every corner at least 5 ps, in both modes.
[[goal]]
figure = "setup_slack_ns"
min    = 0.030

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

# ============================================================================
# Power goal of release 1.2, kept with the spares in
# ============================================================================
# At most 90% of release 1.1's 3.074 mW (run signoff_03) over the same
# workload window at TT.
[[goal]]
figure = "power_mw"
max    = 2.77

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
sdc  = ["constraints/spare/lttpr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lttpr_lane.shift.sdc"]

# ============================================================================
# Partition port budgets
# ============================================================================
# RX and TX count from the clock at the partition pin, the band side from the
# mean clock arrival. The band side leaves 30% of the period to the
# partition, and 45% to the control and pattern pins, whose compare feeds
# their registers' clock gates. Drivers stand for the top's buffers.
[[timing.port]]
name   = "clk_*"
modes  = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name     = "rx_data"
modes    = ["func", "shift"]
input_ns = [0.350, 2.060]
against  = "pin"
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "tx_data"
modes     = ["func", "shift"]
output_ns = [-0.100, 1.200]
against   = "pin"
load_ff   = 4

[[timing.port]]
name     = "ctl_*"
modes    = ["func"]
input_ns = [0.060, 0.518]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "dsk_rd_*"
modes    = ["func"]
input_ns = [0.060, 0.658]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "tx_start"
modes    = ["func"]
input_ns = [0.060, 1.728]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "dsk_wr_*"
modes     = ["func"]
output_ns = [0.000, 0.658]
load_ff   = 10

[[timing.port]]
name      = "sts_tx_*"
modes     = ["func"]
output_ns = [0.000, 1.728]
load_ff   = 10

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.000, 0.658]
load_ff   = 10

# In shift the band side keeps the same share of the clk_test period.
[[timing.port]]
name     = "ctl_*"
modes    = ["shift"]
input_ns = [0.060, 3.500]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "dsk_rd_*"
modes    = ["shift"]
input_ns = [0.060, 3.500]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "tx_start"
modes    = ["shift"]
input_ns = [0.060, 3.500]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "dsk_wr_*"
modes     = ["shift"]
output_ns = [0.000, 3.500]
load_ff   = 10

[[timing.port]]
name      = "sts_*"
modes     = ["shift"]
output_ns = [0.000, 3.500]
load_ff   = 10

[[timing.port]]
name     = "scan_in"
modes    = ["shift"]
input_ns = [0.000, 3.000]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out"
modes     = ["shift"]
output_ns = [0.000, 3.000]
load_ff   = 10

# Functional scan ports, static controls and asynchronous resets
[[timing.port]]
name     = "scan_in"
modes    = ["func"]
input_ns = [0.000, 0.094]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out"
modes     = ["func"]
output_ns = [0.000, 0.094]
load_ff   = 10

[[timing.port]]
name   = "test_mode"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
modes  = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "*_rst_n"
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
scheme = "synchroniser"
from   = ["u_eb.u_write_control.u_write_pointer.gray_q", "u_eb.u_read_control.u_read_pointer.gray_q",
          "u_tx_fifo.u_write_control.u_write_pointer.gray_q", "u_tx_fifo.u_read_control.u_read_pointer.gray_q"]
reason = "FIFO pointers, Gray coded over 2 x FIFO_DEPTH codes so that every step and the wrap change one bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_eb.u_write_control.request_q", "u_eb.u_read_control.ready_q",
          "u_tx_fifo.u_write_control.request_q", "u_tx_fifo.u_read_control.ready_q"]
reason = "FIFO reset handshake: levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_aligner.locked_q", "u_eb.overflow_q"]
reason = "status levels read in clk_core as sts_lock and sts_eb_overflow"

[[crossing]]
scheme = "qualified"
from   = ["u_eb.g_word[*].word_q", "u_tx_fifo.g_word[*].even_q", "u_tx_fifo.g_word[*].odd_q"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n", "tx_rst_n"]
modes  = ["func"]
reason = "raw lane resets, asserted without a clock and released through reset_sync"

[[crossing]]
scheme = "other"
from   = ["rx_rst_n", "tx_rst_n"]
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
# Faults
# ============================================================================
# The bench case of DR-19 must still fail on the behaviour of release 1.0:
# the TX port gate of 1.0 planted in the patched RTL.
[[fault]]
name  = "tx_gate_of_release_1_0"
build = "sh tests/faults/lane_tx_gate_release_1_0.sh build/repair/src"
fails = "bench:run/test=reset_top,reset_case=running_tx"

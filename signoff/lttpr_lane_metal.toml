# ----------------------------------------------------------------------------
# lttpr_lane_metal.toml : sign-off configuration of a metal-only lane ECO
# ----------------------------------------------------------------------------
# A lane ECO made from the spare cells of routed release 1.3, in the metal
# layers that a change may take. The release's routed lane is copied to
# $build/start by the first stage, so the start stays as it was. "release"
# is the release's level folder, which holds its synthesized netlist.
include = "signoff/lttpr_lane.limits.toml"
design  = "designs/lttpr_lane_spare.json"

power.from_ns = "window_start_ns"
power.to_ns   = "window_end_ns"

[vars]
build   = "build/spare/metal/lttpr_lane"
release = "build/spare/lttpr_lane"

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

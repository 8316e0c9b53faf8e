# ----------------------------------------------------------------------------
# lttpr_lane_eco.toml : sign-off configuration of the lane's ECO (release 1.1)
# ----------------------------------------------------------------------------
# The released lane with the functional ECO of the TX port gate, under the
# same locked limits as release 1.0. Its RTL is the patched copy under
# build/eco/src, and its netlist for equivalence is the patched RTL's
# synthesis.
include = "signoff/lttpr_lane.limits.toml"
design  = "designs/lttpr_lane_eco.json"

# Power is averaged over the sustained workload's measuring window, which
# the top's bench prints, and not over its reset and alignment.
power.from_ns = "window_start_ns"
power.to_ns   = "window_end_ns"

[vars]
build    = "build/eco/lttpr_lane"
released = "build/lttpr_lane"

[files]
synth = "$build/1_synth.v"
def   = "$build/6_final.def"
gds   = "$build/6_final.gds"

# ============================================================================
# ECO
# ============================================================================
# The ECO starts from the released routed lane. Its ports, pins, outline,
# clock tree and the place of every released cell stay; the old drivers of
# the TX port buffers, which the change leaves without loads, go.
[frozen]
start  = "$released/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_0624_", "_0626_", "_0636_", "_0637_", "_0638_", "_0639_", "_0640_", "_0641_", "_0642_", "_0643_",
          "_0644_", "_0645_", "_0627_", "_0628_", "_0629_", "_0630_", "_0631_", "_0632_", "_0633_", "_0634_",
          "_0635_"]
reason = "the TX port NOR gates and their reset inverter drive nothing once the ports' buffers take the new gate"

# Targets of the change, set from the patch before the sign-off run: two
# inverters of the reset outputs and an OR and an inverter for each of the
# 20 TX port bits, the 20 NOR gates and one inverter that they replace. The
# change touches 66 nets, and the router moves some wires beside them too.
[[goal]]
figure = "cells_added"
max    = 44

[[goal]]
figure = "cells_removed"
max    = 21

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 90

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
sdc  = ["constraints/eco/lttpr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lttpr_lane.shift.sdc"]

# ============================================================================
# Partition port budgets
# ============================================================================
# RX and TX count from the clock at the partition pin, the band side from the
# mean clock arrival. The band side leaves 30% of the period to the
# partition. Drivers stand for the top's buffers.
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
input_ns = [0.060, 0.658]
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
# The bench case of DR-19 must fail on the behaviour of release 1.0, in RTL
# and on the gates: once with the TX port gate of 1.0 planted in the
# patched RTL, and once with the released lane's layout in place of the
# ECO's.
[[fault]]
name  = "tx_gate_of_release_1_0"
build = "sh tests/faults/lane_tx_gate_release_1_0.sh"
fails = "bench:run/test=reset_top,reset_case=running_tx"

[[fault]]
name  = "released_lane_layout"
build = "sh tests/faults/released_layout.sh lttpr_lane"
needs = ["build/lttpr_lane/6_final.def"]
fails = "gatesim:final/test=reset_top,reset_case=running_tx"

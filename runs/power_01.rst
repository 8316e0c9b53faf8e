.. ----------------------------------------------------------------------------
.. power_01.rst : power analysis of release 1.1 before the power work
.. ----------------------------------------------------------------------------

Power 01: Analysis of Release 1.1
=================================

1 Where the Power Goes
----------------------

Release 1.1 (clean run signoff_03, commit b26195f) draws 33.15 mW at TT
over the sustained workload's measuring window of 11,292 ns. The top's
figure adds each lane's own run (3.074 mW) and each SRAM's Liberty power
(3.003 mW) with the allowance of 1.2 mW for each SRAM to the top's own
cells (4.04 mW):

===================================  ========  ======
Part                                 mW        Share
===================================  ========  ======
four lanes                           12.296    37.1%
four SRAMs, Liberty                  12.013    36.2%
four SRAMs, allowance                 4.800    14.5%
top's own cells                       4.038    12.2%
all                                  33.146    100%
===================================  ========  ======

The tables below were made by ``flow/power_table.py`` (``make
power-tables``) from sign-off's ``power/instances.tsv``, its workload
activity and the final netlist of each level. Every register is traced
through buffers, inverters, clock gates and muxes to its clock port, and
its clock edges and output changes are given per cycle of that clock,
averaged over the group's bits. The clock buffers include the flow's
delay and tap cells on the clock nets, and the kinds add up to sign-off's
clock, sequential and combinational figures.

The SRAM's Liberty view charges its clock pin 1.345 pJ on each rising and
each falling edge, whatever ``ce_in`` is: 2.86 mW at 1.0625 GHz, 95% of
the macro's 3.003 mW. The rest is leakage (0.129 mW) and the pins' own
energy. Deskew enables each SRAM in 38.1% of the core cycles (writes
19.1%, fetches 19.0%).

Top
~~~

Power of the top's own cells and SRAMs by kind (mW):

=============  ======  =====
Kind           Power   Share
=============  ======  =====
sram           12.013  74.8%
clock buffers  1.285   8.0%
clock gates    0.033   0.2%
registers      1.957   12.2%
combinational  0.762   4.7%
all cells      16.051  100%
=============  ======  =====

By unit (mW), where the clock tree and the flow's buffers have no unit:

===================  ======  =============  ===========  =========  =============  ======
Unit                 sram    clock buffers  clock gates  registers  combinational  All
===================  ======  =============  ===========  =========  =============  ======
g_deskew[*]          12.013  0.000          0.029        0.834      0.280          13.156
(clock tree)         0.000   1.279          0.000        0.000      0.000          1.279
g_band[*]            0.000   0.000          0.000        0.922      0.000          0.922
(flow's buffers)     0.000   0.000          0.000        0.001      0.466          0.468
u_link_training      0.000   0.000          0.002        0.102      0.007          0.111
u_clock_reset        0.000   0.006          0.000        0.034      0.008          0.049
u_axi_regs           0.000   0.000          0.002        0.029      0.000          0.031
u_deskew_control     0.000   0.000          0.000        0.015      0.001          0.016
u_tx_start           0.000   0.000          0.000        0.013      0.000          0.013
u_deskew_error_hold  0.000   0.000          0.000        0.003      0.000          0.003
u_fill_room_sync     0.000   0.000          0.000        0.003      0.000          0.003
===================  ======  =============  ===========  =========  =============  ======

Register groups by power, the first 20 of 176 (1.957 mW in all), clocked and changed per cycle of the group's clock and averaged over its bits:

==================================================  ========  ====  =====  ======  ==========  =======  =======
Group                                               Clock     Bits  Gated  Enable  Power (uW)  Clocked  Changed
==================================================  ========  ====  =====  ======  ==========  =======  =======
g_band[*].u_band_ports.custom_pattern_q[*]          clk_core  320   0      none    412.2       100.0%   0.00%
g_deskew[*].u_lane_deskew.g_read_word[*].word_q[*]  clk_core  368   368    none    93.2        9.5%     3.83%
g_deskew[*].u_lane_deskew.in_slot_q[*]              clk_core  44    0      none    86.5        100.0%   41.51%
g_band[*].u_band_ports.code_errors_q[*]             clk_core  64    0      none    82.5        100.0%   0.00%
g_band[*].u_band_ports.disparity_errors_q[*]        clk_core  64    0      none    82.5        100.0%   0.00%
g_band[*].u_band_ports.symbol_errors_q[*]           clk_core  64    0      none    82.5        100.0%   0.00%
g_band[*].u_band_ports.fec_errors_q[*]              clk_core  64    0      none    82.4        100.0%   0.00%
g_deskew[*].u_lane_deskew.read_symbol_q[*]          clk_core  44    0      none    79.3        100.0%   33.98%
g_deskew[*].u_lane_deskew.dsk_rd_slot_q[*]          clk_core  44    0      enable  77.9        100.0%   31.50%
g_deskew[*].u_lane_deskew.complete_word_q[*]        clk_core  184   184    none    77.1        19.1%    7.61%
g_deskew[*].u_lane_deskew.g_pack[*].slot_q[*]       clk_core  132   132    none    75.5        19.1%    7.95%
g_deskew[*].u_lane_deskew.read_pointer_q[*]         clk_core  32    0      enable  48.2        100.0%   18.98%
g_deskew[*].u_lane_deskew.write_pointer_q[*]        clk_core  32    0      enable  48.1        100.0%   18.98%
g_band[*].u_band_ports.substitute_match_q[*]        clk_core  36    0      none    46.4        100.0%   0.00%
g_band[*].u_band_ports.substitute_value_q[*]        clk_core  36    0      none    46.4        100.0%   0.00%
g_deskew[*].u_lane_deskew.marker_age_q[*]           clk_core  28    0      enable  36.1        100.0%   0.00%
g_deskew[*].u_lane_deskew.marker_word_q[*]          clk_core  24    0      enable  31.0        100.0%   0.00%
g_deskew[*].u_lane_deskew.fetch_word_q[*]           clk_core  24    0      enable  30.8        100.0%   6.26%
g_band[*].u_band_ports.check_pattern_q[*]           clk_core  12    0      none    15.5        100.0%   0.00%
g_band[*].u_band_ports.tx_pattern_q[*]              clk_core  12    0      none    15.5        100.0%   0.00%
==================================================  ========  ====  =====  ======  ==========  =======  =======

Registers clocked on over half the cycles that change on under 5% of them: 126 groups, 1047 bits, 1.211 mW, the first 20 listed:

============================================  ========  ====  ======  ==========  =======  =======
Group                                         Clock     Bits  Enable  Power (uW)  Clocked  Changed
============================================  ========  ====  ======  ==========  =======  =======
g_band[*].u_band_ports.custom_pattern_q[*]    clk_core  320   none    412.2       100.0%   0.00%
g_band[*].u_band_ports.code_errors_q[*]       clk_core  64    none    82.5        100.0%   0.00%
g_band[*].u_band_ports.disparity_errors_q[*]  clk_core  64    none    82.5        100.0%   0.00%
g_band[*].u_band_ports.symbol_errors_q[*]     clk_core  64    none    82.5        100.0%   0.00%
g_band[*].u_band_ports.fec_errors_q[*]        clk_core  64    none    82.4        100.0%   0.00%
g_band[*].u_band_ports.substitute_match_q[*]  clk_core  36    none    46.4        100.0%   0.00%
g_band[*].u_band_ports.substitute_value_q[*]  clk_core  36    none    46.4        100.0%   0.00%
g_deskew[*].u_lane_deskew.marker_age_q[*]     clk_core  28    enable  36.1        100.0%   0.00%
g_deskew[*].u_lane_deskew.marker_word_q[*]    clk_core  24    enable  31.0        100.0%   0.00%
g_band[*].u_band_ports.check_pattern_q[*]     clk_core  12    none    15.5        100.0%   0.00%
g_band[*].u_band_ports.tx_pattern_q[*]        clk_core  12    none    15.5        100.0%   0.00%
g_deskew[*].u_lane_deskew.pack_bits_q[*]      clk_core  8     enable  10.3        100.0%   0.30%
g_deskew[*].u_lane_deskew.word_bits_q[*]      clk_core  8     none    10.3        100.0%   0.38%
u_link_training.u_receiver.long_early_q[*]    clk_cfg   13    none    8.4         100.0%   0.00%
u_link_training.u_receiver.stop_end_q[*]      clk_cfg   13    none    8.4         100.0%   0.00%
u_link_training.u_receiver.long_late_q[*]     clk_cfg   13    none    8.4         100.0%   0.00%
u_link_training.u_receiver.late_q[*]          clk_cfg   13    none    8.4         100.0%   0.00%
u_link_training.u_receiver.early_q[*]         clk_cfg   13    none    8.4         100.0%   0.00%
u_link_training.u_transmitter.offset_q[*]     clk_cfg   10    enable  6.5         100.0%   0.00%
u_link_training.timeout_q[*]                  clk_cfg   10    enable  6.5         100.0%   0.00%
============================================  ========  ====  ======  ==========  =======  =======

Lane
~~~~

Power of one lane by kind (mW):

=============  =====  =====
Kind           Power  Share
=============  =====  =====
clock buffers  0.681  22.2%
clock gates    0.043  1.4%
registers      1.566  51.0%
combinational  0.784  25.5%
all cells      3.074  100%
=============  =====  =====

By unit (mW), where the clock tree and the flow's buffers have no unit:

================  =============  ===========  =========  =============  =====
Unit              clock buffers  clock gates  registers  combinational  All
================  =============  ===========  =========  =============  =====
(clock tree)      0.681          0.000        0.000      0.000          0.681
u_eb              0.000          0.007        0.361      0.107          0.475
u_tx_fifo         0.000          0.025        0.316      0.073          0.415
u_parity_update   0.000          0.003        0.115      0.106          0.224
(flow's buffers)  0.000          0.000        0.000      0.187          0.187
u_fec_tracker     0.000          0.003        0.110      0.063          0.177
u_descrambler     0.000          0.000        0.095      0.038          0.133
u_aligner         0.000          0.000        0.099      0.033          0.132
u_decoder         0.000          0.000        0.082      0.048          0.130
u_scrambler       0.000          0.000        0.086      0.036          0.123
u_pattern         0.000          0.000        0.096      0.022          0.118
u_encoder         0.000          0.000        0.052      0.058          0.110
u_control         0.000          0.003        0.092      0.004          0.099
u_checker         0.000          0.000        0.058      0.009          0.067
u_tx_reset        0.000          0.000        0.002      0.000          0.002
u_rx_reset        0.000          0.000        0.002      0.000          0.002
================  =============  ===========  =========  =============  =====

Register groups by power, the first 20 of 202 (1.566 mW in all), clocked and changed per cycle of the group's clock and averaged over its bits:

================================================  ========  ====  =====  ======  ==========  =======  =======
Group                                             Clock     Bits  Gated  Enable  Power (uW)  Clocked  Changed
================================================  ========  ====  =====  ======  ==========  =======  =======
u_eb.g_word[*].word_q[*]                          clk_rx    1600  1600   none    156.6       3.1%     1.18%
u_tx_fifo.g_word[*].even_q[*]                     clk_core  320   320    none    92.4        1.2%     0.60%
u_tx_fifo.g_word[*].odd_q[*]                      clk_core  320   320    none    92.4        1.2%     0.59%
u_fec_tracker.g_unit[*].g_power[*].register_q[*]  clk_core  80    80     none    79.6        38.0%    19.06%
u_parity_update.g_unit[*].register_q[*][*]        clk_core  80    80     none    76.7        35.9%    17.92%
u_eb.symbol_q[*]                                  clk_core  25    0      none    58.9        100.0%   38.30%
u_eb.read_word_q[*]                               clk_core  50    50     none    42.7        38.1%    14.66%
u_decoder.symbol_q[*]                             clk_rx    50    0      none    39.5        100.0%   38.47%
u_scrambler.lfsr_q[*]                             clk_core  16    0      enable  32.8        100.0%   38.26%
u_descrambler.lfsr_q[*]                           clk_core  16    0      enable  32.0        100.0%   38.25%
u_parity_update.out_group[*]                      clk_core  10    0      none    26.5        100.0%   50.53%
u_scrambler.out_slot[*]                           clk_core  11    0      none    25.2        100.0%   39.78%
u_scrambler.out_received_slot[*]                  clk_core  11    0      none    24.9        100.0%   39.78%
u_encoder.out_group[*]                            clk_core  10    0      none    23.7        100.0%   50.36%
u_control.dsk_wr_slot[*]                          clk_core  11    0      none    22.5        100.0%   41.49%
u_descrambler.out_slot[*]                         clk_core  11    0      none    22.1        100.0%   41.49%
u_encoder.out_received_group[*]                   clk_core  10    0      none    21.7        100.0%   49.50%
u_control.tx_slot[*]                              clk_core  11    0      none    21.6        100.0%   31.50%
u_aligner.aligned_q[*]                            clk_rx    20    0      none    21.2        100.0%   50.19%
u_pattern.out_slot[*]                             clk_core  11    0      none    20.1        100.0%   31.50%
================================================  ========  ====  =====  ======  ==========  =======  =======

Registers clocked on over half the cycles that change on under 5% of them: 104 groups, 202 bits, 0.202 mW, the first 20 listed:

======================================  ========  ====  ======  ==========  =======  =======
Group                                   Clock     Bits  Enable  Power (uW)  Clocked  Changed
======================================  ========  ====  ======  ==========  =======  =======
u_checker.phase_q[*]                    clk_core  10    enable  12.8        100.0%   0.00%
u_checker.frame_q[*]                    clk_core  9     enable  11.6        100.0%   0.00%
u_aligner.comma_q[*]                    clk_rx    20    none    9.9         100.0%   0.64%
u_checker.history_q[*]                  clk_core  7     enable  9.0         100.0%   0.00%
u_eb.u_read_control.wait_q[*]           clk_core  6     enable  7.7         100.0%   0.00%
u_control.unit_rst[*]                   clk_core  5     none    6.5         100.0%   0.00%
u_tx_fifo.wait_count_q[*]               clk_core  5     none    6.4         100.0%   0.00%
u_checker.run_q[*]                      clk_core  4     enable  5.1         100.0%   0.00%
u_parity_update.parity_count_q[*]       clk_core  3     enable  3.9         100.0%   0.70%
u_fec_tracker.parity_count_q[*]         clk_core  3     enable  3.9         100.0%   0.70%
u_tx_fifo.u_write_control.state_q[*]    clk_core  3     none    3.9         100.0%   0.00%
u_control.tx_pattern[*]                 clk_core  3     none    3.9         100.0%   0.00%
u_pattern.mode_q[*]                     clk_core  3     enable  3.9         100.0%   0.00%
u_control.check_pattern[*]              clk_core  3     none    3.9         100.0%   0.00%
u_checker.mode_q[*]                     clk_core  3     enable  3.9         100.0%   0.00%
u_tx_fifo.u_read_control.wait_q[*]      clk_tx    6     enable  3.0         100.0%   0.00%
u_fec_tracker.check_q[*]                clk_core  2     none    2.6         100.0%   0.30%
u_fec_tracker.first_q[*]                clk_core  2     enable  2.6         100.0%   0.30%
u_control.u_rx_status_sync.stage1_q[*]  clk_core  2     none    2.6         100.0%   0.00%
u_fec_tracker.state_q[*]                clk_core  2     enable  2.6         100.0%   0.30%
======================================  ========  ====  ======  ==========  =======  =======

2 Changes Chosen
----------------

The goals are 26.5 mW for the top, 2.77 mW for the lane and 3.65 mW for the
top's own cells, a cut of 6.65 mW in all. The changes are taken from the
tables, the largest saving first. A clk_core register clocked on every
cycle draws about 1.3 uW even when it holds its value, and the tree adds
about 0.5 uW for each such sink. A clock gate draws about 0.4 uW.

1. **SRAM clocks.** Each SRAM's clock runs through a clock gate enabled by
   deskew's ``ce_in`` register, so the macro sees edges only in the 38.1%
   of cycles that access it. By the Liberty view this saves 0.619 x 2.86 =
   1.77 mW an SRAM, 7.08 mW in all. The read data hold across the stopped
   cycles as they do with ``ce_in`` low.
2. **Band port registers of the top.** Each lane's 175 control, custom
   pattern and status port registers (700 in all) are clocked on every
   cycle and changed on none in the workload: 0.91 mW with their tree share
   near 1.2 mW. Each of three groups a lane takes a gate enabled when its
   next value differs from its present one, so every register still takes
   the same value on every cycle. Estimated saving near 1.0 mW of the top's
   own cells.
3. **Lane registers clocked on every cycle.** The lane's large stores are
   already gated (its elastic buffer, TX FIFO and FEC units, 0.54 mW of its
   1.57 mW of registers). Of the rest, 202 bits in 104 groups change on
   under 5% of the cycles (0.20 mW with about 0.1 mW of tree), and the
   scrambler, pattern and FIFO pointer registers load on their own enable,
   which is low in the cycles without a symbol. These take gates on their
   existing load conditions or on a change of their next value, grouped by
   unit. The lane's 10% (0.31 mW) is the tightest of the three goals.

Not chosen: deskew's symbol path (``in_slot_q``, ``read_symbol_q``,
``dsk_rd_slot_q``, 0.24 mW), which changes on a third of the cycles, and
the link training and register file on clk_cfg (0.14 mW), which the top's
goal does not need.

3 The SRAM's Liberty View
-------------------------

Most of the saving, 7.08 of about 8.7 mW estimated, comes from the SRAM's
Liberty view, which charges the clock pin on both edges of every cycle
whatever ``ce_in`` is. A real macro whose clock power is conditioned on
its enable would draw little in the cycles without an access, so gating its
clock would save far less there: the clock buffer's own load, and the
macro's internal clock buffering if it has any. The estimates for the
top's and lanes' own cells do not rest on that view.

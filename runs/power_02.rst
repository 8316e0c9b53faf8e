.. ----------------------------------------------------------------------------
.. power_02.rst : layouts of the power release (release 1.2)
.. ----------------------------------------------------------------------------

Power 02: Clock Gating and the New Layouts (Release 1.2)
========================================================

1 Change
--------

Release 1.2 is release 1.1's RTL with clock gates, as power/01_clock_gates.patch
applied by ``make`` after eco/01_tx_restart.patch, and a new layout of both
levels from the new netlists. Every gate is the project's ``clock_gate`` with
its test enable on ``scan_en``. A gate's enable is either the register group's
own load condition of release 1.1, or a change of its next value (``next !=
present``), so that every register takes the same value on every cycle as in
release 1.1 (``make power-equiv``).

==========  ============================================================  =========================
Level       Gated registers                                               Enable
==========  ============================================================  =========================
top         each SRAM's clock                                             deskew's ``ce_in`` register
top         band port controls, custom pattern and status, 175 a lane,    change of the next value
            in groups of 3 to 18
lane        port registers and reset copies, flags and status             change of the next value
lane        pattern checker, FEC framing and counts, pattern generator,   own load condition
            scrambler and descrambler LFSRs, FIFO pointers and states
lane        elastic buffer symbol register                                change of the next value
lane        TX FIFO and elastic buffer word gates, four banks each        any write to the bank
==========  ============================================================  =========================

The layouts start from release 1.1's floorplan, lane outline (2,123 sites by
107 rows), pin places (flow/pins, written from release 1.1's routed DEFs),
power grid and clock plan. Every register is a scan flop on a chain, the
twelve of the 1.1 ECO included.

2 Trial Runs
------------

Each layout below was judged on the flow's own reports or on sign-off's power
and timing groups alone, in the working build, before the clean run. The
lane's power is sign-off's at TT over the workload window.

====  =====================================================================  =====================================================
Run   Change                                                                 Result
====  =====================================================================  =====================================================
t1    SRAM gates, band gates of 28 to 80 registers; lane of release 1.1      lane 3.069 mW; top's own cells 2.80 mW; shift setup
                                                                             -4.4 ps (``rst_n`` to the AXI registers), three
                                                                             inputs without a port buffer
t2    port buffers restored after placement, lane views of both modes        band clk_core insertion 621.8 ps at SS (release 1.1:
                                                                             491.2), SRAM leads up to 71.7 ps, one overflowed
                                                                             track in the top's global route
t3    band gates of at most 18 registers                                     band insertion 492.0 ps; clock plan: clk_cfg 58.7 ps
                                                                             after clk_core's band, one SRAM lead 65.6 ps
t4    lane: 26 gates                                                         lane 2.835 mW; lane setup -7.0 ps from ``ctl_*`` pins
                                                                             into the port registers' gate
t5    lane: port registers on the free clock, the lane's tree from           lane 2.877 mW, clock power 0.717 mW (0.719 before):
      BUFx4 to BUFx8 only                                                    the smaller cells saved nothing and were dropped
t6    lane: bank gates, symbol register gate, port registers behind two      lane 2.764 mW, setup +10.6 ps at sign-off
      six-register gates; pins of release 1.1 at both levels
t7    top: SRAM taps may take a delay cell                                   SRAM leads 50 to 53 ps at SS
t8    top: clk_cfg's mux at the centre of its registers                      clk_cfg 67.5 ps after clk_core's band (t6: 106.2)
t10   top: repair buffer off clk_cfg's path, divider's logic loads split     clk_cfg 36.1 ps late; band 25.5 ps after the lanes
t13   top: one pad on the clk_core root after the divider's tap, lane        func rules met; shift: partition pins 20.1 ps apart
      pins padded from a 5 ps gap                                            at FF
t15   top: the root pads from BUFx4_ASAP7_75t_SL                             every rule of the clock plan met
====  =====================================================================  =====================================================

The band gates of t1 and t2 each drove up to 80 registers, and the tree
builder gave each gate a tree of its own, then delayed every other sink of
clk_core to match: the band's registers, the lanes' clock pins and the SRAMs
moved 130 ps later. Gates of at most 18 registers drive them without a tree
of their own, and the band returned to release 1.1's insertion.

In t4 the lane's port registers took a gate whose enable compared the
band-side pins with the registers. Those pins arrive at 70% of the period
from the clock's mean arrival, and the gate's clock comes about 100 ps
before its registers', so the compare missed the gate's setup by 7.0 ps. Two
gates of six registers each sit late enough in the tree (+10.6 ps).

The clk_cfg misses came from three sources found in the paths: the placer
left clk_cfg's mux at the south end of its registers, so the tree took six
levels; a repair buffer stood between the divider and clk_cfg's buffer (40
ps); and the clk_core band arrived 9 ps earlier than in release 1.1. The
mux now stands at the centre of its registers, the repair buffer is taken
off and the divider's logic loads leave through a buffer of their own, and
pads on the clk_core root after the divider's tap move the band, the lanes
and the SRAMs later together.

3 Lane Power Attempts
---------------------

The lane's goal (2.77 mW) took three attempts, each from the tables of
runs/power_01.rst:

=======  ===========================================================  ========  =========  ==========
Attempt  Change                                                       Power     Clock      Registers
=======  ===========================================================  ========  =========  ==========
--       release 1.1's RTL, new layout (t1)                           3.069     0.700      1.564
1        26 gates on idle and enabled groups (t4)                     2.835     0.719      1.328
2        port registers ungated, tree from smaller cells (t5)         2.877     0.717      1.364
3        bank gates, symbol gate, six-register port gates (t6)        2.764     see 4      see 4
=======  ===========================================================  ========  =========  ==========

The gates of attempt 1 cost 20 uW in the tree and 20 uW in the gates
themselves (63 uW for 137 gates in all), so they saved 234 uW where 319 uW
had been estimated. The lane's remaining power is in registers that take a
new symbol on most cycles, in the storage words' data inputs, which follow
the write bus whether clocked or not (0.34 mW in the TX FIFO and elastic
buffer words), and in the tree to about 950 ungated registers.

4 Results
---------

The figures of this section come from the clean run signoff_04 (commit
8b9b44a, ``make NUM_CORES=8 signoff``, 69 min), whose every part passed,
against release 1.1's run signoff_03. Both levels gave SIGNOFF PASS with
the three power goals met. The tables were made by ``make power-tables``.

==========================  ==============  ==============  ==============
Figure (mW, TT, window)     Release 1.1     Release 1.2     Goal
==========================  ==============  ==============  ==============
top                         33.15 est.      23.74 est.      at most 26.5
lane                        3.074           2.764           at most 2.77
top's own cells             4.04            2.944           at most 3.65
four SRAMs, Liberty         12.01 est.      4.94 est.       --
four SRAMs, allowance       4.80            4.80            --
==========================  ==============  ==============  ==============

The lane by kind and unit, before and after:

=================  ===========  ===========
Lane (mW)          Release 1.1  Release 1.2
=================  ===========  ===========
clock buffers      0.681        0.571
clock gates        0.043        0.051
registers          1.566        1.342
combinational      0.784        0.800
u_eb               0.475        0.469
u_tx_fifo          0.415        0.356
u_parity_update    0.224        0.219
u_fec_tracker      0.177        0.164
u_pattern          0.118        0.111
u_control          0.099        0.066
u_checker          0.067        0.013
=================  ===========  ===========

The top's own cells and SRAMs by kind and unit, before and after:

=================  ===========  ===========
Top (mW)           Release 1.1  Release 1.2
=================  ===========  ===========
SRAMs, Liberty     12.013       4.937
clock buffers      1.285        1.011
clock gates        0.033        0.075
registers          1.957        1.058
combinational      0.762        0.801
g_band[*]          0.922        0.039
g_deskew[*], own   1.143        1.207
=================  ===========  ===========

The worst paths of sign-off, at SS for setup and FF for hold:

=====  =====  ======  =======================================================================
Level  Check  Slack   Path
=====  =====  ======  =======================================================================
lane   setup  +10.6   ``ctl_check_pattern[0]`` to ``u_control.u_pattern_gate.u_icg/ENA``
lane   hold   +13.4   ``u_eb.g_word[11].word_q[38]`` to ``u_eb.g_word[13].word_q[38]/SI``
top    setup  +14.4   shift: ``cfg_rst_n`` to ``u_axi_regs.ar_word_q[2]/D``
top    hold   +3.0    ``u_axi_regs.substitute_q[14]`` to ``g_band[0]...substitute_value_q[5]/D``
=====  =====  ======  =======================================================================

The clock plan holds in both modes: the SRAMs lead their input registers by
48.2 to 50.9 ps at SS and 36.8 to 38.7 ps at FF, clk_cfg's band lies
-11.6 ps at SS and -15.2 ps at FF from clk_core's in func, and the twelve partition pins are within 14.5 ps
at SS and 15.7 ps at FF in shift. The flat hold table's worst figure is the
top's +3.0 ps at FF.

5 Not Run or Open
-----------------

- The lane's setup margin (+10.6 ps) and the top's hold margin (+3.0 ps at
  FF) are the smallest of the design; release 1.1 had +76.6 and +10.9 ps.
- The lane meets its goal by 5.7 uW.
- The estimates of runs/power_01.rst were 0.32 mW for the lane's first 26
  gates; the layout gave 0.23 mW (section 3).
- The SRAM figure rests on its Liberty view (runs/power_01.rst, section 3).
- No power analysis was made at SS or FF, or with glitches.

.. ---------------------------------------------------------------------------
.. spare_01.rst : spare cells and margins of release 1.3, trial layouts
.. ---------------------------------------------------------------------------

Spare 01: Spare Cells and Margins (Release 1.3)
===============================================

1 Change
--------

Release 1.3 lays both levels out anew from release 1.2's RTL, floorplans,
lane outline, pin places and clock plan, with spare cell groups made after
global placement (flow/spare_cells.tcl, specification section 14). Three
further changes serve the margins:

- The lane's ``ctl_*`` pins take a budget of their own, 55% of the clk_core
  period at the top and 45% in the partition (specification, section 13.2),
  in constraints/spare/lttpr_lane.func.sdc. The RTL is unchanged.
- The clk_cfg divider ends its scan chain (SCAN_CHAIN_LAST). In a trial
  before the spares, its early clock left its successor's shift input
  372 ps short of hold at SS after the tree (RSZ-0064), and global route
  then overflowed by 58 tracks.
- The top's hold repair keeps 16 ps of margin in place of 8 ps.

2 Trial Runs
------------

The runs below were made in the working build with 8 threads (6 for the
top from t4 on), and judged on the flow's reports and on sign-off's slack,
electrical and power groups run alone. Times are in ps.

====  =====================================================  =================================================
Run   Change                                                 Result
====  =====================================================  =================================================
t1    lane with spares and the ``ctl_*`` budget              10 groups, 230 spares, worst register 14.76 um
                                                             from a spare; sign-off setup +52.4 (SS, func,
                                                             ``ctl_check_pattern[1]`` to the pattern gate's
                                                             ENA), hold +13.2 (FF); power 2.7641 mW
t2    top with spares, hold margin 13                        global route one M4 track over at (83.2, 74.1)
                                                             um, at the edge of lane 3's SRAM beside band 2's
                                                             group; stopped by the route gate
t3    no group within 3 um of an SRAM                        19 groups, 285 spares, no overflow; sign-off
                                                             setup +114.6 (func), +51.5 (shift), hold +6.4
                                                             (FF, func, ``u_axi_regs.custom0_q[6]`` on clk_cfg
                                                             to band 1's ``custom_q[6]`` on clk_core)
t4    hold margin 20                                         hold +15.0; shift setup -0.1 from ``cfg_rst_n``
                                                             to ``u_axi_regs.w_data_q[10]``
t5    hold margin 16                                         setup +111.6 (func), +53.7 (shift), hold +13.1
                                                             (FF, func); hold cells 3.9% of the cell area;
                                                             the whole sign-off of the top failed one check,
                                                             port skew in shift: the divider, now a chain's
                                                             last register, is a port register 395 ps ahead
                                                             of the mean at SS
t6    divider back in its place in the chain                 global route 4 tracks over (M2 and M4) at
                                                             (80.9, 102.6) um, at lane 1's band-side edge;
                                                             the flow showed the divider's successor 377 ps
                                                             short of hold at FF, where sign-off's timing at
                                                             SS alone found it met by 179 ps
t7    t6 with SLVT first stages in every synchronizer        no overflow; lane setup +61.9, hold +13.9;
      (runs/mtbf_01.rst)                                     top setup +81.3 (func), +25.6 (shift), hold
                                                             +8.0 (FF, an SRAM write-data pin); flat hold at
                                                             FF +8.0; lane hold cells 8.2% of its cell area
                                                             without the spares, over the 8% limit
t8    lane hold margin 13                                    lane hold cells 6.6%, setup +62.5, hold +11.1;
                                                             top shift setup -83.7 at 35 ends, from rst_n
                                                             and cfg_rst_n to AXI write registers
t9    the top's ECO repairs setup in shift before its        top setup +110.4 (func), +20.1 (shift), hold
      shift hold repair                                      +11.8; the clock plan failed: clk_tx's band
                                                             23.3 ps ahead of the lanes' registers at SS
t10   the tree step's trial pads at the lane clock pins      clock plan met; top setup +69.5 (func), +32.1
      come out where one pad overshoots                      (shift), hold +13.2; the release
====  =====================================================  =================================================

In t2 the tightest gcells lay over the right edge of the SRAM of
``g_deskew[3]``, whose M4 pins and M1 to M4 blockage leave few tracks
there, and band 2's group stood 3 um to its right. With groups kept 3 um
from every SRAM, band 2's group moved into the band, and the hotspot, still
112 to 116% of what detailed routing can fill, routed without overflow.

The weakest hold of t3 is the transfer that release 1.2 ended at +3.0 ps. The
flow times the top with both corners loaded, where clk_cfg takes the slow
corner's latency up to its divider at FF too, so it sees more hold on
clk_cfg launches than sign-off does (+8.9 against +6.4 ps). A larger margin
covers that, but the same error makes the flow pad the D inputs of the AXI
write registers for hold that sign-off does not see (at least +99 ps there
in every mode and corner in t4). At 20 ps a fourth HB3 cell went onto those
inputs, which the shift-mode reset path from ``cfg_rst_n`` shares, and that
path missed by 0.1 ps. At 16 ps both hold.

The divider cannot end a chain, and in the middle of one the flow times
its successor with both corners loaded and asks for hold that sign-off
does not see, so it stays where release 1.2 had it. Between t5, t6 and t7
the top's global route moved between 0 and 4 tracks of overflow, at
gcells that were already filled to 112 to 116% in every run. The route
has that little headroom, and a small change of the netlist, such as one
flop's place in a chain, moves it.

In t7 the lane's hold cells, nearly all on the chains' shift inputs, grew
from 2,170 to 2,339 between layouts that differ only in the synchronizers'
cells, and reached 8.2% of the cell area without the spares. A hold
margin of 13 ps in place of 15 took them to 1,877.

In t8 the flow padded the D inputs of AXI write registers for the hold
that its two-corner view asks for, and the reset paths from ``rst_n`` and
``cfg_rst_n``, which enter the same D inputs and which shift bounds by one
clk_core period, missed that bound. The top's ECO on the routed database
now repairs setup in shift alone before its shift hold repair; it took out
the pads that the miss needed, and sign-off's hold in func stayed above
+11 ps.

In t9 the tree step had found clk_tx's band 16.2 ps behind the lanes'
registers and put one pad buffer at each lane clock pin, which moved the
lanes by about 33 ps; after routing the band stood 23.3 ps ahead of them,
outside the clock plan's 20 ps. The pads now come out again where one pad
would take the band further from the lanes than it stands. clk_core's band,
17.2 ps behind, keeps its pad.

3 Results
---------

The figures of this section come from the clean run signoff_05 (commit
b398afb, ``make NUM_CORES=8 signoff``, 60 min), whose every part passed,
against release 1.2's run signoff_04. Both levels gave SIGNOFF PASS with
the power and margin goals met. The power tables were made by
``flow/power_table.py`` on the sign-off runs, as ``make power-tables``
does.

======================================  ===========  ===========
Figure                                  Lane         Top
======================================  ===========  ===========
Spare groups, cells, flops, ties        10, 230,     18, 288,
                                        20, 20       18, 36
Worst register distance (um)            15.17        16.46
Utilization, placed, with spares        59.9%        --
Utilization, placed, without spares     58.9%        --
Utilization, routed, with spares        66.1%        --
Hold buffers, share without spares      6.74%        4.11%
======================================  ===========  ===========

The power at TT over the workload window, before and after:

==========================  ==============  ==============  ==============
Figure (mW, TT, window)     Release 1.2     Release 1.3     Goal
==========================  ==============  ==============  ==============
top                         23.74 est.      23.89 est.      at most 26.5
lane                        2.764           2.739           at most 2.77
top's own cells             2.944           3.200           at most 3.65
==========================  ==============  ==============  ==============

The lane by kind and unit, before and after:

=================  ===========  ===========
Lane (mW)          Release 1.2  Release 1.3
=================  ===========  ===========
clock buffers      0.571        0.538
clock gates        0.051        0.051
registers          1.342        1.346
combinational      0.800        0.804
u_eb               0.469        0.462
u_tx_fifo          0.356        0.369
u_parity_update    0.219        0.219
u_fec_tracker      0.164        0.162
u_pattern          0.111        0.112
u_control          0.066        0.066
u_checker          0.013        0.014
=================  ===========  ===========

The top's own cells and SRAMs by kind and unit, before and after:

=================  ===========  ===========
Top (mW)           Release 1.2  Release 1.3
=================  ===========  ===========
SRAMs, Liberty     4.937        4.937
clock buffers      1.011        1.272
clock gates        0.075        0.074
registers          1.058        1.066
combinational      0.801        0.788
g_band[*]          0.039        0.039
g_deskew[*], own   1.207        1.195
=================  ===========  ===========

The spares draw under 0.5 uW at either level, below the tables' last
digit. The top's own cells draw 0.256 mW more than in release 1.2, nearly
all in its clock buffers (1.272 against 1.011 mW). That rise was not
traced to single nets.

The worst paths of sign-off, at SS for setup and FF for hold:

=====  ===========  ======  =======================================================================
Level  Check        Slack   Path
=====  ===========  ======  =======================================================================
lane   setup        +62.5   ``ctl_rst`` to ``u_control.u_control_gate.u_icg/ENA``
lane   hold         +11.1   ``u_eb.g_word[29].word_q[43]`` to ``u_eb.g_word[27].word_q[43]/SI``
top    setup, func  +69.5   ``g_deskew[3]...read_pointer_q[5]`` to ``...read_symbol_q[8]/D``
top    setup, shift +32.1   ``cfg_rst_n`` to ``u_axi_regs.aw_word_q[1]/D``
top    hold         +13.2   ``u_axi_regs.custom1_q[10]`` to ``g_band[1]...custom_q[10]/D``
=====  ===========  ======  =======================================================================

4 Not Checked
-------------

The trial runs were not signed off as a whole but for t5, and their power
at the top was not measured. The clock buffers' share of the top's added
power was read from the tables, not traced to single nets.

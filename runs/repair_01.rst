.. ----------------------------------------------------------------------------
.. repair_01.rst : layouts and runs of release 1.4
.. ----------------------------------------------------------------------------

Release 1.4 Layouts
===================

1. Trials
---------

Release 1.4 mends release 1.3's RTL (repair/01_mends.patch) and is laid
out anew with release 1.3's flow. The trials ran in a work tree of the
working build with 8 threads, each with the RTL mends that were ready at
the time as a trial patch. The figures are the flow's own: setup at SS and
hold at FF after the top's ECO, the global route's overflow, and the
hold-buffer share of the cell area with the spares left out and the RX
delay chains counted (flow/check_targets.py on the routed DEF and summary).

The trials are listed below.

=====  ======================================================  ========  ==========  ======  ========  =========  ==========
Trial  Change                                                  Lane WNS  Top WNS     Top     Overflow  Lane hold  Top hold
                                                                                     hold              share      share
=====  ======================================================  ========  ==========  ======  ========  =========  ==========
base   release 1.3 rebuilt (make spare-top-gds)                -         +36.7       +13.7   0         -          7.74%
t1     FEC, AUX and interrupt mends, top hold margin 16 ps     +66.4     +42.6       +12.6   0         5.74%      7.94%
t2     t1 with a top hold margin of 12 ps                      +66.4     +46.1       +12.1   0         5.74%      7.62%
t3     t2 with the first TX mends (start count 2L - 1, copy    -         stopped     -       4         -          -
       register kept) and the first group opening a word
t4     the final RTL of the trial (copy register removed,      +40.3     +41.2       +13.1   0         6.24%      7.57%
       start count 2L - 2)
t6     t4 with the SRAM buffer restored after its trials       +40.3     +41.3       +13.1   0         6.24%      7.57%
=====  ======================================================  ========  ==========  ======  ========  =========  ==========

In the base, release 1.3's top counted 1,209 hold buffers (83.1 um2) but
left out its 720 RX delay cells (9 HB4xp67 a bit, 73.5 um2), so its hold
share read 4.11% where hold cells fill 7.74%. Counted so, t1 came within
0.06 points of the 8% limit, and a hold margin of 12 ps in place of 16 took
the top to 7.62% in t2.

t3 stopped at the top's route gate with 4 tracks of overflow, one track
over in each of four gcells at x 80.9 to 86.6 um, y 96.9 to 100.3 um, at
the east edge of the deskew logic by SRAM 1, where release 1.3's hotspot
already stood at 112 to 116% of what detailed routing can fill. Its TX
start control held 294 cells. The final RTL of t4 routed with none. The
headroom there stays thin, and a small change of the netlist moves it.

In the first sign-off layout, SRAM 0's clock pin led its input registers
by 7.7 ps at SS: its buffer trials had left the driver on the last cell
tried, HB3xp67, because the original BUFx4 was best and only the gate
trials put it back. Restored (flow/top_eco.tcl, t6), it leads by 53.0 ps at
SS and 34.5 ps at FF. clk_test still reaches the partition pins with a
spread of 21.4 ps at SS and 21.1 ps at FF after the ECO, against the
plan's 20 ps. The trim's single cells left 22.8 and 20.3 ps in its own
estimate, and a trial with pairs of cells and three more delay cells left
21.7 and 22.0 ps measured: the clk_core pins lie earliest at FF and latest
at SS, so no delay on the other roots brings both corners within 20 ps.

2. The release layouts and run signoff_09
-----------------------------------------

The layouts of release 1.4 were built at commit ce77874 with ``make
NUM_CORES=8 repair-lane-gds repair-lane-views-routed repair-top-gds`` in a
build folder that started empty, in about 10 min. Run signoff_09 is ``make
NUM_CORES=8 signoff SIGNOFF_RECORD=--record`` at commit 4a8281c, which
changes the bench alone, over those layouts: make found every stage's
inputs unchanged. Both levels gave SIGNOFF PASS, with the same slack,
hold, power and IR figures as the earlier run signoff_08 of commit
0524559 on layouts built in another build folder, so the layout repeats at
8 threads.

=====  =======================  ============  ===========  ========  ========  ==========
Level  Setup at SS              Hold          Power        IR drop   Mutants   Hold share
=====  =======================  ============  ===========  ========  ========  ==========
lane   +56.3 ps                 +11.8 ps, FF  2.754 mW     0.204%    29 of 30  6.76%
top    +84.0 ps func, +90.4     +10.3 ps, FF  23.87 mW     0.811%    26 of 30  6.85%
       ps shift
=====  =======================  ============  ===========  ========  ========  ==========

The top's func figure is the path to the port cfg_phase; between
registers the worst func path at SS has +87.7 ps. After the floorplan's
change that keeps cells out of the SRAM columns' free rows (commit
fcc3c9c), clk_test reaches the partition pins with a spread of 13.7 ps at
SS and 18.3 ps at FF, within the plan's 20 ps, and the SRAM clock pins
lead their registers by 51.0 to 54.2 ps at SS and 36.0 to 38.4 ps at FF.

The project's own checks in signoff_09 passed but for the hand-off, whose
hold-share table compares each level's final summary with the flat
session: the flat session still counted hold* cells alone, 3.33% at the
top against the summary's 6.85%. Commit 0593c7d counts the RX delay
chains there too.

The top's surviving mutant at the TX pattern's pairing (lttpr_lane.sv,
``pattern_sent`` in u_lane2) showed only when the first alignment under a
TX pattern came at some clk_tx phases: with the fault planted on any one
lane, TPS3 set by CONTROL after a reset of every domain broke at 300 to
1050 ps of clk_tx shift from ``test=cold_start``'s phase, and not at 0
to 150 or 1200 to 2400 ps. repair/04_bench_pattern_align.patch runs the
case at three phases a third of a period apart, and the draw then caught
26 of 30.

.. ----------------------------------------------------------------------------
.. repair_04.rst : mends and layout of release 1.7
.. ----------------------------------------------------------------------------

Release 1.7 Mends and Layout
============================

Release 1.7 is release 1.6 with repair/13 to repair/15. Each mend was
found by a case run at the ports of release 1.6 and has a bench in
tests/repair/release17.tsv, which ``make repair-tests`` runs on the
current release and ``make repair-tests-on-1.6`` on release 1.6 (patches
01 to 12 alone). The benches were written from the specification and the
failing cases, apart from the RTL.

1. Deskew While clk_tx Is Stopped
---------------------------------

While no TX FIFO read is seen, release 1.6 opens the TX FIFO window only
while the pace count, which gains a pair for each fill credit from
clk_tx, is above 0. A stopped clk_tx sends no credit, so deskew stopped,
and the received symbols collected in the deskew buffers. After the
``tx_rst_n`` that follows a pause, the window held deskew to the readers'
rate, which equals the received rate, and the backlog stayed for good.
A pause of 1.2 us, or a clk_tx held stopped through a 300 ns reset,
overflowed the 128-symbol deskew buffers and set IRQ_STATUS bit 0.

repair/13_tx_clock_stop.patch takes clk_tx as stopped after 16 core
cycles without a fill credit (the read hold, longer than a clk_tx cycle at
the lowest link rate) and keeps the window open, as release 1.4 did. The
groups of the pause then fill the FIFOs or are dropped there, as
specification section 2.3 states.

``tx_clock_pause_tb`` runs eleven trials in four groups: pauses of 44.1 to
57.3 ns and of 18.2 to 25.9 ns, each followed by ``tx_rst_n`` 1 ns before
clk_tx runs again; clk_tx held stopped through a ``tx_rst_n`` of 300 ns
or 180 ns; and a pause of 1.2 us with no reset. Each group starts from a
reset of every domain, with skews of 0, 21, 8 and 39 symbols. After TX
restarts it judges every symbol's latency against L_max, the stream's
continuity on every lane and IRQ_STATUS.

=====  =====================================  ========================  ======
Depth  Release 1.6, first trial (50.6 ns)     Release 1.7, worst        L_max
=====  =====================================  ========================  ======
32     107.55 ns, symbol 12056 on lane 3      75.76 ns                  94.77
24     97.68 ns                               65.58 ns                  84.90
8      77.92 ns                               46.13 ns                  65.14
=====  =====================================  ========================  ======

On release 1.6 the held-clock trials and the 1.2 us pause also set the
deskew error at every depth, and at depth 8 the pauses of 18.2, 25.9 and
19.7 ns lost a pair on all four lanes (lane 0 sent symbols 23892/23893
where 23890/23891 were due). The 21.4 ns pause of the failing case kept
every pair at the bench's clock phases. Release 1.7 passes every trial at
the three depths, with 6,480 symbols judged a trial.

2. The Encoder's Pairing after tx_rst_n
---------------------------------------

The encoder's pair hold came from the lane's registered copies of
``ctl_tx_rst`` and ``ctl_tx_release``. The TX FIFO writer's state follows
those copies a cycle later, and a group reaches the writer two cycles
after the encoder, so the group that the encoder saw in its last held
cycle was the writer's first even group. From then on the two pairings
were a group apart, and at the next stream end the encoder took back the
disparity of a group that the FIFO sent. repair/14_encoder_pair_hold.patch
drives the hold from the ports.

``tx_reset_pairing_tb`` runs 13 trials with FEC on: a ``tx_rst_n`` of
40 ps or 5 ns at core-cycle phases 0 to 11, and about 1.3 us later a
40 ps ``rx3_rst_n`` or ``rx0_rst_n`` 3 to 18 ns before an SR, so that the
new alignment follows the old stream with or without idle words. It
checks the running disparity of every TX group on every lane. Trial 0
has no ``tx_rst_n`` and passes on both releases.

::

    release 1.6, depth 32  12 of 13 trials fail, e.g. trial 1: lane 1 sends 343 (K28.0)
                           at RD-, legal only at RD+, at the SR that opens a new alignment
    release 1.6, depth 24  12 of 13 trials fail; trials 6 and 10 (5 ns tx_rst_n, then
                           rx0_rst_n): lane 0 sends 283 at RD-
    release 1.7            0 of 13 at 32 and at 24, about 26,000 groups a lane judged

3. The New-Alignment Hold at Depths 8 and 10
--------------------------------------------

At depth 8, release 1.6 held a new alignment that met the draining TX
FIFOs until 16 core cycles after the last read seen, then filled the
empty FIFOs paced. The readers had stopped some 15 ns before the hold
ended, and the new stream's first symbols went out up to 72.9 ns after
their capture. A trace of the same case without the hold (trial 4.0 ns of
``tx_depth8_drain_lanes_tb``, core cycles of 0.941 ns) shows why the hold
is needed::

    92378.970 st=0 win=36 base=36 start=1 lvl1=3   deskew leaves its aligned state
    92391.203 st=4 win=26 base=36 start=1 lvl1=2   realigned, catch-up to base + 2
    92394.967 st=4 win=28 base=36 start=1 lvl1=0   readers drain the old stream
    92402.495 st=4 win=30 base=36 start=0 lvl1=1   TX start clears ...
    92405.318 st=4 win=31 base=36 start=1 lvl1=2   ... and sets one clk_tx cycle later
    92414.728 st=4 win=38 base=36 start=1 lvl1=5   writer full, a pair dropped

repair/15_new_alignment_stop.patch synchronizes TX start into clk_core.
At the held depths the hold ends once TX start is seen at 0 after the
underflow, and the read hold ends with it, so the refill is paced from
its first cycle. ``tx_depth8_realign_tb`` then found at depth 10, where
release 1.6 has no hold, a writer at ten words and lost pairs in two
trials. The writer there reaches ``TX_START_LEVEL + 5`` words, and the
hold now covers the depths where that is the whole FIFO, 8 and 10.

The bench sweeps a 40 ps ``rx0_rst_n`` over 47 positions from -3.0 to
+8.5 ns against lane 1's SR, with FEC on, and judges every symbol of the
new stream on lanes 1 to 3 against L_max, and pairs lost or repeated.

==========================  =========================================  =========================
Sources                     Depth 8 (L_max 65.14 ns)                   Depth 10 (L_max 67.61 ns)
==========================  =========================================  =========================
release 1.6                 34 of 47 trials over L_max, worst 72.89    pairs lost at 7.75 and
                            ns, no pair lost                           8.25 ns
release 1.6, hold removed   16 trials lose a pair, worst 48.20 ns      no hold in release 1.6
release 1.7                 0 of 47, worst 60.55 ns                    0 of 47, worst 63.02 ns
==========================  =========================================  =========================

At depth 12 the bench passes on both releases. The start, fill,
alignment, cold-start, restart and both drain benches pass on release 1.7
at depths 8 and 10, and tests/repair/levels.sh gives levels within the
table of specification section 13.3 (depth 8, start bench: writer 5 to 6
words, 7 in 232 samples; reader 3, 4 in 271). ``tx_depth8_pause_tb``
still fails at depths 8 and 10 with its verdict of skipped groups.

4. Sign-off
-----------

``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` ran once, from an
empty build folder at commit 87ddb08 (run signoff_20, 57 min; the tree
held uncommitted changes to the specification and the design review
alone). Both levels gave SIGNOFF PASS, the lane with 28 checks and the
top with 30. The flow was release 1.6's, unchanged. Three project checks
failed::

    check_targets: FAIL lane utilization, placed: 60.3% against 58 +/- 2%
    spares: lttpr: FAIL, 7 of 2,619 registers farther than 20 um from a spare cell, worst 24.05 um
    clock_plan: FAIL build/repair/lttpr/6_final_levels.rpt: slow clk_cfg: band mean 30.2 ps from clk_core's

The clk_cfg miss is new. After the tree clk_cfg was 2.9 ps late at SS
and 16.7 ps early at FF. The routed wires made the band's clk_core
14.7 ps earlier and clk_cfg 12.6 ps later at SS, and the ECO's trim,
which can only delay clk_cfg, found no cell that helped (every trial in
6_eco_cfg.rpt came out later still). It was not mended.

The top's setup path moved to the TX FIFO window (``read_pointer_q`` of
lane 2's deskew to ``window_open_q``, +62.6 ps at SS), in the logic that
repair/13 adds to. The lane's power is 2.7566 mW against 2.6714 mW in
release 1.6; the lane's RTL changed only in where the encoder's pair
hold is taken from.

Top control mutant 104 holds the stopped-clk_tx flag at 0, as release
1.6 behaves, and survives the sign-off bench, whose clk_tx pause of 20
cycles is too short to show it. A copy of the sources with that flag
held at 0, built by hand, fails ``tx_clock_pause_tb`` at depth 32::

    FAIL tx_clock_pause_tb: (a) pause 50.6 ns, tx_rst_n 1 ns before clk_tx runs:
    symbol 12056, ... took 107.55 ns from its capture on lane 3, the latest, ... bound 94.77 ns

The twelve bench runs took 47.6 s (top) and 39.1 s (lane) in
signoff_20's bench check. The top's bench check alone on an idle machine
gave 61 s. Built once and run one after the other on an idle machine,
the same twelve runs took 31.8 s on release 1.6's sources and 31.0 s on
release 1.7's, so the figure varies with the run and not with the
release.

``make NUM_CORES=4 mtbf`` (run mtbf_06) read signoff_20's routed levels:
28 synchronizers, 22 computed and all above the target, the least at
4.71e15 years. The TX start synchronizer of repair/15 is not among them,
since at the set depth of 32 nothing reads it and synthesis removes it.

5. The Sign-off Bench at Depth 8
--------------------------------

The sign-off bench's twelve runs were built at FIFO_DEPTH 8 from the
sources of releases 1.6 and 1.7, outside any make target, and run one
after the other. Both give the same verdicts: nine runs pass, and three
fail on checks that cannot judge small depths (README, section 1)::

    test=cold_start   cold start: the TX FIFO may have reached 12 words
    test=reset_top    rst_n of 0.9 ns over stale controls with TX running, trial 3:
                      lane 0 sends group 17c at 22811.656 ns before its opening SR
    test=tx_pause     lane 0 resumes at index 11776 after the clk_core pause,
                      11185 was next (release 1.6), 11215 (release 1.7)

6. Not Run
----------

The older releases' sign-off targets were not run. No new layout was
made for the clk_cfg window, the spare distance or the lane's
utilization.

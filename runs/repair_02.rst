.. ----------------------------------------------------------------------------
.. repair_02.rst : mends and layouts of release 1.5
.. ----------------------------------------------------------------------------

Release 1.5 Mends and Layouts
=============================

1. TX FIFO at Depth 8
---------------------

Release 1.4 sent deskew's output to the TX FIFOs within a window on the
words read, but only once reads were seen in clk_core. Before that, at TX
start and after an underflow, the window was open and deskew's backlog went
out at one group a core cycle, while TX start, the first reads and their
count take about eight clk_tx cycles to reach clk_core. At FIFO_DEPTH 8 the
readers then started at five words, the window held that level, and the
writers, which see a read about 1.5 words late, found the FIFO full.
Release 1.5 (repair/08_tx_fifo_pace.patch) sends aligned groups one pair
per fill credit while no read is seen, so the FIFOs grow at the readers'
rate until the window takes over.

The levels below were sampled on lane 0 with tests/repair/levels.sh
(level_monitor.svh included in the bench), at every clk_tx edge while
reading and every core edge while the writer runs, at depth 8. Values are
words, with the number of samples.

=====================  ==========================  ==========================
Bench                  Release 1.4                 Release 1.5
=====================  ==========================  ==========================
tx_depth8_start_tb     writer 6: 1333, 7: 4298;    writer 5: 2503, 6: 2921,
                       reader 4: 1219, 5: 805      7: 232; reader 3: 1778
tx_depth8_cold_tb      stops at its first drop     writer 5: 160, 6: 3068;
                                                   reader 3: 624, 4: 606
=====================  ==========================  ==========================

On release 1.4 the cold-start bench stops at its failure, before the
monitor prints, so levels.sh reports no levels for it. Its case, skews of
0 to 23 symbols with the clock phases that it names, drops a pair on every
lane 86 ns after TX start on release 1.4 and keeps every group on release
1.5.
At depths 10, 12, 16, 24 and 32 the start, alignment, clock recovery and
cold-start benches keep every group on release 1.5, with the levels of
specification section 13.3.

The refill after a clk_core pause (tx_depth8_pause_tb) still drops a pair
at depths 8 and 10 (2 groups, 24 to 30 groups after the pause began), and
passes at 12, 16, 24 and 32. It stays a listed miss. A start count lower by
two groups lowered the writers' level by one word but left the pause case
failing and the readers at one word half of the time, so it was not taken.

The sign-off bench's twelve runs at depth 8 on release 1.5 (outside any
make target) pass but four: ``cold_start``'s first-fill bound (12 words),
its last leg and ``tx_pause``'s resume check cannot judge small depths, as
on release 1.4, and ``reset_top`` fails at trial 3 (an ``rst_n`` of 0.9 ns
over stale controls with TX running, lane 0 sends group 17c before its
opening SR). ``reset_top`` passed at depth 8 on release 1.4 and on the
form of repair/09 with the 7.5 H register, and failed on its first form,
so it follows timing that the AUX receiver moves; its cause was not
found.

The benches of the drain and restart cases, ``tx_depth8_drain_tb`` and
``tx_depth8_restart_tb``, were first written with settings that passed on
release 1.4 too, and then set to skews, phases and sweeps that hit the
races on release 1.4. The restart bench (lane 3 enabled 23.5 to 37.6 ns
before TX start, 6 of 60 trials) drops a pair on every lane on release 1.4
and keeps every group on release 1.5. The drain bench (``rx0_rst_n`` for
100 ns at 41 offsets around lane 1's SR, lanes 1 to 3 within two symbols
of each other) drops pairs in 13 trials on release 1.4 and in 9 on release
1.5 before repair/11.

A trace of trial 24 shows the cause. Deskew leaves its aligned state on
lane 0's reset, realigns lanes 1 to 3 13 core cycles later and then sends
at one group a core cycle, because the window's count has fallen while the
FIFOs drained. Two clk_tx cycles after the new groups start to arrive the
readers, which see a write two cycles late, find the FIFOs empty and stop.
TX start clears and sets again one clk_tx cycle later from the count of
groups sent, while the catch-up goes on, and the writers reach eight
words. With level_monitor.svh in the drain bench (its failure verdict
turned into a plain finish so that the monitor prints), lane 0's writer
reaches ``TX_START_LEVEL + 4`` words at every depth of the sweep::

    depth 8 (before repair/11)  writer up to 8, 15 pairs dropped
    depth 10                    writer up to 9, none dropped
    depth 12                    writer up to 10, none dropped
    depth 8 (repair/11)         writer up to 6, none dropped

Two trials were not taken. Stopping the window on two fill credits
without a read, instead of 16 core cycles, left trial 24 failing as
before, since the catch-up had filled the FIFOs before the readers
stopped. Taking the window's base anew at each alignment kept every pair
but let the steady level drift up to seven words in the writer's view.
Release 1.5 (repair/11_new_alignment_hold.patch) holds a new alignment at
depth 8 until the readers have stopped on the old stream, and then fills
the empty FIFOs paced, as at a first TX start. At the other depths the
hold is off and the logic is that of release 1.4's window.

The drain bench then keeps every group in all 41 trials, but fails in
trial 6.0 (``rx0_rst_n`` 6.0 ns from lane 1's SR) with a running-disparity
error on lane 0 at the new stream's first group. The trace shows lane 0's
elastic buffer passing words to deskew for nine core cycles after
``rx0_rst_n`` falls, before the lane leaves the up set, and the stream
ending inside a pair, whose lone group the TX FIFO drops. (The words were
read here as stale; runs/repair_03.rst, section 3, shows them to be the
lane's last received symbols, and the 21 skipped groups below to be most
likely the bench follower's misreading.) Release 1.5
before repair/11 fails the same bench at depths 10, 12 and 16 on lane 0
alone in the same way (design review DR-60), so it is not caused by the
hold. A trial that completes the pair when lanes go down sent the stale
words in full, and lane 0 then skipped 21 groups in six trials. The drain bench stays
open (tests/repair/open.tsv), and tx_depth8_drain_lanes_tb, the same
trials with lanes 1 to 3 followed, fails on release 1.4 and passes on
release 1.5.

The sign-off bench's twelve runs at depth 8 give the same verdicts with
and without repair/11, and at the set depth of 32 the hold is off.

2. AUX Frame Broken in Its First Bit and lock_lost after a Short rst_n
----------------------------------------------------------------------

A first payload bit of 0 without its mid-bit transition leaves the line low
past the 5.5 H at which the receiver expects the first edge after SYNC_END,
and release 1.4 returned to idle without ending a frame. Taking every such
case as a broken frame made the full bench's training run fail: a request
cut short by the reply's hold leaves a STOP that looks like a SYNC_END with
the line low after it, and the next request went unanswered as the sink's
reply. Release 1.5 (repair/09_aux_first_bit.patch) restarts the timer at
5.5 H and takes an edge within 2.5 H more as a broken frame, a line still
low as no frame.

After an ``rst_n`` shorter than two clk_core edges, the band's lock copies
went 1, 0 and 1 again while the lanes' status reset held, and fell for good
a few clk_rx edges later, after the register file had left its own reset.
Release 1.5 (repair/10_lock_after_reset.patch) keeps a lane's copy at 0 from
the core reset until the lane's lock has been seen at 0 outside the lane's
status reset. Bench ``irq_short_reset_tb`` failed in 11 of its 36 pulse
lengths and phases on release 1.4 and passes in all of them on release 1.5.

3. Layout Trials
----------------

The top's global route stopped at its gate in the first ``make signoff`` of
the mends. The trials re-ran the top from synthesis in copies of the build
with 4 threads, each on one set of the mends, to the global route and, for
the last three, through the ECO. The figures are the gate's (tracks over
the router's reserve, setup at SS and hold at FF on estimated
parasitics), how late clk_cfg reached its band at the tree step and the
pads that this put on clk_core's root, and the lanes' clk_core pins from
the top's port after the ECO's clk_cfg trim.

=========  ============================================  ========  ======  =====  ========  ====  ===========
Trial      RTL and flow                                  Overflow  Setup   Hold   clk_cfg   Pads  Lane pins
                                                                                  late
=========  ============================================  ========  ======  =====  ========  ====  ===========
e14        release 1.4                                   0         +21.6   +12.1  63.1      3     -
first run  patches 08, 10, 09 with a 7.5 H register      23        -       -      -         -     -
e15c       patch 08 alone                                21        -       -      -9.0      0     -
e15e       patches 08 and 10                             0         +41.1   +12.8  33.7      1     -
e15f       patch 09 with a 7.5 H register alone          0         +36.5   +12.7  101.1     6     -
e15g       08, 10 and 09 with the timer restart          0         -19.8   +12.4  172.1     11    413.6, none
                                                                                                  taken
e15h       e15g, lock copy set from the band's reset     stopped   -       -      -         -     -
e15i       e15g, divider beside clk_cfg's mux            0         +14.8   +12.1  108.9     7     331.0, none
                                                                                                  taken
e15j       e15i, mux moved to the north strip            0         -       -      170.7     11    414.0, none
                                                                                                  taken
e15k       e15g, divider on clk_core's trunk             0         +22.2   +12.1  54.7      3     228.2
=========  ============================================  ========  ======  =====  ========  ====  ===========

Every overflow lay in the channel between lanes 0 and 1 near x 97 to
103 um, where the register file's cells spread along the 7 um channel and
their nets to lane 0's band run east to west through it. Release 1.4
routed there with no track to spare, and each small change of the netlist
moved the result. The timer restart in place of the 7.5 H threshold
register routes with none and is the release. In e15h the synthesis no
longer left a register driving clk_cfg's mux, and the tree step stopped.

The release's first full run (e15g's netlist and flow) stopped at the
ECO's clk_cfg trim: the tree step had padded clk_core's root eleven times
to meet a clk_cfg that came 172 ps late, which put the lanes' clk_core
pins 413.6 ps from the port against the plan's 250 ps. The divider,
which the tree step hangs on an early tap of clk_core's trunk, had been
placed at x 108.6 um, near the core reset synchronizer. Across the trials
clk_cfg's lateness followed the divider's x: 20 to 37 um in the band's top
row gave -9 to 63 ps, 54 um gave 101 ps and 108 um 172 ps. The trunk enters
the band from the north-west under clk_core's mux at x 25.5 um.
``TOP_DIVIDER_AT_TRUNK`` places the divider there before the tree step
(e15k), and the ECO's trim then leaves the pins at 228.2 ps. The release
layout, signoff_13, is e15k's netlist and flow: setup +41.4 ps and hold
+11.6 ps after the ECO in the flow's figures, and sign-off's +56.6 ps
(func) and +25.5 ps (shift) at SS and +11.6 ps at FF.

4. Sign-off
-----------

``make signoff`` at commit 50eb2c6 (signoff_13) passed every part but the
top's record check, which reported::

    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 4829, recorded as 4813 (within 0.02)

The top's sign-off was repeated with ``--record`` (signoff_13r).
The figures stand in the README, section 2, with release 1.4's beside
them.

Three more runs of ``make signoff`` followed on a new machine, the first
from an empty build folder and each later one in the folder before it,
where the changed sources reran both levels from synthesis.

- signoff_14, commit bc9fbba (release 1.5 before repair/11): every part
  passed, the top with 31 checks, its record check within tolerance of
  signoff_13r's figures. The flow repeats its layouts from committed
  files.
- signoff_15, the tree of commit e69637a, the first form of repair/11: the hold's
  flop, reset at every cycle at depth 32, stayed in the netlist as a scan
  flop tied to 0, so the top was laid out anew. Two parts failed::

      FAIL  record       19 of 21 items passed, 0 s
              fail own_cells_power_mw: 3.2894, recorded as 3.6209 (within 0.0724)
              fail wire_length_um: 1.288e+05, recorded as 1.321e+05 (within 2.64e+03)
      clock_plan: FAIL build/repair/lttpr/6_eco_after.rpt: fast: partition pins of all roots spread 22.3 ps

  The shift trim reached 19.1 ps at SS and 21.8 ps at FF, because
  clk_core's pins came latest at SS and earliest at FF. The hold was then
  put in a generate branch that exists at depth 8 alone.
- signoff_16, commit 3e6c60b: every part passed, the lane with 29 checks
  and the top with 31. The synthesized top holds no trace of the hold,
  and every figure of the record check lies within its tolerance of
  signoff_13r's; the shift trim gave 11.6 ps at SS and 6.8 ps at FF, as in
  signoff_13. The bench runs took 38.5 s (top) and 52.4 s (lane, beside
  the top's flow).

.. ----------------------------------------------------------------------------
.. repair_03.rst : mend and layouts of release 1.6
.. ----------------------------------------------------------------------------

Release 1.6 Mend and Layouts
============================

1. Running Disparity at a Stream End
------------------------------------

On release 1.5, ``tx_depth8_drain_tb`` kept every group but failed in
trial 28 (``rx0_rst_n`` 6.0 ns from lane 1's SR) with a running-disparity
error on lane 0. A trace of the TX ports (lane 0 to 3, even group in bits
9 to 0) shows the reset lane's fill across the idle gap between two
streams::

    107476.852 TX a0eb5 5f25c a0e8d 5f0d6    last word: lane 0 data, BS 283
    ...        (idle words)
    107516.356 TX 5f283 31cbc 92cbc 66cbc    lane 0 BS 283 again, lanes 1-3 SR

Lane 0 had left the up set, so deskew gave it the fill symbol, and the
stream of lanes 1 to 3 with lane 0's fill ended inside a group pair. The
TX FIFO discarded the lone even group, a BS, as section 4.3 of the
specification asks, but the encoder had already taken its disparity
change, so the next BS went out in the same form as the last one sent.
The same happens at any stream end inside a pair, on every lane, and the
bench saw it on the one lane whose disparity it follows across the gap.

Release 1.6 (repair/12_tx_pair_disparity.patch) lets ``tx_encoder`` keep
the TX FIFO's word pairing two stages ahead of the FIFO, by the FIFO's own
rules (each valid group takes the next bank, the first group of an
alignment opens a new word, an even group without a partner for 32 cycles
is dropped, a held writer starts again at an even group). Where the FIFO
will drop an even group, the encoder encodes the next group at the RD from
before it. The drain bench then passes at depths 8, 10 and 12 (0 of 41
trials with stream faults). It fails on release 1.5 with its verdict of
lane 0's disparity (``make repair-tests-on-1.5``).

The first layout of the patch (run signoff_17) drew 2.8106 mW in the lane
against the goal of 2.77 mW. The pairing logic took 17 uW, and the lane's
clk_rx tree came out with 129 BUFx12f leaves where release 1.5 had 13.
The encoder's output register loaded on every core cycle, idle ones too,
so the groups seen by the parity update and the TX FIFO changed on cycles
without a valid group. The patch now clocks that register only on a valid
slot. The trials below were laid out from the lane's synthesis with 8
threads in separate work trees, and their power taken by ``signoff run
--only power``; setup is the flow's final figure at SS, which equalled
sign-off's in signoff_17.

============================  ==========  =========  ==================
Lane trial                    Power (mW)  Setup      clk_rx tree
============================  ==========  =========  ==================
release 1.5 (signoff_16)      2.7606      +56.3 ps   225 buffers
patch 12, first form          2.8106      +84.6 ps   156 buffers,
(signoff_17)                                         129 BUFx12f
first form, tree from x2 to   2.7730      +65.4 ps   244 buffers
x10 buffers
gated output register, tree   2.6524      +20.6 ps   not kept
from x2 to x10
gated output register         not taken   +25.2 ps   134 BUFx12f
gated output register, setup  2.6714      +42.4 ps   kept as release 1.6
margin 30 ps
============================  ==========  =========  ==================

The gated register took 120 uW off the lane, mostly in the TX FIFO
(-50 uW), the clock tree (-45 uW) and the parity update (-17 uW). Its
layout missed the lane's setup goal of 30 ps, at a status output
(``u_control`` export register to ``sts_disparity_errors[4]``) that took
a hold buffer and a BUFx2 output buffer, because the flow repaired setup
to no margin. ``LANE_SETUP_MARGIN`` now gives the flow's repair the goal
of 30 ps. The buffer list was not kept.

2. The Top's Global Route
-------------------------

With the new lane's views the top stopped at its global-route gate (run
signoff_18): 23 tracks over the reserve and setup -25.9 ps. The overflow
lay in two stripes of the channel between lanes 0 and 1, at x 96.9 to
98.0 um and 102.0 to 103.2 um, where the M5 straps' vias leave 15 to 24
horizontal tracks a gcell, and where the register file and link training
(1,722 cells in the channel's east half) took them. The setup miss was a
clk_cfg launch from ``u_axi_regs`` at 611.7 ps of latency. A soft
blockage over part of that channel (``TOP_CHANNEL_BLOCK``,
flow/top_macros.tcl) was tried at the global route, 8 threads:

==========  ========  ======  ============  =====================================
Blockage    Overflow  Setup   clk_cfg late  Outcome
==========  ========  ======  ============  =====================================
none        23        -25.9   27.9 ps       stopped at the gate
94-106 um   4         +31.3   95.5 ps       stopped at the gate (x 86 um)
84-106 um   0         +3.0    136.7 ps      9 pads on clk_core's root; the ECO's
                                            clk_cfg trim found no choice within
                                            245 ps
97-103.5    11        +29.3   -             stopped at the gate
96-104 um   0         +5.6    13.1 ps       routed; after the ECO +54.0 ps setup,
                                            +13.6 ps hold, kept as release 1.6
==========  ========  ======  ============  =====================================

A wider blockage pushed the register file away from the clk_cfg mux in the
north strip, and clk_cfg's band came later, as in release 1.5's trials
(runs/repair_02.rst, section 3).

3. Readings Corrected
---------------------

Section 1 of runs/repair_02.rst read the words that lane 0 passed to
deskew after ``rx0_rst_n`` as stale. A trace of the bench's history
against the lane's elastic buffer, receive pipeline and deskew slots shows
them to be the lane's last received symbols (positions 98207 to 98210 in
trial 29 at depth 32), written before the reset synchronizer acted. They
end the old stream in step with lanes 1 to 3.

At depths 16, 24 and 32, tx_depth8_drain_tb reports in trials 29 to 33
that lane 0 skips 21 groups. That verdict is the bench's own: where the
stream ends one to six groups after a BS and the fill follows with no idle
word, the follower takes the stream's BS as the start of the fill, finds
that the run does not fit, and places its eight groups on the FEC parity
slots 21 positions on, which match any group. A mend of the follower in a
scratch copy passed all 41 trials at 8 and 32. The bench runs at depth 8
in ``make test``, where an idle word separates stream and fill, and it is
not changed; the weakness is listed in the README. The 21 skipped groups
of release 1.5's trial that completed the pair at a lane-down have the
same look and were most likely the same misreading; that trial was not
run again.

The sign-off bench's ``reset_top`` at depth 8 (trial 3, ``rst_n`` of
0.9 ns) reports that lane 0 sends group 17c before its opening SR. A
trace shows lane 0's aligner losing its first comma to the reset, lanes
1 to 3 locking before the frame's SR and lane 0 after it, deskew aligning
the three lanes without lane 0 and giving lane 0 the fill, and TX start
(six groups at depth 8) setting before lane 0 came up. Lane 0's six BS
pairs are the fill that a down lane sends (specification, section 5.1);
the check assumes that every lane is up at the first alignment after
``rst_n``. At depth 32 the start count is 30 groups, lane 0 comes up
first and the run passes. A copy of the bench that skips BS pairs in that
check passed at depths 8 and 32 and still caught a planted stale word.
The bench was not changed.

4. The Refill after a clk_core Pause
------------------------------------

``tx_depth8_pause_tb`` still drops pairs at depth 8. A trace of trial 0
(a pause of 7.5 ns) shows the readers draining four words during the
pause, deskew's TX FIFO window seeing the four reads at once when
clk_core resumes and catching up at one group a core cycle, the readers
finding the FIFO empty 2.5 ns after the resume, and TX start clearing for
one clk_tx cycle only, because the count of groups sent since the FIFOs
were last empty had already reached the start count. The readers then
began at five words and the catch-up groups still in the lane pipeline
met a writer that had not yet seen the new reads::

    1735.038 T start=0 halt=1 lev=3 txs=1        TX start sets again
    1737.507 T start=1 halt=0 lev=5              readers restart at 5
    1738.999 C v=1 wr=0 wlev=8                   writer sees 8, pair dropped

After an underflow the readers see about three words more than in steady
running, because the window's count of words read lags the reads by about
three words while they run and catches up once they stop. No mend was
made.

5. Sign-off
-----------

``make signoff`` with ``SIGNOFF_RECORD=--record`` ran three times.

- signoff_17, commit 63fda15 (the patch's first form): the lane failed
  its power goal, 2.8106 mW against 2.77 mW, with 27 other checks
  passed; the top passed every check but levels, which failed on the
  lane's verdict. Lane mutant 100 survived (section 6).
- signoff_18, commit 73a8337 (the gated output register and the lane's
  setup margin): the top's global route stopped at its gate, 23 tracks
  over and setup -25.9 ps (section 2).
- signoff_19, commit bfce5c2 (the channel blockage): SIGNOFF PASS at both
  levels, the lane with 28 checks and the top with 30, the record check
  not applicable in a ``--record`` run. Two project checks failed::

      check_targets: FAIL lane utilization, placed: 60.1% against 58 +/- 2%
      spares: lttpr: FAIL, 1 of 2,614 registers farther than 20 um from a spare cell, worst 34.30 um

  The lane's outline is release 1.3's, and the pairing logic took the
  placed cells from 59.9% to 60.1% of it. The far register is
  ``u_clock_reset.u_tx_reset.hold2_q`` at (122.93, 59.53) um in the east
  strip, 34.3 um from spare group 18. Neither was mended.

The figures of signoff_19 stand in the README, sections 2 and 3.

6. Lane Mutant 100
------------------

signoff_17 and signoff_19 drew lane control mutant 100, which inverts part
of the condition that clears the encoder's partner-wait count, so that the
count stays at 0 while a pair is open and the encoder never drops its even
group after the partner wait. The first group of the next alignment then
finds the pair still open and is encoded at the saved disparity, as the
release does, so the mutant differs only where a group that opens no
alignment follows the wait. Its disparity then breaks at a stream's
opening, which the sign-off bench's monitor takes afresh, and the mutant
survives sign-off.

tests/unit/tx_pairing_tb.sv drives the encoder alone with 40,000 random
slots and gaps and checks every group that the TX FIFO's pairing rules
store against a reference encoder that follows only the stored groups::

    release 1.6     PASS, 37952 groups stored, 1453 even groups dropped
                    after the partner wait, 595 at a first group
    mutant 100      FAIL group 55: D7b sent as 31b, 0e4 due at RD+
    no take-back    FAIL group 55: D7b sent as 31b, 0e4 due at RD+

The planted copies were built by hand in a scratch folder and are not a
make target. The bench runs in ``make unit-test``; sign-off's count still
takes the mutant as a survivor.

.. ----------------------------------------------------------------------------
.. eco_01.rst : functional ECO of release 1.1 (DR-19)
.. ----------------------------------------------------------------------------

ECO 01: TX Port Gate and TX FIFO Restart (Release 1.1)
======================================================

1 Cause
-------

The bench case ``test=reset_top +reset_case=running_tx`` drives ``rst_n``
low for 0.6 to 1.1 ns while the TX FIFOs are read, in six trials, and
requires that lane 0 sends nothing before the SR that opens the realigned
stream. On the RTL of release 1.0 it failed in all six trials in the
simulator (four-state) and in one in the Verilator build that sign-off
uses. The restart was worked cycle by cycle from probes of the RTL run
(signals named as in the lane and the top).

Stale word
~~~~~~~~~~

Trial 0, ``rst_n`` low from 21927.711 to 21928.311 ns, no clk_tx edge in
between. Edge k is the first clk_tx edge after the pulse:

===========  ==============  =============  ===========  ==========  ===========  ===========
clk_tx edge  tx_rst_async_n  tx_rst_sync_n  ``start_q``  available   ``tx_q``     ``tx_data``
===========  ==============  =============  ===========  ==========  ===========  ===========
k            0               1              1            1           aaaaa        00000
k+1          1               0              1            0           aaaaa        aaaaa
k+2          1               0              0            0           00000        00000
k+3          1               1              0            0           00000        00000
===========  ==============  =============  ===========  ==========  ===========  ===========

``rst_async_n`` (``release2_q``) clears without a clock and releases at
edge k+1, since the pulse ended before edge k. ``rst_sync_n`` (``hold2_q``)
takes the assertion two edges later and holds it to edge k+3. The port
register ``tx_q`` loads at edge k, while the reader's synchronous reset has
not yet acted, and the gate, which opened on ``rst_async_n`` alone, shows
that word at edge k+1. It is the TPS1 word from before the reset (group
2aa). With clk_tx stopped across a reset, the same holds for the first
edges after the clock returns, because ``hold1_q`` and ``hold2_q`` keep
their values from before the reset.

Words of an abandoned alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the gate opened on both reset outputs, trial 2 (a pulse of 0.8 ns)
still failed: lane 0 sent group 17c (K28.5, the fill symbol) before its
opening SR. The probes of the deskew and of lane 0's TX FIFO show:

- Lane 2 came up 70 ns before the others (``lane_up`` 0100 at 23371.7 ns),
  found its SR, and deskew went from the search to ``ALIGNED`` on lane 2
  alone (23428.1 ns), as the specification allows.
- While aligned it delivered 14 symbols to every lane: lane 2's data, and
  the fill symbol (17c and 283 in RD- and RD+) to the down lanes 0, 1 and 3.
  The TX FIFO writers were released (``ctl_tx_release`` since 23310 ns), so
  lane 0 stored seven words of fill symbols.
- Lanes 0, 1 and 3 came up at 23441 to 23445 ns, the set of up lanes
  changed, and deskew returned to the search without an error. TX had not
  started, so nothing drained the seven words.
- At 24059.5 ns deskew aligned on all four lanes, the FIFOs reached
  ``TX_START_LEVEL`` with the new stream behind the old words, TX started,
  and the reader sent the oldest word first: group 17c at 24105.4 ns.

The second fault is therefore not in the reset release, and the order of the
gate and the reader's start is not its cause: any return to the search
before TX start leaves the words of the abandoned alignment in the TX FIFOs,
after any reset. In release 1.0 the stale word of the first fault came
first and hid it.

2 Change
--------

Both changes are in eco/01_tx_restart.patch, which make applies to a copy of
the locked RTL under build/eco/src.

- Lane (``tx_fifo``): the TX port gate opens on ``read_rst_async_n &
  read_rst_n``, both outputs of the clk_tx reset synchronizer, as the
  specification's reset section requires of every output gate and as the
  clk_core and clk_cfg ports already were. One AND of two existing nets.
- Top (``lttpr``, ``tx_start_control``): deskew's aligned state is
  registered in clk_core and synchronized into clk_tx. At the clk_tx edge
  where it is seen to fall, if TX start is 0, the readers' ready AND is
  forced to 0 for that cycle, which reaches the four TX FIFO writers as a 0
  of ``ctl_tx_release``, and TX start may not set again until every lane's
  fill flag has been seen at 0 from the eighth clk_tx edge after the
  restart on. The writers restart through the FIFO reset protocol, and the
  next stream starts in empty FIFOs. Twelve registers and their gates.

The top change took three forms. The first decided the restart in clk_core,
on TX start brought in through a synchronizer, and dropped the band's
release for one core cycle; the first review (section 3) showed that it
raced with TX start. The second made the decision at the TX start
register's edge but took the fill flags from the next edge on; the second
review showed that a stale 0 there still let TX start rise on FIFOs being
restarted. The third, above, waits eight clk_tx edges before it takes them.
None of the earlier forms was signed off.

Verilator builds of the bench as sign-off makes it (``+period_ns=0.941``,
seed 1), on the RTL of 1.0, with the gate alone, and with both changes in
their final form (the bench patch eco/02_bench_mutants.patch included in the
last column):

============================================  =========  =========  ============
Run                                           RTL 1.0    gate only  both changes
============================================  =========  =========  ============
``test=reset_top +reset_case=running_tx``     fails (1)  fails (1)  passes
the twelve runs of the bench                  pass       pass       pass
============================================  =========  =========  ============

In the simulator (four-state, ``+period_ns=0.941``), the RTL of 1.0 failed
five of the six trials with the stale word, and the gate alone failed trial
2 with group 17c. Those simulator runs loaded the unit benches' model of
``sync_bit``, with random delays, after the RTL's, which also made
``test=full`` miss its latency bound there; with the RTL's own model
``test=full`` passes in the simulator. ``test=false_sr`` fails in the
simulator on the unchanged RTL of 1.0 with either model (the lanes never
lock in its case-stream phase), where the Verilator build passes it. That
difference between the two simulators is open: it was seen, not explained.

3 Review
--------

The change got the plan's review: a reader with no part in the fix had the
specification and the change, worked the cases of the issue through it,
and reported what could be shown. doc/design_review.rst holds each finding
as a row (DR-20 to DR-24).

The first reading, of the clk_core form, found the race of DR-20 with its
own bench cases: a return to the search in the 13 core cycles before TX
start let TX start rise on FIFOs being restarted, sent up to two words of the
abandoned alignment and raised an underflow. On the final RTL the same cases
were run by hand (Verilator, seed 1, the reviewer's bench tasks with their
probes renamed):

- ``test=race``, ``rx1_rst_n`` falling from 698 to 732 ns around TX start
  at 727.7 ns, 13 points: every run passes, no word of the abandoned
  alignment leaves a port.
- ``test=race2``, ``tx_rst_n`` with ``rx1_rst_n`` offset by -20 to +60 ns,
  5 points: every run passes.
- ``test=race4``, lanes 0, 1 and 3 released at 560 to 588 ns after lane 2:
  deskew leaves the alignment on lane 2 at 726.5 ns, 1.2 ns before TX start
  rises, which the clk_tx edge sees first. TX starts on that alignment, lane
  2 opens with its SR (group 0bc) and lanes 0, 1 and 3, which were down,
  with the fill symbol, then the FIFOs drain and TX restarts, as the
  specification states for a return after TX start. The reviewer's own
  check in this task, that lane 0 opens with an SR, does not hold for a lane
  that was down in the alignment TX start served, and fails there.

The second reading, of the form that took the fill flags from the next
edge on, added the case ``test=rr`` (``rx1_rst_n`` at a chosen time after
lane 2 alone has aligned, with a chosen phase of clk_tx) and found DR-25:
TX start rose on FIFOs being restarted in 109 of 245 restarts at the
specified clocks, each followed by an underflow interrupt with no word
sent. The same 40 points of that case were run on the second and the
third form (``+tx_phase_ps`` 0, 800, 1,600 and 2,400, ``+rr_ns`` from 694
to 714):

==============================  ===========  ===========
Form                            second       third
==============================  ===========  ===========
runs with a restart             34           34
runs with an underflow after    17           0
runs failed                     0            0
==============================  ===========  ===========

The bench's own checks passed in every one of these runs on both forms: the
false TX start sends no word at the specified clocks, which is why only the
underflow after the restart shows it.

These hand runs are not part of ``make signoff``: the bench has twelve runs
at most, all taken.

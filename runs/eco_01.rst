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

4 ECO Flow and Runs
-------------------

``make`` applies ``eco/*.patch`` to a copy of rtl/ and tb/ (build/eco/src) and
synthesizes both levels from it, with the script and settings of release
1.0. flow/eco_cones.py takes from that netlist the fan-in cones of the
changed endpoints that the Makefile names, the TX ports ``tx_data`` of the
lane and the TX start control registers and deskew's new register at the
top, down to registers, named cells and ports, which it pairs with the
released routed netlist by name. flow/eco_functional.tcl then edits the
released routed database: new cells and nets of the cones, the endpoints
moved onto them, and old drivers left without loads taken out; the new
cells start beside the cells they connect to and are legalized with every
other cell locked; only nets whose pins changed lose their wires and are
routed again; the rows are filled again. At the top the change is timed in
shift, where clk_core and clk_tx are one clock, and each endpoint of the
change under 15 ps of hold at FF gets delay cells (two HB4 cells before the
synchronizer's first stage, which missed by 53 ps before them). No other
repair is run. The flow's final report and GDS merge finish each level, and
the lane's views are written from the ECO database one corner a session;
its abstract must equal release 1.0's (the rule fails otherwise).

=============  =======  =====  =======================================================================
Run            Commit   Level  Result
=============  =======  =====  =======================================================================
eco_lane_01    a1500b1  lane   SIGNOFF PASS, 29 checks, with the second form of the top's RTL in its bench
eco_top_01     a1500b1  top    stopped: 9 nets with partial parasitics (new instances named with bare
                               bus brackets) and hold in shift missed by up to 30.9 ps at FF on the
                               synchronizer's input
eco_top_02     3737085  top    stopped after the second review; slack and the layout checks passed
signoff_03     b26195f  both   clean ``make signoff``: lane SIGNOFF PASS (28), top SIGNOFF PASS (30),
                               every own check passed
=============  =======  =====  =======================================================================

Run signoff_03 cloned commit b26195f into a new folder with an empty build
folder and ran ``make NUM_CORES=8 SIGNOFF_RECORD=--record signoff`` once,
whole (started 02:23:32 UTC). It rebuilt release 1.0 from the RTL to GDS,
put the ECO into both levels, signed off the ECO lane and then the ECO top,
and ran the project's own checks on the ECO layouts. Its record check wrote
the figures of both ECO levels to runs/signoff.csv, as the first run of the
new configurations; the release runs compare against them. ``lock`` is not
applicable in a clone outside the project's folder, as for signoff_02.

Before and after, from sign-off's report.json of runs signoff_02 (release
1.0) and signoff_03 (``make eco-table``):

=============================  ==============  ==============  =========  =========
Figure                         lttpr_lane 1.0  lttpr_lane 1.1  lttpr 1.0  lttpr 1.1
=============================  ==============  ==============  =========  =========
cells added                    -               44              -          57
cells removed                  -               21              -          6
cells resized                  -               0               -          0
cells moved                    -               0               -          0
nets rerouted                  -               87              -          91
placed cells                   11,725          11,748          12,746     12,797
cell area (um2)                2113.7          2115.1          1818.1     1824.8
setup, func, SS (ps)           +76.5           +76.6           +42.7      +63.9
setup, func, TT (ps)           +134.7          +135.2          +120.3     +109.9
setup, func, FF (ps)           +166.4          +166.6          +147.2     +136.2
setup, shift, SS (ps)          +470.7          +457.5          +27.0      +27.0
hold, func, SS (ps)            +37.1           +37.1           +37.1      +37.1
hold, func, TT (ps)            +23.4           +23.4           +23.2      +23.2
hold, func, FF (ps)            +13.6           +13.6           +10.9      +10.9
hold, shift, SS (ps)           +37.1           +37.1           +14.1      +14.1
hold, shift, TT (ps)           +23.4           +23.4           +18.0      +18.0
hold, shift, FF (ps)           +13.6           +13.6           +10.9      +10.9
clock skew (ps)                27.0            27.0            347.4      347.3
clock insertion (ps)           299.6           299.6           743.8      743.7
static IR drop, worst net (%)  0.211           0.211           1.368      1.368
power at TT (mW)               3.068           3.074           33.1       33.1
mutants caught, all (%)        100             100             90         90
mutants caught, control (%)    95              100             90         90
verdict                        PASS            PASS            PASS       PASS
=============================  ==============  ==============  =========  =========

The top's setup in func at SS moved from +42.7 to +63.9 ps because the
functional constraints of release 1.1 no longer time ``scan_in`` within
clk_core (doc/integration.rst, section 9.2); its worst path in func is now
``cfg_phase``. The lane's setup in shift moved from +470.7 to
+457.5 ps on its TX port outputs, through the new gate.

Lines of the sign-off reports of run signoff_03::

    SIGNOFF PASS lttpr_lane_eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, record
    frozen     placement: 0 changes (21 removed cells listed in frozen.except)
    goals      cells_added: 44 (at most 44); cells_moved: 0 (at most 0); nets_rerouted: 87 (at most 90)
    faults     tx_gate_of_release_1_0: caught by bench:run/test=reset_top,reset_case=running_tx
    faults     released_lane_layout: caught by gatesim:final/test=reset_top,reset_case=running_tx
    mutants    control: 100 % (at least 70), 20 of 20 caught

    SIGNOFF PASS lttpr_eco: 30 passed; not applicable: lock, antenna, rebuilt, record
    slack      setup/shift/SS: 0.026983 ns, cfg_rst_n to u_axi_regs.aw_word_q[1]$_SDFF_PP0_/D
    slack      hold/func/FF: 0.010896 ns, u_link_training.u_request.link_bw_set_q[0] to ...training_pattern_written_q/SI
    goals      cells_added: 57 (at most 59); cells_removed: 6 (at most 6); nets_rerouted: 91 (at most 110)
    faults     no_tx_fifo_restart: caught by bench:run/test=reset_top,reset_case=running_tx (trial 2, group 17c)
    levels     lttpr_lane: build/eco/signoff/lttpr_lane_eco/report.json says PASS

.. image:: ../doc/images/lttpr_lane_eco.png
   :width: 640
   :alt: the ECO lane with its 44 new cells marked in red at the TX port edge

The picture (``make eco-picture``) shows the ECO lane's GDS with the 44 new
cells marked; they lie beside the TX port buffers on the east edge.

5 Own Checks of signoff_03
--------------------------

Every part of ``make signoff`` after the two sign-off runs passed on the
ECO layouts:

- Scan flush (``make eco-scan-shift``): lane 8 chains and 4,256 bits, top
  39 chains and 21,957 bits, no bit wrong. The chains are release 1.0's;
  the ECO adds no scan flop.
- Four-state reset check on the patched RTL (``make eco-reset-x``): passed,
  and its copy with the TX port gate taken out failed, as it must.
- Lane clock balance: every limit holds. Top clock plan: every rule met, on
  the ECO's final report and its shift levels.
- Flat hold (``make eco-flat-timing``): no miss in any class; the table is
  below. The new crossing from deskew's aligned register into the
  synchronizer is the shift-mode crossing row (49.4 ps at FF).
- Clock targets, timed flat at SS and FF: every target met (clk_core
  across levels 92.4 ps at SS against 100).
- Targets that sign-off does not judge (``make eco-targets``): no target
  missed; hold buffers 7.21% of the lane's cell area and 3.96% of the top's.
- Read-back of the hand-off views in func: 147 figures, 46 explained, none
  over 10 ps otherwise (153 and 50 in release 1.0, whose scan_in paths into
  the lanes the ECO's constraints no longer time within clk_core).
- Hand-off: 28 files with their manifest. The manifest names the commit
  b26195f as dirty, because the run's record check had written
  runs/signoff.csv before it.

======  =====  ===============  ===============  ===============  ===============  ===============
Corner  Mode   domain_crossing  sram_pin         scan_segment     partition_port   all
======  =====  ===============  ===============  ===============  ===============  ===============
SS      func   72.1             97.8             37.1             62.1             37.1
SS      shift  159.8            97.8             37.1             100.3            37.1
TT      func   37.6             50.4             23.2             34.0             23.2
TT      shift  85.5             50.4             23.2             70.0             23.2
FF      func   15.8             21.9             10.9             18.9             10.9
FF      shift  49.4             21.9             10.9             32.7             10.9
======  =====  ===============  ===============  ===============  ===============  ===============

6 Failed or Unchecked
---------------------

- The first top run of the ECO (eco_top_01) failed twice: nine nets had
  partial parasitics, because new registers were named with bare bus
  brackets where the database escapes them, and hold in shift missed by up
  to 30.9 ps at FF on the new synchronizer's input. Both were fixed in the
  script (escaped names; delay cells on the change's endpoints).
- The reviewers' sweep cases (``test=race``, ``race2``, ``race4``, ``rr``)
  were run by hand and are not in the repository's bench, whose twelve runs
  are taken; DR-23 keeps that open.
- The twelve new registers at the top are not scan flops.
- Top mutant 6 (the readers' settle hold) survives, neither caught nor
  proved; mutant 10 of this draw (8 of release 1.0's) is proved equivalent
  only from equal lane states (runs/mutants_eco.rst).
- The simulator's failure of ``test=false_sr`` on the RTL of release 1.0 is
  not explained, and the run was not tried there on release 1.1 (section 2).
- Release 1.0's sign-off was not run again in signoff_03; its layouts were
  rebuilt as the ECO's start and equal those of signoff_02 (the lane's DEF,
  netlist and SPEF were compared byte for byte after an earlier rebuild).

.. ----------------------------------------------------------------------------
.. mutants_top.rst : surviving mutants of the top and their verdicts
.. ----------------------------------------------------------------------------

Mutants of the Top
==================

1 Survivors
-----------

The mutants check of the top's last sign-off caught 26 of 30 mutants of the
general draw and 18 of 20 of the control draw, with one more control mutant
proved equivalent by sign-off itself. Its proof of each of the six
survivors below ran out of time and left an empty log, so none of them was
replaced. The RTL is the frozen RTL of b5e307e.

The survivors and their changes are listed below.

======  =======  ============================  ==============================================================
Mutant  Draw     Place                         Change
======  =======  ============================  ==============================================================
6       all      fifo_read_control.sv:90       lane 3 TX FIFO reader, bit 3 of ``wait_q + 1`` inverted
8       all      tx_start_control.sv:57        ``ready_q[1]`` stuck at 1 in ``&ready_q`` (``ready_all_q``)
21      all      aux_receiver.sv:208           ``rst | hold_idle`` stuck at 0 for ``bit_valid_q`` alone
23      all      clock_reset.sv:188            ``~cfg_rst_sync_n`` inverted in the set term of ``cfg_seen_q``
91      control  deskew_control.sv:151         ``wait_count_q`` reset to 2'b10 instead of 0
106     control  aux_transmitter.sv:186        ``start`` inverted in ``idle & start`` of the byte clock gate
======  =======  ============================  ==============================================================

2 Verdicts
----------

Mutant 23 is caught by a new phase of ``test=reset_top``. The other five
change no behaviour at the top's ports in the RTL, so no port check can
catch them. The verdicts are listed below. Section 3 gives the reasoning and
section 4 the checks behind it.

======  =======================  =====================================================================
Mutant  Verdict                  Evidence
======  =======================  =====================================================================
6       equivalent at the ports  reasoning (TX readers in lockstep), port traces identical in 13 runs
8       equivalent at the ports  reasoning (TX readers in lockstep), port traces identical in 13 runs
21      equivalent at the ports  reasoning, port traces identical in 13 runs, proof undecided
23      caught                   ``test=reset_top``, SR opening the stream after a short ``rst_n``
91      equivalent               proof on ``deskew_control``, port traces identical in 13 runs
106     equivalent at the ports  reasoning, port traces identical in 13 runs, proof with one assumption
======  =======================  =====================================================================

3 Reasoning
-----------

**Mutant 23.** The mutant sets ``cfg_seen_q`` while ``cfg_rst_sync_n`` still
holds its value from before ``rst_n``, because clk_cfg stops with at most
one more edge. The band's lane controls then take the clk_cfg registers'
values from before the reset for one core cycle after the clk_core logic
leaves reset, or for three when the divider stopped without that last edge,
where the specification (section 2.3) holds them at their reset values
until the clk_cfg reset has been seen. With a TX pattern in that stale
CONTROL, a rst_n short enough that the synchronized TX release and fill
room flags still read 1 lets deskew send fill symbols. The TX FIFO
writers drop them, but the lanes encode them first, and in the trials that
catch the mutant they leave the TX running disparity turned. The SR that
opens the stream after realignment then goes out in its RD+ form (343h on
lane 0) where the RTL sends the RD- form (0BCh).

The new phase asserts ``rst_n`` six times for 0.6 to 1.1 ns, from a falling
clk_core edge in each ``cfg_phase``, while CONTROL holds TPS1 by override
with every lane disabled. Each pulse falls in the refill of the TX FIFOs
after a ``tx_rst_n``, 30 to 50 ns before the first TX word, taken from the
refill just before it, so that TX start is clear and nothing is read. After
``rst_n`` the whole block is reset and the controls in force are at their
reset values, so nothing is encoded before the SR that opens the realigned
stream (sections 2.3 and 5.1), and that SR must be the same group as after
power-up. No word may leave lane 0 before it. In a run on sign-off's
mutated netlist, trials 2 and 5 caught the mutant::

  BENCH FAIL at 16581.135 ns: rst_n over stale controls, trial 2: lane 0 opens with SR group 343, after power-up with 0bc
  BENCH FAIL at 20371.050 ns: rst_n over stale controls, trial 5: lane 0 opens with SR group 343, after power-up with 0bc

**Mutant 91.** ``wait_count_q`` is read only in state WAIT, and WAIT is
reached from the reset state CLEAR through SEARCH and LOAD, each of which
loads ``wait_count_q`` with 0. The reset value is therefore never read.

**Mutant 106.** In IDLE every enabled edge of the byte gate loads the ACK
byte (0). The mutant loads it in every idle cycle without ``start`` instead
of on the edge with ``start``, so ``byte_q`` differs only if ``start`` comes
in the first idle cycle after a reply, before any such edge. The reply
start needs the training controller in EXPECT_REQUEST, which it enters only
on the edge after ``done``, by which time the mutant has already loaded 0.

**Mutant 21.** The extra ``bit_valid`` can appear only on the first edge of
a receiver reset, from a bit decoded in the cycle before. Every register
that reads ``bit_valid`` is in ``aux_request``, and that reset lasts at
least two clk_cfg edges in ``func`` (the release of ``reset_sync`` takes
two edges and its hold stages two more), so the request parser is reset on
the edge that would take the bit. In ``test_mode`` a one-edge reset can let
it count one bit, but the receiver returns to IDLE, and the bit count,
header and pending flags are cleared or shifted out after the next frame
start, before any of them is read. Under ``hold_idle`` the receiver is
already in IDLE, where no bit is decoded.

**Mutants 6 and 8.** The four TX FIFO readers share clk_tx, their resets
come from ``rst_n`` and ``tx_rst_n`` alone, and their writers share
``ctl_tx_rst``, ``ctl_tx_release`` and the deskew output cycles. In the RTL
the four readers therefore leave reset and hold in the same clk_tx cycle,
and ``sts_tx_ready`` is equal on all lanes, so ignoring lane 1's copy
(mutant 8) changes nothing. Mutant 6 counts lane 3's settle wait as 0, 9,
2, 11 and so on, so its hold ends one cycle after the writer's answer
instead of three, and the unanswered escape comes after 55 cycles instead
of 63. Lane 3's reader then leaves reset early, but the release of the
writers waits for the other three readers, and until TX start, which needs
all four FIFOs filled, lane 3 reads nothing and sends 0.

Both mutants would act only if one lane's synchronizer took a cycle longer
than the others', which the RTL cannot show. The bench cannot model that
inside the design. Sign-off runs its mutants on one flattened netlist of
the whole top (``mutants/mutated.v``), where ``sync_bit`` and
``reset_sync`` no longer exist as modules, so a bind to them, which the
bench may not use in any case, would act on the plain runs and not on the
mutant runs. A ``[sim]`` model of ``sync_bit`` would make it a box that
mutation testing leaves out, which hides its mutants (mutant 108 in
``sync_bit`` is caught today). At the ports, an extra settle cycle of a
port synchronizer is the same stimulus as a port that changes one edge
later, and the new phase varies the ``rst_n`` width and phase already. It
cannot make the four TX readers differ. No synchronizer model was
therefore added to the bench.

4 Checks Made
-------------

The survivors were run on sign-off's own mutated netlist
(``mutants/mutated.v`` of the last sign-off, selected with
``+signoff_mutant``), in a copy of the bench in the build folder that
prints ``tx0_data`` to ``tx3_data`` on every falling clk_tx edge and every
other output port on each change. Each of the twelve runs, before the new
phase, and one probe run were compared line by line with the unmutated
netlist. The probe pulses ``rst_n`` eight times and ``tx_rst_n`` four
times in traffic at varied clk_cfg phases, widths and clk_tx phases, each
after a CONTROL override with lane enables 0101 or 1010, a TX pattern, a
checker pattern, FEC and a substitution, and then overlaps ``cfg_rst_n``
and ``rst_n`` eight times in both orders. These copies are not part of the
project.

The comparison is listed below.

==========  ===========  ======================  =========
Run         Trace lines  Mutants 6, 8, 21, 91,   Mutant 23
                         106
==========  ===========  ======================  =========
workload    17,892       identical               identical
full        116,816      identical               identical
skew        19,827       identical               identical
reset_top   19,427       identical               identical
reset_lane  20,601       identical               identical
lane_down   11,996       identical               identical
axi         39,259       identical               identical
training    68,895       identical               identical
fec         26,136       identical               identical
false_sr    41,244       identical               identical
tx_pause    18,794       identical               identical
cold_start  23,241       identical               identical
probe       91,751       identical               differs
==========  ===========  ======================  =========

In the probe, mutant 23 differs from the RTL in three windows after short
``rst_n`` pulses, where each differing TX group is the other disparity's
form of the same symbol. That led to the phase of section 3. As a check of the method,
mutant 24, which ``test=reset_top`` catches, differs from line 3,812 of that
run's trace on.

Equivalence of a module and its mutated copy was checked with the property
checker's PDR engine on a miter that starts from zeros with every input
free, latches and clock gates modelled, and ``scan_en`` held at 0. The
results are listed below.

======  ===================  ==================================================================
Mutant  Module               Result
======  ===================  ==================================================================
91      ``deskew_control``   proved in 1 s
106     ``aux_transmitter``  fails when ``start`` is 1 in the first idle cycle (step 499)
106     ``aux_transmitter``  proved in 10 min with ``start`` 0 while ``done`` is 1
21      ``link_training``    undecided after 36 min (frame 68), stopped
======  ===================  ==================================================================

The assumption of the second proof of mutant 106 holds in
``link_training``, as section 3 gives. As a check of
the method, ``deskew_control`` with an idle ``wait_count_q`` of 1 instead of
0 fails at step 11.

5 Figures
---------

The figures of the mutants check are listed below. Before is the top's last
sign-off, and after is ``signoff run signoff/lttpr.toml --only
bench,mutants`` on commit 4f3f3cf, with the same draw.

=================  ==============  ==============
Draw               Before          After
=================  ==============  ==============
all                86.7% (26/30)   90.0% (27/30)
control            90.0% (18/20)   90.0% (18/20)
=================  ==============  ==============

The run's report gives these lines, with mutant 23's row of mutants.csv::

  PASS  bench        21 of 21 items passed, 135 s
          note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 1085 s
  23,all,caught,test=reset_top,"rtl/clock_reset.sv:188: '~cfg_rst_sync_n' inverted in ..."

The simulator also passes ``test=reset_top`` on the RTL. The other eleven
runs did not change and were not run there. The lane's bench, which is the
same bench, passed with ``signoff run signoff/lttpr_lane.toml --only bench``
(17 of 17 items, the runs 45 s in all). The lane's mutants were not run.

6 Misses and Limits
-------------------

The new checks found a fault of the RTL that stays open, because the RTL
is frozen. The lanes' TX port gate opens on the clock-free reset output
alone, while the specification (section 2.3) opens output gating only when
both outputs have released. After a ``rst_n`` that spans fewer than two
clk_tx edges while a lane reads its TX FIFO, the port register's last word
from before the reset leaves the port when the gate opens, where the
Interface Specification (section 6) sends 0 until TX start. The check is
kept in ``test=reset_top`` and runs with ``+reset_case=running_tx``, the
same six pulses while the TX ports send the pattern. It is not among the
twelve runs, because it fails on the current RTL. In the simulator on the
RTL, and on sign-off's netlist with no mutant on, every trial failed at the
same times, the first two as below::

  BENCH FAIL at 21635.178 ns: rst_n of 0.6 ns over stale controls with TX running, trial 0: lane 0 sends group 2aa at 21298.159 ns before its opening SR
  BENCH FAIL at 22267.242 ns: rst_n of 0.7 ns over stale controls with TX running, trial 1: lane 0 sends group 2aa at 21969.727 ns before its opening SR

No check of the bench reaches the TX readers' settle hold or the AND of the
four readers' ``ready``, because in the RTL every lane settles in the same
cycle. Both protect against one lane's synchronizer taking an extra cycle,
and neither is verified by the top's bench.

``test=reset_top`` grows from 13.4 to 22.0 us of simulated time, and from
1.9 to 4.3 s in sign-off's bench. The twelve runs took 50 s in all, against
42 s in the last sign-off and the 40 s that sign-off asks for, on a machine
shared with other runs.

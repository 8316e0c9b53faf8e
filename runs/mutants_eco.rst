.. ----------------------------------------------------------------------------
.. mutants_eco.rst : survivors answered for the ECO of release 1.1
.. ----------------------------------------------------------------------------

Mutants of Release 1.1
======================

1 Survivors
-----------

Three survivors of release 1.0's mutants check were taken up again on the
RTL of the ECO (release 1.0 with the ECO's RTL patch). The survivors and
their outcomes are listed below.

======  =====  =======  ========================  ===============================================  =================================
Mutant  Level  Draw     Place                     Change                                           Outcome
======  =====  =======  ========================  ===============================================  =================================
107     lane   control  fifo_write_control.sv:55  ``u_eb.u_write_control``, bit 1 of the FREEZE    caught by ``test=reset_lane``
                                                  hold value inverted, so FREEZE with the reader
                                                  still ready goes to WAIT_LOW
8       top    all      tx_start_control.sv:57    ``ready_q[1]`` stuck at 1 in ``&ready_q``        proved equivalent, two start
                                                                                                   states
6       top    all      fifo_read_control.sv:90   lane 3 TX FIFO reader, bit 3 of the settle       not caught, not equivalent
                                                  count's next value inverted
======  =====  =======  ========================  ===============================================  =================================

Each mutation was inserted by hand into a scratch copy of the patched RTL,
behind a plusarg, and checked with the Verilator build of the bench that
sign-off uses. Sign-off's own mutated netlists were not rerun.

2 Elastic Buffer Writer (Lane Mutant 107)
-----------------------------------------

The writer of the elastic buffer stays in FREEZE until the reader has
dropped its ready flag, and then clears its pointer in CLEAR. The mutant
leaves FREEZE for WAIT_LOW while the reader is still ready. As long as
``rx_rst_n``'s synchronized reset lasts, WAIT_LOW returns to FREEZE, so a
reset longer than the handshake still passes CLEAR. A ``rx_rst_n`` shorter
than one clk_rx period holds the writer's reset for two clk_rx edges only,
and the reader's answer arrives later. The writer then goes from WAIT_LOW
to WAIT_REL and back to RUN with its old pointer, while the reader restarts
at the cleared one and passes on up to 63 words from before the reset.

Those words leave the buffer while the lane is not up, so deskew drops them
and no TX port shows them. The port traces of the twelve runs and of
``running_tx`` were identical with and without the mutant.
The pattern checker and the FEC tracker take every symbol of the buffer,
though, so the replay reaches the symbol error counters. The new phase at
the end of ``test=reset_lane`` locks the checker on TPS1 on all four lanes,
clears the counters, sends one wrong TPS1 symbol on a lane and 10 to 16
clk_rx edges later pulses that lane's ``rx_rst_n`` for 0.6 ns. The lane
must then count exactly one symbol error. In the simulator the run on the
mutant fails on every lane (Verilator stops at the first)::

  BENCH FAIL at 14475.932 ns: lane 0 counts 3 symbol errors for one wrong symbol before a short rx_rst_n
  BENCH FAIL at 14816.574 ns: lane 1 counts 2 symbol errors for one wrong symbol before a short rx_rst_n
  BENCH FAIL at 15160.980 ns: lane 2 counts 2 symbol errors for one wrong symbol before a short rx_rst_n
  BENCH FAIL at 15511.032 ns: lane 3 counts 2 symbol errors for one wrong symbol before a short rx_rst_n

The delay was chosen from a sweep in which every lane took the same delay.
The counts of the four lanes are listed below. The RTL loses the wrong
symbol in the reset below 6 edges. The mutant's replay runs from the
cleared pointer up to the writer's old one, so it can leave out the
symbol's word where that pointer has wrapped since the symbol, which is
the likely cause of the single counts at 8 and 24 edges (not traced).

=====  ===========  ===========
Delay  RTL          Mutant 107
=====  ===========  ===========
5      0 1 0 0      2 2 1 2
6      1 1 1 1      3 2 2 3
8      1 1 1 1      3 2 2 1
10     1 1 1 1      3 2 2 2
16     1 1 1 1      3 2 3 2
24     1 1 1 1      1 3 1 1
=====  ===========  ===========

With the bench's delays of 10, 12, 14 and 16 edges the RTL counts 1 on
every lane and passes, in the simulator and in Verilator with every
register starting at 0, at 1 and at random (seed 7). The mutant fails in
all four cases. Mutants 6 and 8 pass the new phase.

3 TX FIFO Readers (Top Mutants 6 and 8)
---------------------------------------

The four TX FIFOs of the top take the same resets, the same release and
the same write strobe. Deskew's read and fill steps are single nets that
reach every lane, and the lane pipeline between deskew and the TX FIFO
passes the strobe through the same registers in every lane. From equal
start states the four readers and writers therefore move in lockstep, and
the lanes differ in their data alone.

**Mutant 8** changes the AND of the readers' ready flags only in a state in
which lane 1 is not ready and the other three are. The proof in
``tests/mutants/run_tx_ready.sh`` (``make tx-ready-proof``) shows that no
such state is reachable. It flattens the patched top, cuts deskew's read
step, fill step and aligned flag, and the four SRAMs, to free inputs, lets
every clock, reset and input port run free (``scan_in``, which the RTL
leaves unused, is tied to 0), and starts every register at 0 in one model
and at 1 in the other. Each register behind a clock gate is modelled as an
enabled register on the gate's input clock, enabled by the gate's enable
OR its test enable, as in the equivalence proof of release 1.2. A gate
that clocks anything else fails the run. Induction then merges the four
lanes' registers and the property reduces to a constant. As a check of
the method, ``make tx-ready-split`` holds lane 1's TX FIFO in reset with
``rx1_rst_n`` as well in a copy, and the proof fails there in frame 3.

The first form of the proof kept the gates' latches. On release 1.2
(``PATCH_DIRS='eco power'``), which adds 196 gates to the 491 of release
1.1, induction left 1,371 of the 1,698 registers from all zero, the
property did not reduce to a constant, and the run failed with "not
proved". No counterexample was found (none in 19 frames), and the lanes
stayed equal: the older induction engine, run separately on the same model,
merged every register from both start states. The failure was a limit of
the engine on the latch model, not a difference between the lanes. The
rewrite matches the latch at every rising edge of the input clock. It
drops the latch's own start state, which counts only while a clock starts
high.

The runs of ``make tx-ready-proof`` and ``make tx-ready-split`` at the
change gave the results below (times of the whole script).

=======  =====  ===========================  =========  ========  ==========
Release  Gates  Model registers (zero, one)  From zero  From one  Split copy
=======  =====  ===========================  =========  ========  ==========
1.1      491    777, 904                     proved     proved    frame 3
1.2      687    1,584, 1,710                 proved     proved    frame 3
=======  =====  ===========================  =========  ========  ==========

The proofs take 15 to 18 s on release 1.1 and 21 to 26 s on release 1.2.

The start states are a limit of the proof. The TX FIFO writers carry no
reset and run through FREEZE, CLEAR and WAIT_LOW while their reset lasts,
so from an arbitrary power-up state they can leave reset up to two core
cycles apart, and the readers' ready flags one clk_tx cycle apart. The
band's AND then waits for the last lane, which the mutant can skip for
lane 1, once, before deskew has anything to write. Sign-off's runs start
every register at 1 and the simulator at X, so the lanes start equal
there. The port traces of the thirteen runs were identical with and
without mutants 6 and 8.

**Mutant 6** makes lane 3's settle hold end two clk_tx cycles early (its
count goes 0, 9, and then passes the settle level of 3). In lockstep the
other three readers still hold the band's release, and lane 3 has nothing
to read, so no port changes. The first form of the ECO's top change decided
the restart in clk_core, so a return of deskew to its search in the two or
three core cycles after TX start could restart the TX FIFOs with TX start
set. The readers then left their hold with an empty FIFO and reported an
underflow, lane 3 two clk_tx cycles before the others with the mutant, and
the underflow interrupt rose 5.6 ns earlier. A scratch run that forced the
restart pulse in the cycle of TX start gave the traces below, with the TX
ports equal throughout.

=========  ========================  ============================
Run        ``irq`` rises             IRQ_STATUS after the restart
=========  ========================  ============================
RTL        779.207 ns                02h
Mutant 6   773.561 ns                02h
Mutant 8   779.207 ns                02h
=========  ========================  ============================

In the final form the restart is decided at the TX start register's edge
and only while TX start is 0 (runs/eco_01.rst), so a restart no longer
follows TX start, and the one way found here in which mutant 6 reached a
port is closed. No other was found, and no proof of equivalence was made:
the mutant stays a survivor.

4 Checks Made
-------------

The twelve runs of ``designs/lttpr_lane.json`` and ``test=reset_top`` with
``+reset_case=running_tx`` were run on the ECO's RTL, before and after
``eco/02_bench_mutants.patch``, in Verilator with ``+verilator+seed+1
+verilator+rand+reset+1 +period_ns=0.941``, one at a time on a machine
shared with other work (load near 10). Every run passed. The simulated
times and the wall times are listed below.

====================  ==========  =========  ===========  ==========
Run                   Sim before  Sim after  Wall before  Wall after
====================  ==========  =========  ===========  ==========
workload              12 us       12 us      1.59 s       1.81 s
full                  73 us       73 us      8.22 s       9.87 s
skew                  13 us       13 us      1.41 s       1.04 s
reset_top             22 us       22 us      3.21 s       3.07 s
reset_top running_tx  29 us       29 us      4.13 s       4.09 s
reset_lane            14 us       16 us      2.02 s       2.06 s
lane_down             8 us        8 us       1.23 s       1.43 s
axi                   24 us       24 us      3.73 s       3.08 s
training              46 us       46 us      6.06 s       4.34 s
fec                   18 us       18 us      2.56 s       1.78 s
false_sr              28 us       28 us      2.92 s       2.04 s
tx_pause              13 us       13 us      1.17 s       1.57 s
cold_start            16 us       16 us      2.34 s       2.29 s
====================  ==========  =========  ===========  ==========

The twelve runs of the ECO, with ``running_tx`` in place of the plain
``reset_top``, took 37.4 s before and 35.4 s after. The spread between the
two columns is the machine's load, and the 2 us added to
``test=reset_lane`` cost about 0.3 s at the bench's speed of near 7 us/s.
The simulator also passes ``test=reset_lane`` with the new phase on the
ECO's RTL. The other runs were not made there.

5 Misses and Limits
-------------------

Mutant 6 survives, neither caught nor proved equivalent (section 3). The proof for mutant
8 starts from equal lanes only, and covers the RTL, not sign-off's
flattened netlist. The new phase of ``test=reset_lane`` catches mutant 107
only while the writer's pointer does not wrap in the 10 to 16 edges before
each reset, which held on all four lanes in every run made here.

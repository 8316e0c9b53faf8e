.. ----------------------------------------------------------------------------
.. mutants_13.rst : survivors of release 1.2 answered for release 1.3
.. ----------------------------------------------------------------------------

Mutants of Release 1.3
======================

1 Survivors
-----------

Release 1.3 has release 1.2's RTL, so sign-off draws the same mutants. The
mutants check was run on both levels of release 1.3 before any change
(``signoff run signoff/lttpr_spare.toml --only mutants --out build/mut/top``
and the same with signoff/lttpr_lane_spare.toml into build/mut/lane), and
its survivors carry the numbers of release 1.2's list. Each change was read
from sign-off's mutated netlist (``mutants/mutated.v``), where it differs
from the wording of mutants.csv in two cases: mutant 91 inverts the
register's input after the reset mux, so the count is changed in every
cycle and not only in reset, and mutant 20 removes the reset of all four
output registers of the AUX receiver, of which mutants.csv names one. The
survivors are listed below.

======  =====  =======  ============================  =============================================================
Mutant  Level  Draw     Place                         Change
======  =====  =======  ============================  =============================================================
1       top    all      fifo_read_control.sv:127      lane 3 elastic buffer reader, bit 5 of the initial Gray code
                                                      inverted in ``write_copy_next``, which feeds only the copy
                                                      register's clock gate
10      top    all      tx_start_control.sv:101       ``ready_q[1]`` stuck at 1 in ``&ready_q``
20      top    all      aux_receiver.sv:208           ``rst | hold_idle`` stuck at 0 for the four output registers
29      top    all      link_training.sv:146          state bit 0 stuck at 1 while REPLY holds, so REPLY lasts one
                                                      cycle and the receiver listens during the reply
91      top    control  deskew_control.sv:151         input of ``wait_count_q[1]`` inverted after the reset mux
95      top    control  tx_pattern_gen.sv:154         lane 1 ``out_forward`` stuck at 1
106     top    control  lane_control.sv:116           lane 2 ``fec_en`` stuck at 1
108     top    control  fec_tracker.sv:112            lane 1 ``data_count_q[3]`` inverted at the register output
107     lane   control  tx_fifo.sv:86                 ``!running`` stuck at 0 in the reset of the TX FIFO's
                                                      ``odd_group_q`` and ``pair_open_q``
109     lane   control  pattern_checker.sv:96         ``decoded`` stuck at 1
======  =====  =======  ============================  =============================================================

2 Outcomes
----------

Six survivors are caught by new checks in three of the twelve runs and
one is proved equivalent. Three stay survivors in sign-off's count:
mutant 10, which keeps the proof of release 1.1, and mutants 20 and 107.
The outcomes are listed below, with the run of the final mutants check
that caught each.

======  =====  =====================================================  ======================================
Mutant  Level  Outcome                                                Evidence
======  =====  =====================================================  ======================================
1       top    caught                                                 ``test=reset_lane``
29      top    caught                                                 ``test=training``
95      top    caught                                                 ``test=fec``
106     top    caught                                                 ``test=fec``
108     top    caught                                                 ``test=fec``
109     lane   caught                                                 ``test=training``
91      top    proved equivalent, from all-zero and all-one starts   ``make mutant-proofs``
10      top    proved equivalent from equal lane starts               ``make tx-ready-proof``
20      top    survives, equivalent at the ports by reasoning only    section 4
107     lane   survives, neither caught nor proved                    section 4
======  =====  =====================================================  ======================================

3 Checks
--------

The checks are tb/mutant_checks.svh, which spare/01_mutant_checks.patch
adds after the patches of eco/ and power/. The bench includes the file and
calls its three tasks from existing runs, so the patch adds five lines to
tb/lttpr_tb.sv and changes none. No plusarg run was added.

**test=fec (mutants 95, 106 and 108).** The run's first error step flips a
symbol on lanes 0 and 2 only, so lane 1's FEC tracker was never asked to
count. Mutant 108 turns lane 1's data count into 8, 1, 10, 3 and so on;
it never reads 498, so every block meets its PM among the data and goes
unchecked. A new step flips a symbol on lanes 1 and 3, and each must count
one codeword error. The run then turns FEC off while the source still
sends framed blocks and the rewrite of D10.2 stays on. The specification
(section 4.2) frames and corrects only while ``ctl_fec_en`` is set, so the
monitor now compares every parity group with the received one, and a
flipped symbol on lane 2 must not be counted. Mutant 106 keeps lane 2's
parity update running and is caught at the first corrected parity group.
Last, TPS1 goes out by override with FEC on over the framed blocks. The
parity update follows the forwarded stream only (section 4.3). Mutant 95
keeps lane 1's parity update running under the pattern, which then
changes at the parity groups.

**test=training (mutants 109 and 29).** Under TPS1 every source sends
the group 04Ah once. It has three ones, so it is a code violation in
either disparity, while its low nine bits read as D10.2. Raw slots always
count as symbol errors (section 4.2), and every lane must count one symbol
and one code error; mutant 109 takes the group as D10.2 and counts none.
Then an AUX write to F0003h is answered as before, and as soon as the
reply is on the line the sink sends a second write of 5Ah to the same
address. The line is ignored from the end of a request until the reply is
out, so nothing may answer it and the register must keep AAh. Mutant 29
returns to EXPECT_REQUEST two cycles into the reply, takes the second
write and answers it.

**test=reset_lane (mutant 1).** The mutant differs only if lane 3's reader
resets while its copy of the write pointer holds 100000b, the Gray code of
the writer's 63rd word, and then leaves the copy there through the reset.
After the reset one word is read from an empty buffer, the read pointer
passes the write pointer, and the reader replays the words that it has
already passed on. The new phase restarts lane 3 with a short ``rx_rst_n`` at a fixed place
in the frame, with no SR among the three commas it relocks on, so the
writer then writes a word on every clk_rx edge from a known edge. A second
short ``rx_rst_n`` follows 114, 115 or 116 edges later, which freezes the
writer after its 62nd, 63rd or 64th word. A code violation 20 edges before
each second reset must be counted once, three in all. The edge count was
taken from a trace of the writer's pointer in a scratch copy of the bench,
which also showed the relock on the third comma: a restart whose three
commas took in the SR relocked 16 edges later.

In a scratch build of each level's mutated netlist with the new bench,
the runs concerned fail on each mutant and pass with no mutant on. The
first failures were as below::

  top 108, test=fec:       lane 1 counters symbol 0 code 0 disparity 1 fec 0, expected -1 0 -1 1 (-1 any)
  top 106, test=fec:       lane 2 TX index 24424: group 111 (D 00), expected raw 2bd
  top 95, test=fec:        lane 1 TX pattern 1: code violation 032
  top 29, test=training:   AUX reply at clk_cfg edge 15986 where none is due
  top 1, test=reset_lane:  lane 3 counts 5 code errors for three violations before restarts at the pointer wrap
  lane 109, test=training: lane 0 counters symbol 0 code 1 disparity 0 fec 0, expected 1 1 0 -1 (-1 any)

4 Proofs and Remaining Survivors
--------------------------------

**Mutant 91.** ``wait_count_q`` is read only in WAIT, against 3. The
mutant loads 2 outside WAIT and counts 2, 1, 0, 3 in it, which reaches 3
on the same cycle as the RTL's 0, 1, 2, 3. The script
tests/mutants/run_mutant_proofs.sh builds a miter of ``deskew_control``
and its mutant with every input free and both copies starting at all
zeros, and again at all ones, and the property checker's PDR engine
proves every output equal, in under a second. The planted copy of ``make
mutant-proofs-planted`` loads 3 outside WAIT instead, which ends WAIT
three cycles early, and the proof fails in frame 4 from zeros and in
frame 5 from ones.

**Mutant 10.** ``make tx-ready-proof`` with ``PATCH_DIRS='eco power'``
proved the band's ready AND independent of lane 1's flag from both start
states in 24 s (687 clock gates rewritten as enables). The proof starts
from equal lanes, which sign-off's own proof cannot assume, so the mutant
stays listed as a survivor.

**Mutant 20.** The extra pulses can only come on a clk_cfg edge with the
receiver's reset or hold. The hold starts within two cycles of a frame's
STOP and keeps the receiver in IDLE, where no bit or end is decoded. In
func mode ``cfg_rst`` comes from reset_sync's hold stages and lasts at
least two edges, so every pulse of the first reset edge meets a reset
``aux_request`` on the next. A start pulse after the last reset edge
clears only the bit count and the pending snoop flags, which the reset
has already cleared. The mutant is therefore taken as equivalent at the
ports in func mode, by reasoning. A miter of ``link_training`` and its
mutant with the two-edge reset as an assumption (484 registers, clock
gates as enables) was left undecided by the PDR engine after 600 s at
frame 56, so no proof is committed, and a reset of one edge in test mode
is not covered at all.

**Mutant 107.** The writer leaves RUN only when the band drops its TX
release or resets it, and in the mutant the bank select and the pair flag
then keep their values, or toggle on groups that still arrive. If an odd
number of groups arrive while the writer is stopped, as after a
``tx_rst_n`` in traffic, the first group after the restart is taken as an
odd group without its partner and dropped, and the stream starts one group
later. The bench cannot tell that from a restart one group later, because
the first group after such a restart is not fixed. If none arrive and the
last group before the stop was even, the first group after the restart
is written beside a stale even group, unless the 32-cycle partner wait
clears the flags first. A deskew return to the search before TX start
stops the data before the release drops, and the new stream's SR comes
more than 32 cycles after the restart, so only fill pairs of a TX pattern
could follow soon enough. No such case was built or traced. The 66 points
of the restart sweep, which return deskew to its search around TX start
with no TX pattern, all pass with the mutant on, in the scratch build of
the lane's mutated netlist. The mutant is not equivalent and stays a
survivor; a check would need a TX pattern over such a return, which the
twelve runs do not have.

5 Figures
---------

The mutants check was run with the draw of release 1.2 before the patch
(build/mut/top, build/mut/lane) and after it on commit 0a045d9
(build/mut/top13, build/mut/lane13). The figures are listed below.

=====  =======  ==============  ==============
Level  Draw     Before          After
=====  =======  ==============  ==============
top    all      86.7% (26/30)   93.3% (28/30)
top    control  80.0% (16/20)   95.0% (19/20)
lane   all      100% (30/30)    100% (30/30)
lane   control  90.0% (18/20)   95.0% (19/20)
=====  =======  ==============  ==============

The reports give these lines::

  PASS  mutants      2 of 2 items passed, 1532 s
          note: survivor 10 (all): ... tx_start_control.sv:101: u_tx_start.ready_q[1] stuck at 1 in '&ready_q' ...
          note: survivor 20 (all): ... aux_receiver.sv:208: 'rst | hold_idle' stuck at 0 ...
          note: survivor 91 (control): ... deskew_control.sv:151: bit 1 of the value after 'if (core_rst) begin' inverted ...
  PASS  mutants      2 of 2 items passed, 1069 s
          note: survivor 107 (control): ... tx_fifo.sv:86: '!running' stuck at 0, in the logic of u_tx_fifo.odd_group_q

Every mutant caught before is still caught.

The bench check passed on both levels before and after the patch
(``signoff run ... --only bench``, 21 of 21 items at the top and 17 of 17
in the lane). The simulated time of the twelve runs grows from 297 to
308 us, in ``test=fec`` (18 to 24 us), ``test=training`` (46 to 50 us)
and ``test=reset_lane`` (16 to 17 us). The wall times of the twelve runs
are listed below. Sign-off's sums come from the bench check, the lane's
with one run at a time and the top's with two, while other work kept the
machine at a load of 7 to 17. The sequential sums are the same bench
builds run one after the other at a load of about 3.

=====  ===========================  ======  ======
Level  Sum                          Before  After
=====  ===========================  ======  ======
top    sign-off's bench check       64 s    78 s
lane   sign-off's bench check       60 s    62 s
top    sequential, same builds      65.7 s  72.5 s
lane   sequential, same builds      71.5 s  73.6 s
=====  ===========================  ======  ======

A second bench check of the top after the patch also gave 78 s, and in
it the unchanged runs took longer as well (``test=full`` 20.3 s against
15.7 s before), so most of the spread is the machine's load. The report
gives::

  PASS  bench        21 of 21 items passed, 159 s
          note: the runs took 78 s in all; over 40 s makes gatesim and mutants slow

6 Misses and Limits
-------------------

Mutants 20 and 107 survive, for the reasons of section 4, and mutant 10
stays a survivor with its proof from equal starts.

The twelve runs took 60 to 78 s here, before the patch as after it, over
the 40 s that sign-off asks for. The requirement is not shown on this
machine, and the patch adds 11 us, or 3.7%, of simulated time to it.

The check of mutant 1 depends on the relock after a restart: three commas
with no SR among them and a word written on every edge after that. A
change of the aligner's acquire count, the comma spacing of the source or
the lane's skew moves the edge that hits the wrap, and the three trials
cover one edge on either side only.

The new checks ran in sign-off's Verilator bench, in the scratch builds of
the mutated netlists, and in the four-state simulator on the RTL, where
``test=fec``, ``test=training`` and ``test=reset_lane`` pass. The other
nine runs were not run there. Gate-level simulation of the new checks was
not run, as no netlists of release 1.3 were built here.

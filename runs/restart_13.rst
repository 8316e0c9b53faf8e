.. ----------------------------------------------------------------------------
.. restart_13.rst : TX FIFO restart runs of release 1.3
.. ----------------------------------------------------------------------------

Restart 13
==========

1 Runs
------

A return of deskew to its search before TX start restarts the four TX
FIFOs (specification, section 5.5). Release 1.2's sweeps reach that restart
with traffic on every lane and a lane reset as the cause. Release 1.3 adds
two runs of it to ``make test``: one with TPS3 held on TX across the
restart, and one whose cause is a deskew error. Both are made by
tb/restart_checks.sv, a second top that spare/02_restart_checks.patch adds
to the bench and that drives lttpr_tb through its own tasks. lttpr_tb takes
the two run names and leaves them to it. Sign-off's file list leaves the
new file out, so the twelve sign-off runs are as before.

``+test=restart_pattern`` writes TPS3 to CONTROL, lets deskew align on the
sources' SRs, and pulses tx_rst_n at 1500 ns. rx1_rst_n then falls +at_ns
after tx_rst_n rises, while the TX FIFOs refill, so deskew leaves its
aligned state before TX start and the fill of section 5.1 runs across the
restart. Lane 1 stays down, and deskew aligns again on the other three
lanes. Outside the tx_rst_n pulse the run checks that the four TX ports
send the same word in every clk_tx cycle, that every symbol continues TPS3
with no code or disparity error, and that no idle word follows TX start.
After the pulse TPS3 may resume at any phase. The run also checks that at
least 400 words were judged after the pulse and that neither the underflow
nor the deskew interrupt was raised.

``+test=restart_deskew_error`` stretches one clk_rx cycle of lane 2 to 81
periods at +at_ns, after deskew has aligned and before TX start. Output then
waits on lane 2, the TX FIFOs stay below their start level, and another
lane's deskew buffer overflows, which raises the deskew error and returns
deskew to its search. Lane 2's source then skips the 160 symbols it missed,
and the lanes align again at the next SR. The run checks that the deskew
error came before the first TX word, that TX started once, that the burst
opens at the final alignment's SR on every lane with no group of the
abandoned alignment, that the four lanes start and stop in the same clk_tx
cycle, and that no underflow interrupt was raised.

tests/restart/run_sweeps.sh runs each set of points on release 1.3's bench
(the patches of eco/, power/ and spare/ on rtl/ and tb/), built once for
the RTL and once for a planted copy and reused while the sources and build
options stay the same. On the RTL every point of the two new sets must also
reach the restart: the restart probe counts the restarts from the reset
release on, and a point with none fails. The sets are listed below.

==========================  ======  ==============================================  ==================================
Target                      Runs    Points                                          Planted case, must fail
==========================  ======  ==============================================  ==================================
``restart-sweep``           66      release 1.2's race, race2, race4 and rr         ``restart-sweep-second-form``
``restart-pattern``         14      rx1_rst_n 0 to 60 ns by 10, clk_tx phase 800    ``restart-pattern-planted``
                                    and 2000 ps
``restart-deskew-error``    16      stall at 660 to 695 ns by 5, clk_tx phase 800   ``restart-deskew-error-planted``
                                    and 2000 ps
==========================  ======  ==============================================  ==================================

2 Results
---------

The six targets ran in this order on commit c24a19b, with four jobs, on a
machine whose load was 10 to 28 from other work. Both benches were built
within the run. The results are given below.

================================  ======  ======  =========  ==========  ======
Target                            Runs    Failed  Restarted  Underflows  Time
================================  ======  ======  =========  ==========  ======
``restart-sweep``                 66      0       43         21          345 s
``restart-pattern``               14      0       14         0           14 s
``restart-deskew-error``          16      0       16         0           12 s
``restart-sweep-second-form``     66      19      24         22          346 s
``restart-pattern-planted``       14      6       0          0           11 s
``restart-deskew-error-planted``  16      16      0          0           11 s
================================  ======  ======  =========  ==========  ======

Building a bench took 296 s (RTL) and 300 s (planted copy). Each is built
in the target that built one before, ``restart-sweep`` and
``restart-sweep-second-form``, and the four new targets reuse them, so the
two new runs and their planted cases add 48 s to ``make test``. A pattern run took 2.9 to 4.1 s
and a deskew-error run 2.0 to 3.3 s here, and 1.9 to 2.8 s and 1.5 to
1.8 s in earlier runs on a quieter machine. Lines from the logs:

::

  restart: pattern, rx1_rst_n 30.00 ns after tx_rst_n, clk_tx phase 800 ps, TPS3 from 1654.796 ns, 699 words after tx_rst_n
  restart: deskew_error, lane 2 stalled at 680.00 ns, clk_tx phase 800 ps, 1 deskew error interrupts, the first after 0 bursts, 0 underflow interrupts

The twelve sign-off runs passed on release 1.3's bench with the patch
(``signoff run signoff/lttpr_spare.toml --only bench``: 21 of 21 items,
111 s, the runs 65 s in all).

3 Planted Failures
------------------

The planted copy changes rtl/tx_start_control.sv only. Each fault acts
under its own plusarg, so that one build serves every planted target:
``+plant_second_form`` sets the blank of the restart to 0 edges, release
1.2's second form, and ``+plant_no_restart`` takes the restart out, so that
a return to the search before TX start leaves the TX FIFOs as they are.
The second form still fails 19 of the 66 sweep points, as in release 1.2.
Without the restart, the TPS3 run fails at 20, 40 and 60 ns at both
phases, where lane 0 lost the aligned stream's last group:

::

  BENCH FAIL at 1662.203 ns: cold start: TX symbol 1169 is 04a, which continues pattern 3 and starts none requested

The deskew-error run fails at all 16 points, 12 with the abandoned
alignment's words at the head of the burst and 4 with a jump back in the
stream:

::

  BENCH FAIL at 1414.069 ns: deskew_error, lane 2 stalled at 680.00 ns, clk_tx phase 800 ps: lane 0 TX sent 18 groups that fit no stream before it restarted, the first (0bc) launched at 1344.938 ns
  BENCH FAIL at 1365.923 ns: lane 1 TX sends symbols from index 8704 again, nothing before 9066 may follow

A planted target passes only if its run fails on the bench's own checks:
the restart count is not required of the planted copy, which has no
restart to count.

4 Restart Count
---------------

Release 1.2's record of ``make restart-sweep`` gives 99 restarts. The
probe counted from time 0, and the start state of the Verilator runs can
show a restart in the first clk_tx cycles, before the reset has acted
(6.738 ns in the race point at 698 ns). The probe now counts from the
release of the resets: 43 of the 66 runs restart, once each.

5 Open Points
-------------

A probe of the TPS3 run past TX start, not kept as a set, shows a TPS3 break
at the TX ports after a return to the search that follows TX start. With
rx1_rst_n at 80, 100, 120 and 140 ns (phase 800 ps) and at 80 ns (phase
2000 ps), 5 of 11 such points fail, at 1662.203 ns at 80 ns and 800 ps.
The aligned stream stopped after an even group, the fill waited on the
start level for more than 32 core cycles, and the TX FIFO dropped that
group (lane 0's partner wait ran out at 1634.577 ns in a build with a probe
of the FIFO). This is the TX FIFO behaviour that section 4.3 gives for a
deskew restart, so it is not a miss of the design against the
specification. The specification does not say whether a TX pattern must
stay unbroken across such a return, and a sink that checks TPS3 counts one
error there. The same case follows in the TPS3 run if lane 1 comes back
after the restart, which is why it stays down.

Other limits of these runs:

- The points are fixed times. A change that moves TX start can take a
  point out of the restart's window, which the RTL run reports as
  ``no-restart`` and fails.
- The runs use the two-state simulator only. They are not run in the
  four-state simulator or on the netlists, and they are not among
  sign-off's twelve runs.
- The restart's cause in the deskew-error run is a lane overflow. A
  mismatch of the word bits before TX start is not run.
- spare/01_mutant_checks.patch was not yet in the tree when these runs were
  made. The script applies every patch in spare/, so later runs include it.

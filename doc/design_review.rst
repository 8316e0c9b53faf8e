.. ---------------------------------------------------------------------------
.. design_review.rst : review findings and their coverage
.. ---------------------------------------------------------------------------

=========================================
Manakin-LTTPR Design Review Record
=========================================

1. Scope
========

The design plan was read against the requirements, working concrete cases
step by step. Rows DR-01 to DR-11 are the first reading and rows DR-12 to
DR-16 the cases of a second reading that held for the plan. Rows DR-17
and DR-18 come from the first bench and layout runs, and row DR-19 from
the bench work on the top's surviving mutants. Rows DR-20 to DR-29 come
from two readings of the ECO of release 1.1 by a reader with no part in
it, each given only the specification and the change. Rows DR-30 to DR-35
concern release 1.2, the power release: DR-30 and DR-31 come from the
four-state bench runs and the top's surviving mutant, DR-32 to DR-34 from
a reading of the clock gates by a reader with no part in them, given the
specification, the interface, the analysis record and the patch, and
DR-35 from the trial layouts. Rows DR-36 to DR-46 concern release 1.3,
from a reading of the spare-cell plan, the metal-only flow and the margin
changes by a reader with no part in them, given the specification, the
interface and the scripts; they name the clean ``make signoff`` of
release 1.3, run signoff_05. Rows DR-47 to DR-55 concern release 1.4, the
repair release, from cases run on release 1.3 at its ports; each names a
bench of tests/repair that ``make repair-tests`` runs on the current
release and ``make repair-tests-on-1.3`` on release 1.3. Rows DR-56 to
DR-59 concern release 1.5, from cases run on release 1.4 at its ports;
their benches run on release 1.4 in ``make repair-tests-on-1.4``. Row
DR-60 concerns release 1.6, from a trace of a bench run on release 1.5;
its bench runs on release 1.5 in ``make repair-tests-on-1.5``. Rows
DR-61 to DR-63 concern release 1.7, from cases run on release 1.6 at its
ports; their benches run on release 1.6 in ``make repair-tests-on-1.6``.

Each row names what covers its failing case and the state of that cover
at commit 79fe4a1. Most of it is run signoff_02, the clean ``make
NUM_CORES=8 signoff`` of that commit from a fresh clone. It signs off both
levels and runs the project's own checks on the routed results. Its bench
runs are the twelve ``test=`` runs of sign-off's bench check, which its
gate-level simulation repeats on the synthesized and final netlists of both
levels. Both levels gave SIGNOFF PASS and every own check passed.

The unit benches and the model tests are not part of ``make signoff``.
They were run on commit a86f513, whose RTL, testbench and model commit
79fe4a1 holds unchanged, by ``tests/unit/run.sh``, with 12 unit
benches and 49 receive and FIFO runs and no failure, and by
``model/run_tests.sh``, with 104 tests passed and the three listed misses
of the PRBS7 checker failing as expected.

Rows DR-19 to DR-29 concern release 1.1, the functional ECO on release
1.0's layouts, and name run signoff_03, the clean ``make NUM_CORES=8
signoff`` of commit b26195f, which signed off both ECO levels (SIGNOFF
PASS) and ran every own check on the ECO layouts, all passing. Its bench is
release 1.0's with the checks of eco/02_bench_mutants.patch, and its twelve
runs take ``test=reset_top`` with ``+reset_case=running_tx``, which runs
all of ``test=reset_top`` and then the short-``rst_n`` trials; they passed
in RTL and on the synthesized and final netlists of both levels, so the
covers of rows DR-01 to DR-18 hold for release 1.1 as well. The unit
benches were run again on the patched RTL (``tests/unit/run.sh``, 12 unit benches and 49 receive and FIFO
runs, no failure); the model tests do not read the RTL.

Rows DR-30 to DR-35 name release 1.2's runs: its clean ``make
signoff`` (run signoff_04), ``make test``, and the four-state runs of the
twelve bench runs on release 1.2's RTL (runs/power_02.rst).

2. Findings
===========

The findings, their fixes and their coverage are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 26 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - A reset of one FIFO side alone clears several Gray bits on one edge, so
       the other side can read stale words after release.
     - No FIFO side resets alone. The writer freezes, waits until the reader
       is in reset, clears, and leaves reset only after the reader's
       acknowledgement (specification section 5.4).
     - Bench runs ``test=reset_top`` and ``test=reset_lane`` of run
       signoff_02 (commit 79fe4a1), in sign-off's bench check and its
       gate-level simulation: passed. The elastic buffer and TX FIFO unit
       benches with resets of 2 and 200 cycles at varied pointers, run by
       ``tests/unit/run.sh`` on 79fe4a1 outside ``make signoff``: passed.
   * - DR-02
     - serious
     - ``rst_n`` stops clk_cfg, so synchronously reset outputs such as
       ``s_axi_awready`` and ``aux_tx_en`` stay high through the reset.
     - Every output port and handshake leaving a domain is forced inactive by
       the domain's reset, which asserts without a clock.
     - Bench run ``test=reset_top`` (``rst_n`` during an AUX reply) of run
       signoff_02 (commit 79fe4a1): passed. The four-state reset simulation
       from ``rst_n`` low, ``make reset-x-check`` in signoff_02: passed, with
       13 outputs known from 0.941 ns and low in both resets from one core
       period on.
   * - DR-03
     - serious
     - K28.0 patterns across symbol boundaries in scrambled data cause false
       SR marks and slips when SR is searched at every offset.
     - Lock on K28.5 alone. SR is decoded at the locked offset with its
       disparity checked. Lock is lost on a count of code violations.
     - Bench run ``test=false_sr`` of run signoff_02 (commit 79fe4a1), with
       the generated stream in tests/cases: passed. The model test of the same
       case, run by ``model/run_tests.sh`` on 79fe4a1 outside ``make
       signoff``: passed.
   * - DR-04
     - serious
     - ``cfg_phase`` timed as an AXI signal on clk_cfg misses by about 720 ps.
     - ``cfg_phase`` is a clk_core output from a north-strip register sharing
       the divider's reset, with its own budget.
     - The check of ``cfg_phase`` in all twelve bench runs of run signoff_02
       (commit 79fe4a1), whose AXI master is driven by it: passed. Sign-off's
       timing check of signoff_02 in ``func`` at every corner: passed, with
       ``cfg_phase`` at 67.8 ps setup slack at SS and 68.1 ps hold slack at
       FF, the AXI inputs at 248.3 and 134.6 ps, and the AXI outputs at 594.3
       and 51.6 ps.
   * - DR-05
     - serious
     - One upstream bit error leaves the TX disparity opposite to the
       source's, so every later two-form symbol differs and later FEC blocks
       fail at the sink.
     - The parity update adds the encoded difference between the sent group
       and the rebuilt received group for every symbol in an FEC block.
     - Bench run ``test=fec`` of run signoff_02 (commit 79fe4a1): passed. It
       checks 12 clean blocks a lane after each error, not 1,000, to keep the
       run short. The model tests of the flip, the opposite starting disparity
       and the D10.2 to D3.0 rewrite, run by ``model/run_tests.sh`` on 79fe4a1
       outside ``make signoff``: passed.
   * - DR-06
     - serious
     - The latency count left out the wait for the TX pair partner and the
       unpack stage, reaching 17 or 18 of 18 cycles.
     - The TX FIFO takes one group at a time into even and odd banks. The
       count includes the unpack stage: 14 of 18.
     - The bench check of the port-to-port bound in ``test=workload`` and
       ``test=full`` of run signoff_02 (commit 79fe4a1): passed, with at most
       83.6 ns against 94.8 ns and 76.1 ns against 77.2 ns.
   * - DR-07
     - serious
     - In ``shift`` the partition's clk_tx tree is far shallower than its
       clk_core tree, so skew inside the level is 100 to 220 ps.
     - Every register of a partition is balanced to one insertion target
       within 80 ps. Root-mux delays bring clk_test to every partition pin
       within 20 ps.
     - ``make lane-clock-balance`` in run signoff_02 (commit 79fe4a1):
       passed, every lane register within 26.3 ps at SS and 16.8 ps at FF.
       ``make top-clock-plan`` in signoff_02 on the ECO's last report of the
       routed top: passed, clk_test at the twelve partition pins within 15.7 ps
       at SS and 17.4 ps at FF.
   * - DR-08
     - moderate
     - Skew allowances added up to 130 ps on an ``sts_`` path, and TX start
       had no balancing rule.
     - Each level spreads at most 80 ps and the levels' mean arrivals agree
       within 20 ps, TX start included.
     - ``make top-clock-plan`` in run signoff_02 (commit 79fe4a1) on the
       final level report: passed. At SS the lane pins lie within 1.7 ps
       (clk_core) and 1.5 ps (clk_tx), the band means 11.9 ps (clk_core)
       and 17.1 ps (clk_tx) ahead of the lanes' registers, and the band
       spreads 14.8 ps. ``make clock-targets`` in signoff_02: passed, with
       clk_core spread 68.5 ps in one level and 92.3 ps over all levels at
       SS.
   * - DR-09
     - moderate
     - At a depth of 24 a plain Gray pointer wraps with three bits changing.
     - Even depths only, pointers over the middle codes of a longer Gray
       sequence. An elaboration assertion rejects other depths.
     - The elaboration assertion, seen by ``tests/unit/run.sh`` on commit
       79fe4a1 to reject depths 7, 15 and 34 and to accept 16, and the FIFO
       unit benches at depth 24 with swept clock phase and full data checking
       in the same run: passed. Neither is part of ``make signoff``, and run
       signoff_02 elaborates depth 32 alone.
   * - DR-10
     - moderate
     - RX inputs at 80 ps minimum against capture registers 230 to 380 ps
       behind the pin miss hold by about 155 ps.
     - RX budgets count from the clock at the pin. Delay cells in the west
       strip, sized for hold at every corner, and a partition minimum input
       budget written from them.
     - Partition-port class of the flat hold table, ``make flat-timing`` in
       run signoff_02 (commit 79fe4a1): passed, +62.2, +34.0 and +18.9 ps at
       SS, TT and FF in ``func``.
   * - DR-11
     - moderate
     - A 126 x 31.5 um partition gives 52.7% utilization and is not a whole
       number of rows.
     - Outline from placed cell area over 0.58, about 4:1, in whole rows.
     - ``make targets`` in run signoff_02 (commit 79fe4a1) on the placed and
       routed lane: passed, 57.9% utilization when placed and aspect 3.968. The CI
       floorplan check on the placed partition belongs to ``make test`` and
       was not run in signoff_02.
   * - DR-12
     - serious
     - A reset of one domain alone asserted between clock edges reaches
       running clk_core logic over paths timed as synchronous.
     - Resets of one domain alone are resynchronized, assertion included,
       before they reach registers or handshakes sampled by running clk_core
       logic. Clock-free gating is kept for output ports.
     - Bench runs ``test=reset_top`` and ``test=reset_lane`` (``cfg_rst_n``
       and ``rx<i>_rst_n`` alone with traffic running) of run signoff_02
       (commit 79fe4a1): passed. RTL simulation cannot show metastable
       sampling, so the cover rests on the structure. Sign-off's crossings
       check of signoff_02 passed the 14 reset crossings of the top's raw
       resets and the 4 of ``rx_rst_n`` in the lane. The raw lane resets that
       pass into the partitions are listed there with a reason and not
       verified.
   * - DR-13
     - serious
     - Separate acknowledgements let the four TX FIFO writers leave reset in
       different core cycles, leaving one symbol of lasting skew.
     - The four readers' ready flags are combined in the top, synchronized
       once, and release every writer in the same core cycle.
     - Bench run ``test=reset_top`` of run signoff_02 (commit 79fe4a1), with
       the same first symbol on every lane after ``tx_rst_n``: passed.
   * - DR-14
     - serious
     - A lane that goes down drains its TX FIFO while the others stay full,
       so it is sent out of step after realignment, and TX start can wait
       for a FIFO that never refills.
     - A down or disabled lane receives fill symbols in the same cycles as
       the others. Any underflow re-arms TX start for all lanes.
     - Bench run ``test=lane_down`` of run signoff_02 (commit 79fe4a1):
       passed.
   * - DR-15
     - serious
     - The parity update can produce groups that are not valid 8b/10b, and
       this block's own decoder would count them as violations.
     - Parity travels as raw 10-bit groups after the parity marker. The
       decoder treats the eight groups after a marker as parity: no
       violation, no disparity change.
     - Bench run ``test=fec`` of run signoff_02 (commit 79fe4a1): passed.
       The model test of a parity group of 0000000000, run by
       ``model/run_tests.sh`` on 79fe4a1 outside ``make signoff``: passed. The
       wire format is this design's own, because the DisplayPort standard is
       not among the project's documents.
   * - DR-16
     - serious
     - Pointers with only FIFO_DEPTH codes make a full FIFO look empty.
     - Pointers run over 2 x FIFO_DEPTH Gray codes, so full differs from
       empty.
     - Bench run ``test=tx_pause`` (clk_tx paused without reset) of run
       signoff_02 (commit 79fe4a1): passed. The FIFO unit benches at depths 16
       and 24, run by ``tests/unit/run.sh`` on 79fe4a1 outside ``make
       signoff``: passed.
   * - DR-17
     - serious
     - A TX training pattern replaces only symbols that deskew delivers.
       TPS1 has no comma and TPS2 and TPS3 hold no SR, so during clock
       recovery nothing reaches the next hop until deskew has aligned.
     - While a TX pattern is in force and deskew is not aligned, the top
       delivers fill symbols to all four lanes in the same core cycles,
       paced by one synchronized flag that is set while no TX FIFO holds
       ``TX_START_LEVEL`` words, and the pattern generators replace them.
       The four FIFOs stay at equal levels when forwarding resumes.
     - Bench run ``test=cold_start`` of run signoff_02 (commit 79fe4a1), in
       sign-off's bench check and its gate-level simulation: passed. It covers
       TPS1, TPS2 and TPS3 with no lane locked, every TX port in the same
       clk_tx cycles, then alignment on TPS4, and the first fill peaks at 28
       of 32 words. The run failed on the RTL before the fix (commit e49488d).
   * - DR-18
     - moderate
     - The TX FIFO reader starts eight clk_tx edges after the FIFO reaches
       TX_START_LEVEL, so a FIFO runs at about TX_START_LEVEL + 7 words. At
       FIFO_DEPTH = 16 that left one word of headroom, and a TX FIFO
       overflowed at TX start in a probe of the workload run.
     - FIFO_DEPTH is 32 after the first synthesis, which leaves nine words.
       The headroom rule FIFO_DEPTH / 2 - 7 is stated in the specification.
     - Bench runs ``test=workload`` and ``test=full`` of run signoff_02
       (commit 79fe4a1), with no dropped group: passed.
   * - DR-19
     - moderate
     - After a ``rst_n`` that spans fewer than two clk_tx edges while a lane
       reads its TX FIFO, the TX port register loads until the synchronous
       reset acts, and the port gate, which opens on the clock-free reset
       output alone, sends that word from before the reset.
     - Release 1.1, by a functional ECO on the released layouts
       (runs/eco_01.rst). The TX port gate opens on both outputs of the
       clk_tx reset synchronizer. A second fault was found behind the first:
       words that a deskew alignment on some lanes left in the TX FIFOs
       before TX start opened the stream of the next alignment (group 17c
       ahead of the SR in trial 2). A return to the search before TX start
       now restarts the four TX FIFOs.
     - Closed by the bench run ``test=reset_top,reset_case=running_tx`` of
       run signoff_03 (release 1.1), in RTL and on the synthesized and final
       netlists of both levels: passed. The same run fails with either
       change taken out, in RTL and with the released layout's netlist
       (sign-off's faults check of signoff_03).
   * - DR-20
     - moderate
     - Review of the first form of the DR-19 restart, decided in clk_core on
       TX start seen through a synchronizer: a return to the search in the
       13 core cycles before TX start rises lets TX start set on FIFOs being
       restarted. The readers then send up to two words of the abandoned
       alignment, TX start stays set through the restart, and an underflow
       interrupt follows.
     - The restart is decided at the TX start register's clk_tx edge: only
       if TX start is 0 there, with the readers' ready AND forced to 0 for
       that cycle and TX start held until every fill flag has been seen at
       0 (specification section 5.5).
     - The reviewer's cases as the bench run ``restart_sweep`` of release
       1.2 (power/04_bench_sweeps.patch), one point a run, in ``make test``
       (``make restart-sweep``): race at 13 times of ``rx1_rst_n``, race2
       at 5 and race4 at 8, all passing with every burst drained into one
       underflow interrupt. Not among sign-off's twelve runs, which already
       take 35 to 48 s.
   * - DR-21
     - minor
     - The specification still said that the TX FIFOs drain after any return
       to the search, that ``ctl_tx_release`` is the readers' ready AND
       alone, and nothing of the restart.
     - Sections 2.3, 2.4, 5.4 and 5.5 of the specification and the partition
       section of the Interface Specification state the restart.
     - Read against the patched RTL; no run covers a document.
   * - DR-22
     - note
     - Deskew paces fill symbols on ``tx_release``, assuming that a pair
       starts only while the writers are released. The first form dropped
       the writers' release without ``tx_release``.
     - In the final form the drop is made in the readers' ready AND, which
       is ``tx_release`` itself, so fill pacing sees it.
     - The thirteen bench runs on the patched RTL, in sign-off's bench and
       gate-level checks of signoff_03: passed. From release 1.3 on, ``make
       restart-pattern`` holds TPS3 fill across the restart (14 runs,
       passing; runs/restart_13.rst).
   * - DR-23
     - note
     - The bench reaches the restart once, in trial 2 of
       ``reset_case=running_tx``. No run sweeps a return to the search
       across TX start, holds a pattern around it, or raises a deskew error
       before TX start.
     - Release 1.2's bench run ``restart_sweep`` sweeps the return to the
       search across TX start (66 points, ``make restart-sweep``). Release
       1.3's runs ``restart_pattern`` and ``restart_deskew_error``
       (spare/02_restart_checks.patch) hold TPS3 across the restart and
       raise a deskew error, a lane's buffer overflow, before TX start.
     - ``make test`` on release 1.3's bench (runs/restart_13.rst):
       ``make restart-sweep``, 66 runs and 43 restarts counted from the
       reset release, no failure, its second form failing 19 of them;
       ``make restart-pattern``, 14 runs, each reaching the restart, no
       failure; ``make restart-deskew-error``, 16 runs, each reaching the
       restart, no failure. With the restart taken out of a planted copy
       they fail 6 of 14 and 16 of 16 (``make restart-pattern-planted``,
       ``restart-deskew-error-planted``). Not run: a word-bit mismatch as
       the deskew error's cause. A return to the search after TX start
       under a pattern drops one group at the TX ports, which the
       specification (section 5.5) now states.
   * - DR-24
     - note
     - In ``test_mode`` a reset pulse that spans no clk_tx edge resets
       nothing, and the TX port shows the running stream again, before and
       after the ECO, as the reset bypass implies.
     - None: the bypass is specified (section 2.3).
     - The reviewer's unit bench with ``test_mode`` set, not kept.
   * - DR-25
     - serious
     - Second review, of the form decided at the TX start register's edge:
       the fill flags were taken from the restart's next edge on, and a lane
       just below its start level shows 0 there while old words still raise
       it to 1. TX start then rose on FIFOs being restarted in 109 of 245
       restarts swept at the specified clocks, with an underflow interrupt
       and no word sent, and with clk_tx 5.6% fast one stale word went out.
     - Fill flags are taken only from the eighth clk_tx edge after the
       restart on, when the readers' reset has cleared them (specification
       section 5.5).
     - The reviewer's case ``rr`` (4 clk_tx phases, 10 times of
       ``rx1_rst_n``) in release 1.2's run ``restart_sweep`` (``make
       restart-sweep``): 40 runs, 38 with a restart, no failure. On the
       second form it fails 17 of the 40, the points that the review found.
   * - DR-26
     - note
     - The Interface Specification said that words of an alignment are
       discarded when deskew returns to its search, where the TX start
       register decides at its own edge, a few ns later.
     - Section 6 of the Interface Specification now takes the decision as
       the specification's section 5.5 states it.
     - Read against the RTL; no run covers a document.
   * - DR-27
     - note
     - The restart's 0 of ``ctl_tx_release`` was given in clk_tx cycles, on a
       clk_core port.
     - Given as two or three clk_core cycles in both documents.
     - Read against the RTL; no run covers a document.
   * - DR-28
     - note
     - The restart assumes that no new alignment delivers words within the
       55 ns from the return to the search to the writers' release.
     - Stated in section 5.5: a new alignment waits for the next SR on every
       up lane, about 630 ns apart at HBR3.
     - Read only.
   * - DR-29
     - note
     - The TX port gate ANDs two registers that switch on one edge when
       clk_tx was stopped across a reset, which allows a glitch on the TX
       pins as wide as their skew, at that edge; the clk_core and clk_cfg
       port gates are built the same way.
     - None: a PHY samples on the clock edge.
     - Read only; the gate's path to the TX pins is timed by sign-off.
   * - DR-30
     - minor
     - The four-state simulator failed ``test=false_sr`` on releases 1.0
       and 1.1 with ten checks: the lane source filled its case words with
       the end marker in an initial procedure, and the run loads its case
       file at time 0 from another, in an order that the language leaves
       open. Where the fill ran second, the sources sent zeros and no lane
       locked. Verilator passed only through its order.
     - The case words take the fill as their declaration's initial value
       (power/02_bench_race.patch); no check changed.
     - The twelve bench runs on release 1.2's RTL in the four-state
       simulator (``+period_ns=0.941``): all pass. In Verilator they pass
       in sign-off's bench check of signoff_04.
   * - DR-31
     - note
     - Top mutant 6 (lane 3's TX FIFO reader ends its settle hold early)
       survived: the escape of the readers' hold had no timed check.
     - None in the design. ``test=cold_start`` restarts TX after the
       readers' escape, with clk_core stopped across ``tx_rst_n``, and
       bounds the restart by the cold-start bound plus six clk_tx edges
       (power/03_bench_checks.patch).
     - Sign-off's mutants check: mutant 6 fails ``test=cold_start`` (TX
       restarts at 90.1 ns against 70.4 ns), in a run of the mutants group
       on release 1.1's RTL with the patch and in signoff_04.
   * - DR-32
     - serious
     - The bank gates ahead of the word gates of the TX FIFO and the
       elastic buffer took a word's bank from its index's share of the
       depth and opened it on the address's top bits, which agree only at
       depths 8, 16 and 32. At depth 24 the elastic buffer's word 6 hung on
       the bank of addresses 8 to 15 and never took a word; the unit
       benches at depth 24 failed 20 of 49 runs.
     - A word hangs on the bank of its address's top bits at every depth.
       The design's depth of 32 synthesizes to the same netlist.
     - ``make unit-test`` on release 1.2's RTL: 12 benches and 49 receive
       and FIFO runs, no failure, depths 8 to 32 and the rejected 34.
   * - DR-33
     - moderate
     - The lane's control and pattern port registers are gated on a
       compare of the band-side pins with the registers. The pins arrive
       at 70% of the period and the gate's clock about 100 ps before its
       registers', so the compare has the least slack in the lane (an
       earlier form with one 13-register gate missed by 7.0 ps), where
       the specification and the interface said that nothing follows a
       band-side pin but its register.
     - Two gates of six registers, which sit later in the tree; the pins
       still reach their registers' D directly. The interface's partition
       section states the compare. From release 1.3 on every ``ctl_*`` pin
       takes a budget of its own, 55% of the period at the top and 45% in
       the partition (specification, section 13.2), since the top drives
       them straight from its band registers with about 400 ps to spare.
       The RTL is unchanged.
     - Sign-off's slack check of the lane in signoff_04 (+10.6 ps at SS on
       these gates) and in signoff_05 (release 1.3, section 2 of the
       README), and the top's slack check through the lane's views.
   * - DR-34
     - serious
     - The enables of the FIFO pointer copy gates, a read control's hold
       gate and the lane's flag gate take synchronizer outputs, which
       leaves a metastable capture less time to settle than a register's D
       did. Computed on the synthesized netlists with the RVT flop (run
       mtbf_01), every synchronizer into clk_core was below the 1 FIT
       target of the specification's section 13.5, gated or not: the
       pointer copies and the lane status reached 3.42 years, and the chip
       0.28 years at SS and 100 C. The gate's setup (55 to 71 ps) accounts
       for a factor of about 12.
     - The first stage of every synchronizer is the SLVT scan flop (tau
       10.7 ps against 21.8 ps), from release 1.3 on (``SYNC_SLVT`` in the
       flow). The gate enables stay, and their setup is taken off the
       settling time.
     - ``make mtbf`` on release 1.3's routed levels with their SPEF (runs
       mtbf_02 and mtbf_03, the latter on the levels of signoff_05): every
       synchronizer meets the target, the least into
       clk_core the lane status at 1.16e14 years. The check fails on a
       first stage that is not the SLVT flop, and ``make mtbf-planted``
       fails on both of its planted inputs. The reset release pairs have
       no figure.
   * - DR-35
     - note
     - Band port gates of up to 80 registers each took a tree of their
       own, and the tree builder delayed every other clk_core sink to
       match: the band's registers, the lanes' clock pins and the SRAMs
       came 130 ps later (trial run t2 of runs/power_02.rst).
     - Gates of at most 18 registers, which drive them without a tree.
     - The clock plan and the clock targets of signoff_04 (``make
       signoff``).
   * - DR-36
     - moderate
     - The specification said that a fix which takes one input of any spare
       finds the others non-controlling. In the AOI, OAI and AO22 spares a
       partner input left on the tie-low net holds its term: an AOI21 whose
       A1 is taken keeps A2 at 0, so its output stays at 1. The first
       stage of the metal-only flow accepts such a change.
     - Section 14.2 of the specification and section 10.1 of the
       integration notes state which kinds are safe and that a fix moves
       the partner inputs of a used term to ``spare_gNN_one``.
     - Read in both documents. The first stage of the metal-only flow
       refuses a change in which an input that it takes cannot change the
       spare's output: ``make spare-metal-change-stuck`` must and does fail
       on tests/cases/metal_change_stuck.txt, on the routed lane of the
       working build, and the same change with A2 moved to
       ``spare_g00_one`` passes that stage.
   * - DR-37
     - moderate
     - A spare flop that a fix stitches into a chain failed the scan flush
       as an untied spare, and a spare flop with an input pin left out of
       the netlist passed as tied.
     - The flush counts a spare flop on a traced chain as a chained
       register, and fails a spare flop with an open input.
     - ``make scan-shift-planted`` on the routed levels of signoff_05:
       the flush fails on the planted register off the chains, the spare
       flop on a functional clock and the one with SI open, at both levels.
       The chained case has no planted run.
   * - DR-38
     - moderate
     - No check compared the routed spares with the plan: a spare removed
       or resized by a later stage would pass the distance check.
     - ``make spare-distance`` compares each level's routed spares, by
       group count, kind, cell and count, with the placement's spare
       report.
     - ``make spare-distance`` in signoff_05, and ``make
       test-spare-distance``, which must and does fail on
       tests/cases/spare_reach_plan.rpt.
   * - DR-39
     - moderate
     - The CI lane's placement key left out the spare script, so a change
       to it did not place CI's lane again.
     - The key holds the spare and synchronizer settings and scripts.
     - Read in the Makefile.
   * - DR-40
     - note
     - The specification kept groups 3 um from the SRAMs, where the script
       keeps only the group's centre there.
     - The specification says the group's centre.
     - Read in both.
   * - DR-41
     - note
     - The planted test layouts of ``make test-spares`` hold groups with
       no mux or clock gate and tie every input low, so checks tried on
       them never met a spare clock gate or a high tie.
     - None yet. The release's own layouts carry every kind and both ties,
       and the distance, plan and scan checks run on them in signoff_05.
     - Open for the planted layouts.
   * - DR-42
     - moderate
     - The metal-only flow checks no function: it accepted an inverter
       that drives its own input, a spare output on a supply net and the
       stuck AOI21 of DR-36.
     - The first stage refuses a spare output on a supply net, a spare
       that drives its own input and an input held by its tied partner
       (DR-36). The integration notes (section 10.1) say that a fix's
       function must be shown by its own bench and a sign-off of the
       changed level.
     - Longer loops and the function of the change as a whole are not
       checked by the flow: open.
   * - DR-43
     - moderate
     - Both metal-only sign-off configurations named release 1.2's design
       files, build and SDC, and the lane's ``ctl_*`` budget of 70%.
     - They name release 1.3's design files, SDC and routed levels.
     - The frozen checks of the trials in runs/metal_eco_01.rst: passed at
       both levels.
   * - DR-44
     - note
     - Every touched net was routed again whole, tie nets included; most
       tie-low nets reach M4, so freeing a spare input removed a frozen
       via. The first trials failed the frozen check at both levels on a
       VIA34 of a tie net.
     - Nets that only lose pins keep their wire, cut back from the lost
       pins, and nets that gain a pin are routed in a copy with every
       other wire held.
     - The trials of runs/metal_eco_01.rst (frozen check passed, no
       neighbour moved) and ``make test-metal-def``, which must and does
       fail on its planted cut and splice cases.
   * - DR-45
     - note
     - The interface gave the 55% share to eight named control pins, the
       constraints to every ``ctl_*`` pin. The RX budget summed to 2,059
       ps, not 2,060, and one comment left the uncertainty out of the
       band budget.
     - The interface and the specification (section 13.2) name every
       ``ctl_*`` pin and the shift share, and the sums are corrected.
     - Read in both documents and the constraints.
   * - DR-46
     - note
     - The specification still said that the top had not been routed and
       that clock rules 2 to 5 were unchecked, and the top's flow settings
       gave an old hold margin.
     - Sections 12 and 13 and the settings' comments are brought up to
       date.
     - Read.
   * - DR-47
     - serious
     - An underflow stopped the TX readers only four clk_tx cycles later,
       when TX start had gone round through the top, so words of a new
       alignment that reached the FIFOs as they drained were sent, and the
       stream later resumed without its SR.
     - Each reader halts at its own starved cycle until ``tx_start`` falls,
       an underflow that only some lanes report restarts the four FIFOs,
       and the first group of an alignment opens a new TX FIFO word.
     - Bench ``tx_underflow_stop_tb`` (tests/repair), a sweep of CONTROL
       lane changes and ``rx3_rst_n`` across the drain: passes on release
       1.4 and fails on release 1.3.
   * - DR-48
     - serious
     - At FIFO_DEPTH 8 the TX FIFOs overflowed at every TX start, because
       the start reached the readers about seven words after the start
       level, and the fill requests of clock recovery underflowed every
       52 ns, because their round trip outlasted the FIFO.
     - TX start is taken from the top's count of groups sent, fill pairs
       are paced by clk_tx credits, and a window on the words the TX FIFO
       readers take holds deskew's catch-up once the readers run
       (specification, sections 5.1, 5.5 and 13.3). Depths 24 and 32 keep
       every group; at 8 and 16 pairs can still be dropped in the refill
       after a clk_core pause, which stays open.
     - Benches ``tx_depth8_start_tb``, ``tx_depth8_fill_tb`` and
       ``tx_depth8_align_tb`` at depth 8: pass on release 1.4 and fail on
       release 1.3. The full bench's ``tx_pause`` run at depth 8 still
       drops pairs after its clk_core pause, and ``cold_start`` stops at
       its first-fill bound below depth 24 (runs/repair_01.rst, sections
       3, 4 and 6).
   * - DR-49
     - serious
     - The decoder stored the running disparity as the RD of a disparity
       error, so the parity update rebuilt the other form of the group
       and turned one upstream disparity flip into several symbol errors
       at the sink.
     - A symbol carries the RD at which its group is legal.
     - Bench ``fec_disparity_flip_tb`` and the unit bench ``rx_tb``: pass on
       release 1.4 and fail on release 1.3.
   * - DR-50
     - serious
     - A change of ``ctl_fec_en`` while aligned, with the lanes skewed,
       gave one lane's FEC-start word bit a block before another's, and
       deskew restarted with an error.
     - The FEC-start bit is not compared for 40 words after a change.
     - Bench ``fec_enable_change_tb``, forty changes: passes on release 1.4
       and fails on release 1.3.
   * - DR-51
     - serious
     - A frame broken after a good SYNC_END went back to idle without
       ending, so the sink's reply that followed was answered as a
       request.
     - Such a frame ends as a malformed frame, not answered or snooped.
     - Bench ``aux_malformed_tb``, six breakages and two bursts without a
       good SYNC_END: passes on release 1.4 and fails on release 1.3.
   * - DR-52
     - serious
     - The parity update kept its framing, parity run and LFSRs across a
       stop of the deskewed stream, so a new alignment opened with parity
       coefficients on data groups, or with the parity of the wrong groups.
     - The first symbol of each alignment (``dsk_rd_first``) restarts it.
     - Bench ``fec_realign_parity_tb``, 48 new alignments: passes on release
       1.4 and fails on release 1.3.
   * - DR-53
     - serious
     - An ``rx<i>_rst_n`` as the PM passed left the FEC tracker in its
       parity run, and it counted two codewords of the groups after relock.
     - The tracker hunts again while the elastic buffer's reader is reset.
     - Bench ``fec_lane_reset_tb``, twelve resets: passes on release 1.4
       and fails on release 1.3.
   * - DR-54
     - serious
     - A reset of ``cfg_rst_n`` or ``tx_rst_n`` alone set IRQ_STATUS bit 1,
       and ``cfg_rst_n`` with a sticky lane overflow set bit 3.
     - The underflow event crosses as a level, and the register file's
       copies follow their inputs through its own reset.
     - Bench ``irq_reset_tb``: passes on release 1.4 and fails on release
       1.3.
   * - DR-55
     - moderate
     - The hold-buffer share left out the top's RX delay chains, which
       serve hold, so release 1.3's top read 4.11% where its hold cells,
       chains included, filled 7.74% (its layout rebuilt here).
     - The chains count as hold cells, the targets check fails where a
       summary counts fewer than the routed DEF holds, and the top's hold
       margin is 12 ps.
     - ``make test-targets`` with its planted top, and the targets of the
       clean ``make signoff`` of release 1.4.
   * - DR-56
     - serious
     - At FIFO_DEPTH 8, with every clock running, the TX FIFOs of release
       1.4 still dropped pairs after a TX start: while no read was seen,
       deskew's backlog went out at one group a core cycle, so the readers
       started at five words and the writers saw eight.
     - While no read is seen, aligned groups go out one pair per fill
       credit, at the readers' rate (specification, sections 5.1 and 13.3).
     - Benches ``tx_depth8_cold_tb`` and ``tx_depth8_restart_tb``: pass on
       release 1.5 and fail on release 1.4. ``tx_depth8_pause_tb``, clk_core
       pauses at depths 8 and 10, fails on both and stays open
       (runs/repair_02.rst).
   * - DR-57
     - moderate
     - A frame whose first payload bit, a 0, lacked its mid-bit transition
       left the line low past 5.5 H, and the receiver returned to its idle
       state without ending a frame, so the sink's reply after it was
       answered.
     - With the line low at 5.5 H the receiver waits 2.5 H more, and an
       edge in that time makes the frame malformed.
     - Bench ``aux_first_bit_tb``: passes on release 1.5 and fails on
       release 1.4.
   * - DR-58
     - moderate
     - An ``rst_n`` shorter than two clk_core edges set IRQ_STATUS.lock_lost,
       because a lane's lock fell a few clk_rx edges after the register
       file had left its reset.
     - The band keeps a lane's lock copy at 0 from the core reset until the
       lane's lock has been seen at 0 (specification, section 2.3).
     - Bench ``irq_short_reset_tb``, 36 pulse lengths and phases: passes on
       release 1.5 and fails on release 1.4.
   * - DR-59
     - serious
     - At FIFO_DEPTH 8, a new alignment that met the old stream as the TX
       FIFOs drained (``rx0_rst_n`` for 100 ns with FEC on) went out at one
       group a core cycle while the readers stopped on the underflow. TX
       start set again one clk_tx cycle after it had cleared, and every
       writer then saw eight words and dropped pairs.
     - At depth 8 a new alignment waits until the readers have stopped on
       the old stream, then fills the empty FIFOs paced, as at a first TX
       start (specification, sections 5.1 and 13.3). Depths 10 to 32 keep
       the behaviour of release 1.4.
     - Bench ``tx_depth8_drain_lanes_tb``, which follows lanes 1 to 3 in
       41 trials: passes on release 1.5 and fails on release 1.4.
   * - DR-60
     - moderate
     - Where a TX stream ended inside a group pair, as when
       ``rx<i>_rst_n`` takes lane i out of the up set and deskew realigns
       the other lanes, the TX FIFO discarded the lone even group, but the
       encoder had already taken its disparity change. The reset lane's
       running disparity then broke at its next group, the first of its
       fill.
     - ``tx_encoder`` keeps the TX FIFO's word pairing two stages ahead and
       takes back the disparity change of a group that the FIFO discards
       (specification, section 4.3).
     - Bench ``tx_depth8_drain_tb``, which follows lane 0 as well: passes on
       release 1.6 and fails on release 1.5 (one of 41 trials).
   * - DR-61
     - serious
     - While clk_tx was stopped, no fill credit reached deskew and the TX
       FIFO window, following the pace count while no read was seen,
       closed. The received symbols collected in the deskew buffers, and
       after the ``tx_rst_n`` that follows a pause the window held deskew
       to the readers' rate, so every later symbol stayed late by the
       pause (107.6 ns against 94.77 ns at depth 32). A clk_tx stopped
       for 1.2 us, or through a 300 ns ``tx_rst_n``, overflowed the deskew
       buffers and set IRQ_STATUS bit 0.
     - Deskew takes clk_tx as stopped after 16 core cycles without a fill
       credit and keeps the window open (specification, sections 2.3 and
       5.1).
     - Bench ``tx_clock_pause_tb``, eleven pauses at depths 32, 24 and 8:
       passes on release 1.7 and fails on release 1.6 at each depth.
   * - DR-62
     - moderate
     - After ``tx_rst_n`` the encoder's pairing ran one group behind the
       TX FIFO's, since its pair hold came from the lane's registered
       copies of the writer's reset and release. At the next stream end
       it took back the disparity of a group that the FIFO sent, and the
       new alignment opened with a disparity error.
     - The encoder's pair hold comes from ``ctl_tx_rst`` and
       ``ctl_tx_release`` at the lane's ports (specification, section
       4.3).
     - Bench ``tx_reset_pairing_tb``, 13 trials at depths 32 and 24:
       passes on release 1.7 and fails on release 1.6 in 12 of 13 trials
       at each depth.
   * - DR-63
     - moderate
     - At depth 8 a new alignment that met the draining TX FIFOs waited
       until 16 core cycles after the last read seen, which put its first
       symbols up to 72.9 ns after their capture against L_max of
       65.14 ns. At depth 10, where no hold applied, the same case brought
       a writer to ten words and lost pairs.
     - The hold ends once TX start, synchronized into clk_core, is seen at
       0, and applies at depths 8 and 10 (specification, sections 5.1 and
       13.3).
     - Bench ``tx_depth8_realign_tb``, 47 positions of a 40 ps
       ``rx0_rst_n``: passes on release 1.7 at depths 8 and 10 and fails
       on release 1.6 at both.

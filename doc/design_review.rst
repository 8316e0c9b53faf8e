.. ---------------------------------------------------------------------------
.. design_review.rst : review findings and their coverage
.. ---------------------------------------------------------------------------

=========================================
Manakin-LTTPR Design Review Record
=========================================

1. Scope
========

The plan was read against the requirements by reviewers who took no part in
it, working concrete cases step by step. Rows DR-01 to DR-11 are the first
review. Rows DR-12 to DR-16 are the cases of a second reading of the plan,
entered where the case held for the plan, rows DR-17 and DR-18 come
from the first bench and layout runs, and row DR-19 from the bench work on
the top's surviving mutants. Every row names the test or run that
covers it, and the state of that coverage at the commit of this file.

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
     - Bench runs ``test=reset_top`` and ``test=reset_lane``. Unit benches
       of the elastic buffer and TX FIFO with resets of 2 and 200 cycles at
       varied pointers. Both pass.
   * - DR-02
     - serious
     - ``rst_n`` stops clk_cfg, so synchronously reset outputs such as
       ``s_axi_awready`` and ``aux_tx_en`` stay high through the reset.
     - Every output port and handshake leaving a domain is forced inactive by
       the domain's reset, which asserts without a clock.
     - Bench run ``test=reset_top`` (``rst_n`` during an AUX reply). The
       four-state reset simulation from ``rst_n`` low (run reset_x_01).
       Both pass.
   * - DR-03
     - serious
     - K28.0 patterns across symbol boundaries in scrambled data cause false
       SR marks and slips when SR is searched at every offset.
     - Lock on K28.5 alone. SR is decoded at the locked offset with its
       disparity checked. Lock is lost on a count of code violations.
     - Bench run ``test=false_sr`` with the generated stream in tests/cases,
       and the model test of the same case. Both pass.
   * - DR-04
     - serious
     - ``cfg_phase`` timed as an AXI signal on clk_cfg misses by about 720 ps.
     - ``cfg_phase`` is a clk_core output from a north-strip register sharing
       the divider's reset, with its own budget.
     - A check of ``cfg_phase`` in every bench run, whose AXI master is
       driven by it. Sign-off timing of ``cfg_phase`` and the AXI ports in
       ``func`` at every corner (run top_route_16, setup met).
   * - DR-05
     - serious
     - One upstream bit error leaves the TX disparity opposite to the
       source's, so every later two-form symbol differs and later FEC blocks
       fail at the sink.
     - The parity update adds the encoded difference between the sent group
       and the rebuilt received group for every symbol in an FEC block.
     - Bench run ``test=fec`` and the model tests of the flip, the opposite
       starting disparity and the D10.2 to D3.0 rewrite. The bench checks
       12 clean blocks a lane after each error, not 1,000, to keep the run
       short.
   * - DR-06
     - serious
     - The latency count left out the wait for the TX pair partner and the
       unpack stage, reaching 17 or 18 of 18 cycles.
     - The TX FIFO takes one group at a time into even and odd banks. The
       count includes the unpack stage: 14 of 18.
     - Bench check of the port-to-port bound in ``test=workload`` and
       ``test=full``. Both pass.
   * - DR-07
     - serious
     - In ``shift`` the partition's clk_tx tree is far shallower than its
       clk_core tree, so skew inside the level is 100 to 220 ps.
     - Every register of a partition is balanced to one insertion target
       within 80 ps. Root-mux delays bring clk_test to every partition pin
       within 20 ps.
     - Lane clock balance (run lane_route_05): every register within 26.3 ps
       at SS and 16.8 ps at FF of one 300 ps target. Top test-clock delays
       after the ECO on the routed top (run top_route_16): partition pins
       within 21.3 ps at SS, which is open, and 15.6 ps at FF.
   * - DR-08
     - moderate
     - Skew allowances added up to 130 ps on an ``sts_`` path, and TX start
       had no balancing rule.
     - Each level spreads at most 80 ps and the levels' mean arrivals agree
       within 20 ps, TX start included.
     - Clock levels of the routed top (run top_route_16): lane pins within
       1.7 ps (clk_core) and 5.5 ps (clk_tx), band means 9.2 ps (clk_core)
       and 15.7 ps (clk_tx) ahead of the lanes' registers, band spread
       26.3 ps at SS. The flat clock-window table of the same run.
   * - DR-09
     - moderate
     - At a depth of 24 a plain Gray pointer wraps with three bits changing.
     - Even depths only, pointers over the middle codes of a longer Gray
       sequence. An elaboration assertion rejects other depths.
     - Elaboration assertion. FIFO unit bench at depth 24 with swept clock
       phase and full data checking.
   * - DR-10
     - moderate
     - RX inputs at 80 ps minimum against capture registers 230 to 380 ps
       behind the pin miss hold by about 155 ps.
     - RX budgets count from the clock at the pin. Delay cells in the west
       strip, sized for hold at every corner, and a partition minimum input
       budget written from them.
     - Partition-port class of the flat hold table (run top_route_17):
       +59.8, +30.1 and +18.0 ps at SS, TT and FF in ``func``.
   * - DR-11
     - moderate
     - A 126 x 31.5 um partition gives 52.7% utilization and is not a whole
       number of rows.
     - Outline from placed cell area over 0.58, about 4:1, in whole rows.
     - CI floorplan check on the placed partition, and the targets check on
       the routed lane (57.9%, aspect 3.97, in run lane_route_05).
   * - DR-12
     - serious
     - A reset of one domain alone asserted between clock edges reaches
       running clk_core logic over paths timed as synchronous.
     - Resets of one domain alone are resynchronized, assertion included,
       before they reach registers or handshakes sampled by running clk_core
       logic. Clock-free gating is kept for output ports.
     - Bench runs ``test=reset_top`` and ``test=reset_lane`` (``cfg_rst_n``
       and ``rx<i>_rst_n`` alone with traffic running). RTL simulation cannot
       show metastable sampling, so the cover rests on the structure: the
       crossings check finds each reset only at its own synchronizers.
   * - DR-13
     - serious
     - Separate acknowledgements let the four TX FIFO writers leave reset in
       different core cycles, leaving one symbol of lasting skew.
     - The four readers' ready flags are combined in the top, synchronized
       once, and release every writer in the same core cycle.
     - Bench run ``test=reset_top`` (same first symbol on every lane after
       ``tx_rst_n``). Passes.
   * - DR-14
     - serious
     - A lane that goes down drains its TX FIFO while the others stay full,
       so it is sent out of step after realignment, and TX start can wait
       for a FIFO that never refills.
     - A down or disabled lane receives fill symbols in the same cycles as
       the others. Any underflow re-arms TX start for all lanes.
     - Bench run ``test=lane_down``. Passes.
   * - DR-15
     - serious
     - The parity update can produce groups that are not valid 8b/10b, and
       this block's own decoder would count them as violations.
     - Parity travels as raw 10-bit groups after the parity marker. The
       decoder treats the eight groups after a marker as parity: no
       violation, no disparity change.
     - Bench run ``test=fec`` and the model test of a parity group of
       0000000000. The wire format is this design's own, because the
       DisplayPort standard is not among the project's documents.
   * - DR-16
     - serious
     - Pointers with only FIFO_DEPTH codes make a full FIFO look empty.
     - Pointers run over 2 x FIFO_DEPTH Gray codes, so full differs from
       empty.
     - Bench run ``test=tx_pause`` (clk_tx paused without reset) and the
       FIFO unit benches. Both pass.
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
     - Bench run ``test=cold_start`` at both levels: TPS1, TPS2 and TPS3
       with no lane locked, every TX port in the same clk_tx cycles, then
       alignment on TPS4. The first fill peaks at 27 of 32 words. The run
       fails on the RTL before the fix (commit e49488d) and passes since.
   * - DR-18
     - moderate
     - The TX FIFO reader starts eight clk_tx edges after the FIFO reaches
       TX_START_LEVEL, so a FIFO runs at about TX_START_LEVEL + 7 words. At
       FIFO_DEPTH = 16 that left one word of headroom, and a TX FIFO
       overflowed at TX start in a probe of the workload run.
     - FIFO_DEPTH is 32 after the first synthesis, which leaves nine words.
       The headroom rule FIFO_DEPTH / 2 - 7 is stated in the specification.
     - Bench runs ``test=workload`` and ``test=full`` (no dropped group).
       Both pass.
   * - DR-19
     - moderate
     - After a ``rst_n`` that spans fewer than two clk_tx edges while a lane
       reads its TX FIFO, the TX port register loads until the synchronous
       reset acts, and the port gate, which opens on the clock-free reset
       output alone, sends that word from before the reset.
     - Not fixed, because the RTL is frozen. Gating the TX ports with both
       reset outputs, as the clk_core and clk_cfg ports are gated, meets
       section 2.3 of the specification.
     - Bench run ``test=reset_top`` with ``+reset_case=running_tx``. It
       fails on the RTL of b5e307e and is not among the twelve runs.

.. ----------------------------------------------------------------------------
.. lane_route_01.rst : first routed lane and its first sign-off
.. ----------------------------------------------------------------------------

Lane route 01
=============

1 Run
-----

``make lane-gds lane-views-routed lane-route-picture lane-clock-balance``
ran on a clean export of commit cab060b with 8 threads. The lane went from
its placement through the clock tree, timing repair at SS and FF, a hold
repair in shift, global and detailed routing on M2 to M6, fill, the final
report and the GDS merge in under a minute. ``signoff run
signoff/lttpr_lane.toml -D build=build/lane_route_01/lttpr_lane -j 8`` then
judged the routed DEF and GDS from the same export in 6 minutes.

2 Clock tree
------------

The tree builder ran with a skew bound of 40 ps and M5's wire values. Its
trees came out at different depths, so each clock pin got a chain of BUFx4
cells (31 ps each at SS) that brings the tree's mean insertion at SS to the
300 ps target of the architecture, section 2, rule 1. The table below gives
the tree step's own figures.

=========  =====  ================  ===========  ====================
Clock      Sinks  Tree at SS (ps)   Chain cells  After the chain (ps)
=========  =====  ================  ===========  ====================
clk_core   1,517  181.3             4            306.9
clk_rx     1,887  208.1             3            302.1
clk_tx     74     65.3              7            285.3
=========  =====  ================  ===========  ====================

``flow/clock_balance.py`` measured the routed lane from its extracted
parasitics, one OpenROAD session a corner. Each latency is the midpoint of
the early and late arrival at a register's clock pin, from the lane's clock
pin. The row ``all`` is the window over every register, which is the skew
that clk_test sees in shift. Every figure is inside the specification's
limits (80 ps of skew, 350 ps of insertion). ``make test-clock-balance``
sees the script reject ``tests/cases/clock_latency_skewed.tsv``, whose
clk_rx registers spread over 95 ps at SS.

======  ========  =========  ==========  =========  =========  =========
Corner  Clock     Registers  Least (ps)  Mean (ps)  Most (ps)  Skew (ps)
======  ========  =========  ==========  =========  =========  =========
SS      clk_core  1,517      284.4       297.5      304.1      19.7
SS      clk_rx    1,887      289.0       294.3      299.4      10.4
SS      clk_tx    74         280.8       281.7      282.8      2.0
SS      all       3,478      280.8       295.4      304.1      23.4
FF      clk_core  1,517      148.0       155.7      160.9      12.9
FF      clk_rx    1,887      148.0       152.5      156.6      8.6
FF      clk_tx    74         144.5       145.7      146.8      2.2
FF      all       3,478      144.5       153.8      160.9      16.4
======  ========  =========  ==========  =========  =========  =========

Sign-off agrees: clock skew 21.3 ps, port-register skew 13.2 ps at most,
clock slew 30.4 ps at TT against 60, and mean arrivals at SS of 296.2 ps
(clk_core), 293.5 ps (clk_rx) and 281.9 ps (clk_tx).

3 Stages
--------

The functional SDC holds ``scan_en`` at 0, so the repair behind the tree
frees it and repairs hold on the chains too. A trial routing from the
working tree, before the shift session was added, still missed hold in
shift at FF by 26 ps, from ``scan_in[7]`` to the first flop of the clk_tx
chain. The functional SDC cuts hold from ``scan_in`` (timed on clk_core)
into the clk_rx and clk_tx chains, while shift checks it on clk_test. A
session with the shift SDC now repairs hold after the tree step, which
added 29 buffers. The table follows the lane through the stages, from the
flow's own reports (estimates up to the global route, extracted wires at
the end). The shift column is timed with the shift SDC, whose reset bound
is the setup miss of section 5.

====================  =========  ==========  ===========  ============  =======
Figure                Placement  Tree, func  Tree, shift  Global route  Final
====================  =========  ==========  ===========  ============  =======
Setup WNS at SS (ps)  +110.6     +85.4       -110.4       +86.0         +84.6
Setup TNS at SS (ps)  0.0        0.0         -1,460.5     0.0           0.0
Hold WNS at FF (ps)   -47.8      +15.0       +15.0        +15.0         +13.5
Hold buffers          0          1,226       1,255        1,433         1,433
Cells                 9,766      10,880      10,909       11,088        11,088
Cell area (um2)       1,900.3    2,031.6     2,036.4      2,051.5       2,051.5
====================  =========  ==========  ===========  ============  =======

The global route ended with no overflow::

  [INFO GRT-9038] Overflow of the first routes: 29 tracks on 26 gcell edges, 0 edges short of tracks.
  [INFO GRT-9011] Tightest area (29.6, 13.7) (31.9, 16.0) um: 72% of what detailed routing can fill; 0.0% of the die is above 100%.

Detailed routing went from 787 violations to none in five iterations, with
49,128 um of wire. Hold buffers hold 107.1 um2, 5.2% of the cell area
against the 8% limit. No cell is SLVT and 0.8% are LVT.

4 Sign-off
----------

Sign-off failed. Placement, grid, routing (no opens, shorts or router
violations), drc (no marker beyond the 16,477 of rules that stock blocks
break too), lvs, equivalence with the RTL and the synthesized netlist,
crossings, clocks, electrical, constraints and exceptions passed. The table
lists every failing check.

==========  =====================================================================
Check       Result
==========  =====================================================================
slack       ``setup/shift/SS``: -58.0 ps, ``tx_rst_n`` to ``u_tx_fifo.tx_q[9]/D``;
            17 of 7,059 endpoints miss, by 583.2 ps in all
bench       ``test=workload`` fails on the RTL at 719.28 ns: lane 0 TX restarted
            at index 8654, not at a deskew marker
coverage    cannot run, since the workload fails on the RTL
mutants     cannot run, since the workload fails on the RTL
gatesim     synthesized netlist as the RTL; final netlist at 45 ns: ``scan_out``
            is not 0 in functional mode
power       cannot run, since the workload fails on the final netlist
ir          cannot run, for the same reason, so the 0.5% drop limit is unchecked
record      ``runs/signoff.csv`` has no row for the lane
==========  =====================================================================

Every other timing item passed. Setup in func at SS is +102.8 ps (output
``sts_disparity_errors[15]``), hold is +13.3 ps at FF in both modes, +19.5
ps at SS and +23.7 ps at TT.

5 Causes
--------

The shift setup miss is the shift SDC's 941 ps bound on ``rx_rst_n`` and
``tx_rst_n``. In shift, ``test_mode`` bypasses the reset synchronizers, so
``tx_rst_n`` runs through 18 cells of the TX FIFO read logic to the D pins
of ``u_tx_fifo.tx_q``, 979 ps at SS. With ``scan_en`` at 1 those D pins
capture nothing. The bound needs another value or endpoint set in the shift
constraints, or the flow must repair setup in shift as well.

The bench failure lies in the RTL or the testbench, and the functional
check on ``scan_out`` fails because the stitched chains drive it from their
last flop in every mode. Either the testbench leaves ``scan_out`` unchecked
on a netlist with scan, or the stitch gates it with ``scan_en``. Until one
of them changes, power and IR drop cannot be judged.

6 Not run
---------

Power, IR drop, coverage and mutants did not run. The top has not been
placed against the routed views in ``routed/``, and flat timing across the
hierarchy was not run.

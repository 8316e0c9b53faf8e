.. ----------------------------------------------------------------------------
.. lane_place_01.rst : first placements of the lane partition
.. ----------------------------------------------------------------------------

Lane placement 01
=================

1 Runs
------

``make lane`` synthesized the lane, built its floorplan and placed it. Run
01a used commit ca4a5bf with the working tree's constraints, run 01b a clean
export of commit 7d6f1ca. The outline is the placed cell area over 0.58 at
4:1, in whole 0.27 um rows, so it rests on a guess of how much cell area
placement adds to the scan netlist.

2 Outline growth
----------------

Run 01a sized the outline for 5% growth and reached 56.8% utilization. Its
scan netlist held 1,309.6 um2 (1,140.0 um2 of logic and 169.6 um2 added by
the scan flops); placement, with 15.9 um2 of taps, ended at 1,362.8 um2, so
the logic grew by 2.9%. ``OUTLINE_GROWTH`` was set to 0.03 for run 01b,
which reached 57.5%, inside the 56 to 60% window. The table compares both.

===================  ===============  ===============
Figure               lane_place_01a   lane_place_01b
===================  ===============  ===============
OUTLINE_GROWTH       0.05             0.03
Outline (um)         97.632 x 24.570  96.876 x 24.300
Rows                 91               90
Aspect               3.97             3.99
Placed cells         7,658            7,580
Cell area (um2)      1,362.8          1,354.1
Utilization          0.568            0.575
clk_core WNS (ps)    +112.2           +146.5
clk_rx WNS (ps)      +282.9           +288.0
clk_tx WNS (ps)      +480.4           +466.6
Hold WNS at FF (ps)  -48.5            -54.4
===================  ===============  ===============

3 Timing
--------

In run 01b every clock meets setup at placement. The worst clk_core paths
are the band-side output registers against their 70% port budget, such as
``u_control.dsk_wr_slot[9]`` to ``dsk_wr_slot[9]`` (106 ps of arrival
against 252 ps required). Hold is not repaired before the clock tree.

The path-delay group fails by 396 ps in 01b::

  Startpoint: tx_rst_n (input port)
  Endpoint: tx_data[17] (output port clocked by clk_tx)
  941.0  max_delay
  -1200.0 output external delay

The SDC bounds ``tx_rst_n`` with ``set_max_delay 941 -from``, which also
covers the asynchronous output gate of ``tx_data``, and the tool subtracts
the 1,200 ps output budget from that bound. Run 01a, with the constraints
then in the working tree, no longer showed it. The fix belongs in the
constraints, not in the layout.

4 Scan
------

2,326 flops were swapped for scan flops after the floorplan, and six chains
were stitched by domain and location after the first global placement. The
table lists them. No chain ends on a synchronizer's first stage, and the
floorplan check traced every chain in the placed DEF.

=====  ========  =====
Chain  Clock     Flops
=====  ========  =====
0      clk_core  394
1      clk_core  394
2      clk_core  395
3      clk_rx    538
4      clk_rx    539
5      clk_tx    66
=====  ========  =====

5 Checks
--------

``make lane-equivalence`` proved the placed netlist of run 01b equal to the RTL
(EQUIVALENT, exit 0, with ``scan_en`` held at 0). ``make lane-check`` passed
(outline, rows, aspect, utilization, pin sides, layers and chains).

The gate after global placement found six unconstrained endpoints, the SI
pins of the first flop of each chain, because ``scan_in`` has neither an
input delay nor a false path in the functional SDC. ``make ci-lane-place``
therefore stops, as it must. ``signoff run --early`` on the placed DEF
passed the tap check and failed ``constrained`` (no delays on ``scan_in``
and ``scan_out`` in func), ``exceptions`` (a false path at line 116 of the
functional SDC matches no path) and ``sdc`` (port drivers and loads that no
``[[timing.port]]`` names). These are constraint items.

6 Not run
---------

Clock tree, routing, hold repair and IR drop were not run. Routing overflow
and DRC are therefore not known.

.. ----------------------------------------------------------------------------
.. lane_place_02.rst : lane placement at FIFO_DEPTH 32
.. ----------------------------------------------------------------------------

Lane placement 02
=================

1 Run
-----

``make lane`` and ``make ci`` ran on a clean export of commit 5b446ab, with
FIFO_DEPTH = 32 and eight lane scan chains, and with the constraints that
now give every port a budget in both modes. The flow settings are those of
``lane_place_01b``.

2 Figures
---------

The outline came out at 114.750 x 28.620 um in 106 rows (aspect 4.01), and
placement ended at exactly 58.0% utilization, so the 3% growth allowance
held at the larger size. All clocks meet setup before the clock tree.

============================  ==============
Figure                        lane_place_02
============================  ==============
Synthesized cells             8,658
Scan flops                    3,474
Placed cells                  9,768
Cell area (um2)               1,905.1
Utilization                   0.580
clk_core WNS (ps)             +114.8
clk_rx WNS (ps)               +283.0
clk_tx WNS (ps)               +483.1
TNS (ps)                      0.0
Hold WNS at FF (ps)           -47.2
============================  ==============

The eight chains stay under 600 flops and inside one clock each.

======  ========  ==================
Chain   Clock     Flops
======  ========  ==================
0 to 2  clk_core  505, 506, 506
3 to 6  clk_rx    471, 471, 471, 472
7       clk_tx    72
======  ========  ==================

3 Checks
--------

``make ci`` ran the lane through global placement: the gate found no
unconstrained endpoint, illegal macro or open supply, ``check_floorplan.py``
passed, and the equivalence check proved the netlist equal to the RTL (exit 0). ``make
test-checker`` saw the checker reject ``tests/cases/lane_pins_astray.def``.
``signoff run --early`` passed ``placement``, ``constrained`` and ``sdc``
and failed ``exceptions``: the ``set_max_delay`` at line 176 of the
functional SDC and at line 101 of the shift SDC match no path. So ``make ci``
still stops at that step. The full placement passed ``make lane-check`` and
``make lane-equivalence`` as well.

4 Not run
---------

Clock tree, hold repair, routing and IR drop were not run.

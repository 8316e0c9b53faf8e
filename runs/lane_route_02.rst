.. ----------------------------------------------------------------------------
.. lane_route_02.rst : the routed lane with timing repair in shift
.. ----------------------------------------------------------------------------

Lane route 02
=============

1 Run
-----

``make lane-gds lane-views-routed lane-route-picture lane-clock-balance``
ran on a clean export of commit 726a418 with 8 threads, in 2 minutes. The
commit also carries RTL and testbench changes made since
``lane_route_01``. Sign-off ran with ``--only slack,clocks,electrical``
(``-D build=build/lane_route_02/lttpr_lane -j 8``), in 2.5 minutes, so the
whole sign-off of ``lane_route_01`` stands for the other checks.

2 Cause and fix
---------------

``lane_route_01`` failed ``setup/shift/SS`` by 58.0 ps on 17 endpoints::

  fail setup/shift/SS: -0.05795 ns (at least 0), tx_rst_n to u_tx_fifo.tx_q[9]$_SDFF_PP0_/D;
  17 of 7059 endpoints miss, by 0.5832 ns in all

With ``test_mode`` at 1 the resets bypass their synchronizers, so
``tx_rst_n`` reaches ``u_tx_fifo.tx_q`` through the TX FIFO reset logic,
under the shift SDC's 941 ps bound. The functional SDC never times that
path, and the shift session of ``lane_route_01`` repaired hold alone. The
shift session now repairs setup as well. Before it the flow's estimate
missed by 142.8 ps on 20 endpoints, and after it met with 395.3 ps,
mostly by sizing (633 cells resized, 56 buffers added and 54 removed, no
net area).

3 Figures
---------

The table compares both runs. Timing and clock figures are sign-off's, the
rest the flow's own.

=============================  =============  =============
Figure                         lane_route_01  lane_route_02
=============================  =============  =============
Setup func SS (ps)             +102.8         +105.3
Setup shift SS (ps)            -58.0          +413.6
TNS over both modes (ps)       -583.2         0.0
Hold FF, both modes (ps)       +13.3          +12.3
Hold SS, func and shift (ps)   +19.7, +19.5   +26.4, +21.5
Clock skew (ps)                21.3           30.3
Port-register skew (ps)        13.2           21.1
Clock slew at TT (ps)          30.4           30.5
Hold buffers                   1,433          1,520
Hold buffer area share         5.2%           5.5%
Cell area (um2)                2,051.5        2,064.3
Overflow at global route       0              0
Router violations              0              0
=============================  =============  =============

``flow/clock_balance.py`` measured the routed lane as below. The chains at
the clock pins are 4, 3 and 7 BUFx4 cells again, and their 31 ps step
leaves the tree means up to 22 ps apart at SS.

======  ========  =========  ==========  =========  =========  =========
Corner  Clock     Registers  Least (ps)  Mean (ps)  Most (ps)  Skew (ps)
======  ========  =========  ==========  =========  =========  =========
SS      clk_core  1,518      277.6       291.6      300.8      23.2
SS      clk_rx    1,887      280.0       283.9      288.8      8.8
SS      clk_tx    74         304.2       305.5      306.8      2.6
SS      all       3,479      277.6       287.7      306.8      29.2
FF      clk_core  1,518      144.1       152.5      159.2      15.1
FF      clk_rx    1,887      141.9       146.6      150.2      8.3
FF      clk_tx    74         158.3       159.2      160.2      1.9
FF      all       3,479      141.9       149.4      160.2      18.3
======  ========  =========  ==========  =========  =========  =========

SLVT cells are 0.2% of the cells and LVT 1.5%.

4 Checks of the flow
--------------------

``make test-grt-gate`` routes a copy of the tree step's database against a
setup margin of +1 ns, and sees the global-route gate stop it before
detailed routing. ``make test-clock-balance`` sees the clock check reject
a table whose clk_rx registers spread over 95 ps.

5 Not run
---------

The whole sign-off was not run again. Bench, gate simulation, power and IR
drop, which failed or could not run in ``lane_route_01`` for reasons outside
the layout, are unchecked here, as are equivalence, DRC and LVS of this
layout.

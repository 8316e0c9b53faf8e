.. ----------------------------------------------------------------------------
.. top_route_02.rst : top routes 02 to 05, SRAM taps and shift hold
.. ----------------------------------------------------------------------------

Top routes 02 to 05
===================

1 Runs
------

Each run made ``make ROUTE_GATE_OVERFLOW=1000 top-gds top-route-picture``
on a clean export of its commit with 8 threads, in 4 to 7 minutes, with its
own lane as in ``top_route_01``. Every global route ended 831 to 980
tracks over the router's reserve with free tracks on every gcell edge, and
every detailed route ended with no violation. ``top_route_04`` is the
current state. It had a full sign-off (``signoff run signoff/lttpr.toml -D
lane=build/lttpr/lane_routed --out build/signoff/lttpr.route04 -j 8``, 14.4
minutes) and the flat timing.

======  =======  ==========================================================
Run     Commit   Change against the run before
======  =======  ==========================================================
02      2619956  BUFx2 test-clock delays sized at SS and FF together, hold
                 margin in shift from 15 to 30 ps
03      05b396d  02 taken back, and each SRAM pin behind a buffer of its own
                 on a net that clocks 200 sinks at most
04      e25ea8c  the SRAM's buffer may take any clk_core net near it
05      1773333  a mix of BUFx4 and BUFx2 before each root mux
======  =======  ==========================================================

2 Causes and findings
---------------------

In ``top_route_01`` scan_in[38] missed hold in shift by 7.6 ps at FF, and
the partition pins spread 25.6 ps at FF in shift. Run 02 raised the hold
margin of the shift repair to 30 ps and sized BUFx2 delays for both
corners. The margin added 1,700 hold buffers, 16.4% of the top's cell
area, and the pins still spread 20.8 ps at SS and 24.1 ps at FF, so both
changes were taken back.

The clk_core band spread 95.5 ps at SS in ``top_route_01``: each SRAM's
25 fF clock pin sat on a register net and delayed that net's registers by
up to 85 ps. With a buffer of its own before each SRAM pin the band spread
34.5 ps (run 03), but the nets that clock 200 sinks at most left every
SRAM within 11 ps of its input registers. Run 04 lets the buffer take any
net near the pin: the band spreads 30.7 ps and the SRAM pins lead by 34 to
41 ps at SS, while the lead at FF stays 19 to 25 ps. A lead of buffer
stages shrinks about 1.7 to 2.2 times from SS to FF, so 30 to 60 ps at
both corners leaves almost no choice.

Run 05 aimed each root mux at the latest root with a mix of BUFx4 and
BUFx2, to close the shift crossing below. The counts came from one probe
cell of each kind, which was then removed, and the placed chains came out
about 60 ps longer than the probes promised: the partition pins spread
72.9 ps at SS. It was taken back.

The table compares the runs from the flow's final report (extracted wires,
SS and FF) and the top's clock-level report.

===========================  ======  ======  ======  ======  ======
Figure                       01      02      03      04      05
===========================  ======  ======  ======  ======  ======
Setup WNS at SS (ps)         +49.6   +63.4   +58.5   +78.0   +78.2
Hold WNS at FF (ps)          +12.3   +20.3   +13.5   +10.3   +10.6
Hold buffers (share)         10.4%   16.4%   11.3%   9.2%    11.4%
clk_core band spread SS      95.5    96.3    34.5    30.7    30.7
clk_cfg from band, SS (ps)   +48.1   +14.2   +23.4   +55.4   +19.2
SRAM lead at SS (ps)         43-96   43-96   -7-10   34-41   33-40
SRAM lead at FF (ps)         18-44   18-43   -4-9    19-25   19-24
Shift pins spread SS/FF      16/26   21/24   16/26   16/26   73/23
===========================  ======  ======  ======  ======  ======

clk_cfg's offset moves by up to 40 ps from run to run with the same tap,
since the divider hangs on the root net behind its own buffer and its
path of about 400 ps to the clk_cfg registers follows placement.

3 Sign-off of top_route_04
--------------------------

Sign-off failed on structure, ir, mutants, levels and record, with the
figures of ``top_route_01``: 4 constant and 10 unread AXI ports without an
``[[allow]]`` entry, IR drop of 1.69% (VDD) and 1.62% (VSS) against 1.5%
near SRAMs 1 and 3 with the supplies fed over the 6 pin shapes on M9, 20
of 30 mutants caught, no run of the lane's own on this lane GDS, and no row
in ``runs/signoff.csv``. Slack now passes: setup +105.4 ps in func and
+115.8 ps in shift at SS, hold +10.7 ps (func) and +4.3 ps (shift) at FF.
Routing, drc (no marker beyond the 44,048 of rules that stock blocks break
too), lvs, clocks (slew 30.7 ps, port-register skew 25.9 ps) and power
(21.0 mW) passed. The wire is 116,833 um long, 23,247 um of it on M7.

4 Flat timing of top_route_04
-----------------------------

======  =====  ===============  ========  ============  ==============
Corner  Mode   Domain crossing  SRAM pin  Scan segment  Partition port
======  =====  ===============  ========  ============  ==============
SS      func   +38.5            +90.0     +36.8         +31.0
SS      shift  -32.1            +97.2     +28.3         +31.0
TT      func   +37.1            +42.6     +23.8         +19.0
TT      shift  -28.1            +47.8     +17.8         +19.2
FF      func   +34.8            +14.6     +14.0         +10.3
FF      shift  -26.7            +18.0     +14.2         +10.5
======  =====  ===============  ========  ============  ==============

Only lane 2's elastic-buffer crossing still misses, in shift at every
corner. At SS in shift lane 2's clk_rx registers arrive at 667.7 ps and its
clk_core registers at 684.9 ps, while lane 0's two clocks lie within 1 ps
of each other: the test-clock delay before clk_rx2's mux is whole BUFx4
steps of 31 ps, which left that root 17 ps early. Hold buffers take 9.2% of
the top's cell area and 6.5% of the lanes'. The SRAM figures are
estimates.

5 Not met
---------

The global-route gate was raised in every run. At the top, hold buffers
exceed 8%, the SRAM leads miss 30 ps at FF, clk_cfg lies 55 ps behind the
band at SS, and lane 2's crossing fails the flat timing in shift.

.. ----------------------------------------------------------------------------
.. route_05.rst : band height, test clock and clock leads of the top
.. ----------------------------------------------------------------------------

Top Routes 18 to 30
===================

1 Runs
------

The runs below closed the top's global-route overflow and the clock plan's
last misses of run top_route_17. Each was made by ``make NUM_CORES=8`` from
a separate work tree holding the commit named and the changes listed, in 5
to 8 minutes for the top, and rebuilt from the stage whose inputs changed.
The lane was the lane of run lane_route_05 in every run but 29 and 30. The
changes that held were committed in c8ba341 to aa31d9f, and the clean
``make signoff`` of section 6 rebuilt both levels from them.

======  ==========  ==========================================================
Run     Reached     Change against the run before
======  ==========  ==========================================================
18      global      band 30 um, channels 7 um, SRAMs in three equal gaps,
        route       M7 open outside the partitions (52face9 plus changes)
19      GDS         band 33 um, ECO trim chosen over all cells and roots,
                    SRAM clock buffers sized in the ECO
20      tree step   clk_tx and clk_rx muxes tapped from the clk_core tree
                    (stopped at the tree step's report)
21      GDS         divider placed beside its tap buffer
21b     GDS         rows and placement 1.08 um from each SRAM, band 33 um
                    (reverted)
22      GDS         band 35 um, divider tap tried with its pin buffer
23      global      resizer's buffers taken off the clk_test net
        route
24      global      no M6 reserve over the SRAMs
        route
25      GDS         SRAMs 2.7 um apart, the outer gaps beside the lanes
26      GDS         ECO: whole pads per root on extracted wires before the trim
27      GDS         ECO: one pad more or less, wider of SS and FF spreads least
28      GDS         ECO: clk_cfg's registers brought to the band in shift
29      GDS         lane shift repair at 40 ps between its clock pins
30      GDS         lane at 30 ps and a 10 ps margin, ECO trim FF-first
======  ==========  ==========================================================

2 Global-route overflow
-----------------------

Run top_route_17 went to detailed routing with 448 tracks over the global
router's reserve, behind a gate that allowed 1,000. The map below gives the
tracks over the reserve in regions of 10 um, from the router's congestion
report, by ``flow/congestion_map.py``. They lie at x = 80 to 90 um, which is
SRAMs 1 and 3 with their pins on the west edge, and in the channel between
lanes 0 and 1. The band's wiring between the deskew logic and its east end,
with the AXI registers and the training controller, crossed the SRAM column
through gaps of about 1.3 um above, between and below the macros, or over
them on M6 alone::

    top_route_17 (band 26 um, 448 tracks in 261 gcells)

    y \ x  0  10  20  30  40  50  60  70   80  90  100  110  120
      120  .   .   .   .   .   .   .   .    .  18   26    .    2
      110  .   .   .   .   .   .   .   .    .   .    .    1    9
       90  .   .   .   .   .   .   .   5   76   .    .    .    .
       80  .   .   .   .   .   .   .   4   60   .    .    .    .
       70  .   .   .   .   .   .   .  10  137   .    .    .    .
       60  .   .   .   .   .   .   .   6   94   .    .    .    .

A taller band widens the gaps. At 30 um (run 18) 39 tracks were left, all
in the SRAM column, and at 33 um (runs 19, 21 and 21b) one or two. At 35 um
run 22 had none, but runs 23 and 24, whose tree step placed different
numbers of delay and hold buffers in the band, had one again. Each of these
lay in one gcell at the east edge of SRAM 1, in the gap between it and lane
1's band-side pins::

    run 18 (band 30 um, 39 tracks in 30 gcells)

    y \ x  0  10  20  30  40  50  60  70  80  90  100  110  120
       90  .   .   .   .   .   .   .   .  16   .    .    .    .
       80  .   .   .   .   .   .   .   .   9   .    .    .    .
       70  .   .   .   .   .   .   .   .   6   .    .    .    .
       60  .   .   .   .   .   .   .   .   8   .    .    .    .

    run 23 (band 35 um): capacity:17 usage:18 at (86.07, 99.18)

The gaps beside the lanes carry the lanes' band-side wiring as well, so run
25 moved the two SRAMs of each column to 2.7 um apart (2.58 um on the row
grid), which leaves about 5 um beside each lane. Its global route and those of the later runs had no
track over the reserve, and the gate now allows none
(``ROUTE_GATE_OVERFLOW = 0``). Rows and placement kept 1.08 um from each
SRAM (run 21b) left one track and were reverted. Taking the M6 reserve off
over the SRAMs (run 24) changed nothing, since the gcell lies beside the macro, and was
dropped. Run 23's gate stopped that run at the global route, which is the
gate seen to fail. The channels went from 6 to 7 um, which cleared the 46
tracks between lanes 0 and 1. The die grew from 124.686 x 161.460 um to
124.686 x 171.990 um.

3 Test clock at the partition pins
----------------------------------

In run top_route_17 clk_test reached the twelve partition clock pins within
21.3 ps at SS and 15.6 ps at FF. The tree step pads each root mux's clk_test
input on estimated wires, and the ECO chose one more cell a mux to bring each
lane's clk_rx and clk_tx pins onto its clk_core pin. In run 19 the ECO chose
one cell a root from seven over all combinations, for 16.4 ps at SS and
3.9 ps at FF.

Run 22 found a chain of four buffers that earlier repair had left on the
clk_test net, which the star's removal could not take out because they
drove the held root muxes. One of them drove the long branches to the east
with a 245 ps delay, the tree step padded the other muxes by up to 17
buffers to match it, and after routing the pins spread 110.5 ps at SS and
102.0 ps at FF before the ECO. Run 23 takes such buffers out by hand.

Even then the tree step's estimates put the east branches up to 150 ps late
against the routed wires (run 25: 151.6 ps at SS, 55.5 ps at FF before the
ECO, 92.9 and 27.3 after it). Run 26 lets the ECO add whole pads first,
from the extracted wires, which left 17.0 ps at SS and 23.2 ps at FF. A
cell's delay grows about 1.9 times from FF to SS and a wire's less, so a
root whose branch is mostly wire, such as clk_tx, cannot meet clk_core at
both corners. Run 27 allows one pad more or less and keeps the choices
whose wider spread is least, which gave 15.7 ps at SS and 17.4 ps at FF in
the ECO's last report. Run 30 kept SS within 18 ps and narrowed FF alone:
FF stayed at 21.7 ps, and the shift hold repair that followed put 170 ps of
delay on ``scan_in[38]`` into TX start, whose functional 941 ps bound it
then missed by 18.7 ps. That objective was dropped.

Run 20 fed the clk_tx and clk_rx muxes' test inputs from the clk_core tree,
so that the branches would share the trunk. Of the nets within 80 um of
each mux none brought the clk_tx pins closer than 135 ps late at SS, nor
lanes 2 and 3's clk_rx pins closer than 71 and 99 ps late, because the
clk_tx tree runs the east edge and the clk_rx muxes stand at the west edge,
60 um from the lanes' clk_core pins. The run was stopped at the tree step.

4 clk_cfg and the SRAM leads
----------------------------

With the taller band the clk_core tree reached the band 35 ps sooner than
in top_route_17, and clk_cfg came 63.2 ps after the band at SS (run 19),
with 32 ps of that from the buffer that the ECO put at the divider's clock
pin. Placing the divider beside its tap buffer made it 77.7 ps (run 21),
because the divider's output then drove the long wire to the clk_cfg mux.
From run 22 the tree step tries each of the earliest clk_core nets with
the tap buffer beside the net's driver or beside its pin nearest the
divider, and with the pin buffer in place. It took the clk_core root net
and left clk_cfg 18.6 ps after the band at SS and 4.8 ps at FF. In shift
the ECO brings clk_cfg's registers to the band the same way as the lane
pins (run 28: -151.2 ps at SS before, -16.8 ps after).

The SRAM clock buffers are sized in the ECO from 14 cells of the three
threshold flavours. With run 19's cells of the regular flavour alone, the
leads jumped from 36.9 to 64.9 ps at SS between BUFx2 and BUFx3, and none
kept both corners inside 30 to 60 ps. With the low-threshold cells the
leads of run 28 are 54.5, 59.4, 57.1 and 51.3 ps at SS and 30.4, 33.7, 32.0
and 34.3 ps at FF.

5 Flat hold in shift
--------------------

Flat timing had timed no register behind a clock gate in shift: with
test_mode at 1 a gate's test enable is a constant, through which the timer
passes no edge, so 5,519 of a lane's 7,184 hold ends went untimed (commit
22be310). Timed, run 28 missed by 16.6 ps at FF, from lane 1's TX FIFO
write pointer into its clk_tx synchronizer. The path ends at D. Every
register is a scan flop, scan_en holds SE at 1 in shift, and such a flop
takes SI there, but the kit's Liberty gives the checks at D no condition.
The top's test-clock branches separate at the clk_test port, and their 5%
derating costs paths between a lane's clock pins some 30 ps at FF.

A lane shift repair that budgets 40 ps between its clock pins (run 29) took
its hold buffers to 8.02% of the cell area, over the 8% limit; at 30 ps
and a 10 ps margin (run 30) 7.93%, and the crossing still missed by 8.3 ps.
Both were reverted. Flat timing now leaves out hold at D in shift on each
scan flop whose SE the case analysis holds at 1 (all 16,306), which leaves
the crossings of shift without a path, and times SI and every other end as
before. On run 28 every class then held at FF, by 11.8 ps or more in both
modes.

6 Not checked here
------------------

The trial runs were judged on the flow's own reports and the flat timing
of the flow's netlists and parasitics at FF. Sign-off ran on none of them;
the clean ``make signoff`` of the next record judges the result.

.. ----------------------------------------------------------------------------
.. route_04.rst : hold share, bumps, ECO and sign-off of both levels
.. ----------------------------------------------------------------------------

Top routes 07 to 17 and lane routes 04 and 05
=============================================

1 Runs
------

Each run made ``make NUM_CORES=8 top-gds`` (and the lane's views where the
lane changed) from the working tree of the named commit, with 8 threads,
in 8 to 16 minutes for the top and under 3 minutes for the lane. The
variant runs 08b and 09, and the trials of runs 14, 16 and 17, were made
the same way in separate work trees, and runs 14 and 16 were repeated in
the main tree with 8 threads to the same summaries as with 4.
The top runs are listed below with the change each made.

======  =======  =============================================================
Run     Commit   Change against the run before
======  =======  =============================================================
07      3b74ecc  RTL of the paced pattern fill (design review DR-17), stock
                 hold repair at a 15 ps margin
08      8496bd6  delay cells freed for hold repair, top hold margin 8 ps,
                 15 ps in the shift repair
08b     8496bd6  as 08, with the lane's margin at 8 ps as well (variant)
09      f2697e5  M8 and M9 straps 1.8 um at a 6 um pitch, bump sites as the
                 drop analysis' sources (variant on the placement of 08b)
10      f2697e5  as 09 in the main tree, shift repair margins 30 and 20 ps
11      d20c487  ECO on the routed top, hold repair without padding, shift
                 margin back to 15 ps
12      d4c7213  M7 kept out of the band's inside, pattern fill in pairs
                 (RTL ae900f3), lane rebuilt with its pin-skew budget
13      0b28121  ECO hold margin 10 ps
14      ce0ebe2  tree builder bounded to 20 ps of skew
15      0289b4c  RTL of the fill release (b5e307e), lane pin-skew budget
                 moved into the lane's shift repair
16      2af44b0  rows and placement 2 um from each SRAM
17      572372d  divider clock pin buffered in the ECO
======  =======  =============================================================

The lane was routed twice. ``lane_route_04`` is the lane of commits
e49488d to d4c7213, whose own sign-off passed (SIGNOFF PASS, recorded in
runs/signoff.csv), and ``lane_route_05`` the lane of a28c950 on, whose
shift constraints allow 20 ps between its clock pins.

2 Hold buffers
--------------

Run 07 spent 13.2% of the top's standard-cell area on hold buffers. The
repair at the global route added 1,858 buffers for 340 endpoints, most of
them scan segments in the band, and went on adding buffers for a dozen
passes after every end met its margin::

    9 |  49 | 1060 | ... |   7.485 |   0.000 | g_deskew[2]...complete_word_q[24]/SI
   19 | 148 | 1831 | ... |   7.485 |   0.000 | g_deskew[2]...complete_word_q[24]/SI
final | 148 | 1858 | ... |  15.003 |   0.000 | g_band[1]...substitute_value_q[7]/SI

The repair pads ends that already meet the hold margin. Freeing the kit's
delay cells and a top margin of 8 ps (run 08) gave 7.7%, but a later run
of the same settings gave 9.1%. From run 11 on the repair keeps nothing in
hand at ends that meet the margin, and the share fell to 3.9 to 4.7%. A
shift-repair margin of 30 ps (run 10) put 2,533 buffers on scan segments
(9.1%) and was taken back.

3 Static IR drop
----------------

Run 08 read 1.70% on VDD and 1.62% on VSS against the top's 1.5%, fed over
the whole M9 straps. Fed from the bump sites of the power plan instead,
the same grid read 3.55% and 3.16%, worst at the SRAMs. The signoff
resistances make M7 to M9 0.401 ohm a square, so 1.6 um straps at a
21.6 um pitch spread the bump current poorly. With 1.8 um straps at a
6 um pitch on M8 and M9 the drop from the bumps read 1.17% and 1.35%
without the lanes' power (run 09), and 1.22% and 1.39% with it (run 10).

4 Routing against the lane's abstract
-------------------------------------

Sign-off of run 08 found 916 shorts and 272 spacing markers between top
wires and the lane instances, all within 0.1 um of a lane's south or
north edge. The configuration had been pointed at the routed lane's
written abstract, whose obstructions reach 23 nm beyond the outline over
the band-side pins. The top is routed against a copy cut to the outline,
and sign-off now reads that copy. The merged GDS is checked by the DRC
deck with the lane's real shapes, and passed.

5 ECO on the routed top
-----------------------

In run 10 the partition pins in shift spread 28 to 32 ps at the tree step
and, after routing, lanes 2 and 3 saw clk_rx up to 50 ps before clk_core
in flat timing. The tree step's delays are set on estimated wires. The ECO
(flow/top_eco.tcl) reads the routed database with the flow's extracted
parasitics, tries each of four cells at every root mux's clk_test input,
keeps the one that most reduces the wider of the SS and FF offsets
between each lane's clk_rx or clk_tx pin and its clk_core pin, repairs
hold in shift where it misses, and routes the touched nets again. In run
11 the offsets fell from 16 to 53 ps to 11 to 15 ps, and the pins spread
23.9 ps at SS and 15.6 ps at FF. Two trial versions kept trial buffers in
place, because a held mux refuses to give up its input buffer, and were
corrected before the run.

6 Flat hold in shift
--------------------

Flat timing of run 11 still missed hold in shift by 20.7 ps at SS, from
lane 0's elastic-buffer read pointer to the write side's synchronizer,
with lane 0's clk_rx registers 15.5 ps after its clk_core registers. The
lane had met the path alone, with its three clock pins taken at one time.
The lane's shift repair now gives clk_rx and clk_tx 20 ps of source
latency either way against clk_core, the window that the top allows, and
pads its crossings for it (lane hold buffers 6.3% to 7.2% of its cell
area). The budget stood first in the lane's shift constraints, which
sign-off refused (``set a source latency on the clock, not on a pin or
port``), so it moved into the repair session alone. Flat timing now reads
sign-off's own netlists and parasitics of each corner.

7 Clock plan and routing of the last runs
-----------------------------------------

In run 12 the tree builder, bounded at 40 ps, left the band's clk_core
registers 48.8 ps ahead of the lanes' registers at SS, and clk_cfg 131.5 ps
after the band. Bounded at 20 ps (run 14) the band came within 9 ps of the
lanes and clk_cfg within 28 ps. The RTL of the fill release moved the
placement, and run 15's detailed route ended with 36 violations on M6 and
M4 at the pins of SRAMs 1 and 3, also with M7 open in the band (a trial).
With rows and placement 2 um from each SRAM (run 16) it routed clean.
Run 16's sign-off failed only its clock slew check: the divider's clock
pin, at the end of a long wire from its tap buffer, saw 82.2 ps at TT
against 60. The ECO now buffers that pin (run 17), which also brought
clk_cfg within 16.9 ps of the band at SS.

8 Results
---------

The figures of runs lane_route_05 and top_route_17 are in the README's
table, with excerpts of their sign-off reports. The flat hold table of
top_route_17 (``make flat-timing``, from sign-off's netlists and
parasitics of each corner) gives the worst hold slack in ps by class:

======  =====  ===============  ===============  ===============  ===============  ===============
Corner  Mode   domain_crossing  sram_pin         scan_segment     partition_port   all
======  =====  ===============  ===============  ===============  ===============  ===============
SS      func   63.9             80.7             37.1             59.8             37.1
SS      shift  19.6             83.7             40.2             69.8             19.6
TT      func   41.9             35.9             23.4             33.7             23.4
TT      shift  8.7              42.1             23.4             39.5             8.7
FF      func   29.5             9.2              11.0             18.0             9.2
FF      shift  -1.9             17.3             12.1             21.0             -1.9
======  =====  ===============  ===============  ===============  ===============  ===============

The one miss, -1.9 ps at FF in shift, runs from lane 3's elastic-buffer
overflow bit to its synchronizer in clk_core. ``make targets`` passed
every target but the M7 one (256 stubs, 137 um): lane 57.9% placed at an
aspect of 3.97, channels 6.2 um, SLVT 0.4% and 1.3%, hold buffers 7.22%
and 3.52%, IR drop 0.207% and 1.38%.

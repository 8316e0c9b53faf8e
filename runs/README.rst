.. ----------------------------------------------------------------------------
.. README.rst : implementation runs and their figures
.. ----------------------------------------------------------------------------

Runs
====

1 Runs
------

Each run below was made by ``make`` from a clean export of the named commit,
with 8 threads. The lane run ``lane_place_01a`` used the RTL of its commit
and the constraints of the working tree at that time. WNS is the clk_core
setup slack at SS with 5% OCV and the uncertainties of the SDC, TNS sums every
path group at SS, and hold is the worst hold slack at FF before any hold
repair. Times are in ps and areas in um2 of standard cells. Placement runs
do not route, so overflow and DRC are not measured there. Routed runs give
sign-off's figures from extracted parasitics: WNS and TNS are the worst over
both modes at SS, hold the worst after repair, and DRC the markers beyond
those that stock blocks break too (router violations where sign-off's DRC
was not run). Rows top_route_07 and top_route_11 give the flow's own
figures, as sign-off did not run on them. Rows top_route_12 to 14 give
sign-off's slack and routing checks alone, and row top_route_08 counts the
routing check's 1,188 markers against the lane's abstract (section 4 of
route_04.rst). Row top_route_15 stopped at the final report with 36 router
violations, and the sign-off of top_route_16 failed its clock slew check and
was stopped before its mutants. Cell areas of the routed top from top_route_07 on are the
flow's. Rows top_route_18 to 30 are trial runs on work trees of commit
52face9 with the changes of runs/route_05.rst, given with the flow's own
figures at the global route or after the ECO, since sign-off ran on none of
them. Where a later trial reused a work tree, the cell area was not kept.
Run 26 differs from 25 in the ECO's trim alone, and runs 29 and 30 in the
lane's shift repair (section 5 of runs/route_05.rst). Rows signoff_01 and
signoff_02 are the clean ``make signoff`` runs of both levels, with
sign-off's figures. Rows marked ECO are the functional ECO of release 1.1
on the routed databases of release 1.0 (runs/eco_01.rst): no global route
is run there, so overflow is not measured, and row eco_top_01 gives the
hold miss in shift of its first top run, which sign-off stopped with nine
nets of partial parasitics. Row signoff_03 is the clean ``make signoff`` of
release 1.1. Rows power_t2 to power_t15 are trial runs of release 1.2 in
the working build (runs/power_02.rst), given with the flow's own figures,
and row signoff_04 is the clean ``make signoff`` of release 1.2, with
sign-off's figures. Rows spare_t1 to spare_t9 are the trial layouts of
release 1.3 in the working build (runs/spare_01.rst), with sign-off's
slack and hold from its slack check alone, the flow's cell area, and
router violations for DRC; rows spare_t2 and spare_t6 stopped at the
top's route gate. Row spare_t6 ran on a work tree of 5fbdefb with the
divider back in its place in the chain. Row signoff_05 is the clean ``make signoff`` of release
1.3, with sign-off's figures. The trial layouts of release 1.4 are given
in runs/repair_01.rst with the flow's own figures, and row signoff_09 is
the ``make signoff`` of release 1.4 on layouts built in a build folder
that started empty (runs/repair_01.rst, section 2), with sign-off's
figures. Row signoff_10 signed off a mend of the TX pattern at small
depths whose top missed three of the project's own clock and hold targets
and which was taken out again (runs/repair_01.rst, section 3); row
signoff_11 is the ``make signoff`` of release 1.4 on layouts rebuilt
from signoff_09's RTL, with the same figures. Row signoff_12 is the
``make signoff`` of the final release 1.4, with the TX FIFO window of
repair/07 and a new top (runs/repair_01.rst, section 6). Row signoff_13 is the
``make signoff`` of release 1.5 (runs/repair_02.rst), whose top passed
every check but the record, and row signoff_13r the top's sign-off
repeated with ``--record`` on the same layout. Rows signoff_14 to
signoff_16 are ``make signoff`` runs on a new machine: release 1.5 before
repair/11 from an empty build folder, the first form of repair/11, whose
new top failed its record and the shift clock plan, and the final
release 1.5, whose layouts are those of signoff_13 (runs/repair_02.rst,
section 4). Rows signoff_17 to signoff_19 are the ``make signoff`` runs
of release 1.6 with ``SIGNOFF_RECORD=--record`` (runs/repair_03.rst): the
patch's first form, whose lane missed its power goal (2.8106 mW), the
second form, whose top stopped at its global-route gate (row signoff_18
gives the gate's own figures), and the release, whose sign-off passed at
both levels while two project checks of ``make signoff`` failed. Row
signoff_20 is the ``make signoff`` of release 1.7 with
``SIGNOFF_RECORD=--record``, from an empty build folder on a new machine
(runs/repair_04.rst), whose sign-off passed at both levels while three
project checks failed.

==============  =======  =====  =========  =======  =========  =======  ========  =======  =========
Run             Commit   Level  Stage      WNS      TNS        Hold     Overflow  DRC      Cell area
==============  =======  =====  =========  =======  =========  =======  ========  =======  =========
lane_place_01a  ca4a5bf  lane   placement  +112.2   0.0        -48.5    not run   not run  1,362.8
lane_place_01b  7d6f1ca  lane   placement  +146.5   -7,885.3   -54.4    not run   not run  1,354.1
top_place_01    7d6f1ca  top    placement  -54.3    -30,400.0  -46.4    not run   not run  1,679.7
lane_place_02   5b446ab  lane   placement  +114.8   0.0        -47.2    not run   not run  1,905.1
top_place_02    5b446ab  top    placement  +48.0    -6,647.2   -37.4    not run   not run  1,670.4
lane_route_01   cab060b  lane   GDS        -58.0    -583.2     +13.3    0         0        2,051.7
lane_route_02   726a418  lane   GDS        +105.3   0.0        +12.3    0         0        2,064.3
top_route_01    f55c97e  top    GDS        +60.2    0.0        -7.6     897       0        1,970.7
top_route_04    e25ea8c  top    GDS        +105.4   0.0        +4.3     831       0        1,955.6
lane_route_03   1d5b977  lane   GDS        +106.3   0.0        +10.2    0         0        2,098.6
top_route_06    1d5b977  top    GDS        +78.0    0.0        +10.3    831       0        1,955.0
lane_route_04   e49488d  lane   GDS        +87.0    0.0        +9.4     0         0        2,098.0
top_route_07    3b74ecc  top    GDS        +47.1    0.0        +13.4    806       0        2,037.8
top_route_08    8496bd6  top    GDS        +99.8    0.0        -2.5     811       1,188    1,917.9
top_route_10    f2697e5  top    GDS        +51.5    0.0        +7.5     851       0        1,984.5
top_route_11    d20c487  top    GDS        +66.5    0.0        +8.8     800       0        1,871.2
top_route_12    d4c7213  top    GDS        +82.4    0.0        -0.9     943       0        1,858.4
top_route_13    0b28121  top    GDS        +82.4    0.0        +3.1     943       0        1,858.4
top_route_14    ce0ebe2  top    GDS        +69.9    0.0        +1.1     833       0        1,860.3
lane_route_05   0289b4c  lane   GDS        +76.5    0.0        +13.6    0         0        2,113.7
top_route_15    0289b4c  top    GDS        not run  not run    not run  436       36       not run
top_route_16    2af44b0  top    GDS        +56.9    0.0        +5.7     448       0        1,858.6
top_route_17    572372d  top    GDS        +56.8    0.0        +5.7     448       0        1,858.7
top_route_18    52face9  top    glob. rte  +40.2    not run    +8.5     39        not run  not kept
top_route_19    52face9  top    GDS        +29.3    0.0        +10.5    2         0        1,796.3
top_route_20    52face9  top    tree step  not run  not run    not run  not run   not run  not run
top_route_21    52face9  top    GDS        +13.5    0.0        +10.2    1         0        not kept
top_route_21b   52face9  top    GDS        +14.4    0.0        +10.7    1         0        not kept
top_route_22    52face9  top    GDS        +41.9    0.0        +10.9    0         0        not kept
top_route_23    52face9  top    glob. rte  +44.5    not run    +8.1     1         not run  not kept
top_route_24    52face9  top    glob. rte  +44.5    not run    +8.1     1         not run  not kept
top_route_25    52face9  top    GDS        +38.9    0.0        +11.8    0         0        not kept
top_route_27    52face9  top    GDS        +31.8    0.0        +11.8    0         0        not kept
top_route_28    52face9  top    GDS        +40.2    0.0        +11.8    0         0        1,817.3
top_route_30    52face9  top    GDS        -18.7    -18.7      +12.2    0         0        not kept
signoff_01      a86f513  lane   GDS        +76.5    0.0        +13.6    0         0        2,113.7
signoff_01      a86f513  top    GDS        +27.0    0.0        +10.9    0         0        1,818.1
signoff_02      79fe4a1  lane   GDS        +76.5    0.0        +13.6    0         0        2,113.7
signoff_02      79fe4a1  top    GDS        +27.0    0.0        +10.9    0         0        1,818.1
eco_lane_01     a1500b1  lane   ECO        +76.6    0.0        +13.6    not run   0        2,115.1
eco_top_01      a1500b1  top    ECO        not run  not run    -30.9    not run   not run  not run
signoff_03      b26195f  lane   ECO        +76.6    0.0        +13.6    not run   0        2,115.1
signoff_03      b26195f  top    ECO        +27.0    0.0        +10.9    not run   0        1,824.8
power_t2        3c68341  top    glob. rte  --       not run    --       1         not run  not kept
power_t4        e0322fb  lane   GDS        -7.0     -7.0       +14.2    0         0        2,158.3
power_t6        9923065  lane   GDS        +11.1    0.0        +13.9    0         0        2,149.2
power_t15       fa28d2c  top    GDS        +45.0    0.0        +4.5     0         0        1,991.2
signoff_04      8b9b44a  lane   GDS        +10.6    0.0        +13.4    0         0        2,149.5
signoff_04      8b9b44a  top    GDS        +14.4    0.0        +3.0     0         0        1,991.7
spare_t1        2837772  lane   GDS        +52.4    0.0        +13.2    0         0        2,201.9
spare_t2        2837772  top    glob. rte  not run  not run    not run  1         not run  not kept
spare_t3        47117a2  top    GDS        +51.5    0.0        +6.4     0         0        2,044.9
spare_t4        021f616  top    GDS        -0.1     -0.1       +15.0    0         0        2,081.8
spare_t5        5fbdefb  top    GDS        +53.7    0.0        +13.1    0         0        not kept
spare_t6        5fbdefb  top    glob. rte  not run  not run    not run  4         not run  not kept
spare_t7        6c4ae3a  lane   GDS        +61.9    0.0        +13.9    0         0        2,212.4
spare_t7        6c4ae3a  top    GDS        +25.6    0.0        +8.0     0         0        not kept
spare_t8        e367957  lane   GDS        +62.5    0.0        +11.1    0         0        2,175.8
spare_t8        e367957  top    GDS        -83.7    -1,165.0   +11.1    0         0        not kept
spare_t9        63fc88a  top    GDS        +20.1    0.0        +11.8    0         0        2,060.0
signoff_05      b398afb  lane   GDS        +62.5    0.0        +11.1    0         0        2,177.0
signoff_05      b398afb  top    GDS        +32.1    0.0        +13.2    0         0        2,067.1
signoff_09      4a8281c  lane   GDS        +56.3    0.0        +11.8    0         0        2,177.0
signoff_09      4a8281c  top    GDS        +84.0    0.0        +10.3    0         0        2,135.6
signoff_10      87c0975  lane   GDS        +56.3    0.0        +11.8    0         0        2,177.0
signoff_10      87c0975  top    GDS        +61.2    0.0        +10.0    4         0        2,170.2
signoff_11      5d74fc8  lane   GDS        +56.3    0.0        +11.8    0         0        2,177.0
signoff_11      5d74fc8  top    GDS        +84.0    0.0        +10.3    0         0        2,135.6
signoff_12      da5bddf  lane   GDS        +56.3    0.0        +11.8    0         0        2,177.0
signoff_12      da5bddf  top    GDS        +39.5    0.0        +11.1    0         0        2,245.9
signoff_13      50eb2c6  lane   GDS        +56.3    0.0        +11.8    0         0        2,177.0
signoff_13r     50eb2c6  top    GDS        +25.5    0.0        +11.6    0         0        2,276.6
signoff_14      bc9fbba  lane   GDS        +56.3    0.0        +11.8    0         0        2,177.0
signoff_14      bc9fbba  top    GDS        +25.5    0.0        +11.6    0         0        2,276.6
signoff_15      e69637a  lane   GDS        +56.3    0.0        +11.8    0         0        2,177.0
signoff_15      e69637a  top    GDS        +29.2    0.0        +12.4    0         0        2,231.4
signoff_16      3e6c60b  lane   GDS        +56.3    0.0        +11.8    0         0        2,177.0
signoff_16      3e6c60b  top    GDS        +25.5    0.0        +11.6    0         0        2,276.6
signoff_17      63fda15  lane   GDS        +84.6    0.0        +11.3    0         0        2,161.1
signoff_17      63fda15  top    GDS        +55.9    0.0        +11.7    0         0        2,250.5
signoff_18      73a8337  top    route      -25.9    not run    +12.7    23        not run  not kept
signoff_19      bfce5c2  lane   GDS        +58.0    0.0        +11.3    0         0        2,175.1
signoff_19      bfce5c2  top    GDS        +26.5    0.0        +12.8    0         0        2,254.4
signoff_20      87ddb08  lane   GDS        +85.8    0.0        +12.0    0         0        2,195.3
signoff_20      87ddb08  top    GDS        +62.6    0.0        +11.9    0         0        2,237.7
==============  =======  =====  =========  =======  =========  =======  ========  =======  =========

2 Records
---------

``synthesis.rst``
  Cells and flops per unit of the first full lane synthesis.

``lane_place_01.rst``
  First lane placements: outline growth, timing, scan, equivalence and the
  constraint faults found.

``top_place_01.rst``
  First top placement on the designed floorplan, with the paths that miss.

``lane_place_02.rst``, ``top_place_02.rst``
  Both levels at FIFO_DEPTH = 32 with eight lane chains, and the CI targets.

``lane_route_01.rst``
  The lane through clock tree, routing and GDS, its clock balance, and its
  first sign-off.

``lane_route_02.rst``
  Timing repair in shift, which closes the shift reset bound.

``top_route_01.rst``
  The top through clock tree, routing and GDS with four routed lanes, its
  clock levels, the flat hold table and its first sign-off.

``top_route_02.rst``
  Top routes 02 to 05: the SRAM clock pins behind buffers of their own,
  the shift hold margin and the test-clock delays, the sign-off and the flat
  hold table of ``top_route_04``.

``route_03.rst``
  Both levels routed from commit 1d5b977, the figures of the README, and the
  lane's full sign-off of that layout.

``route_04.rst``
  Top routes 07 to 17 and lane routes 04 and 05: the top's hold buffers,
  the bump sites and power grid, the ECO on the routed top, the lane's
  pin-skew budget in shift, and the sign-off of both levels.

``route_05.rst``
  Top routes 18 to 30: the band's height and SRAM gaps against the global
  route's overflow, the test-clock pads and trim on the routed top, the
  divider's tap, the SRAM clock buffers, and flat hold at D in shift.

``signoff_02.rst``
  The clean ``make signoff`` runs signoff_01 and signoff_02: verdicts, own
  checks, the flat hold table and the clock plan of the run of record.

``mutants_top.rst``
  The six surviving mutants of the top, the bench check that catches one,
  the reasoning and proofs for the other five, and DR-19.

``eco_01.rst``
  The functional ECO of release 1.1: the cause of DR-19 worked cycle by
  cycle, the three forms of the top change and the two reviews, the ECO
  flow, the before-and-after table of both levels from the clean run
  signoff_03, and what failed or went unchecked.

``mutants_eco.rst``
  The survivors answered for release 1.1: the bench check that catches the
  lane's elastic-buffer mutant, the proof of the TX ready AND, and the
  settle-hold mutant that stays.

``power_01.rst``
  Release 1.1's power by unit, kind and register group before the power
  work, the changes chosen from it, and the SRAM Liberty view's share.

``power_02.rst``
  Release 1.2's clock gates, the trial layouts and what each showed, the
  three attempts at the lane's goal, and the figures of the clean run
  signoff_04 beside release 1.1's.

``restart_13.rst``
  Release 1.3's runs of the TX FIFO restart with TPS3 held across it and
  after a deskew error before TX start, their planted failures, the
  corrected restart count of the sweeps, and a TPS3 break found past TX
  start.

``mtbf_01.rst``
  The mean time between failures of every synchronizer at SS, the flops'
  tau and T0 from simulation, the synchronizers below the target on the
  RVT flop (mtbf_01), and release 1.3's routed levels with SLVT first
  stages (mtbf_02).

``spare_01.rst``
  Release 1.3's trial layouts: spare groups, the SRAM clearance, the
  top's hold margin and the divider's place in its chain.

``repair_02.rst``
  Release 1.5's mends: the TX FIFO levels at depth 8 before and after the
  paced fill, the drain case that stays open, the AUX and reset mends, and
  the top's trial layouts to the global route with the divider's place.

``repair_04.rst``
  Release 1.7's mends of the deskew stop during a clk_tx pause, the
  encoder's pairing after ``tx_rst_n`` and the new-alignment hold at
  depths 8 and 10, their benches, the sign-off of the new layout, the
  bench time and mtbf_06.

``repair_03.rst``
  Release 1.6's mend of the running disparity at a stream end, the lane's
  power and setup trials, the top's channel blockage trials, the readings
  of release 1.5's drain trace and of the depth-8 ``reset_top`` run that
  were corrected, and the refill after a clk_core pause that stays open.

3 RTL Freeze
------------

RTL freeze is declared at commit b5e307e, the last change to rtl/, and
recorded here with the README at the commit that states it. The RTL
changes of this series before the freeze were the aligner's exact clean
count (e49488d), the paced pattern fill of design review DR-17 (3b74ecc),
and its pairing and release fixes (ae900f3, b5e307e), each found by a
test or probe named in its commit message. After the freeze an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message.

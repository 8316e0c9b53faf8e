.. ----------------------------------------------------------------------------
.. top_route_01.rst : first routed top and its first sign-off
.. ----------------------------------------------------------------------------

Top route 01
============

1 Run
-----

``make ROUTE_GATE_OVERFLOW=1000 top-gds top-route-picture`` ran on a clean
export of commit f55c97e with 8 threads, in 4 minutes, and built its own
lane in the same export, which the top took as four macros through its
routed views. ``signoff run signoff/lttpr.toml -D
lane=build/lttpr/lane_routed --out build/signoff/lttpr.first -j 8`` then
judged the routed DEF and GDS in 13.5 minutes. The flat timing
(``flow/flat_timing.py`` of commit f203663, sta) read the same netlists
and SPEF files at SS, TT and FF in both modes.

The global route ended 897 tracks over the router's reserve on 594 gcell
edges, every one of them with free tracks left::

  [INFO GRT-9010] 594 gcell edges exceed the adjusted capacity by 903 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (82.1, 74.1) (84.4, 76.4) um: 135% of what detailed routing can fill; 3.0% of the die is above 100%.

The gate allows no overflow, so this run raised it to 1,000 tracks to be
judged after detailed routing instead. Detailed routing went from 2,043
violations to none in 56 s, with 116,787 um of wire, 23,042 um of it on
M7.

2 Routing causes and fixes
--------------------------

Trial routes of the working tree before this run failed in three ways.
Global routing found no access point to any lane or SRAM pin, because
``place_macro -exact`` left the macros' pins off the top's tracks. Without
``-exact`` the side pins had access, but the lanes' band-side pins on M5
still had none: the lane abstract blocks every layer from 23 nm below to
23 nm above the outline and so covers those pins. The top now reads a copy
of the abstract with its obstructions cut to the outline
(``flow/clip_abstract.py``).

The first complete global route overflowed by 2,425 tracks, with M7 at 15%
use. The M7 obstructions over the channels and the band also blocked the
landings of every M7 run across a lane, so lane 3's and the north pins'
signals went round through the east strip. M7 is now kept out of the side
strips alone. What remained sits over SRAMs 1 and 3, whose column spans the
band and blocks M1 to M4: 424 nets with every pin in the band pass from the
deskew logic to the band's east end, on M6 or in the 1 um halos. M6 and M7
now keep a tenth of their tracks in reserve instead of a quarter.

===================================  ==============  ==============
Global route                         Overflow        M7 use
===================================  ==============  ==============
M7 obstructed beside the lanes       2,425 tracks    14.8%
M7 obstructed in the strips only     1,258 tracks    18.6%
M6 and M7 reserve 0.10 (this run)    897 tracks      13.1%
===================================  ==============  ==============

3 Clock tree
------------

The table gives the top's clock levels from the extracted wires of this
run, in func. The lanes' registers are the pin arrival plus the insertion
that the lane's timing view gives.

======  ========  ===================  =========  =========  ===========
Corner  Clock     Level                Mean (ps)  Spread     Rule
======  ========  ===================  =========  =========  ===========
SS      clk_core  four lane pins       213.2      1.4        20, met
SS      clk_core  lanes' registers     497.6      1.4
SS      clk_core  band registers       483.8      95.5       80, missed
SS      clk_tx    four lane pins       140.7      3.4        20, met
SS      clk_tx    lanes' registers     433.4      3.4
SS      clk_tx    TX start registers   450.6      0.5        80, met
SS      clk_cfg   band registers       531.8      14.8       80, met
FF      clk_core  four lane pins       120.9      1.5        20, met
FF      clk_core  band registers       257.9      36.8       80, met
FF      clk_cfg   band registers       268.9      13.8       80, met
======  ========  ===================  =========  =========  ===========

The band's mean lies 13.8 ps ahead of the lanes' registers at SS, and TX
start 17.2 ps behind them, both inside 20 ps. clk_cfg reaches its
registers 48.1 ps after the clk_core band at SS and 11.0 ps at FF: the
divider sits on the root net behind its own buffer, and from its clock
pin to the clk_cfg registers lie about 400 ps, which the earliest tap
cannot make up at SS. The band's spread at SS comes from the SRAMs' input
registers, up to 557 ps.

The SRAM pins lead their input registers by 76.3, 96.1, 42.9 and 74.8 ps
at SS and 31.4, 44.0, 18.0 and 36.2 ps at FF. A lead of buffer stages
grows about 2.2 times from FF to SS, which leaves almost no choice that
keeps both corners between 30 and 60 ps, and the taps, chosen on
placement estimates, moved by up to 30 ps in routing.

In shift the test-clock delays brought the twelve partition pins within
16.2 ps at SS and 25.6 ps at FF before routing. Each delay step is a BUFx4
of 31 ps, sized at SS only.

Each RX bit carries eight HB4xp67 (35.5 ps each at FF, 108.1 ps at SS),
which bring it at least 358.5 ps after clk_rx at FF and at most 1,813.7
ps at SS to its lane pin, against the lane's budget of 350 to 2,060 ps.

4 Stages
--------

The table follows the top through the stages, from the flow's own reports
(estimates up to the global route, extracted wires at the end, SS and FF
only).

====================  =========  ==========  ===========  ============  =======
Figure                Placement  Tree, func  Tree, shift  Global route  Final
====================  =========  ==========  ===========  ============  =======
Setup WNS at SS (ps)  +65.6      +2.7        +91.3        +43.9         +49.6
Hold WNS at FF (ps)   -31.6      -162.5      +15.0        +15.0         +12.3
Hold buffers          0          998         1,718        2,574         2,574
Cells                 13,176     12,425      13,185       14,676        14,676
Cell area (um2)       1,677.6    1,796.4     1,854.9      1,970.1       1,970.1
====================  =========  ==========  ===========  ============  =======

The hold miss after the tree step is the scan path from the early divider
to its chain neighbour, which the repair at the global route mended. Hold
buffers take 10.4% of the top's cell area against the 8% limit. Their
chains end at the SI pins of the deskew registers (311), the D pins of the
band port registers (267) and of the deskew registers (131), and at the
AXI registers (124).

5 Flat timing
-------------

======  =====  ===============  ========  ============  ==============
Corner  Mode   Domain crossing  SRAM pin  Scan segment  Partition port
======  =====  ===============  ========  ============  ==============
SS      func   +41.1            +98.4     +33.1         +38.0
SS      shift  -32.0            +101.5    +11.4         +41.5
TT      func   +38.0            +47.6     +23.8         +23.1
TT      shift  -28.1            +50.2     +2.3          +24.1
FF      func   +35.0            +17.8     +13.5         +12.3
FF      shift  -26.7            +19.9     -1.3          +12.3
======  =====  ===============  ========  ============  ==============

The crossing that misses in shift is lane 2's elastic-buffer write pointer
into its read-side synchronizer (``u_eb...gray_q[4]`` to
``u_write_sync.stage1_q[4]``). In shift clk_rx2's registers sit 17 ps ahead
of lane 2's clk_core registers at SS, inside the 20 ps of the plan, and the
lane's own hold margin on that path is smaller. The scan miss at FF is
``scan_in[38]`` into the TX start chain. Hold buffers take 6.5% of the
lanes' cell area. The SRAM figures rest on its typical view and are
estimates.

6 Sign-off
----------

Sign-off failed. Placement, grid, routing (no opens, shorts or router
violations), drc (no marker beyond the 43,853 of rules that stock blocks
break too), lvs, macros, equivalence, crossings, clocks, electrical,
constraints, exceptions, bench, coverage, gatesim and power (21.0 mW)
passed. The table lists every failing check and who can mend it.

==========  ===============================================================  ==============
Check       Result                                                           Owner
==========  ===============================================================  ==============
slack       ``hold/shift/FF`` -7.6 ps and ``hold/shift/TT`` -2.6 ps,          top flow
            ``scan_in[38]`` to ``u_tx_start.ready_q[2]/SI``, one endpoint
ir          VDD 1.69%, VSS 1.62% against 1.5%, at SRAMs 1 and 3, fed over    grid, sign-off
            the 6 supply pin shapes on M9, with no bump sources given        configuration
structure   4 constant outputs (``s_axi_bresp``, ``s_axi_rresp``) and 10     sign-off
            unread inputs (``s_axi_araddr[1:0]``, ``s_axi_arprot``) with no  configuration
            ``[[allow]]`` entry
mutants     20 of 30 caught (66.7% against 85%)                              testbench
levels      no run of the lane's own has judged this lane GDS                lane
record      ``runs/signoff.csv`` has no row for lttpr                        sign-off
==========  ===============================================================  ==============

Setup is +67.5 ps in func and +60.2 ps in shift at SS. Hold in func is
+11.6 ps at FF, +19.7 ps at SS and +19.4 ps at TT. The clock slew is 31.8
ps, the port-register skew 25.9 ps and the deepest clk_test arrival 664 ps
at SS.

7 Not run or unmet
------------------

The global-route gate was raised for this run, as above. The flow repairs
at SS and FF only, so TT is seen only by sign-off and the flat timing. The
clock levels in shift were measured before routing, not on the extracted
wires, and the SRAM leads, clk_cfg's offset at SS and the band's spread at
SS miss the plan. Hold buffers exceed 8% at the top. The lane's own
sign-off did not run on the lane GDS that this top holds. The layout
picture is ``build/lttpr/6_final.png`` of the export and is not committed.

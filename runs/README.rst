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
was not run).

==============  =======  =====  =========  ======  =========  =====  ========  =======  =========
Run             Commit   Level  Stage      WNS     TNS        Hold   Overflow  DRC      Cell area
==============  =======  =====  =========  ======  =========  =====  ========  =======  =========
lane_place_01a  ca4a5bf  lane   placement  +112.2  0.0        -48.5  not run   not run  1,362.8
lane_place_01b  7d6f1ca  lane   placement  +146.5  -7,885.3   -54.4  not run   not run  1,354.1
top_place_01    7d6f1ca  top    placement  -54.3   -30,400.0  -46.4  not run   not run  1,679.7
lane_place_02   5b446ab  lane   placement  +114.8  0.0        -47.2  not run   not run  1,905.1
top_place_02    5b446ab  top    placement  +48.0   -6,647.2   -37.4  not run   not run  1,670.4
lane_route_01   cab060b  lane   GDS        -58.0   -583.2     +13.3  0         0        2,051.7
lane_route_02   726a418  lane   GDS        +105.3  0.0        +12.3  0         0        2,064.3
top_route_01    f55c97e  top    GDS        +60.2   0.0        -7.6   897       0        1,970.7
top_route_04    e25ea8c  top    GDS        +105.4  0.0        +4.3   831       0        1,955.6
lane_route_03   1d5b977  lane   GDS        +106.3  0.0        +10.2  0         0        2,098.6
top_route_06    1d5b977  top    GDS        +78.0   0.0        +10.3  831       0        1,955.0
==============  =======  =====  =========  ======  =========  =====  ========  =======  =========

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

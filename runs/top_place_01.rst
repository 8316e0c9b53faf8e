.. ----------------------------------------------------------------------------
.. top_place_01.rst : first placement of the top on its floorplan
.. ----------------------------------------------------------------------------

Top placement 01
================

1 Run
-----

``make top`` synthesized ``lttpr`` with the four lanes and the four SRAMs as
macros, from a clean export of commit 7d6f1ca, and placed it. The lanes are
the views written from lane run ``lane_place_01b``: an abstract LEF and one
timing view per corner, each from its own session and from the SDC without
driving cells. The die is 106.920 x 143.100 um, built from north to south as
the table below gives, with 5.02 um strips on the west and east.

============  ===========  =======================================
Region        Height (um)  Contents
============  ===========  =======================================
north strip   5.13         port buffers, clock entry
lane 0        24.30        u_lane0, R0
channel       6.21
lane 1        24.30        u_lane1, R0
band          26.19        four SRAMs, deskew, registers, training
lane 2        24.30        u_lane2, MX
channel       6.21
lane 3        24.30        u_lane3, MX
south margin  2.16
============  ===========  =======================================

SRAMs 0 and 2 lie west of the deskew logic mirrored about the y axis, 1 and
3 east of it in R0, all with their pin edge towards the middle. ``make
top-check`` passed: lane order and orientation, channels of 6.21 um, strips,
SRAM sides, halves and orientation, halos, pin edges, layers and the seven
top chains (two on clk_cfg of 270 flops, four on clk_core of 455 and 456,
one on clk_tx of 17). The netlist holds 13,177 cells of 1,679.7 um2 beside
9,688.7 um2 of macros.

2 Timing
--------

Setup at SS with 5% OCV, before the clock tree, is given below.

==================  ================
Clock               Setup WNS (ps)
==================  ================
clk_core            -54.3
clk_cfg             -150.4
clk_tx              +1,299.3
clk_rx0 to clk_rx3  +1,416.7 or more
==================  ================

The clk_core miss is one path from the core reset synchronizer to the
``cfg_phase`` port::

  Startpoint: u_clock_reset.u_core_reset.hold2_q
  Endpoint: cfg_phase (output port clocked by clk_core)
  logic: test_mode bypass mux of reset_sync, port enable (rst_async_n AND
         rst_sync_n), output gate, output buffer; 9 cells, 225.3 ps
  required: 941 - 30 uncertainty - 740 output budget = 171.0 ps

The path is long in the RTL: ``cfg_phase`` is gated by ``core_port_enable``,
which includes the synchronous reset through the test-mode mux, after the
``cfg_phase_q`` register. The synchronous half of that gate repeats what the
register's own reset does one cycle later, so the RTL owner can leave the
port gate to ``core_rst_async_n`` alone or register the enable. No other
clk_core setup path fails.

The clk_cfg miss is a crossing that the constraints do not cut:
``u_tx_start.tx_start_q`` (clk_tx) to ``u_axi_regs.u_tx_sync.stage1_q[1]``,
a synchronizer's first stage, timed as a synchronous path with a 2 ps edge
separation. It needs a bound or false path between clk_tx and clk_cfg in the
top SDC. The SRAM input paths miss hold by up to 3.6 ps at FF, before any
hold repair.

3 Gate
------

The gate after global placement found 40 unconstrained endpoints, listed by
cause below. The 31 scan outputs are cut on purpose by the functional SDC
and are not counted.

=====================================  =====  ======================================================================
Endpoints                              Count  Cause
=====================================  =====  ======================================================================
u_lane0 to u_lane3 scan_in pins        24     lane scan inputs have no check in the lane views
u_lane0 to u_lane3 rx_rst_n, tx_rst_n  8      the lane bounds these only by set_max_delay, which the views leave out
SI of each chain's first flop          7      scan_in has no delay or false path in func
aux_rx synchronizer, first stage       1      aux_rx is asynchronous and has no exception
=====================================  =====  ======================================================================

4 Not run
---------

Clock tree, hold repair, routing and IR drop were not run. ``signoff run
--early`` on the placed DEF passed the tap check and failed ``constrained``,
``exceptions`` and ``sdc`` on the items of section 3 and on port drivers and
loads that no ``[[timing.port]]`` names.

.. ----------------------------------------------------------------------------
.. top_place_02.rst : top placement with the depth-32 lanes
.. ----------------------------------------------------------------------------

Top placement 02
================

1 Run
-----

``make top`` ran on a clean export of commit 5b446ab, with the lane views of
``lane_place_02``. The die grew with the lane to 124.794 x 160.380 um; the
regions between the lanes kept their heights (north strip 5.13 um, channels
6.21 um, band 26.19 um, south margin 2.16 um, strips 5.02 um). ``make
top-check`` passed. The top holds 13,239 cells of 1,670.4 um2 beside
13,409.0 um2 of macros, and its seven chains are unchanged (two on clk_cfg,
four on clk_core, one on clk_tx).

2 Timing
--------

clk_core meets setup with 48.0 ps to spare: the ``cfg_phase`` port path of
``top_place_01`` now meets its budget, and the next endpoint is
``g_deskew[3].u_lane_deskew.fetch_word_q[5]`` at +166.4 ps. clk_cfg has
+356.0 ps. The RX and TX clocks fail, each on a scan input of a lane::

  Startpoint: scan_in[21] (input port clocked by clk_core)
  Endpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk_rx2)
  slack -487.5

In the functional mode the top gives ``scan_in`` a delay on clk_core, while
the lane views check each lane's ``scan_in`` pins against the clock of the
chain behind them (clk_rx or clk_tx). The crossing is timed as synchronous
between unrelated clocks. Scan inputs shift only in ``shift``, so the top's
functional SDC needs those ports cut or put on the chain's clock. The worst
clk_rx and clk_tx slacks are -257.4 to -487.5 ps and -429.3 ps.

3 Gate
------

Nine endpoints are unconstrained: ``rx_rst_n`` and ``tx_rst_n`` of each lane,
which the lane bounds only by ``set_max_delay`` and so carry no check in the
views, and the first stage of the ``aux_rx`` synchronizer.

4 Early sign-off
----------------

``signoff run signoff/lttpr.toml --early`` on the placed DEF passed
``placement``, ``constrained``, ``exceptions`` and ``sdc`` (SIGNOFF PARTIAL).
Its lock check was not applicable in the clean export, which has no locked
limits beside it.

5 Not run
---------

Clock tree, hold repair, routing and IR drop were not run.

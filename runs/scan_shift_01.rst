.. ----------------------------------------------------------------------------
.. scan_shift_01.rst : scan shift simulation of lane and top netlists
.. ----------------------------------------------------------------------------

Scan shift 01
=============

1 Run
-----

``make NUM_CORES=4 scan-shift-lane scan-shift-top scan-shift-broken`` and
``make NUM_CORES=4 scan-shift-lane SCAN_STAGE=6_final`` ran on a clean export
of commit c28b207 with a build folder of its own, so both levels were
synthesized, placed and, for the second lane run, routed from that commit
before the simulations. The simulations start from X with the kit's cell
models, renamed for the L and SL cells, and with their timing off.

The lane bench puts clk_test on clk_core, clk_rx and clk_tx. The top bench
holds every functional clock low and reads the lane netlist under the top's,
so the 32 lane chains run from the top's ports through the partition pins,
and the 7 top chains run on clk_test through the clk_core, clk_cfg and clk_tx
muxes. Each chain takes 0011 for 508 shifts and then a single one. The
length and polarity of each chain are traced in the netlist through buffers
and inverters, compared with ``scan_chains.tsv``, and every bit is checked at
scan_out once the chain's length has passed.

2 Results
---------

All chains passed on the placed lane, the routed lane and the flat placed
top.

::

  scan shift: chain 3 u_lane0 clk_rx, 471 flops, inverted: 563 bits checked, 0 wrong
  scan shift: chain 32 clk_cfg, 270 flops, true: 563 bits checked, 0 wrong
  scan shift: chain 38 clk_tx, 17 flops, inverted: 563 bits checked, 0 wrong
  scan shift: PASS, 8 chains, 4256 bits        (lane, 3_place and 6_final)
  scan shift: PASS, 39 chains, 21957 bits      (top, 3_place)

Every chain's polarity equals the parity of its length: no inverter sits on a
scan path, and the routed lane's hold buffers on the chains are followed by
the trace. The broken runs cut the scan input of the middle flop of one
chain in a copy of the netlist, and the check failed on that chain alone.

::

  scan_bench: chain 3 cut at the scan input of u_eb.g_word[3].word_q[36]$_DFF_P_
  scan shift: chain 3 clk_rx, 471 flops, inverted: 532 bits checked, 532 wrong
  scan_bench: chain 34 cut at the scan input of g_deskew[0].u_lane_deskew.g_read_word[1].word_q[3]$_DFF_P_
  scan shift: chain 34 clk_core, 455 flops, inverted: 563 bits checked, 563 wrong

=======================================  ===========================================
Target                                   Time (s), with the flow stages it ran first
=======================================  ===========================================
scan-shift-lane                          23 (lane placement about 22)
scan-shift-top                           29 (top placement about 27)
scan-shift-broken                        3
scan-shift-lane with SCAN_STAGE=6_final  25 (clock tree to routing about 24)
=======================================  ===========================================

Each simulation itself took 1 s for the lane and 2 s for the flat top.

3 Limits
--------

The simulation has no delays, so hold and setup in shift are not judged
here. Register outputs in the generated models get 10 ps so that a shift
does not rest on the order of events in one time step; the routed lane also
passed with the unchanged models. Capture with scan_en low is not simulated.
Registers with an asynchronous set or reset have no scan twin and sit in no
chain. The top's broken run cuts only the top's own chains; lane chains are
cut at the lane level. The routed top did not exist and is unchecked.

.. ----------------------------------------------------------------------------
.. synthesis.rst : first full synthesis of the lane partition
.. ----------------------------------------------------------------------------

Lane synthesis
==============

1 Run
-----

The lane partition ``lttpr_lane`` was synthesized from a clean export of
commit 7d6f1ca by ``make lane-synth``, at FIFO_DEPTH = 16, against
``constraints/lttpr_lane.func.sdc`` at 941 ps, from the SS libraries of the
RVT, LVT and SLVT cells. Registers keep their names and polarity, and the
instantiated clock gates stay. The first synthesis of the committed lane RTL
(commit ca4a5bf, with the constraints as they stood in the working tree) gave
6,856 cells, within 5 cells of this run.

2 Cells per unit
----------------

The table below gives the cells and flops of each unit. Logic was optimized
across unit borders and each cell was then counted in the unit that holds it,
so buffers and inverters appear inside the units rather than on a line of
their own. The plan column repeats the estimate of the architecture.

=====================  ======================  ======  =====  =====
Unit                   Instance                Plan    Cells  Flops
=====================  ======================  ======  =====  =====
rx_aligner             u_aligner               1,800   583    125
rx_decoder             u_decoder               600     532    104
elastic_buffer         u_eb                    2,600   1,761  964
rx_descrambler         u_descrambler           300     163    45
pattern_checker        u_checker               2,200   404    62
fec_tracker            u_fec_tracker           2,000   561    120
tx_pattern_gen         u_pattern               1,200   272    55
tx_scrambler           u_scrambler             300     171    40
tx_encoder             u_encoder               800     218    24
fec_parity_update      u_parity_update         1,200   459    97
tx_fifo                u_tx_fifo               1,300   947    431
lane_control           u_control               1,900   592    255
reset_sync             u_rx_reset, u_tx_reset          15     8
lane top (port glue)                                   173    0
buffers and inverters  (inside the units)      2,800
total                                          19,000  6,851  2,330
=====================  ======================  ======  =====  =====

The netlist has 6,851 cells and 1,140.2 um2 of cell area. By threshold,
97.2% of the cells are RVT, 1.6% LVT and 1.3% SLVT, well under the 32%
limit on SLVT. The synthesis estimate missed clk_tx by 413 ps on the path
from ``tx_rst_n`` to ``tx_data``, which is a constraint fault described in
``lane_place_01.rst``. The run at ca4a5bf, with the constraints of the
working tree, met 941 ps with 6 ps to spare.

3 Size against the plan
-----------------------

The lane is 36% of the planned 19,000 cells. The largest shortfalls are in
``pattern_checker`` (404 against 2,200), ``fec_tracker`` (561 against 2,000),
``rx_aligner`` (583 against 1,800) and ``tx_pattern_gen`` (272 against
1,200). FIFO_DEPTH scales only the elastic buffer (50 bits a word) and the
TX FIFO (20 bits a word): at 32 words these two would grow by about 800 and
320 flops with their muxes, which brings the lane to roughly 8,300 cells,
still far from 19,000. The choice of FIFO_DEPTH rests with the integrator,
and no logic was added to reach a size.

4 FIFO_DEPTH = 32
-----------------

FIFO_DEPTH was then set to 32 (commit ac20ab3), and ``make lane-synth`` at
commit 5b446ab gave the counts below. Only the two FIFOs changed. The lane
holds 8,658 cells and 1,574.9 um2, 46% of the plan, with 1.4% SLVT, and the
estimate met 941 ps with 2 ps to spare.

====================  ===========  ===========  ===========
Instance              Cells at 16  Cells at 32  Flops at 32
====================  ===========  ===========  ===========
u_eb                  1,761        2,975        1,778
u_tx_fifo             947          1,544        765
other units and glue  4,143        4,139        935
total                 6,851        8,658        3,478
====================  ===========  ===========  ===========

5 Not checked
-------------

The counts rest on the synthesized netlist. Scan flops, taps and placement
buffers add 729 cells at depth 16 and 1,110 at depth 32
(``lane_place_01.rst``, ``lane_place_02.rst``).

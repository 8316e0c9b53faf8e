.. ----------------------------------------------------------------------------
.. mtbf_01.rst : synchronizer MTBF at SS, runs mtbf_01 and mtbf_02
.. ----------------------------------------------------------------------------

MTBF 01 and 02
==============

1 Runs
------

Two runs of ``make NUM_CORES=4 mtbf`` are recorded here. Both take the
flop constants from the same simulation at SS and the same target, and
differ in the netlists, the timing and the first stages' cell.

=======  =======  ================================================  ==========  =======================  =====
Run      Commit   Netlists                                          Clocks      First stages             Time
=======  =======  ================================================  ==========  =======================  =====
mtbf_01  29a195a  release 1.3, synthesized, scan twins in the text  ideal       ``SDFHx1_ASAP7_75t_R``   313 s
mtbf_02  74b42a4  release 1.3, routed, with SPEF                    propagated  ``SDFHx1_ASAP7_75t_SL``  403 s
=======  =======  ================================================  ==========  =======================  =====

Run mtbf_01 read the synthesized lane and top (``spare-lane-synth`` and
``spare-top-synth``, on the patched sources of ``spare-src``) and gave the
same figures as two earlier runs of the same method. It found the
synchronizers into clk_core below the target, which led to the SLVT first
stages of release 1.3 (``SYNC_SLVT``, commit 6c4ae3a).

Run mtbf_02 read release 1.3 as laid out with those first stages: the
routed lane and the top after its ECO, each with the SPEF of its final
extraction, and the lane's routed SS view for the top. These were copied
into the run's build folder from the release's layout and compared with it
again after the run. They are the levels of trial t8 of runs/spare_01.rst
(lane hold margin 13 ps), the release's layout. Their SHA-256 sums begin
as listed below.

===================================================  ================
File                                                 SHA-256
===================================================  ================
``build/spare/lttpr_lane/6_final.v``                 91b5931367d981aa
``build/spare/lttpr_lane/6_final.spef``              815caae77847cf5a
``build/spare/lttpr/6_final.v``                      bbb92d8dfd0350d5
``build/spare/lttpr/6_final.spef``                   707b8b9f85a8e684
``build/spare/lttpr/lane_routed/lttpr_lane_SS.lib``  76d26529f11bb623
===================================================  ================

Two earlier runs of the same script read layouts that were later
replaced. Trial t7 (lane hold margin 15 ps) gave the same least
synchronizer at 1.16e14 years and the chip 2.78e13 years. A first top of
t8, since routed again, gave the figures of mtbf_02.

The script ``tests/mtbf/mtbf.py`` does five things in mtbf_02.

1. It finds every synchronizer in both netlists: each ``stage1_q`` of a
   ``sync_bit`` and the two flop pairs of each ``reset_sync``
   (``release1_q`` and ``release2_q``, ``hold1_q`` and ``hold2_q``). It
   checks that a first stage drives nothing but its second stage, the
   scan input of the next chain flop left out, and follows the second
   stage's output through logic to every clock-gate ENA pin that it
   reaches.
2. It fails unless every ``stage1_q`` and ``hold1_q`` is the cell named
   in MTBF_FIRST_CELL, here ``SDFHx1_ASAP7_75t_SL``. All 42 first stages
   (32 in the lane, 10 in the top) were.
3. It simulates that cell and the RVT flop for comparison, as in mtbf_01.
4. It times the path from the first to the second stage and from the
   second stage to each gate's ENA with OpenSTA at SS, with the kit's SS
   Liberty of every threshold, the routed netlist, ``set_propagated_clock``
   on every clock and the level's SPEF. The lane takes
   ``constraints/spare/lttpr_lane.func.sdc``. The top takes
   ``constraints/eco/lttpr.func.sdc``, the lane's routed SS view and the
   ``fakeram_32x46`` Liberty. Skew between the stages, clock
   reconvergence and the hold buffers between the stages are therefore in
   the slack. The run fails where a net from a first stage to its second
   has no parasitics. The 279 drivers of the lane and 289 of the top that
   the extraction left out are spare cells and open outputs, none on these
   paths.
5. It computes the MTBF of each synchronizer and compares it with the
   target.

2 Method
--------

The deck clocks the flop twice with 20 ps ramps and changes D at an offset
ahead of the second edge. The load is the cell's own D pin from the SS
Liberty and 0.5 fF of wire. A search of three offsets at a time finds the
critical offset to 1e-23 s, where the flop just captures. Clock to QN is
then measured at 29 offsets from 1e-18 s to 1e-11 s above it. Below 1e-18 s
the simulator no longer resolves the offset. The straight part of clock to
QN against the log of the offset, where the delay is more than 100 ps above
the nominal one, is fitted to ``t = a - tau ln(d)``. An offset within
``w = T0 exp(-t_s / tau)`` of the critical one leaves more than ``t_s`` of
settling past the nominal clock to QN, with ``T0 = 2 exp((a - t_nom) /
tau)``. The factor of 2 takes the window as equal on both sides of the
critical offset, because only the capturing side was measured. Both
directions of D are fitted and the lower MTBF of the two is used.

The settling time ``t_r`` is the setup slack from the first stage to the
second, which is the receiving period less the first stage's clock to Q,
the wire, any buffers between the stages, the second stage's setup and the
uncertainty. In mtbf_02 it also holds the skew between the two stages'
clock pins. Where the second stage reaches a clock gate's enable, the
largest setup among those gates is subtracted as well. Then

``MTBF = exp(t_r / tau) / (T0 f_clk f_data)``

with ``f_clk`` the receiving clock and ``f_data`` the rate of change of D,
all bits of a bus together, with the least ``t_r`` of its bits. The rates
used are listed below.

==============================================================  =======  =================================================================
Synchronizer                                                    f_data   Reason
==============================================================  =======  =================================================================
FIFO pointer copies (``u_write_sync``, ``u_read_sync``)         405 MHz  Gray pointer at full throughput, one bit change per 2.469 ns word
lane status (``u_rx_status_sync``)                              405 MHz  drop toggle, at most one change per word written
TX fill flag (``u_fill_room_sync``), TX status (``u_tx_sync``)  405 MHz  bound of one change per clk_tx cycle
request, ready, TX release, deskew aligned                      1 MHz    two changes per FIFO restart, bound
reset pairs                                                     1 MHz    reset port assertion or release, bound
AUX line (``u_line_sync``)                                      2 MHz    1 Mb/s Manchester, two changes per bit
==============================================================  =======  =================================================================

The target takes the failures of all the chip's synchronizers together at
no more than 1 FIT (one in 1e9 device hours) at SS and 100 C, shared
equally. The chip holds 65 synchronizers (13 in each lane and 13 in the
top), so each must reach 65e9 h, or 7.42e6 years.

3 Results
---------

The flop constants of both runs are listed below, from the same
simulation. The rms distance of the fitted points from the line is 0.5 ps
(RVT, D rising), 1.2 ps (RVT, D falling) and under 0.2 ps (SLVT). The load was 1.010 fF for
the RVT flop and 1.055 fF for the SLVT flop.

=====================  ========  ===========  ========  ========  ======
Cell                   D         Clock to QN  tau       T0        Points
=====================  ========  ===========  ========  ========  ======
SDFHx1_ASAP7_75t_R     rising    85.69 ps     21.79 ps  6.33 ps   19
SDFHx1_ASAP7_75t_R     falling   82.78 ps     21.36 ps  3.25 ps   17
SDFHx1_ASAP7_75t_SL    rising    48.02 ps     10.69 ps  1.54 ps   8
SDFHx1_ASAP7_75t_SL    falling   49.69 ps     9.02 ps   6.82 ps   7
=====================  ========  ===========  ========  ========  ======

3.1 Run mtbf_01
~~~~~~~~~~~~~~~

Every synchronizer that mtbf_01 computed is listed below. The lane's stand
once for each of ``u_lane0`` to ``u_lane3``, and Gates counts the
clock-gate enables that the second stage reaches. Frequencies are in MHz
and times in ps. The tau and T0 of every row are those of the RVT flop
with D rising, which gave the lower figure.

=====================================================  ===========================  ======  ======  ======  =====  ====  ========  ====  =====  =======
Synchronizer                                           Clocks                       f_clk   f_data  t_r     tau    T0    MTBF (y)  Bits  Gates  Verdict
=====================================================  ===========================  ======  ======  ======  =====  ====  ========  ====  =====  =======
``u_lane<i>.u_control.u_rx_status_sync``               clk_rx<i> to clk_core        1062.7  405     726.0   21.79  6.33  3.42      2     1      below
``u_lane<i>.u_eb.u_read_control.u_request_sync``       clk_rx<i> to clk_core        1062.7  1       710.2   21.79  6.33  671       1     5      below
``u_lane<i>.u_eb.u_read_control.u_write_sync``         clk_rx<i> to clk_core        1062.7  405     726.0   21.79  6.33  3.42      6     1      below
``u_lane<i>.u_tx_fifo.u_ready_sync``                   clk_tx to clk_core           1062.7  1       729.8   21.79  6.33  1.65e3    1     1      below
``u_lane<i>.u_tx_fifo.u_write_control.u_read_sync``    clk_tx to clk_core           1062.7  405     726.0   21.79  6.33  3.42      6     1      below
``u_clock_reset.u_core_reset.hold``                    rst_n to clk_core            1062.7  1       729.2   21.79  6.33  1.60e3    1     48     below
``u_clock_reset.u_release_sync``                       clk_tx to clk_core           1062.7  1       781.3   21.79  6.33  1.75e4    1     0      below
``u_clock_reset.u_tx_core_reset.hold``                 rst_n, tx_rst_n to clk_core  1062.7  1       781.3   21.79  6.33  1.75e4    1     0      below
``u_fill_room_sync``                                   clk_tx to clk_core           1062.7  405     781.3   21.79  6.33  43.2      1     0      below
``u_lane<i>.u_eb.u_ready_sync``                        clk_core to clk_rx<i>        405.0   1       2225.0  21.79  6.33  2.72e33   1     1      met
``u_lane<i>.u_eb.u_write_control.u_read_sync``         clk_core to clk_rx<i>        405.0   405     2279.3  21.79  6.33  8.10e31   6     0      met
``u_lane<i>.u_rx_reset.hold``                          rx<i>_rst_n to clk_rx<i>     405.0   1       2217.8  21.79  6.33  1.95e33   1     5      met
``u_lane<i>.u_tx_fifo.u_read_control.u_request_sync``  clk_core to clk_tx           405.0   1       2220.0  21.79  6.33  2.15e33   1     1      met
``u_lane<i>.u_tx_fifo.u_read_control.u_write_sync``    clk_core to clk_tx           405.0   405     2279.3  21.79  6.33  8.10e31   6     0      met
``u_lane<i>.u_tx_reset.hold``                          tx_rst_n to clk_tx           405.0   1       2220.0  21.79  6.33  2.15e33   1     1      met
``u_axi_regs.u_tx_sync``                               clk_tx to clk_cfg            531.3   405     1702.3  21.79  6.33  1.96e20   2     0      met
``u_clock_reset.u_cfg_reset.hold``                     cfg_rst_n, rst_n to clk_cfg  531.3   1       1629.4  21.79  6.33  2.79e21   1     23     met
``u_clock_reset.u_tx_reset.hold``                      rst_n, tx_rst_n to clk_tx    405.0   1       2279.3  21.79  6.33  3.28e34   1     0      met
``u_link_training.u_receiver.u_line_sync``             aux_rx to clk_cfg            531.3   2       1702.3  21.79  6.33  3.96e22   1     0      met
``u_tx_start.u_aligned_sync``                          clk_core to clk_tx           405.0   1       2279.3  21.79  6.33  3.28e34   1     0      met
=====================================================  ===========================  ======  ======  ======  =====  ====  ========  ====  =====  =======

Together the synchronizers that mtbf_01 computed gave the chip an MTBF of
about 0.28 years at SS and 100 C.

3.2 Run mtbf_02
~~~~~~~~~~~~~~~

Every synchronizer that mtbf_02 computed is listed below, those into
clk_core first. Every row takes the SLVT flop with D rising (tau 10.69 ps,
T0 1.54 ps), which gave the lower figure. Buffers counts the cells that
the layout put between the two stages (hold buffers and repair buffers),
beside the inverter that synthesis left there, on the bit with the least
``t_r``. RVT gives the MTBF that the RVT flop's constants would give with
the same ``t_r``.

=====================================================  ===========================  ======  ======  ======  =======  ========  =======  ====  =====  =======
Synchronizer                                           Clocks                       f_clk   f_data  t_r     Buffers  MTBF (y)  RVT (y)  Bits  Gates  Verdict
=====================================================  ===========================  ======  ======  ======  =======  ========  =======  ====  =====  =======
``u_lane<i>.u_control.u_rx_status_sync``               clk_rx<i> to clk_core        1062.7  405     674.2   2        1.16e14   0.318    2     1      met
``u_lane<i>.u_eb.u_read_control.u_request_sync``       clk_rx<i> to clk_core        1062.7  1       661.6   2        1.46e16   72.3     1     5      met
``u_lane<i>.u_eb.u_read_control.u_write_sync``         clk_rx<i> to clk_core        1062.7  405     757.6   1        2.83e17   14.5     6     1      met
``u_lane<i>.u_tx_fifo.u_ready_sync``                   clk_tx to clk_core           1062.7  1       681.4   2        9.28e16   179      1     1      met
``u_lane<i>.u_tx_fifo.u_write_control.u_read_sync``    clk_tx to clk_core           1062.7  405     705.3   1        2.14e15   1.32     6     1      met
``u_clock_reset.u_core_reset.hold``                    rst_n to clk_core            1062.7  1       748.1   1        4.75e19   3.83e03  1     48     met
``u_clock_reset.u_release_sync``                       clk_tx to clk_core           1062.7  1       808.8   1        1.39e22   6.19e04  1     0      met
``u_clock_reset.u_tx_core_reset.hold``                 rst_n, tx_rst_n to clk_core  1062.7  1       811.9   1        1.84e22   7.12e04  1     0      met
``u_fill_room_sync``                                   clk_tx to clk_core           1062.7  405     719.0   2        7.67e15   2.48     1     0      met
``u_axi_regs.u_tx_sync``                               clk_tx to clk_cfg            531.3   405     1663.1  2        3.44e54   3.24e19  2     0      met
``u_clock_reset.u_cfg_reset.hold``                     cfg_rst_n, rst_n to clk_cfg  531.3   1       1660.8  1        1.13e57   1.18e22  1     23     met
``u_link_training.u_receiver.u_line_sync``             aux_rx to clk_cfg            531.3   2       1730.3  1        3.73e59   1.43e23  1     0      met
``u_lane<i>.u_eb.u_ready_sync``                        clk_core to clk_rx<i>        405.0   1       2218.9  0        6.87e79   2.05e33  1     1      met
``u_lane<i>.u_eb.u_write_control.u_read_sync``         clk_core to clk_rx<i>        405.0   405     2271.9  1        2.42e79   5.77e31  6     0      met
``u_lane<i>.u_rx_reset.hold``                          rx<i>_rst_n to clk_rx<i>     405.0   1       2187.4  2        3.63e78   4.84e32  1     5      met
``u_lane<i>.u_tx_fifo.u_read_control.u_request_sync``  clk_core to clk_tx           405.0   1       2233.4  1        2.67e80   3.99e33  1     1      met
``u_lane<i>.u_tx_fifo.u_read_control.u_write_sync``    clk_core to clk_tx           405.0   405     2304.9  1        5.29e80   2.62e32  6     0      met
``u_lane<i>.u_tx_reset.hold``                          tx_rst_n to clk_tx           405.0   1       2246.7  1        9.27e80   7.35e33  1     1      met
``u_clock_reset.u_tx_reset.hold``                      rst_n, tx_rst_n to clk_tx    405.0   1       2309.4  1        3.27e83   1.31e35  1     0      met
``u_tx_start.u_aligned_sync``                          clk_core to clk_tx           405.0   1       2307.4  1        2.7e83    1.19e35  1     0      met
=====================================================  ===========================  ======  ======  ======  =======  ========  =======  ====  =====  =======

No synchronizer is below the target, and together they give the chip an
MTBF of 2.73e13 years at SS and 100 C. The least is the lane status
(``u_rx_status_sync``) at 1.16e14 years, whose word rate needs 497 ps of
``t_r`` with the SLVT flop against the 674.2 ps it has, so 177 ps could
still be lost before it fell below. Every synchronizer into clk_core has
one or two buffers between its stages, from the repairs after the tree,
where the synthesized netlists of mtbf_01 had none. Against mtbf_01,
``t_r`` changed by -62.3 ps (``u_fill_room_sync``) to +31.6 ps
(``u_write_sync`` of the elastic buffer). The SLVT flop's clock to QN is
about 38 ps shorter in simulation, and on five of the nine the buffers,
the wire and the skew between the stages took that back and more. With
the RVT flop these ``t_r`` would leave all nine synchronizers into
clk_core below the target, three of them below 10 years.

A few lines of the run's report::

    SDFHx1_ASAP7_75t_SL        D rising   clock to QN   48.02 ps  tau  10.692 ps  T0     1.539 ps  rms 0.085 ps  r -0.999982  8 points
    First stages: SDFHx1_ASAP7_75t_SL
    lane   u_control.u_rx_status_sync                      2 clk_rx             clk_core     1062.7      405.0   674.2   10.69    1.54    1.16e+14     1  met
    lane u_control.u_rx_status_sync: SDFHx1_ASAP7_75t_SL, least bit u_control.u_rx_status_sync.stage1_q[0]$_DFF_P_, stage-2 arrival 447.0 ps, setup 31.4 ps, slack 725.2 ps, between the stages: hold842 (BUFx2_ASAP7_75t_R), hold843 (BUFx2_ASAP7_75t_R), u_control.u_rx_status_sync._07_ (INVx1_ASAP7_75t_R)
    u_eb.u_read_control.u_request_sync: stage-2 slack 736.9 ps, gate setup 75.2 ps, enable slack 87.9 ps, gates ...
    Chip MTBF of the synchronizers computed: 2.73e+13 years
    mtbf: 26 synchronizers, 0 below target, 6 not computed

4 Below Target
--------------

4.1 Run mtbf_01
~~~~~~~~~~~~~~~

Every synchronizer that clk_core receives was below the target, gated or
not. With tau at 21.8 ps, a pointer that changes every word needs about
1,044 ps of settling to reach the target, more than the whole 941 ps
period. The gate's setup of DR-34 costs a factor of about 12 (55 to 71 ps)
on top of that, but removing it would not be enough. Synchronizers into
clk_rx, clk_tx and clk_cfg met the target by many orders of magnitude.

Two fixes were computed with the same settling times. The SLVT scan flop
``SDFHx1_ASAP7_75t_SL`` for every first stage gave at least 1.48e16 years
on every gated synchronizer of the table. A third stage on the
synchronizers that clk_core receives, an RTL change, gave at least
1.27e16 years for one core cycle more of latency on each crossing. The
first was made in the flow for release 1.3 (commit 6c4ae3a), on the first
stages only, since their settling alone enters the figure.

4.2 Run mtbf_02
~~~~~~~~~~~~~~~

No synchronizer of mtbf_02 is below the target. The six release pairs
were not computed, as in mtbf_01 (section 6).

5 Planted Runs
--------------

``make mtbf-planted`` runs the MTBF target twice on the same routed
levels, and passes only when both runs fail with the expected message.
With MTBF_FIRST_CELL set to the RVT flop, the run stops before any
simulation on the SLVT first stages. With the flop taken out of the deck,
it stops at the first simulation::

    mtbf: 42 first stages are not SDFHx1_ASAP7_75t_R
    mtbf-planted: the run fails when a first stage is not the cell that was simulated
    mtbf: .../spice/SDFHx1_ASAP7_75t_SL/rise_0001.sp: output at 0.000 V before the edge, not 0.63 V
    mtbf-planted: the run fails when the flop is missing from the deck

6 Limits
--------

Only the functional mode was timed. The top's timing rests on the lane's
routed SS view and the SRAM's single typical view, and ``t_r`` takes the
flops' clock to Q from the Liberty, not from the simulation. Only the SS corner at 0.63 V and 100 C was simulated, with
ideal ramps. The simulated load is the flop's own D pin and 0.5 fF, while
the routed first stage drives an inverter and the next chain flop's scan
input. T0 rests on a window taken as symmetric about the critical offset,
and the SLVT flop's rising fit on 8 points only. The rates of the
request, ready, release and reset synchronizers are bounds chosen here,
not derived from the design. Only the first stage's settling is counted,
so a second stage that resolves late into a gate's enable is not
credited. The ``release`` pairs of the reset synchronizers
(``DFFASRHQNx1_ASAP7_75t_R``) reach no clock gate and were not computed
in either run, because their metastability comes through the reset pin's
recovery, which was not simulated. The RVT column of mtbf_02 keeps the
SLVT flop's shorter clock to Q in ``t_r``, so it flatters the RVT flop by
about 38 ps.

Run mtbf_03
-----------

``make mtbf NUM_CORES=4`` was run once more in the working build on the
routed levels that the clean run signoff_05 (commit b398afb) reproduces
byte for byte. All 42 first stages are SDFHx1_ASAP7_75t_SL, no
synchronizer is below the target, and six reset release pairs are not
computed. The lane's figures equal mtbf_02's. At the top, whose tree
changed after mtbf_02, the core reset's hold pair reaches 4.23e19 years,
the release synchronizer 1.20e22, the TX core reset's hold pair 1.92e22
and ``u_fill_room_sync`` 9.29e15 years; the chip's figure stays 2.73e13
years.


Run mtbf_04
-----------

``make mtbf NUM_CORES=4`` on release 1.4's routed levels of run signoff_09
(commit e894102, working build). Release 1.4 adds two synchronizers at
the top, ``u_sent_sync`` (the Gray count of groups sent, clk_core into
clk_tx) and ``u_fill_credit_sync`` (the fill credits, clk_tx into
clk_core), which replaces ``u_fill_room_sync``; 27 synchronizers are
listed, 66 in the chip with the lanes counted four times. No synchronizer
is below the target, all 51 first stages are SDFHx1_ASAP7_75t_SL, and the
six reset release pairs are not computed, as before. The least figure is
5.55e16 years, the lane's TX FIFO read-pointer synchronizer into
clk_core; ``u_fill_credit_sync`` reaches 1.31e17 years and ``u_sent_sync``
6.64e78. The chip's figure of the synchronizers computed is 7.38e15 years.
With the RVT flop the least would be 6.55 years, the same pointer
synchronizer.


Run mtbf_05
-----------

``make mtbf`` on release 1.4's routed levels of run signoff_12 (commit
5928bca, working build, 4 threads). repair/07 adds ``u_read_sync`` at the
top, the Gray count of the words that the TX FIFO readers take, clk_tx
into clk_core. The run first stopped on it, since tests/mtbf/mtbf.py held
no data rate for it; the rate is one change a clk_tx cycle, as for the
fill credits. 28 synchronizers are listed, 67 in the chip with the lanes
counted four times, and none is below the target. The six reset release
pairs are not computed, as before. The least figure is again 5.55e16
years, the lane's TX FIFO read-pointer synchronizer into clk_core;
``u_read_sync`` reaches 2.17e17 years, ``u_fill_credit_sync`` 1.88e17
and ``u_sent_sync`` 5.48e79. The chip's figure of the synchronizers
computed is 7.26e15 years.

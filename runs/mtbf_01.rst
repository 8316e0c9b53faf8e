.. ----------------------------------------------------------------------------
.. mtbf_01.rst : synchronizer MTBF of release 1.3 at SS
.. ----------------------------------------------------------------------------

MTBF 01
=======

1 Run
-----

``make NUM_CORES=4 mtbf`` ran in a clean work tree of commit 29a195a, on
the synthesized lane and top of release 1.3 (``spare-lane-synth`` and
``spare-top-synth``, on the patched sources of ``spare-src``). It took
313 s, nearly all of it in the simulator, and gave the same figures as two
earlier runs of the same method. The script ``tests/mtbf/mtbf.py`` does four things.

1. It finds every synchronizer in both netlists: each ``stage1_q`` of a
   ``sync_bit`` and the two flop pairs of each ``reset_sync``
   (``release1_q`` and ``release2_q``, ``hold1_q`` and ``hold2_q``). It
   checks that a first stage drives nothing but its second stage, and
   follows the second stage's output through logic to every clock-gate
   ENA pin and register that it reaches.
2. It times the path from the first to the second stage and from the
   second stage to each gate's ENA with OpenSTA at SS (0.63 V, 100 C), with
   the SDC of each level and the flow's scan twins in place of the plain
   flops (``SDFHx1_ASAP7_75t_R`` for ``DFFHQNx1_ASAP7_75t_R``, as
   ``flow/scan_swap.tcl`` does). Clocks are ideal, with the SDC's
   uncertainty (30 ps on clk_core, 60 ps on clk_rx and clk_tx) and its 5%
   derates.
3. It simulates the flop cell of the kit's netlist, parasitics included,
   in ngspice with the SS models at 0.63 V and 100 C, and fits tau and T0.
4. It computes the MTBF of each synchronizer and compares it with the
   target.

2 Method
--------

The deck clocks the flop twice with 20 ps ramps and changes D at an offset
ahead of the second edge. The load is the next stage's D pin from the SS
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
the wire, the second stage's setup and the uncertainty. Where the second
stage reaches a clock gate's enable, the largest setup among those gates is
subtracted as well. Then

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

The flop constants are listed below. The fitted points lie within 0.5 ps
(D rising) and 1.2 ps (D falling) of the line. The SLVT twin is given for
comparison, and no netlist uses it.

=====================  ========  ===========  ========  ========  ======
Cell                   D         Clock to QN  tau       T0        Points
=====================  ========  ===========  ========  ========  ======
SDFHx1_ASAP7_75t_R     rising    85.69 ps     21.79 ps  6.33 ps   19
SDFHx1_ASAP7_75t_R     falling   82.78 ps     21.36 ps  3.25 ps   17
SDFHx1_ASAP7_75t_SL    rising    48.02 ps     10.69 ps  1.54 ps   8
SDFHx1_ASAP7_75t_SL    falling   49.69 ps     9.02 ps   6.82 ps   7
=====================  ========  ===========  ========  ========  ======

Every synchronizer that was computed is listed below. The lane's stand
once for each of ``u_lane0`` to ``u_lane3``, and Gates counts the
clock-gate enables that the second stage reaches. Frequencies are in MHz
and times in ps. The tau and T0 of every row are those of D rising, which
gave the lower figure.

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

The six ``release`` pairs of the
reset synchronizers (``DFFASRHQNx1_ASAP7_75t_R``) reach no clock gate and
were not computed, because their metastability comes through the reset
pin's recovery, which was not simulated. Together the synchronizers that
were computed give the chip an MTBF of about 0.28 years at SS and 100 C.

A few lines of the run's report::

    SDFHx1_ASAP7_75t_R         D rising   clock to QN   85.69 ps  tau  21.792 ps  T0      6.33 ps  rms 0.497 ps  r -0.999974  19 points
    lane   u_eb.u_read_control.u_write_sync                6 clk_rx             clk_core     1062.7      405.0   726.0   21.79    6.33        3.42     1  BELOW TARGET
    u_eb.u_read_control.u_request_sync: stage-2 slack 781.3 ps, gate setup 71.1 ps, enable slack 194.8 ps, gates ...
    mtbf: 26 synchronizers, 9 below target, 6 not computed

4 Below Target
--------------

Every synchronizer that clk_core receives is below the target, gated or
not. With tau at 21.8 ps, a pointer that changes every word needs about
1,044 ps of settling to reach the target, more than the whole 941 ps
period. The gate's setup of DR-34 costs a factor of about 12 (55 to 71 ps)
on top of that, but removing it would not be enough. Synchronizers into
clk_rx, clk_tx and clk_cfg meet the target by many orders of magnitude.

No RTL or flow was changed. Two fixes were computed with the same settling
times.

* The SLVT scan flop ``SDFHx1_ASAP7_75t_SL`` for both stages of every
  synchronizer, a flow change after the scan swap. Its tau of 9 to 11 ps
  gives at least 1.48e16 years on every gated synchronizer of the table
  and more elsewhere. The lane's 68 synchronizer flops would raise its
  SLVT share of cells by under one point, against a limit of 32%.
* A third stage on the synchronizers that clk_core receives, an RTL
  change. Twice the stage slack less the gate's setup gives at least
  1.27e16 years, for one core cycle more of latency on each crossing.

5 Planted Run
-------------

``make mtbf-planted`` writes the deck without the flop. The run stops at
the first simulation and the target passes::

    mtbf: .../spice/SDFHx1_ASAP7_75t_R/rise_0001.sp: output at 0.000 V before the edge, not 0.63 V
    mtbf-planted: the run fails when the flop is missing from the deck

6 Limits
--------

The timing is that of the synthesized netlists with ideal clocks, not of
a routed layout. Skew between the two stages, a hold buffer between them
or a late gate clock would change ``t_r``. Only the SS corner at 0.63 V
and 100 C was simulated, with ideal ramps and an estimated wire load. T0
rests on a window taken as symmetric about the critical offset. The rates
of the request, ready, release and reset synchronizers are bounds chosen
here, not derived from the design. Only the first stage's settling is
counted, so a second stage that resolves late into a gate's enable is not
credited. The recovery of the reset pairs was not simulated. The
comparison with the SLVT flop keeps the settling times of the RVT flop.

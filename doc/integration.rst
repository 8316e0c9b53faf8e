.. ---------------------------------------------------------------------------
.. integration.rst : placing the retimer core in a chip
.. ---------------------------------------------------------------------------

=================================
Manakin-LTTPR Integration Notes
=================================

1. Block
========

The retimer core is delivered as one hard block, ``lttpr``, in ASAP7. It
holds the four lane partitions (``lttpr_lane``), the four deskew SRAMs and
the band logic, routes signals on M1 to M7 and carries its own power mesh on
M8 and M9. The chip reaches it through signal pins on the north, west and
east edges and feeds it through bumps that land on its M9 supply straps.

The figures in this document come from run top_route_17 (top, commit
572372d) and run lane_route_05 (lane, commit 0289b4c), listed in the run
table (Runs, section 1), and from the sign-off of each. Both levels gave
SIGNOFF PASS on these layouts. Figures marked *est.* rest on the SRAM's
typical-only view (fakeram_32x46) or on the lane's abstract and timing
view, and are estimates. The corners are those of the kit, SS (0.63 V,
100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

2. Outline and Pins
===================

2.1 Outline
-----------

The die is a rectangle with the lanes stacked north to south between two
side strips. Lanes 2 and 3 are mirrored about the x axis so that every
lane's band-side pins face the band (the specification, section 11). The
regions of run top_route_17, read from its routed DEF, are listed below.
Coordinates are in um from the die's lower left corner.

============  ====================  =======  ===============================================
Region        Extent (um)           Height   Contents
============  ====================  =======  ===============================================
die           y 0 to 161.460        161.460  width 124.686 um, area 20,131.8 um2
north strip   y 156.330 to 161.460  5.130    north port buffers, clk_core and clk_test entry
lane 0        y 127.440 to 156.330  28.890   ``u_lane0``, R0
channel       y 121.242 to 127.440  6.198    repeaters, clk_core trunk
lane 1        y 92.352 to 121.242   28.890   ``u_lane1``, R0
band          y 66.168 to 92.352    26.184   SRAMs, deskew, registers, clk_cfg divider
lane 2        y 37.278 to 66.168    28.890   ``u_lane2``, MX
channel       y 31.080 to 37.278    6.198    repeaters
lane 3        y 2.190 to 31.080     28.890   ``u_lane3``, MX
south margin  y 0 to 2.190          2.190    none
west strip    x 0 to 5.040          161.460  RX port buffers, RX delay cells, clk_rx muxes
east strip    x 119.682 to 124.686  161.460  TX port buffers, clk_tx mux, ``cfg_phase`` register
============  ====================  =======  ===============================================

Each lane partition is 114.642 x 28.890 um and starts at x = 5.040 um.
The block's abstract blocks every layer from M1 to M9 over the whole die,
so no chip wiring may cross it. Its obstructions reach 23 nm beyond the
outline at the north and south edges. The lane's abstract has the same
overhang, and the top is routed against a copy of it cut to the outline
(``flow/clip_abstract.py``). The chip should take the top's abstract cut
the same way.

2.2 Pin and Bump Placement
--------------------------

The pin script fixes each pin group to an edge, and the pin placer sets the
positions inside it. The positions below are those of run top_route_17 and
move with every new layout. Signal pins are 0.024 x 0.084 um. The bump
sites are those of the sign-off configuration of the top.

========================================  =====  =====  ====================================================
Pins or bumps                             Edge   Layer  Position (um)
========================================  =====  =====  ====================================================
every pin not listed below                north  M5     201 pins along x 0.780 to 123.852, the AXI group at
                                                        the east end (x 113 to 124), ``clk_core`` at 1.932,
                                                        ``clk_test`` at 18.156, ``cfg_phase`` at 100.524
``clk_rx0``, ``rx0_rst_n``, ``rx0_data``  west   M4     y 127.500 to 155.244
``clk_rx1``, ``rx1_rst_n``, ``rx1_data``  west   M4     y 105.900 to 120.204
``clk_rx2``, ``rx2_rst_n``, ``rx2_data``  west   M4     y 38.316 to 52.620
``clk_rx3``, ``rx3_rst_n``, ``rx3_data``  west   M4     y 3.180 to 31.020
``tx0_data``                              east   M4     y 149.388 to 155.436
``tx1_data``                              east   M4     y 114.348 to 120.396
``clk_tx``, ``tx_rst_n``                  east   M4     y 89.100 and 91.404
``tx2_data``                              east   M4     y 38.028 to 44.172
``tx3_data``                              east   M4     y 2.988 to 9.036
``VDD`` straps                            face   M9     20 straps 1.8 um wide over the full height, centred
                                                        at x = 4 + 6k (k = 0 to 19)
``VSS`` straps                            face   M9     21 straps 1.8 um wide over the full height, centred
                                                        at x = 1 + 6k (k = 0 to 20)
VDD bumps, 16 um pads                     face   M9     (19.1, 20.7), (105.5, 20.7), (62.3, 60.7),
                                                        (19.1, 100.7), (105.5, 100.7), (62.3, 140.7)
VSS bumps, 16 um pads                     face   M9     (62.3, 20.7), (19.1, 60.7), (105.5, 60.7),
                                                        (62.3, 100.7), (19.1, 140.7), (105.5, 140.7)
========================================  =====  =====  ====================================================

3. Power Hookup
===============

The block has one supply pair, VDD and VSS, with no power domains. Its pins
are the M9 straps of its mesh, and the package feeds them through the
twelve bumps of section 2.2, which alternate between the rails at a pitch of
43.2 um in x and 40 um in y (the specification, section 11). Two or three
straps of a bump's rail lie under its pad, and the pad lands on all of
them. The chip must connect to the block only through these M9 straps.

The mesh is built as listed below.

==========  =============  ========  ========================================================
Layer       Width (um)     Pitch     Use
==========  =============  ========  ========================================================
M1, M2      0.018          row       cell rails in the strips, channels and band
M5, M6      0.120, 0.288   5.4 um    straps over the strips, channels and band
M7          0.544          5.4 um    straps over the whole die, landing on the lanes' M6 pins
M8, M9      1.8            6.0 um    mesh over the whole die, each rail at its own 6 um pitch
M5 (SRAM)   0.120          1.08 um   straps over each SRAM that pick up its M4 rails
==========  =============  ========  ========================================================

Sign-off analysed the static IR drop with ideal supplies, at the top at
three points along every strap under each bump and in the lane at its M6
supply pins. The drops of the two levels add up against the
specification's 2% a rail, of which 1.5% is the top's and 0.5% the lane's.

========  ======  ======================  ========================  =============
Level     Rail    Drop                    Worst place               Run
========  ======  ======================  ========================  =============
top       VDD     1.22%, 8.54 mV *est.*   SRAM 2                    top_route_17
top       VSS     1.38%, 9.67 mV *est.*   SRAM 1                    top_route_17
lane      VDD     0.207%, 1.45 mV         clk_core leaf buffer      lane_route_05
lane      VSS     0.188%, 1.32 mV         clk_core leaf buffer      lane_route_05
========  ======  ======================  ========================  =============

The top's figures are estimates, because the SRAM's power comes from its
typical-only view and an allowance of 1.2 mW an SRAM.

4. Clocks
=========

4.1 Clock Ports
---------------

The block has six functional clock inputs and one test clock. clk_cfg is
made inside the block and has no pin.

============  ==========  ======  ==========================================================
Clock         Period      Edge    Use
============  ==========  ======  ==========================================================
clk_core      0.941 ns    north   datapath after the elastic buffers, deskew, divider
clk_rx0 to 3  2.469 ns    west    each lane's recovered clock from its RX PHY
clk_tx        2.469 ns    east    TX side of all four lanes and TX start
clk_test      5.0 ns      north   every register in ``shift``, through the seven root muxes
clk_cfg       1.882 ns    none    clk_core divided by 2, AXI slave, registers, training
============  ==========  ======  ==========================================================

The four clk_rx and clk_tx have no phase relation to clk_core or to one
another. clk_cfg keeps a fixed 2:1 phase to clk_core, so paths between the
two are timed normally.

4.2 clk_cfg and ``cfg_phase``
-----------------------------

clk_cfg comes from a divide-by-2 register in the band, clocked from an early
tap of the clk_core trunk, and is defined as a generated clock at the output
of the buffer behind it (``u_clock_reset.u_cfg_buf.u_buf/Y``). The chip's
constraints must carry that generated clock. clk_cfg stops while ``rst_n``
is asserted, and its first rising edge after the release comes at the sixth
clk_core edge (the specification, section 5.4).

``cfg_phase`` is a clk_core output that is 1 in the core cycle before each
clk_cfg rising edge and 0 otherwise. The chip's AXI master runs on clk_core and
uses ``cfg_phase`` as the enable of its AXI registers, so that it launches
and samples the AXI signals only at core edges that are clk_cfg edges. The
AXI signals then have one clk_cfg period between those edges, of which the
block leaves 940 ps outside it in each direction. During the assertion of
``rst_n`` the divider may make one more clk_cfg edge that ``cfg_phase``
does not mark (the Interface Specification, section 2). In run
top_route_17 the ``cfg_phase`` register sits in the east strip beside
lane 0, not in the north strip as planned, and its output met its 670 ps
budget with 73.1 ps of setup slack at SS.

4.3 Insertion and Latencies
---------------------------

The insertion from each clock port in run top_route_17 is listed below, as
the flow's final clock reports give it (midpoint of early and late arrival,
in ps). The lane registers' figures add the lane view's insertion to the
partition pin and are estimates. The clk_test row is from ``shift``, the
others from ``func``.

==========  ======  ===============  ===============  ===================  ===============
Clock       Corner  Partition pins   Top registers    Lane registers       Top budget
==========  ======  ===============  ===============  ===================  ===============
clk_core    SS      224.4 to 226.1   494.4 to 520.7   512.6 to 514.3 est.  250 to pin
clk_core    FF      125.5 to 127.2   264.9 to 275.5   276.8 to 278.5 est.  250 to pin
clk_rx0..3  SS      30.9 to 62.0     none             312.2 to 343.3 est.  100 to pin
clk_rx0..3  FF      15.4 to 31.7     none             162.7 to 178.9 est.  100 to pin
clk_tx      SS      159.0 to 164.5   434.1 to 438.2   450.4 to 455.9 est.  250 to pin
clk_tx      FF      82.0 to 86.2     225.9 to 227.1   234.9 to 239.0 est.  250 to pin
clk_cfg     SS      none             516.1 to 528.0   none                 420 from buffer
clk_cfg     FF      none             275.0 to 283.8   none                 420 from buffer
clk_test    SS      413.7 to 435.0   680.2 to 717.9   694.9 to 719.1 est.  20 spread at pins
clk_test    FF      218.0 to 233.5   363.9 to 376.7   365.2 to 386.3 est.  20 spread at pins
==========  ======  ===============  ===============  ===================  ===============

Sign-off's timing puts the output of the clk_cfg buffer 282 ps after the
clk_core port at SS, so the clk_cfg registers lie about 240 ps behind it.
Inside a lane the insertion of run lane_route_05 is 280.1 to 306.4 ps at SS
and 144.7 to 161.5 ps at FF over all three clocks. In ``shift`` clk_test
reaches the twelve partition clock pins within 21.3 ps at SS and 15.6 ps at
FF, against the specification's 20 ps, which is open.

The budgets of the AXI ports, ``irq``, ``aux_tx``, ``aux_tx_en``,
``cfg_phase`` and, in ``shift``, of every port are counted from the mean
clock arrival at the block's own registers, not from the clock pin. The
chip's clock tree should therefore reach the AXI master's registers later
than the block's ``clk_core`` pin by the latency below, or the chip must
take the difference out of the 940 ps and 670 ps budgets. The latencies are
sign-off's for run top_route_17.

==========  ======  ============  ============  ============  =====================================
Clock       Mode    SS (ps)       TT (ps)       FF (ps)       Reference for
==========  ======  ============  ============  ============  =====================================
clk_core    func    506.2         358.3         272.4         ``cfg_phase``, scan ports in ``func``
clk_cfg     func    519.2         368.1         280.2         AXI, ``irq``, ``aux_tx``, ``aux_tx_en``
clk_test    shift   697.3         490.8         371.9         every port in ``shift``
==========  ======  ============  ============  ============  =====================================

The RX and TX budgets count from clk_rx and clk_tx at the block's pins,
where the PHYs launch and sample, so no latency has to be matched for them.

5. Port Budgets
===============

5.1 Functional Mode
-------------------

The port budgets of ``func`` (constraints ``lttpr.func.sdc``) are listed
below with the worst slack that sign-off found on each group in run
top_route_17, setup at SS and hold at FF. Inputs take the delay after the
clock edge at which the chip launches them, outputs the delay that the chip
needs before its capturing edge. Inputs are driven by BUFx2 (clocks by
BUFx4) and outputs load 5 fF. Paths through the lanes' pins are timed on the
lane's view and are estimates.

=====================  ================  ===============  ===============  =============  =============
Ports                  Clock reference   Input min, max   Output min, max  Setup slack    Hold slack
=====================  ================  ===============  ===============  =============  =============
``rx<i>_data``         clk_rx<i> at pin  80, 900 ps       none             515.0 est.     298.7 est.
``tx<i>_data``         clk_tx at pin     none             -100, 900 ps     419.4 est.     266.8 est.
``s_axi_*`` inputs     clk_cfg, mean     0, 940 ps        none             393.6          81.2
``s_axi_*`` outputs    clk_cfg, mean     none             0, 940 ps        539.7          56.7
``irq``                clk_cfg, mean     none             0, 940 ps        490.9          100.0
``aux_tx``, ``_en``    clk_cfg, mean     none             0, 940 ps        589.2          79.6
``cfg_phase``          clk_core, mean    none             0, 670 ps        73.1           70.2
``scan_in``            clk_core, mean    0, 94 ps         none             56.8           27.9
``scan_out``           clk_core, mean    none             0, 94 ps         114.8 est.     69.8
resets, ``aux_rx``     none              941 ps max       none             644.6          not timed
``test_mode``          static 0          none             none             not timed      not timed
``scan_en``            static 0          none             none             not timed      not timed
=====================  ================  ===============  ===============  =============  =============

The scan ports carry nothing in ``func`` and are timed there only so that
every port is constrained. The reset ports and ``aux_rx`` are asynchronous
and enter synchronizers, so they have a bound of one core period from the
pin and no hold check.

5.2 Shift Mode
--------------

In ``shift`` (constraints ``lttpr.shift.sdc``) every port is timed on
clk_test from its mean arrival, with the functional budgets kept for the
functional ports. The budgets and the worst slacks of run top_route_17 are
listed below.

=====================  ===============  ===============  =============  =============
Ports                  Input min, max   Output min, max  Setup slack    Hold slack
=====================  ===============  ===============  =============  =============
``scan_in``            0, 2,500 ps      none             1,884.8 est.   14.1
``scan_out``           none             0, 2,500 ps      1,985.0 est.   59.5
``rx<i>_data``         80, 900 ps       none             2,645.2 est.   441.4 est.
``tx<i>_data``         none             -100, 900 ps     3,418.6 est.   57.4 est.
``s_axi_*`` inputs     0, 940 ps        none             3,425.1        54.8
north outputs          none             0, 940 ps        645.6          52.6
resets, ``aux_rx``     941 ps max       none             125.5          not timed
=====================  ===============  ===============  =============  =============

The north outputs are the AXI outputs, ``irq``, ``aux_tx``, ``aux_tx_en``
and ``cfg_phase``. In test mode the resets reach the output gates straight
from their pins, so ``rst_n`` and ``cfg_rst_n`` are bounded to those outputs
by 941 ps plus the 940 ps port budget. ``test_mode`` and ``scan_en`` are
held at 1.

6. Resets
=========

6.1 Reset Sequence
------------------

Each reset pin is active low, acts at once when it falls and is released
through a synchronizer in every domain that it reaches (the specification,
section 2.3). The outputs of a domain are forced inactive without a clock as
soon as its reset is asserted. Its registers are reset synchronously two
edges of its clock later, so each clock must run while its reset is held.

The block is started as follows.

1. Assert ``rst_n``, ``cfg_rst_n``, ``tx_rst_n`` and ``rx0_rst_n`` to
   ``rx3_rst_n``, with ``test_mode`` and ``scan_en`` at 0.
2. Start clk_core, clk_rx0 to clk_rx3 and clk_tx, and hold the resets for
   a few edges of every clock. The testbench holds them for 40 ns at
   power-up, and it also recovers from ``rst_n`` alone held for about two
   core cycles.
3. Release the resets in any order. No release needs to meet a clock edge.
4. Five clk_core edges after ``rst_n`` rises, the clk_core logic runs, and
   clk_cfg makes its first rising edge at the sixth.
   AXI requests are accepted from clk_cfg edge 6 on, which is clk_core
   edge 16 after the release.
5. The TX ports send 0 until every lane is locked and aligned and all four
   TX FIFOs have filled, and then start together.

The first transfer after each reset is given edge by edge in the Interface
Specification, section 6.

6.2 Reset of One Domain
-----------------------

A reset pin may also be asserted alone while the other domains run. The
effect seen at the block's pins is listed below.

=================  =========================================  ===========================================================
Pin                Logic reset                                Seen at the pins
=================  =========================================  ===========================================================
``rst_n``          whole block, clk_cfg stopped               all outputs inactive, restart as in section 6.1
``cfg_rst_n``      AXI slave, registers, training controller  AXI readies low, traffic continues with the lane controls
                                                              back at their reset values, snooped training state lost
``rx<i>_rst_n``    lane i receive side and elastic buffer     lane i goes down, deskew searches again, every TX port
                                                              sends 0 once its FIFO drains, and all four restart together
                                                              after realignment and refill
``tx_rst_n``       TX side and the four TX FIFO writers       every TX port goes to 0 at once without a clock, and all
                                                              four restart together after the refill
=================  =========================================  ===========================================================

A reset of one lane therefore stops the output of all four lanes for a
while.

7. Test Mode and Scan
=====================

Setting ``test_mode`` to 1 switches all seven clock roots to clk_test
(clk_core, clk_cfg behind the divider, clk_rx0 to clk_rx3 and clk_tx) and
lets the reset pins act directly, bypassing their synchronizers. With
``scan_en`` at 1 the scan flops shift and the clock gates are open. Only
this shift mode is constrained and signed off. The tester must hold the
reset pins still during shift.

The block has 39 scan chains, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. No chain crosses a clock domain or a level, and the
longest holds 508 flops, which takes 2.54 us to load at 5 ns. The chains
are listed below from the scan chain reports of runs lane_route_05 and
top_route_17.

==============  ==================  ================  =================  ==================
Bits            Level               Clock             Chains in group    Flops a chain
==============  ==================  ================  =================  ==================
8i to 8i+2      lane i (0 to 3)     clk_core          3                  507, 508, 508
8i+3 to 8i+6    lane i (0 to 3)     clk_rx<i>         4                  471, 472, 471, 472
8i+7            lane i (0 to 3)     clk_tx            1                  72
32 and 33       top                 clk_cfg           2                  270, 270
34 to 37        top                 clk_core          4                  456 each
38              top                 clk_tx            1                  18
==============  ==================  ================  =================  ==================

In the scan flush of earlier routed netlists a chain of odd length returned
its data inverted and a chain of even length returned it true.

8. Power
========

Sign-off computes the power of each level in OpenROAD from the final
netlist, its extracted TT parasitics and the TT corner of the kit, in mode
``func``. The activity comes from the workload run of the top's testbench
(``+test=workload``), with all four lanes at HBR3 and FEC on, 762 symbols a
lane per 1,000 core cycles, at the signed-off periods. Sign-off simulates
the final netlist without cell delays over the whole run, 12,174 ns from
time 0, and writes a toggle rate and a duty for every pin to its activity
file (``activity/activity.tcl`` in the level's sign-off folder). Every pin
was annotated, 44,004 at the top and 46,587 in the lane. The lane's figures
are those of ``u_lane0`` in the same run. The top's activity run logged the
lines below, and the lane's run logged the same with ``u_lane0`` to
``u_lane3`` as its places::

    .../activity/obj/bench +verilator+seed+1 +test=workload +period_ns=0.941 ...
    run workload, clk_core 941 ps
    FIGURE symbols_per_kcycle 762
    FIGURE window_start_ns 748
    FIGURE window_end_ns 12040
    BENCH PASS
    SIGNOFF clock clk_core 0.941000 12936
    SIGNOFF clock clk_tx 2.469000 4930

The power checks of the two levels reported::

    total    3.015 mW on the run test=workload, mode func, corner TT     (lttpr_lane)
    total    33.12 mW on the run test=workload, mode func, corner TT     (lttpr)
    note     each lttpr_lane counts with the 3.015 mW of its own run
    note     activity comes from a run without cell delays, so glitch power is left out

The power of the lane in run lane_route_05 is listed below. Its source is
the lane's sign-off, the lane's activity file of the workload run, and TT.

=================================  ===========  ============================================
Figure                             Value (mW)   Source
=================================  ===========  ============================================
total                              3.015        lane_route_05, workload activity, TT
internal                           2.014        lane_route_05, workload activity, TT
switching                          0.998        lane_route_05, workload activity, TT
leakage                            0.003        lane_route_05, workload activity, TT
clock network                      0.722        lane_route_05, workload activity, TT
sequential                         1.539        lane_route_05, workload activity, TT
combinational                      0.753        lane_route_05, workload activity, TT
macros                             0            lane_route_05, no macro in the lane
energy over the run                36.70 nJ     lane_route_05, workload activity, TT
=================================  ===========  ============================================

The power of the top in run top_route_17 is listed below. The total counts
each lane at the 3.015 mW of its own sign-off and each SRAM at its Liberty
power plus the allowance of 1.2 mW that the top's limits set. Internal,
switching and leakage power cover the top's cells and the SRAMs' Liberty
power, but not the lanes or the allowance. Every figure that includes the
SRAMs is an estimate.

=================================  ===========  ============================================
Figure                             Value (mW)   Source
=================================  ===========  ============================================
total                              33.12 est.   top_route_17, workload activity, TT
internal                           14.41 est.   top_route_17, workload activity, TT
switching                          1.332 est.   top_route_17, workload activity, TT
leakage                            0.521 est.   top_route_17, workload activity, TT
clock network, top cells           1.489        top_route_17, workload activity, TT
sequential, top cells              1.937        top_route_17, workload activity, TT
combinational, top cells           0.817        top_route_17, workload activity, TT
macros                             28.88 est.   top_route_17, workload activity, TT
of which four lanes                12.06        lane_route_05, 4 x 3.015
of which four SRAMs                16.82 est.   top_route_17, 4 x (3.005 Liberty + 1.2)
energy over the run                403.2 nJ     top_route_17, workload activity, TT
=================================  ===========  ============================================

Sign-off averages over the whole run, including reset and the 748 ns
before the bench's measuring window starts. Because no power is negative,
the average over the window alone (748 to 12,040 ns) can exceed these
figures by at most 7.8%. Glitch power is not counted.

9. Hand-off Files
=================

``make handoff`` collects the files below for each level. The table lists
them as the chip team receives them.

==============================  =====  ====================================================
File                            Level  Contents
==============================  =====  ====================================================
GDS                             both   routed layout, the top merged with the lane's GDS
LEF                             both   abstract with pins and obstructions on M1 to M9
Liberty SS, TT, FF              lane   timing view of the routed lane at each corner
netlist                         both   final Verilog with scan and hold buffers
SPEF per corner                 both   extracted parasitics at SS, TT and FF
SDC ``func`` and ``shift``      both   constraints of both modes as signed off
routed database                 both   OpenROAD database of the final layout
hold-buffer share report        both   hold buffers as a share of standard-cell area
hold table                      top    flat hold slack by class, corner and mode
sign-off excerpts               both   verdict, figures and notes of each level's sign-off
manifest                        both   every file with its size and SHA-256 checksum
==============================  =====  ====================================================

10. Not Checked
===============

The items below were not checked, or were checked with the open results
given.

- Sign-off times the top on the lane's Liberty view, not flat. The project's
  flat hold table of run top_route_17 misses hold in ``shift`` by 1.9 ps at
  FF, from lane 3's elastic-buffer overflow bit to its clk_core
  synchronizer. Every other class, corner and mode holds.
- The SRAM has a typical view only. Its timing, its power and the top's IR
  drop are estimates, and SRAM 1's clock pin leads its input registers by
  60.7 ps at SS and SRAM 2's by 27.7 ps at FF, against 30 to 60 ps.
- 256 short M7 segments, 137 um in all, touch no lane outline, where the
  specification allows top signals on M7 only over the partitions and
  within 2 um of the band's edges.
- No capture or at-speed timing, no test patterns and no fault coverage.
  The scan flush was not repeated on the netlists of runs top_route_17 and
  lane_route_05, and the four-state reset check covers the RTL and
  ``rst_n`` alone.
- Only static IR drop from ideal feed points under the bumps. Dynamic drop,
  current density, the package and the bumps' own resistance are not
  modelled. The kit has no antenna rules.
- One set of RC rules serves the slow and the fast corner.
- Power is the TT figure of one workload, with no glitch power and no other
  corner.
- The pattern sequences, the FEC framing and the AUX framing are this
  design's own definitions, because the DisplayPort standard is not among
  the project's documents (the specification, section 1).

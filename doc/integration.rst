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

The block is release 1.3: release 1.2's RTL, laid out anew at both levels
from release 1.2's floorplan, lane outline, pin places, power grid and
clock plan, with spare cells for metal-only fixes (section 10) and SLVT
first stages in its synchronizers (runs/spare_01.rst). The outline, pins,
regions and power hookup are those of release 1.1, which this document
describes below, and its ports and their budgets are release 1.2's.
Release 1.2, the
power release, was release 1.1's RTL with clock gates (runs/power_01.rst,
runs/power_02.rst). Figures of release 1.2 come from run signoff_04, the
clean ``make NUM_CORES=8 signoff`` of commit 8b9b44a, where this section
and sections 4.3, 8 and 9 say so; release 1.3's own run is signoff_05. Release
1.1 was release 1.0's layouts with the functional ECO of the Design Review
Record's row DR-19 (runs/eco_01.rst). The ECO keeps the
lane's abstract, the top's outline, pins, floorplan, power grid and clock
trees, and changes the TX port gate of each lane and the TX start control
of the top. Figures that the ECO moved come from run signoff_03, the clean
``make NUM_CORES=8 signoff`` of release 1.1 from a fresh clone, which built
release 1.0 from the RTL to GDS, put the ECO into both routed levels,
signed off both ECO levels and ran the project's own checks on the ECO
layouts; both levels gave SIGNOFF PASS and every own check passed. The
other figures, of the floorplan, pins, power and clocks, come from run
signoff_02, the clean run of release 1.0 (commit 79fe4a1), and are
unchanged by the ECO where this document does not say otherwise. Figures marked *est.* rest on the
SRAM's typical-only view (fakeram_32x46) or on the lane's abstract and
timing view, and are estimates. The corners are those of the kit, SS
(0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

2. Outline and Pins
===================

2.1 Outline
-----------

The die is a rectangle with the lanes stacked north to south between two
side strips. Lanes 2 and 3 are mirrored about the x axis so that every
lane's band-side pins face the band (the specification, section 11). The
regions of run signoff_02, read from its routed DEF, are listed below.
Coordinates are in um from the die's lower left corner.

============  ====================  =======  ===============================================
Region        Extent (um)           Height   Contents
============  ====================  =======  ===============================================
die           y 0 to 171.990        171.990  width 124.686 um, area 21,444.7 um2
north strip   y 166.890 to 171.990  5.100    north port buffers, clk_core and clk_test entry
lane 0        y 138.000 to 166.890  28.890   ``u_lane0``, R0
channel       y 130.986 to 138.000  7.014    repeaters, clk_core trunk, ``cfg_phase`` register
lane 1        y 102.096 to 130.986  28.890   ``u_lane1``, R0
band          y 66.984 to 102.096   35.112   SRAMs, deskew, registers, clk_cfg divider and mux
lane 2        y 38.094 to 66.984    28.890   ``u_lane2``, MX
channel       y 31.080 to 38.094    7.014    repeaters
lane 3        y 2.190 to 31.080     28.890   ``u_lane3``, MX
south margin  y 0 to 2.190          2.190    none
west strip    x 0 to 5.040          171.990  RX port buffers, RX delay cells, clk_rx muxes
east strip    x 119.682 to 124.686  171.990  TX port buffers, clk_tx mux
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

The pin script fixes each pin group to an edge, and the pin placer set the
positions inside it for release 1.0. Releases 1.1 and 1.2 keep them:
release 1.2 places every pin where release 1.1's routed DEF has it
(flow/pins, written by ``make pin-places``). The positions below are those
of run signoff_02. Signal pins are 0.024 x 0.084 um. The bump
sites are those of the sign-off configuration of the top.

========================================  =====  =====  ====================================================
Pins or bumps                             Edge   Layer  Position (um)
========================================  =====  =====  ====================================================
every pin not listed below                north  M5     201 pins along x 0.780 to 123.852, ``clk_test`` at
                                                        22.764, ``clk_core`` at 25.548, the scan ports at
                                                        x 33.2 to 113.5, ``cfg_phase`` at 111.084
AXI group                                 north  M5     x 113.004 to 123.852, but for the unread inputs
                                                        (``s_axi_awprot``, ``s_axi_arprot`` and address
                                                        bits 1 and 0) at x 0.780 to 1.644
``clk_rx0``, ``rx0_rst_n``, ``rx0_data``  west   M4     y 138.060 to 165.804
``clk_rx1``, ``rx1_rst_n``, ``rx1_data``  west   M4     y 115.596 to 129.900
``clk_rx2``, ``rx2_rst_n``, ``rx2_data``  west   M4     y 39.084 to 53.388
``clk_rx3``, ``rx3_rst_n``, ``rx3_data``  west   M4     y 3.180 to 31.020
``tx0_data``                              east   M4     y 159.948 to 166.092
``tx1_data``                              east   M4     y 124.044 to 130.188
``clk_tx``, ``tx_rst_n``                  east   M4     y 81.708 and 100.908
``tx2_data``                              east   M4     y 38.892 to 44.940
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
The drops of run signoff_02 are listed below.

========  ======  ======================  ========================
Level     Rail    Drop                    Worst place
========  ======  ======================  ========================
top       VDD     1.23%, 8.59 mV *est.*   SRAM 0
top       VSS     1.37%, 9.57 mV *est.*   SRAM 3
lane      VDD     0.211%, 1.48 mV         clk_core leaf buffer
lane      VSS     0.191%, 1.34 mV         clk_core leaf buffer
========  ======  ======================  ========================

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
does not mark (the Interface Specification, section 2). In run signoff_02
the ``cfg_phase`` register sits in the channel between lanes 0 and 1, near
its east end (x = 115.1 um), not in the north strip as planned, and its
output met its 670 ps budget with 67.8 ps of setup slack at SS.

4.3 Insertion and Latencies
---------------------------

The insertion from each clock port in run signoff_02 is listed below, as
the flow's final clock reports give it (midpoint of early and late arrival,
in ps). The lane registers' figures add the lane view's insertion to the
partition pin and are estimates. The clk_test row is from ``shift`` after
the ECO, the others from ``func``.

==========  ======  ===============  ===============  ===================  ================
Clock       Corner  Partition pins   Top registers    Lane registers       Top budget
==========  ======  ===============  ===============  ===================  ================
clk_core    SS      200.3 to 201.9   469.7 to 484.5   488.5 to 490.1 est.  250 to pin
clk_core    FF      108.7 to 110.3   245.8 to 261.8   260.0 to 261.6 est.  250 to pin
clk_rx0..3  SS      30.9 to 62.0     none             312.2 to 343.3 est.  100 to pin
clk_rx0..3  FF      15.5 to 31.6     none             162.7 to 178.9 est.  100 to pin
clk_tx      SS      159.7 to 161.2   434.1 to 435.3   451.1 to 452.6 est.  250 to pin
clk_tx      FF      83.0 to 84.0     225.0 to 225.5   235.9 to 236.9 est.  250 to pin
clk_cfg     SS      none             492.3 to 499.1   none                 420 from divider
clk_cfg     FF      none             254.9 to 263.5   none                 420 from divider
clk_test    SS      457.1 to 472.8   728.4 to 755.9   743.8 to 761.1 est.  20 spread at pins
clk_test    FF      243.0 to 260.4   380.1 to 407.8   394.3 to 413.2 est.  20 spread at pins
==========  ======  ===============  ===============  ===================  ================

Sign-off's timing puts the output of the clk_cfg buffer 282.0 ps after the
clk_core port at SS, so the clk_cfg registers lie about 211 ps behind it.
Timed flat by ``make clock-targets``, clk_cfg reaches its latest register
281.0 ps after the divider at SS, against the specification's 420 ps.
Inside a lane the insertion is 280.1 to 306.4 ps at SS and 144.7 to
161.5 ps at FF over all three clocks (``make lane-clock-balance``). In
``shift`` clk_test reaches the twelve partition clock pins within 15.7 ps
at SS and 17.4 ps at FF, against the specification's 20 ps.

The budgets of the AXI ports, ``irq``, ``aux_tx``, ``aux_tx_en``,
``cfg_phase`` and, in ``shift``, of every port are counted from the mean
clock arrival at the block's own registers, not from the clock pin. The
chip's clock tree should therefore reach the AXI master's registers later
than the block's ``clk_core`` pin by the latency below, or the chip must
take the difference out of the 940 ps and 670 ps budgets. The latencies are
sign-off's for run signoff_02.

==========  ======  ============  ============  ============  =====================================
Clock       Mode    SS (ps)       TT (ps)       FF (ps)       Reference for
==========  ======  ============  ============  ============  =====================================
clk_core    func    475.7         334.2         254.3         ``cfg_phase``, scan ports in ``func``
clk_cfg     func    493.4         344.3         259.1         AXI, ``irq``, ``aux_tx``, ``aux_tx_en``
clk_test    shift   743.8         519.4         392.7         every port in ``shift``
==========  ======  ============  ============  ============  =====================================

The RX and TX budgets count from clk_rx and clk_tx at the block's pins,
where the PHYs launch and sample, so no latency has to be matched for them.

5. Port Budgets
===============

5.1 Functional Mode
-------------------

The port budgets of ``func`` (constraints ``lttpr.func.sdc``) are listed
below with the worst slack that sign-off found on each group in run
signoff_02, setup at SS and hold at FF. Inputs take the delay after the
clock edge at which the chip launches them, outputs the delay that the chip
needs before its capturing edge. Inputs are driven by BUFx2 (clocks by
BUFx4) and outputs load 5 fF. Paths through the lanes' pins are timed on the
lane's view and are estimates.

=====================  ================  ===============  ===============  =============  =============
Ports                  Clock reference   Input min, max   Output min, max  Setup slack    Hold slack
=====================  ================  ===============  ===============  =============  =============
``rx<i>_data``         clk_rx<i> at pin  80, 900 ps       none             509.5 est.     298.5 est.
``tx<i>_data``         clk_tx at pin     none             -100, 900 ps     547.0 est.     231.0 est.
``s_axi_*`` inputs     clk_cfg, mean     0, 940 ps        none             248.3          134.6
``s_axi_*`` outputs    clk_cfg, mean     none             0, 940 ps        594.3          51.6
``irq``                clk_cfg, mean     none             0, 940 ps        574.5          97.2
``aux_tx``, ``_en``    clk_cfg, mean     none             0, 940 ps        576.4          88.8
``cfg_phase``          clk_core, mean    none             0, 670 ps        67.8           68.1
``scan_in``            clk_core, mean    0, 94 ps         none             42.7           52.4 est.
``scan_out``           clk_core, mean    none             0, 94 ps         89.2 est.      68.9
resets, ``aux_rx``     none              941 ps max       none             674.7          not timed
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
functional ports. The budgets and the worst slacks of run signoff_02 are
listed below.

=====================  ===============  ===============  =============  =============
Ports                  Input min, max   Output min, max  Setup slack    Hold slack
=====================  ===============  ===============  =============  =============
``scan_in``            0, 2,500 ps      none             1,849.1 est.   41.6 est.
``scan_out``           none             0, 2,500 ps      1,849.9 est.   64.2
``rx<i>_data``         80, 900 ps       none             2,641.8 est.   423.4 est.
``tx<i>_data``         none             -100, 900 ps     3,555.6 est.   32.5 est.
``s_axi_*`` inputs     0, 940 ps        none             3,283.1        86.8
north outputs          none             0, 940 ps        698.9          65.1
resets, ``aux_rx``     941 ps max       none             27.0           not timed
=====================  ===============  ===============  =============  =============

The north outputs are the AXI outputs, ``irq``, ``aux_tx``, ``aux_tx_en``
and ``cfg_phase``. In test mode the resets reach the output gates straight
from their pins, so ``rst_n`` and ``cfg_rst_n`` are bounded to those outputs
by 941 ps plus the 940 ps port budget. ``test_mode`` and ``scan_en`` are
held at 1. The least setup slack of ``shift``, 27.0 ps at SS, is on the
941 ps bound from ``cfg_rst_n`` to an AXI register.

6. Resets
=========

6.1 Reset Sequence
------------------

Each reset pin is active low, acts at once when it falls and is released
through a synchronizer in every domain that it reaches (the specification,
section 2.3). The outputs of a domain are forced inactive without a clock as
soon as its reset is asserted. Its registers are reset synchronously two
edges of its clock later, so each clock must run while its reset is held.
clk_tx and the clk_rx clocks may stop outside their resets only within the
limits of the specification, section 2.3: ``tx_rst_n`` must follow a clk_tx
pause, and ``rx<i>_rst_n`` must be asserted before a stopped clk_rx runs
again and held for eight of its edges after that.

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
   edge 16 after the release, or one marked edge earlier after an ``rst_n``
   pulse that holds fewer than two clk_core edges (Interface Specification,
   sections 2 and 6).
5. The TX ports send 0 until every lane is locked and aligned and all four
   TX FIFOs have filled, and then start together.

The first transfer after each reset is given edge by edge in the Interface
Specification, section 6.

In release 1.0 a ``rst_n`` that spanned fewer than two clk_tx edges while
the TX ports sent could let lane 0 send one word from before the reset
ahead of its opening SR (the Design Review Record, DR-19). Release 1.1
gates the TX ports on both reset outputs and restarts the TX FIFOs when
deskew leaves an alignment before TX start, so a reset of any length is
safe; no minimum pulse is asked of the chip.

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
are listed below from the scan chain reports of both levels in run
signoff_02.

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

The scan flush of run signoff_02 (``make scan-shift-routed``) shifted every
chain of the routed lane and of the routed top with its four lanes, without
delays, and checked 4,256 bits on the lane and 21,957 on the top with none
wrong. A chain of odd length returns its data inverted and a chain of even
length returns it true.

8. Power
========

Sign-off computes the power of each level in OpenROAD from the final
netlist, its extracted TT parasitics and the TT corner of the kit, in mode
``func``. The activity comes from the workload run of the top's testbench
(``+test=workload``), with all four lanes at HBR3 and FEC on, 762 symbols a
lane per 1,000 core cycles, at the signed-off periods. Sign-off simulates
the final netlist without cell delays over the whole run, 12,174 ns from
time 0, and counts a toggle rate and a duty for every pin inside the
bench's measuring window alone, from 748 to 12,040 ns, as the sign-off
configuration of each level asks (``power.from_ns`` and ``power.to_ns``).
Reset and alignment before the window are therefore left out, and every
figure below is an average over the window's 11,292 ns. Every pin was
annotated, 42,950 at the top and 46,587 in the lane. The lane's figures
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

The power checks of the two levels in run signoff_04 reported::

    total    2.764 mW on the run test=workload, mode func, corner TT     (lttpr_lane)
    total    23.74 mW on the run test=workload, mode func, corner TT     (lttpr)
    note     activity is counted from 748 to 12040 ns of the run's 12174.2
    note     each lttpr_lane counts with the 2.764 mW of its own run
    note     activity comes from a run without cell delays, so glitch power is left out

The power of the lane in runs signoff_04 (release 1.2) and signoff_02
(release 1.0, which release 1.1's ECO left within 0.01 mW) is listed
below. Its source is the lane's sign-off, the lane's activity over the
workload's window, and TT.

=================================  ===========  ===========
Figure (mW)                        Release 1.2  Release 1.0
=================================  ===========  ===========
total                              2.764        3.068
internal                           1.811        2.047
switching                          0.950        1.018
leakage                            0.003        0.003
clock network                      0.622        0.724
sequential                         1.342        1.567
combinational                      0.800        0.778
energy over the window (nJ)        31.21        34.65
=================================  ===========  ===========

The power of the top in the same runs is listed below. The total counts
each lane at its own sign-off's figure and each SRAM at its Liberty power
plus the allowance of 1.2 mW that the top's limits set. Internal,
switching and leakage power cover the top's cells and the SRAMs' Liberty
power, but not the lanes or the allowance. Every figure that includes the
SRAMs is an estimate. The SRAMs' Liberty charges 1.345 pJ on each clock
edge, enabled or not, so most of release 1.2's saving comes from the SRAM
clock gates on that view; a real macro whose clock power follows its
enable would save less.

=================================  ===========  ===========
Figure (mW)                        Release 1.2  Release 1.0
=================================  ===========  ===========
total                              23.74 est.   33.11 est.
internal                           6.31 est.    14.31 est.
switching                          1.054 est.   1.216 est.
leakage                            0.520 est.   0.518 est.
clock network, top cells           1.114        1.341
sequential, top cells              1.058        1.951
combinational, top cells           0.772        0.738
macros                             20.79 est.   29.09 est.
of which four lanes                11.06        12.27
of which four SRAMs                9.74 est.    16.81 est.
top's own cells                    2.944        4.02
energy over the window (nJ)        268.1        373.9
=================================  ===========  ===========

Glitch power is not counted.

9. Hand-off
===========

9.1 Folder
----------

The routed lane ``lttpr_lane`` and the routed top ``lttpr`` are handed to
chip integration as one folder, ``build/handoff``, which ``make handoff``
writes. Its netlists, parasitics and reports come from the sign-off runs of
both levels, from flat timing and from the read-back of section 9.2, so it
is written after them. Each level has a folder of its own name, and every
file in it is named after the level. ``RUN_NAME`` names the run in the
reports and the manifest and defaults to the short commit.

The files are listed below, with ``<level>`` for the level's name and
``<corner>`` for SS, TT and FF.

=================================  ===========================================  ====================================================
File                               Contents                                     Made by
=================================  ===========================================  ====================================================
``<level>/<level>.gds``            layout, the top's with the lanes merged in   the flow's GDS step on the routed level
``<level>/<level>.odb``            routed database, the top's after its ECO     the router's final step
``<level>/<level>.lef``            abstract with pins and obstructions          ``flow/write_views.tcl`` on the routed database
``<level>/<level>_<corner>.lib``   timing model in ``func``, without derate     ``flow/write_views.tcl``, one corner a session
``<level>/<level>.v``              final netlist with scan and hold buffers     sign-off, from the routed DEF
``<level>/<level>_<corner>.spef``  extracted parasitics of the corner           sign-off's extraction
``<level>/<level>.func.sdc``       constraints of functional mode               copied from ``constraints/``
``<level>/<level>.shift.sdc``      constraints of scan shift                    copied from ``constraints/``
``reports/hold_share.rst``         hold-buffer area in standard-cell area       ``flow/handoff.py``, final summaries and flat timing
``reports/hold_table.rst``         worst hold slack by corner, mode and class   ``flow/handoff.py``, flat timing tables
``reports/signoff_excerpts.rst``   verdict, figures and checks of each level    ``flow/handoff.py``, each sign-off ``report.json``
``reports/readback.rst``           top on the lane's views against flat timing  ``make handoff-readback`` (``flow/readback.py``)
``<level>/<level>_spares.tsv``     spare cells: instance, cell, group, kind,    ``flow/handoff.py spares``, from the routed DEF
                                   place and orientation (release 1.3 on)
``manifest.tsv``                   size, SHA-256, run and commit of each file   ``flow/handoff.py``
=================================  ===========================================  ====================================================

The commit in the reports and the manifest is ``git rev-parse HEAD`` of the
working tree, with ``-dirty`` appended if a tracked file differs from it.
The hand-off fails if a sign-off run did not read the DEF and GDS that are
handed off, if the hold-buffer shares of the final summaries and of flat
timing differ by more than 0.1 points, or if any report input is missing.

In run signoff_02 the folder held 28 files besides the manifest. Its
``RUN_NAME`` was left at the default, so the reports name the run 79fe4a1,
and the commit reads 79fe4a1 with a clean tree. The hold buffers take 7.22% of the lane's
standard-cell area and 3.98% of the top's, by the final reports and by the
flat timing session alike, against the specification's 8%.

9.2 Read-back
-------------

Integration times the top with the lane as its Liberty view. ``make
handoff-readback`` does the same at each corner on sign-off's top netlist
and parasitics, and times the top and the four lanes flat as well. It
compares worst setup and hold slack by capture clock and path class, over
every path that both views hold and over the paths into or out of a lane.
The two views must agree within 10 ps. The lane's Liberty views are
characterized on the flow's parasitics rather than sign-off's, so a lane's
share of a boundary path differs by a few ps between the views. The margin
covers that and the interpolation in the views' tables.

Two differences are known and are explained in the table rather than
judged against the margin. Port budgets set with ``at_mean_arrival`` count
from the clock's mean register arrival, which takes in the lanes' registers
only in the flat view, so a difference up to the shift of that mean is
accepted on port paths. A ``set_max_delay -ignore_clock_latency`` path into
or out of a lane leaves out the lane's clock insertion when timed flat,
while the lane's views hold it inside their arcs, so a difference up to the
lane's 350 ps insertion limit is accepted on such paths. The lane's views
carry no derate, and the top's 5% derate applies to their arcs.

Release 1.2's lane views cover both modes, so the top alone times ``shift``
through the lanes and both modes are read back. Each corner's view joins a
view written from the lane's functional constraints and one written from
its shift constraints, each in a session of its own
(``flow/merge_views.py``). The shift view gives each clock pin a clk_test
of its own (``constraints/lttpr_lane.view_clocks.sdc``), so that its arcs
stay on their own pins, as in func; one clk_test on all three pins tied
every arc to clk_core and read up to 124.9 ps worse than flat timing at SS
in release 1.0. Arcs equal in both modes stay unconditional, and those
that ``test_mode`` changes (the resets' recovery through the bypassed
synchronizers, the TX ports' late clock-to-output, clk_core's minimum
period, and the paths from ``tx_rst_n`` to ``tx_data`` that exist only in
shift) carry ``when`` conditions on ``test_mode``, which the top's case
analysis resolves. Where views are written and read back, each clock
gate's test enable is held at 0, since the timer passes no clock edge
through a gate whose test enable is held at 1; that passes the clock with
the same delays. The views exposed the paths from ``rst_n`` and
``tx_rst_n`` through each lane's TX port gate to the TX ports in shift,
which the func views had no arc for; release 1.2's top shift constraints
(constraints/power) bound them at 941 ps plus the TX output budget, as the
lane's own shift constraints do. Releases 1.0 and 1.1 keep their func-only
views.

A third difference is explained as well. A lane's clock-to-output arc
holds the lane's clock insertion, which the 5% late derate raises as data,
where flat timing takes the lane's tree as clock with its early derate, so
on a path through a lane the views can only be the more pessimistic, by up
to 10% of the lane's insertion limit. Run signoff_01 met this on the paths
from a lane to ``scan_out`` in ``func`` at SS, which carry nothing there:
the views gave 229.2 ps of setup slack and flat timing 255.9 ps, 26.7 ps
apart with a 14.3 ps shift of the budget reference, and its read-back
failed. In run signoff_02 all 153 figures at SS, TT and FF agree within
10 ps or are explained (50 of them).

The flat sessions of the same read-back showed, in release 1.0, what the
views hide on the ``set_max_delay`` paths: the paths from ``scan_in`` into
the lanes' clk_rx and clk_tx scan flops in ``func`` were over their 941 ps
bound by up to 183.8 ps at SS when timed flat, while the views gave them
99.5 ps of slack or more. Release 1.1 states in its functional constraints
(constraints/eco) that ``scan_in`` and ``scan_out`` carry no data while
``scan_en`` is held at 0: false paths within clk_core and clk_cfg, which
sign-off's equivalence check under ``scan_en = 0`` backs, since the RTL
reads ``scan_in`` nowhere. The crossings from ``scan_in`` into the lanes'
clk_rx and clk_tx chains keep a bound, because sign-off requires one on
every crossing, now of one clk_rx period (2,469 ps), which flat timing
meets. ``make flat-timing`` checks hold alone, so no setup path of
``shift`` is timed flat.

10. Metal-Only Fixes
====================

From release 1.3 on, both levels carry spare cells for fixes that change
metal alone (the specification, section 14). The lane holds 10 groups and
the top 18, each named ``spare_gNN`` and tied through its own TIEHIx1 and
TIELOx1 on the nets ``spare_gNN_one`` and ``spare_gNN_zero``. Every
register lies within 20 um of a spare. The spare lists of the hand-off give
each spare's group, kind and place.

10.1 Taking a Spare
-------------------

A fix is written as a change file, one block for each spare or tie that it
uses (tests/cases/metal_change_lttpr_lane.txt is an example):

- ``spare NAME`` or ``tie NAME`` opens a block.
- ``input PIN NET`` moves a spare input off its tie net onto NET.
- ``output PIN NET`` makes the spare drive NET, which is made if it is new.
- ``move INSTANCE/PIN`` moves an input of any cell onto the block's output
  net.

Only spare gates and tie cells may be named, and no cell is added, removed,
moved or resized. Inputs of an inverter, buffer, NAND, NOR, XOR or XNOR
that stay on their ties do not control the output. In an AOI, OAI or the
AO22 that stands in for a 2:1 mux, a partner input left on the tie-low net
can hold the term it belongs to, so the change file must move the partner
inputs of a used term to ``spare_gNN_one`` or use the whole term; the
first stage refuses a change that leaves a taken input held. A spare
flop that a fix uses must also be stitched into a scan chain (SI from the
chain, SE on ``scan_en``), or the scan flush fails on it.

The stages run on the release's routed level, with METAL_LEVEL
(``lttpr_lane`` or ``lttpr``) and METAL_CHANGE naming the level and the
change file: ``make spare-metal-connect``, ``spare-metal-grt``,
``spare-metal-route`` and ``spare-metal-gds``.

1. The spares and ties are reconnected as the file says, and the release is
   timed through the nets that the change touches.
2. Nets that gain a pin are routed again globally with their old wires
   destroyed. Their old wire must lie on M1 to M3, or the stage stops.
3. Those nets are routed in detail on M2 and M3 in a scratch copy in which
   every other net's wire is held. Nets that only lose pins, most often a
   tie net, keep their wire, cut back from the pins that left. The new
   wiring is spliced into the routed level, and the flow variant ``metal``
   writes the final report, parasitics and GDS, with the touched nets, the
   wire changes by layer and the slack before and after.

``make spare-metal-frozen`` then runs sign-off's frozen check of
signoff/lttpr_lane_metal.toml or signoff/lttpr_metal.toml against a copy of
the release's routed DEF: cells and fill, pins, outline and every layer
from V3 up must be unchanged. The check does not judge the fix's function,
which its own bench and a sign-off of the changed level must show.

10.2 Layers
-----------

A fix may change M1, V1, M2, V2 and M3 alone. The kit's design rule manual
(section 2.3, Back-End-of-Line Layer Information) makes M1 to M3 and V1 to
V3 single-exposure EUV layers, one mask each, whereas M4 to M7 use 193i
self-aligned double patterning and V4 to V7 litho-etch litho-etch, two or
more masks a layer. The spare and tie pins are on M1, the partition pins on
M4 and M5, and the supply straps on M5 and above. A fix in M1 to M3 thus
costs five masks, one that must reach M4 about eight, and one that reaches
M5 about twelve, and none of them can disturb a pin or the power grid. A
net whose old wire runs above M3 cannot be taken by such a fix.

The flow was tried at each level on small changes made of spares alone,
first on the routed layouts of trial run t5 and then on release 1.3's own
(runs/metal_eco_01.rst): an inverter pair ahead of a lane status port and
ahead of the top's ``irq``, and on t5 a NAND2 with an inverter at the top.
Each passed the frozen check with no neighbouring wire moved and no router
violation, and the worst slack of each level did not change. On the
release's top a NAND2 and an AOI21 of the chosen group stopped in the flow:
a held tie wire shut in one pin, and the cut could not split a tie wire
that covered both a kept and a lost pin. A fix that meets either must take
another spare of the kind. The trials are not part of the release.

11. Not Checked
===============

The items below were not checked, or were checked with the open results
given.

- Sign-off times the top on the lane's Liberty views, not flat. ``make
  flat-timing`` of run signoff_02 met hold in every class, corner and mode,
  by 10.9 ps or more (a scan segment at FF). In ``shift`` it leaves out hold
  at D of all 16,306 scan flops, whose SE the case analysis holds at 1,
  because they take SI there and the kit's Liberty gives the checks at D no
  condition. The domain crossings of ``shift`` therefore have no timed
  path.
- Setup is timed flat only in the read-back's sessions (section 9.2), in
  both modes for release 1.2; ``make flat-timing`` judges hold alone.
- The SRAM has a typical view only. Its timing, its power and the top's IR
  drop are estimates. Its clock pins, behind their clock gates, lead their
  input registers by 48.2 to 50.9 ps at SS and 36.8 to 38.7 ps at FF, within the 30 to 60 ps of the clock
  plan, by the flow's reports on that view. Most of release 1.2's power
  saving rests on that view's clock energy (section 8).
- No capture or at-speed timing, no test patterns and no fault coverage.
  The scan flush has no delays, and the four-state reset check covers the
  RTL and ``rst_n`` alone.
- Only static IR drop from ideal feed points under the bumps. Dynamic drop,
  current density, the package and the bumps' own resistance are not
  modelled. The kit has no antenna rules.
- One set of RC rules serves the slow and the fast corner.
- Power is the TT figure of one workload's window, with no glitch power and
  no other corner.
- The pattern sequences, the FEC framing and the AUX framing are this
  design's own definitions, because the DisplayPort standard is not among
  the project's documents (the specification, section 1).

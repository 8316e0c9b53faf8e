.. ----------------------------------------------------------------------------
.. metal_eco_01.rst : metal-only ECO trials on release 1.3
.. ----------------------------------------------------------------------------

Metal ECO 01: Spare-Cell Changes on the Routed Release 1.3
==========================================================

1 Trials
--------

Two planted changes were made from the spare cells of release 1.3's routed
levels, in metal alone, and are not part of the design. The levels were
those of trial run t5 of runs/spare_01.rst, with the spare groups and hold
margin of the release but before its synchronizers took SLVT first stages. Both ran through
``make spare-metal-gds`` and ``make spare-metal-frozen`` with 4 threads, on
copies of the routed lane and of the routed top with the lane views that it
was routed against, with METAL_BASE and METAL_LANE_VIEWS pointing at the
copies. The top ran the flow of commit 3bc191d. The lane ran that of
c803f67 with the change file of 0b91448, and the cut of 3bc191d gives the
same cut DEF for it, byte for byte. Both were run again from the start at
commit ea40dcd, into other folders, and gave the same final DEFs and reports,
with the frozen check passed again.

The table below lists the changes.

=========  ===========================================  ====================================  ==================
Level      Change                                       Spares used                           Group place (um)
=========  ===========================================  ====================================  ==================
lane       inverter pair between the TX fill flag       ``spare_g07_inv1_0``,                 94.9, 1.4
           (net246) and the port buffer of              ``spare_g07_inv1_1`` (INVx1)
           ``sts_tx_fill``
top        ``irq`` gated by ``aux_tx_en``: NAND2 of     ``spare_g13_nand2_0`` (NAND2x1),      121.8, 168.3
           net193 and net191, then an inverter ahead    ``spare_g13_inv1_0`` (INVx1)
           of the port buffer of ``irq``
=========  ===========================================  ====================================  ==================

2 Flow
------

The first stage reconnects the spares and ties and sorts the touched nets.
A net that gains a pin is routed anew: its old wire is destroyed and the
incremental global route gives its guides on M2 and M3. A net that only
loses pins keeps its wire, cut back in the DEF from the pins that left it,
first the vias onto those pins and then every element that no longer leads
to a remaining pin. The detailed route runs in a scratch copy read from
DEF, in which every other net is special and its wire special wiring, on
M2 and M3 (``-top_routing_layer M3``). The wiring of the rerouted nets is
then spliced into the cut DEF, which is read back as the variant's filled
database. The flow's final report, the SPEF and the GDS follow as in the
release. No cell is added, moved or resized, so the release's filler cells
stand.

3 Results
---------

The figures below come from the flow's reports of each trial
(6_metal_connect.rpt, 6_metal_trim.rpt, 6_metal_route.rpt and
6_metal_before.rpt against 6_metal_after.rpt) and from the frozen check. A
via counts once on each of its three layers. Slack is in ps, setup at SS
and hold at FF and SS, with the func SDC of each level.

========================================  ===========================  ===========================
Figure                                    lane                         top
========================================  ===========================  ===========================
nets touched                              4                            6
nets routed anew                          3                            4
tie nets cut back (elements removed)      spare_g07_zero (2 of 154)    spare_g13_one (5 of 21),
                                                                       spare_g13_zero (1 of 97)
neighbours changed                        0                            0
router violations                         0                            0
shapes changed on M1, M2, M3              10, 26, 12                   12, 37, 20
shapes changed on V1, V2                  10, 8                        12, 13
setup, worst overall                      +44.0 / +44.0                +42.3 / +42.3
hold FF, worst overall                    +13.6 / +13.6                +14.5 / +14.5
hold SS, worst overall                    +28.0 / +28.0                +46.0 / +46.0
setup, worst through the change           +464.4 / +437.6              +550.5 / +499.1
hold FF, worst through the change         +71.0 / +80.9                +78.7 / +83.2
hold SS, worst through the change         +155.0 / +175.7              +165.8 / +174.7
frozen check                              PASS, 17 of 17               PASS, 17 of 17
frozen figure nets_rerouted               4                            6
========================================  ===========================  ===========================

Slack pairs are before / after. The worst setup path through the lane
change runs from ``u_tx_fifo.fill_q`` to ``sts_tx_fill``, and through the
top change from ``u_axi_regs.irq_q`` to ``irq``. The worst hold paths
through the top change end at ``aux_tx_en``, whose net now also feeds the
NAND2. Every overall figure of 6_final_summary.txt is the release's, but
for the lane's clk_tx setup (457.1 before, 437.6 after), which is the
changed path.

The frozen check printed these lines on both levels:

::

    PASS  frozen       17 of 17 items passed, 59 s      (lane)
    PASS  frozen       17 of 17 items passed, 73 s      (top)

Each of its items (base_layers, pins, outline, and V3 to Pad) read
"0 changes". ``signoff run --only slack,drc`` was run on both results as
well, with a folder of its own. The table below gives its lines. The
release's slack checks, read from the logs that came with the copied
levels, gave 52.4 and 13.2 ps on the lane and 53.7 and 13.1 ps on the top.

=====  ===============================  ==============  ===================================================
Level  slack                            Setup / hold    drc
=====  ===============================  ==============  ===================================================
lane   PASS, 36 of 36 items, 200 s      52.4 / 13.2 ps  PASS, 3 of 3 items, 877 s (16,733 markers in 13
                                                        rules that stock blocks break too, not judged)
top    PASS, 42 of 42 items, 230 s      53.6 / 13.1 ps  PASS, 3 of 3 items, 1687 s, on 47 of the die's 234
                                                        windows (71,552 markers in 16 rules that stock
                                                        blocks break too, not judged)
=====  ===============================  ==============  ===================================================

The top's drc drew its windows at random, and nothing shows that one of
them held the change at 120 to 123 um, 167 to 171 um. ``--only lvs`` passed
7 of 7 items on both levels (29 s and 217 s). The kit has no LVS deck, so
sign-off traced the GDS's metal and vias to the cells' pins and extracted
no device, and at the top the lanes were traced to their pins alone.

4 What Failed on the Way
------------------------

The stages as first written (commit 338c50e) routed every touched net anew,
the spare tie nets included, and held the other wires as FIXED. Nine of the
ten lane groups and nine of the nineteen top groups have a tie-low net
whose wire reaches M4 across the group, so taking any spare input but a
NAND's off it destroyed M4 and V3 shapes. The detailed route also had
no top layer and put M4 back in other places (11 M4 and 6 V3 shapes changed
on the lane). The frozen check failed on the same changes:

::

    FAIL  frozen       15 of 17 items passed, 56 s
            fail layer/V3: 1 changes: spare_g07_zero (VIA34 gone from 94.149 0.972)
            fail layer/M4: 1 changes: spare_g07_zero (VIA34 gone from 94.149 0.972)

    FAIL  frozen       15 of 17 items passed, 63 s
            fail layer/V3: 1 changes: spare_g13_zero (VIA34 gone from 121.581 167.82)
            fail layer/M4: 1 changes: spare_g13_zero (VIA34 gone from 121.581 167.82)

The fix is the flow of section 2: nets that only lose pins are cut back,
not rerouted, and the detailed route is limited to M3. The held wires are
special wiring in a scratch copy, as the known router trap requires (the
router moves neighbours and clock trunks whatever their wire type). In
these two trials no neighbour moved under the FIXED hold either, so that
trap was not reproduced here.

The first cut-back removed an element when at most one neighbour was left
to it. Where the router had drawn a branch as short overlapping pieces it left a
dangling stub (the M3 piece of spare_g13_one under its removed V2 via, and
the planted stub of ``make test-metal-def``). A test of whether the
neighbours stay joined without the element removed those, but applied to
the whole net it also took end extensions and patches far from the pins
(ten elements of spare_g07_zero, six of them M3 ends). The cut now follows
each branch from the lost pins back to where it joins the rest of the net,
and ``make test-metal-def`` checks it on planted nets, together with a
wire left over a lost pin, which stops the cut, and a routed net with other
pins, which stops the splice.

The global route stage now refuses a net that must be routed anew while
its old wire uses a layer above M3. ``make spare-metal-change-high-wire``
plants such a change (the hold buffer of ``sts_code_errors[1]``, whose
input net runs up to M5) and passed by seeing it refused:
``metal_grt: the old wire of net2654 uses M4, outside the change's layers
M1 V1 M2 V2 M3``. ``make spare-metal-change-refused`` still sees the first
stage refuse ``output179``, the lane's port buffer of ``sts_check_lock``.

4a Trials on the Released Layouts
----------------------------------

The flow was run again with 4 threads on the routed levels of release 1.3
as built at commit 63fc88a in the working build, whose DEFs the clean run
signoff_05 reproduces, with the change files of tests/cases rewritten for
their nets and spares. The results are listed below (slack in ps, from the
flow's reports, before and after).

==========================================  =========================  =========================
Figure                                      lane                       top
==========================================  =========================  =========================
Change                                      ``spare_g09_inv1_0`` and   ``spare_g12_inv1_0`` and
                                            ``_inv1_1`` ahead of       ``spare_g12_inv3_0`` ahead
                                            ``sts_tx_fill``            of ``irq``
Nets rerouted (cut)                         3 (1)                      3 (1)
Neighbours changed, router violations       0, 0                       0, 0
Shapes changed M1/M2/M3/V1/V2               8/24/11/8/7                10/38/22/10/15
Setup SS, worst overall                     35.9 / 35.9                37.0 / 37.0
Hold FF, worst overall                      11.5 / 11.5                12.9 / 12.9
Setup SS through the change                 436.2 / 410.7              487.6 / 552.1
Hold FF through the change                  85.8 / 95.3                110.4 / 87.3
Frozen check                                PASS, 17 of 17 items       PASS, 17 of 17 items
==========================================  =========================  =========================

Two earlier changes at the top stopped in the flow. The group's NAND2,
taking the interrupt and the AUX transmit enable, had no access point on
its B pin once every other wire was held (DRT-0073), and the group's
AOI21 in its place stopped at the cut: the tie-low wire that reaches the
kept B pin also covers A1 and A2, which left the net. Both are limits of
the flow as written: a held tie wire can shut in a pin, and a cut cannot
split a wire that covers a kept pin and a lost one.

5 Layers and Masks
------------------

The design rule manual of the kit (section 2.3, Back-End-of-Line Layer
Information) patterns M1 to M3 and V1 to V3 by single EUV exposure, one mask
a layer. M4 to M7 are 193i self-aligned double patterning, at least a
mandrel and a cut mask a layer, and V4 to V7 are 193i litho-etch
litho-etch, two masks a layer. M8, M9, V8, V9 and the pad layer are 193i
single exposure.

Every spare pin and tie pin is on M1, and the M1 and M2 supply rails run
along each row. The lane's partition pins are on M4 and M5 and its supply
pins on M6. The top's ports are on M4 and M5, its straps on M5 to M9 and
its supply pins on M9. A change reconnects cell pins that lie close
together (every register within 20 um of a group), so M1 (pin landing and
via enclosures), V1, M2, V2 and M3 carry it in five EUV masks. Port buffers
stand at the pins, so a change at a port needs no partition pin.

A change that must climb to M4, for a long connection or a net with an old
wire up there, adds V3 and M4, three more masks (eight). Reaching M5, where
the lane's south pins and the first straps lie, adds V4 and M5, four more
(twelve), and every further SADP level adds four. V3 alone would add one
mask but could only join an M3 wire to an existing M4 wire of its own net.
The choice stays M1 to M3 with V3 up frozen.

6 Not Checked
-------------

- Function: no equivalence check or bench run of the changed netlists,
  which differ from the RTL on purpose, and no gate-level simulation.
- Antennas were not judged, since the kit has no antenna rules, and IR
  drop was not run. The top's drc covered a random fifth of the die, maybe
  not the change.
- The flow's slack is the func mode alone, with one SPEF read for both
  corners. The top is timed on the lane's Liberty views, not flat.
- The cut-back reads each pin as its bounding box, which holds for the
  kit's cells. A piece of a trunk where a cut branch joined it can go with
  the branch if its neighbours meet without it. The router judges its own
  wiring against the held wires, not the held wires among themselves, so a
  rule that a cut breaks shows only in sign-off's drc.

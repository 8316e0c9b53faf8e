.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and request ordering
.. ---------------------------------------------------------------------------

=======================================
Manakin-LTTPR Interface Specification
=======================================

1. Conventions
==============

The retimer core is seen at the ports of the top ``lttpr`` and, at partition
level, at the ports of ``lttpr_lane``. Directions are given from the module.
The clock column names the clock on which a port is launched or sampled.
"async" marks a port with no clock, and "static" a port that is held constant
in each mode. Reset ports are active low where the name ends in ``_n``.
Symbol, slot and word formats, and every behaviour behind the ports, are
defined in the Specification. Section numbers below refer to it.

2. Top Ports
============

The ports of ``lttpr`` are listed below. ``SCAN_CHAINS`` is
``4 x LANE_SCAN_CHAINS + TOP_SCAN_CHAINS`` = 4 x 8 + 7 = 39.

===================  ===  ===========  =========  =========================================================================
Port                 Dir  Width        Clock      Description
===================  ===  ===========  =========  =========================================================================
``clk_core``         in   1                       core clock, 941 ps, north
``rst_n``            in   1            async      reset of every domain, stops clk_cfg
``clk_test``         in   1                       test clock, 5.0 ns, replaces every root in ``shift``
``test_mode``        in   1            static     1: root muxes select clk_test, reset synchronizers bypassed
``scan_en``          in   1            static     1: scan shift, clock-gate test enable
``scan_in``          in   SCAN_CHAINS  clk_test   lane i uses bits [8i+7:8i], the top bits [38:32]
``scan_out``         out  SCAN_CHAINS  clk_test   bit layout as ``scan_in``, not specified in ``func`` (0 in the RTL, driven by the chains in the netlists)
``cfg_rst_n``        in   1            async      reset of the clk_cfg domain alone
``s_axi_awvalid``    in   1            clk_cfg    write address valid
``s_axi_awready``    out  1            clk_cfg    write address ready, 0 while clk_cfg is in reset
``s_axi_awaddr``     in   12           clk_cfg    byte address, bits [1:0] ignored
``s_axi_awprot``     in   3            clk_cfg    ignored
``s_axi_wvalid``     in   1            clk_cfg    write data valid
``s_axi_wready``     out  1            clk_cfg    write data ready, 0 while clk_cfg is in reset
``s_axi_wdata``      in   32           clk_cfg    write data
``s_axi_wstrb``      in   4            clk_cfg    byte enables, honoured per byte
``s_axi_bvalid``     out  1            clk_cfg    write response valid, 0 while clk_cfg is in reset
``s_axi_bready``     in   1            clk_cfg    write response ready
``s_axi_bresp``      out  2            clk_cfg    always 00 (OKAY)
``s_axi_arvalid``    in   1            clk_cfg    read address valid
``s_axi_arready``    out  1            clk_cfg    read address ready, 0 while clk_cfg is in reset
``s_axi_araddr``     in   12           clk_cfg    byte address, bits [1:0] ignored
``s_axi_arprot``     in   3            clk_cfg    ignored
``s_axi_rvalid``     out  1            clk_cfg    read data valid, 0 while clk_cfg is in reset
``s_axi_rready``     in   1            clk_cfg    read data ready
``s_axi_rdata``      out  32           clk_cfg    read data, meaningful with ``s_axi_rvalid``
``s_axi_rresp``      out  2            clk_cfg    always 00 (OKAY)
``irq``              out  1            clk_cfg    OR of IRQ_STATUS AND IRQ_ENABLE, registered, 0 in reset
``cfg_phase``        out  1            clk_core   1 in the core cycle that ends with a clk_cfg rising edge, 0 from the assertion of ``rst_n``
``aux_rx``           in   1            async      AUX line from the PHY, through a synchronizer
``aux_tx``           out  1            clk_cfg    AUX line to the PHY, 0 in reset
``aux_tx_en``        out  1            clk_cfg    AUX driver enable, 0 in reset
``clk_rx0..3``       in   1                       lane recovered clocks, 2.469 ns, west
``rx0_rst_n..3``     in   1            async      reset of lane i's clk_rx domain
``rx0_data..3``      in   20           clk_rx<i>  PHY word, bits [9:0] the earlier group
``clk_tx``           in   1                       TX clock, 2.469 ns, east
``tx_rst_n``         in   1            async      reset of the clk_tx domain and the TX FIFO write sides
``tx0_data..3``      out  20           clk_tx     PHY word, bits [9:0] the earlier group, 0 in reset and before TX start
===================  ===  ===========  =========  =========================================================================

The AXI ports keep 940 ps in and out on clk_cfg. ``cfg_phase`` has its own
budget on clk_core (Specification, section 13.2). The AXI master runs on
clk_core and treats the core edge at the end of a ``cfg_phase`` cycle as the
clk_cfg edge. After ``rst_n`` is asserted, clk_cfg can make one more rising
edge before the divider stops, so ``cfg_phase`` marks every clk_cfg edge from
the release of ``rst_n`` on, but not the last one during its assertion. An
``rst_n`` pulse that holds fewer than two clk_core edges is the exception:
the clk_core reset then asserts only at the second core edge, so the divider
can make one more clk_cfg edge after the release. ``cfg_phase`` does not mark
that edge, and the clk_cfg reset synchronizer counts it (section 6).

3. Lane Partition Ports
=======================

The ports of ``lttpr_lane`` are listed below. Every band-side and PHY-side
port is registered at the pin, with no logic between the register and the pin
other than the reset gate of the clk_tx outputs. From release 1.2 on, the
pins of ``ctl_rst``, ``ctl_tx_rst``, ``ctl_tx_release``, ``ctl_lane_en``,
``ctl_scramble_en``, ``ctl_fec_en``, ``ctl_check_pattern`` and
``ctl_tx_pattern`` also feed the compare that opens their registers' clock
gates. From release 1.3 on the partition keeps 45% of the clk_core period for
every ``ctl_*`` pin, these and the other control pins alike, and the top 55%
(specification, section 13). In ``shift`` the ``ctl_*`` pins keep 70% of the
clk_test period, where the share does not bind.
``LANE_SCAN_CHAINS`` is 8.

========================  ===  ================  ========  ======================================================================
Port                      Dir  Width             Clock     Description
========================  ===  ================  ========  ======================================================================
``clk_core``              in   1                           core clock
``clk_rx``                in   1                           lane recovered clock
``clk_tx``                in   1                           TX clock
``rx_rst_n``              in   1                 async     reset of the lane's clk_rx domain (top drives ``rst_n`` AND ``rx<i>_rst_n``)
``tx_rst_n``              in   1                 async     reset of the lane's clk_tx domain (top drives ``rst_n`` AND ``tx_rst_n``)
``test_mode``             in   1                 static    bypasses the reset synchronizers
``scan_en``               in   1                 static    scan shift, clock-gate test enable
``scan_in``               in   LANE_SCAN_CHAINS  clk_test  unread in the RTL, stitched after synthesis
``scan_out``              out  LANE_SCAN_CHAINS  clk_test  not specified in ``func`` (0 in the RTL, driven by the chains in the netlists)
``rx_data``               in   20                clk_rx    PHY word
``tx_data``               out  20                clk_tx    PHY word, forced to 0 without a clock by the lane's clk_tx reset
``ctl_rst``               in   1                 clk_core  reset of the lane's clk_core domain (``rst_n`` synchronized)
``ctl_tx_rst``            in   1                 clk_core  TX FIFO writer reset, the same cycle on all lanes
``ctl_tx_release``        in   1                 clk_core  all four TX FIFO readers ready
``ctl_lane_en``           in   1                 clk_core  lane enabled
``ctl_scramble_en``       in   1                 clk_core  scrambling on
``ctl_fec_en``            in   1                 clk_core  FEC tracking and parity update on
``ctl_check_pattern``     in   3                 clk_core  pattern checker mode (Specification, section 4.2)
``ctl_tx_pattern``        in   3                 clk_core  TX pattern mode, 0 to forward
``ctl_custom``            in   80                clk_core  custom pattern, byte 0 = bits [7:0] first
``ctl_sub_en``            in   1                 clk_core  substitution on
``ctl_sub_match``         in   9                 clk_core  {K, byte} to replace
``ctl_sub_value``         in   9                 clk_core  {K, byte} replacement
``ctl_count_clear``       in   1                 clk_core  one-cycle pulse that clears the lane's counters and overflow flag
``dsk_wr_valid``          out  1                 clk_core  a symbol this cycle
``dsk_wr_slot``           out  11                clk_core  slot
``dsk_wr_sr``             out  1                 clk_core  the symbol is an SR
``dsk_wr_fec_start``      out  1                 clk_core  the symbol starts an FEC block (FEC on and framing acquired)
``dsk_wr_up``             out  1                 clk_core  lane locked, enabled and its EB reader running
``dsk_rd_valid``          in   1                 clk_core  a deskewed symbol this cycle
``dsk_rd_slot``           in   11                clk_core  slot
``dsk_rd_first``          in   1                 clk_core  the symbol is the first of an alignment
``sts_lock``              out  1                 clk_core  aligner locked
``sts_check_lock``        out  1                 clk_core  pattern checker phase-locked
``sts_symbol_errors``     out  16                clk_core  pattern mismatches, saturating
``sts_code_errors``       out  16                clk_core  code violations (parity excluded), saturating
``sts_disparity_errors``  out  16                clk_core  disparity errors, saturating
``sts_fec_errors``        out  16                clk_core  codewords with a nonzero syndrome, saturating
``sts_eb_overflow``       out  1                 clk_core  the elastic buffer dropped a word, held until ``ctl_count_clear`` (Specification, 4.4)
``sts_tx_ready``          out  1                 clk_tx    TX FIFO reader out of reset, 0 without a clock in the lane's clk_tx reset
``sts_tx_fill``           out  1                 clk_tx    the TX FIFO reader sees at least one word, 0 in that reset
``sts_tx_underflow``      out  1                 clk_tx    one-cycle pulse at the start of an empty run while started, 0 in that reset
``tx_start``              in   1                 clk_tx    readers take one word a clk_tx cycle while 1
========================  ===  ================  ========  ======================================================================

4. Registers
============

4.1 Access
----------

The registers are 32 bits wide at word-aligned byte addresses. Writes honour
``s_axi_wstrb`` per byte. Unmapped addresses read 0 and ignore writes.
Reserved bits read 0 and ignore writes. Every response is OKAY.

The slave takes one write and one read at a time, and the two channels are
independent. AW and W are accepted in either order. ``s_axi_awready`` and
``s_axi_wready`` are 1 while the slave is idle and each falls after its
handshake. The edge of the later of the two handshakes completes the write.
The register takes the new value at the next clk_cfg edge, and
``s_axi_bvalid`` rises at that edge. Both readies are 1 again from the
clk_cfg edge that completes the B handshake. At the clk_cfg edge after an AR
handshake, ``s_axi_rdata`` is loaded with the value that the register holds
before that edge, and ``s_axi_rvalid`` rises. ``s_axi_arready`` is 1 again
from the clk_cfg edge that completes the R handshake.

4.2 Register Map
----------------

The register map is listed below. Reset values apply after ``rst_n`` or
``cfg_rst_n``.

==============  ========================  ======  ==========  ==============================================
Address         Name                      Access  Reset       Contents
==============  ========================  ======  ==========  ==============================================
0x000           ID                        RO      0x4C540100  identification
0x004           CONTROL                   RW      0x0000001F  lane controls and their source
0x008           STATUS                    RO      see 4.3     link state and controls in force
0x00C           IRQ_STATUS                W1C     0x00000000  events
0x010           IRQ_ENABLE                RW      0x00000000  event enables
0x014           AUX_HALF_BIT              RW      0x0000010A  AUX half-bit period in clk_cfg cycles
0x018           COUNTER_CLEAR             WO      0x00000000  counter clear, one bit per lane
0x01C           SUBSTITUTE                RW      0x00000000  symbol substitution
0x020           CUSTOM0                   RW      0x00000000  custom pattern bits [31:0]
0x024           CUSTOM1                   RW      0x00000000  custom pattern bits [63:32]
0x028           CUSTOM2                   RW      0x00000000  custom pattern bits [79:64]
0x030           TRAINING                  RO      0x55000000  snooped DPCD state
0x040 + 0x10 i  LANEi_SYMBOL_ERRORS       RO      0x00000000  lane i pattern checker errors
0x044 + 0x10 i  LANEi_CODE_ERRORS         RO      0x00000000  lane i code violations
0x048 + 0x10 i  LANEi_DISPARITY_ERRORS    RO      0x00000000  lane i disparity errors
0x04C + 0x10 i  LANEi_FEC_ERRORS          RO      0x00000000  lane i codewords in error
==============  ========================  ======  ==========  ==============================================

4.3 Register Fields
-------------------

ID (0x000, RO) reads 0x4C540100.

The fields of CONTROL (0x004, RW) are listed below.

=======  ===============  =====  =====================================================================
Bits     Field            Reset  Function
=======  ===============  =====  =====================================================================
[3:0]    lane_enable      0xF    lane enables, used with override 1, or with override 0 until snooped
[4]      scramble_enable  1      scrambling, ANDed with NOT TRAINING_PATTERN_SET[5] while override is 0
[5]      fec_enable       0      FEC tracking and parity update
[8]      override         0      1: every lane control from this register, 0: from the training state
[14:12]  tx_pattern       0      TX pattern code, used with override 1
[18:16]  check_pattern    0      checker pattern code, used with override 1
=======  ===============  =====  =====================================================================

With override 0, the lane enables follow LANE_COUNT_SET once it has been
written (1 gives lane 0, 2 gives lanes 0 and 1, other values all lanes), and
both pattern codes follow TRAINING_PATTERN_SET[3:0] (1, 2, 3 and 7 give TPS1,
TPS2, TPS3 and TPS4, other values off). The controls in force are recomputed
in every clk_cfg cycle and pass one band register and the lane's port register
in clk_core.

The fields of STATUS (0x008, RO) are listed below. With no RX traffic after
reset it reads 0x00100000.

=======  ===================  ===========================================================
Bits     Field                Function
=======  ===================  ===========================================================
[3:0]    lock                 lane i aligner locked (``sts_lock``)
[7:4]    up                   lane i up (``dsk_wr_up``)
[8]      aligned              deskew aligned
[9]      tx_started           TX start register set
[13:10]  check_lock           lane i pattern checker phase-locked
[18:16]  pattern              TX pattern code in force
[20]     scrambling           scrambling in force
=======  ===================  ===========================================================

The fields of IRQ_STATUS (0x00C, W1C) are listed below. Each bit is set by its
event and cleared by writing 1 to it with ``s_axi_wstrb[0]`` set. IRQ_ENABLE
(0x010, RW, reset 0) has the same layout. ``irq`` is the registered OR of
IRQ_STATUS AND IRQ_ENABLE, one clk_cfg cycle after the bit. A reset of one
domain alone sets no bit, nor does ``rst_n`` of any length, and an event that
falls within such a reset can be lost.

=====  =================  ==================================================================
Bit    Field              Event
=====  =================  ==================================================================
[0]    deskew_error       deskew error (late marker, lane overflow or word-bit mismatch)
[1]    tx_underflow       a TX FIFO underflow cleared TX start
[2]    lock_lost          the lock of any lane fell
[3]    eb_overflow        the elastic-buffer overflow flag of any lane rose
[4]    aux_answered       a reply to this hop's range has been sent
[5]    training_changed   TRAINING_PATTERN_SET was written
=====  =================  ==================================================================

AUX_HALF_BIT (0x014, RW) holds in bits [9:0] the AUX half-bit period in
clk_cfg cycles. Its reset value of 266 gives 1 Mbit/s at 531.25 MHz. A value
below 4 is stored as 4.

COUNTER_CLEAR (0x018, WO) clears, for every bit of [3:0] written as 1 with
``s_axi_wstrb[0]`` set, the four counters and the elastic-buffer overflow flag
of that lane. Each lane receives exactly one ``ctl_count_clear`` pulse. The
register reads 0.

The fields of SUBSTITUTE (0x01C, RW, reset 0) are listed below.

=========  ======  ===========================================
Bits       Field   Function
=========  ======  ===========================================
[8:0]      match   {K, byte} of the forwarded symbol to replace
[24:16]    value   {K, byte} sent in its place
[31]       enable  substitution on
=========  ======  ===========================================

CUSTOM0 to CUSTOM2 (0x020 to 0x028, RW, reset 0) hold the 80-bit custom
pattern. CUSTOM0 holds bits [31:0], CUSTOM1 bits [63:32], and CUSTOM2 bits
[79:64] in its bits [15:0]. Byte 0 (bits [7:0]) is sent first.

The fields of TRAINING (0x030, RO) are listed below. The snooped fields are
updated at the end of a good native write frame that covers their address.

=========  ======================  =====  =============================================
Bits       Field                   Reset  Source
=========  ======================  =====  =============================================
[7:0]      LINK_BW_SET             0x00   snooped write to 00100h
[12:8]     LANE_COUNT_SET          0x00   snooped write to 00101h, bits [4:0]
[23:16]    TRAINING_PATTERN_SET    0x00   snooped write to 00102h
[31:24]    PHY_REPEATER_MODE       0x55   AUX write to F0003h
=========  ======================  =====  =============================================

The lane counters (0x040 to 0x07C, RO, reset 0) hold in bits [15:0] the value
of the lane's counter as registered at the top. They saturate at 0xFFFF.

5. Requests That Meet
=====================

The outcome wherever two requests can meet on one address or resource is
listed below.

=================================================  ==========================================================================================
Requests                                           Outcome
=================================================  ==========================================================================================
AXI read and write of one register                 old value if AR is accepted at or before the edge that completes the write, new value if later
AXI read and write of different registers          independent, the order is free
W1C write and an event of that bit, same cycle     the bit stays set
Counter clear and increment, same core cycle       the clear wins and the counter reads 0, later events count from 0
Counter clear and a dropped word seen, same cycle  ``sts_eb_overflow`` is set
Counter at 0xFFFF and an increment                 the counter stays at 0xFFFF
SRAM write and read, same cycle                    cannot happen: the single port gives writes priority and no read is issued in a write cycle
AXI write of CONTROL and a snooped AUX write       both take effect, the controls in force follow both from the next cycle, the order is free
Change of the controls in force                    reaches every stage of a lane in the same core cycle, symbols in flight can mix old and new controls (specification, section 8)
AUX request during training                        handled as at any other time
AUX request during a reply                         the line is ignored from the end of an answered request to the end of its reply
AXI write of AUX_HALF_BIT during an AUX frame      takes effect at the next clk_cfg cycle, also for the frame in progress, each edge judged by the period in force when it comes
Pattern mode change while checking                 the checker restarts its phase lock and keeps its count
Pattern mode change while generating               the generator restarts from the first symbol of the new pattern
Markers of several lanes in one cycle              recorded together, the order is free
Change in the set of up lanes while aligned        every lane stops output in that cycle, deskew searches again, no error
``ctl_fec_en`` change while aligned                deskew stays aligned, FEC tracker and parity update reframe on the next PM, FEC-block start bits not compared for 40 words
Underflow of one TX FIFO                           TX start clears for all four lanes and sets again when all four have refilled
=================================================  ==========================================================================================

6. Transfers After Reset
========================

While a domain is in reset its outputs are forced inactive and its inputs are
not accepted. A TX port is held at 0 from the assertion of ``rst_n`` or
``tx_rst_n`` until the lane's synchronous clk_tx reset has both acted and
released, so no word loaded before the reset is sent, whatever the reset's
length and whether clk_tx runs across it (release 1.1). Words that an
alignment left in the TX FIFOs are discarded when the TX start register
sees deskew's return to its search before TX start (specification, section
5.5), so after ``rst_n`` the TX stream opens with the alignment that TX
start serves: an up lane's first group is its SR. A return that the
register sees after TX start drains the FIFOs instead. The first transfer accepted after each reset ends is listed
below. Edge 1 of a clock is its first rising edge after the release reaches
it. If the release falls within a synchronizer's resolution window, every
figure moves one edge later.

=====================  ==========================  ===============================================================================================
Reset released         Port                        First transfer
=====================  ==========================  ===============================================================================================
``rst_n``              ``cfg_phase``               first 1 after clk_core edge 5, for the first clk_cfg rising edge at clk_core edge 6
``rst_n``              AXI AW, W, AR               readies rise after clk_cfg edge 5, and a request held from the first ``cfg_phase`` cycle is taken at edge 6 (clk_core edge 16), after an ``rst_n`` pulse that holds fewer than two clk_core edges one marked edge earlier (edge 5, clk_core edge 14)
``rst_n``              ``aux_rx``                  a frame is received if its SYNC_END starts after clk_cfg edge 5, earlier frames are ignored, after an ``rst_n`` pulse that holds fewer than two clk_core edges one marked edge earlier
``rst_n``              ``rx<i>_data``              sampled on every edge, the comma search counts from clk_rx edge 5, lane up after lock and EB handshake
``rst_n``              ``tx<i>_data``              0 until TX start, which follows the FIFO handshake and a refill (specification, section 5.5)
``cfg_rst_n``          AXI AW, W, AR               readies rise after clk_cfg edge 5, a request held from the first cycle is taken at edge 6
``cfg_rst_n``          ``aux_rx``                  a frame is received if its SYNC_END starts after clk_cfg edge 5
``cfg_rst_n``          datapath ports              unaffected, traffic continues with the lane controls at their reset values
``rx<i>_rst_n``        ``rx<i>_data``              sampled on every edge, the comma search counts from clk_rx edge 5, lane up after lock and EB handshake
``rx<i>_rst_n``        every ``tx<i>_data``        every lane sends 0 after its FIFO drains, until deskew realigns and all FIFOs refill
``tx_rst_n``           ``tx<i>_data``              0 until TX start, which follows the FIFO handshake and a refill (specification, section 5.5)
=====================  ==========================  ===============================================================================================

At partition level, the lane takes ``dsk_rd_`` symbols and ``ctl_`` values
from the first clk_core cycle in which ``ctl_rst`` is 0, but its TX FIFO stores
groups only once its writer runs, which is after ``ctl_tx_rst`` is 0 and
``ctl_tx_release`` has been seen at 0 and then 1. ``tx_start`` is taken from
the first clk_tx cycle after the lane's clk_tx reset ends. The top may drop
``ctl_tx_release`` for about eight clk_tx cycles while every reader is
ready, to restart the TX FIFOs before TX start (release 1.1); the writer
treats that 0 as any other and passes through the FIFO reset protocol.

.. ---------------------------------------------------------------------------
.. specification.rst : plan of the four-lane retimer core
.. ---------------------------------------------------------------------------

=================================
Manakin-LTTPR Specification
=================================

1. Design
=========

Manakin-LTTPR is the link-layer core of a four-lane DisplayPort HBR3 8b/10b
retimer with FEC pass-through, built in ASAP7 with clk_core at 1.0625 GHz
(941 ps). Each lane runs in a hardened partition (``lttpr_lane``, instances
``u_lane0`` to ``u_lane3``). A lane takes 20-bit, two-symbol words from its RX
PHY on its recovered clock, locks to symbol boundaries on K28.5, decodes 8b/10b
with disparity checks and crosses into clk_core through an elastic buffer.
There it descrambles, checks training and compliance patterns, tracks the two
interleaved RS(254,250) codewords of every FEC block and sends each symbol to
the top (``lttpr``). The top aligns the four lanes in one single-port 32 x 46
SRAM per lane and returns the symbols in lockstep. On the way out each lane
regenerates training patterns, scrambles, re-encodes, adds the encoded
difference of every changed group to the FEC parity, and passes 20-bit words
to its TX PHY through a FIFO. The top also holds the AXI4-Lite register file
and the link-training controller, which snoops AUX and answers this hop's own
DPCD range. Throughput is one symbol per lane per core cycle, of which HBR3
uses 76%.

The DisplayPort standard is not among the project's documents. The pattern
sequences, the FEC framing and the AUX framing in this specification are
therefore this design's own definitions. The reference model (``model/``)
implements them and is the reference for bit order.

The levels of the design are listed below.

=========  ==============  ====================  =============
Level      Module          Instances             Planned cells
=========  ==============  ====================  =============
top        ``lttpr``       1                     15,000
partition  ``lttpr_lane``  ``u_lane0`` to ``3``  19,000 each
=========  ==============  ====================  =============

The sizing parameter is ``FIFO_DEPTH`` in package ``lttpr_pkg``, the depth in
words of the elastic buffer and of the TX FIFO. It was planned at 16 and is set
to 32 after the first synthesis. It may be any even value from 8 to 32, and any
other value fails elaboration, but at 8 and 10 the TX FIFO can drop a pair in
the refill after a clk_core pause (section 13.3). It is a package constant,
because a hardened partition is
instantiated without parameter overrides. ``TX_START_LEVEL`` is
``FIFO_DEPTH / 2`` words, 16 at the set depth.

2. Clocks, Modes and Resets
===========================

2.1 Clocks
----------

The clocks are listed below.

=========  =========================================  =========  =================================================
Clock      Source                                     Period     Contents
=========  =========================================  =========  =================================================
clk_core   port ``clk_core``, north                   0.941 ns   datapath after the elastic buffer, deskew, band ports
clk_cfg    divide-by-2 register in the band           1.882 ns   AXI slave, registers, training controller, AUX
clk_rx<i>  ports ``clk_rx0`` to ``clk_rx3``, west     2.469 ns   capture, aligner, decoder, elastic-buffer write side
clk_tx     port ``clk_tx``, east                      2.469 ns   TX FIFO read side, TX port registers, TX start
clk_test   port ``clk_test``, north                   5.0 ns     every register, scan shift only
=========  =========================================  =========  =================================================

clk_rx<i> and clk_tx are asynchronous to clk_core and to each other. clk_cfg is
synchronous to clk_core at 2:1, and transfers between the two are timed as
ordinary paths. The AXI master runs on clk_core qualified by ``cfg_phase``,
which is high in the core cycle that ends with a clk_cfg rising edge.

2.2 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, the seven root clock muxes (clk_core, clk_cfg after the
divider, clk_rx0 to clk_rx3, clk_tx) select clk_test, and the reset
synchronizers pass the reset ports through. Because the muxes are placed at
the roots in the top, a lane partition has only functional clock ports. Each
scan chain stays inside one clock domain of one level, holds at most 600 flops
and does not end on a synchronizer's first stage.

2.3 Resets
----------

Every reset port is asserted asynchronously and released through a
``reset_sync`` wrapper in each domain that uses it. The wrapper has two
outputs. ``rst_async_n`` asserts without a clock and releases after two edges.
It is used only to force output ports and outgoing handshakes inactive.
``rst_sync_n`` asserts and releases synchronously, two edges after
``rst_async_n``, and drives the domain's synchronous resets. Because assertion
is also synchronized, a reset of one domain alone never changes a register or
handshake that running clk_core logic samples between clock edges. Output
gating opens only when both outputs have released: a port register keeps
loading until ``rst_sync_n`` has acted, on the edges of a reset that spans
fewer than two clock edges or on the first edges of a clock that was stopped
across the reset, so a gate on ``rst_async_n`` alone could open on a value
from before the reset. This holds for the TX ports of every lane (release
1.1) as for the clk_core and clk_cfg ports. In ``test_mode`` both
outputs follow the port. This test-mode selection is built from instantiated
cells of the ASAP7 library (an inverter and two AO22 gates), so that synthesis
cannot merge it into the logic behind it and let the port reach the domain's
registers in ``func``.

An ``rst_n`` shorter than two clk_core edges resets clk_core for two cycles
only, while a lane's lock comes from clk_rx and falls a few clk_rx edges
later, after the register file has left its own reset. The top therefore
keeps each lane's lock copy at 0 from the clk_core reset until that lane's
lock has been seen at 0 outside the lane's status reset, so that the lock
falls once, within the reset, and IRQ_STATUS.lock_lost is not set by a
reset of any length.

The effect of each reset port alone is listed below.

================  =======================================  ==============================================================
Port              Domains reset                            Effect of this reset alone
================  =======================================  ==============================================================
``rst_n``         every domain                             whole block, with clk_cfg stopped until release
``cfg_rst_n``     clk_cfg                                  AXI slave, register file and training controller reset
``rx<i>_rst_n``   lane i clk_rx and lane i EB read side    aligner, decoder and whole elastic buffer reset, lane i down
``tx_rst_n``      clk_tx and the four TX FIFO write sides  TX FIFOs, TX port registers and TX start reset, restart on refill
================  =======================================  ==============================================================

After ``rst_n`` the clk_core logic leaves reset at the fifth clk_core edge
after the release, and the first clk_cfg rising edge follows one core edge
later. clk_cfg does not run while ``rst_n`` holds the divider, and its
outputs are forced low by the gating, not by a clocked reset. The lane
controls in force are held at their reset values until the clk_cfg reset has
been seen to assert and release, because the clk_cfg registers are not yet
reset when clk_core starts.

During ``cfg_rst_n`` alone, traffic continues. The lane controls return to
their reset values (all lanes enabled, scrambling on, FEC off, patterns off,
substitution off, custom pattern 0) from the first core cycle in which the
clk_cfg reset is seen, and the snooped training state is lost.

During ``rx<i>_rst_n`` alone, lane i drops ``dsk_wr_up``. Any change in the set
of up lanes returns deskew to its search and stops the output of every lane
until the lanes have realigned. Once TX has started, the other lanes' TX
FIFOs then drain, an underflow stops all four readers, and TX start re-arms
once all four FIFOs have refilled. Before TX start the four TX FIFOs restart
instead (section 5.5).

During ``tx_rst_n`` alone, every TX port is forced to 0 without a clock, and
stays 0 until the lane's clk_tx synchronous reset has acted. The top
synchronizes ``tx_rst_n`` into clk_core once and sends it to all four lanes'
TX FIFO writers in the same core cycle. The writers leave reset together on
``ctl_tx_release``, and TX start sets again when the FIFOs have refilled
(section 5.5).

No port accepts a transfer while the logic behind it is in reset. The first
transfer accepted after each reset is given in the Interface Specification,
section 6.

clk_tx and the clk_rx clocks may stop only within these limits. After a
clk_tx pause, ``tx_rst_n`` must be asserted: the TX FIFOs hold their words
through the pause and then run full, so the latency exceeds the bound of
section 10 and pairs are dropped until the reset or an underflow. Deskew
goes on through the pause (section 5.1), so after the reset every symbol
is again within the bound. When a
lane's clk_rx stops, ``rx<i>_rst_n`` must be asserted before the clock runs
again and held for eight clk_rx edges after that: the words left in the
lane's receive stages would otherwise come out first, and an SR among them
can align the lane one SR period off.

2.4 FIFO Reset Protocol and Pointers
------------------------------------

A FIFO never resets one side alone. The elastic buffer (writer clk_rx, reader
clk_core) and the TX FIFO (writer clk_core, reader clk_tx) share the writer
state machine below. A local reset returns it to FREEZE from RUN, WAIT_LOW
and WAIT_REL, so that a start from any state clears the pointers before the
first write.

==========  ========  =====================================================  ===========================================
State       Request   Action                                                 Leaves when
==========  ========  =====================================================  ===========================================
RUN         0         writes allowed                                         local reset, or release is 0 (to FREEZE)
FREEZE      1         no writes, pointer held                                reader ready (synchronized) is 0
CLEAR       1         write pointer and its copy of the read pointer clear   after one cycle
WAIT_LOW    1         none                                                   release is 0 (to WAIT_REL), local reset (FREEZE)
WAIT_REL    0         none                                                   release is 1 (to RUN), local reset (FREEZE)
==========  ========  =====================================================  ===========================================

The reader is in reset while its local reset or the synchronized request is
asserted, and then holds until the writer has answered with its request and
three further reader cycles have passed, so that a late pointer bit has
settled. A reader reset shorter than a writer clock period can pass unseen by
the writer. If no answer comes within 63 reader cycles, the hold therefore
also ends once the synchronized write pointer reads its cleared value, which
covers a writer that has already cleared and waits for the release.
While the reader is in reset its pointer and its copy of the write pointer are
cleared, nothing is read, and ``ready`` is 0. ``ready`` is the registered
inverse of that state.

The two FIFOs connect the protocol as listed below.

===================  ======================  =====================  ==========================================================
FIFO                 Writer local reset      Reader local reset     Writer release
===================  ======================  =====================  ==========================================================
``elastic_buffer``   lane clk_rx reset       ``ctl_rst``            the reader's ``ready``, synchronized into clk_rx
``tx_fifo``          ``ctl_tx_rst``          lane clk_tx reset      ``ctl_tx_release``: all four readers ready, synchronized once (5.5)
===================  ======================  =====================  ==========================================================

Pointers are Gray coded over ``2 x FIFO_DEPTH`` codes of width
``PTR_W = clog2(2 x FIFO_DEPTH)``. The binary count runs over the middle values
``OFF`` to ``OFF + 2 x FIFO_DEPTH - 1``, with
``OFF = (2^PTR_W - 2 x FIFO_DEPTH) / 2``. The wrap then changes one Gray bit
(at a depth of 24, 55 to 8 changes only bit 5). At a depth of 32, ``PTR_W`` is
6 and ``OFF`` is 0. The FIFO is empty when the
pointers are equal and full when they differ by ``FIFO_DEPTH``. Storage words
have no reset, because the pointers guard every read.

3. Symbol and Word Formats
==========================

Bit 0 of a 10-bit code group is ``a``, the first bit on the wire, so
``group[5:0]`` is abcdei and ``group[9:6]`` is fghj. In a 20-bit PHY word, bits
[9:0] are the earlier group. A decoded byte HGFEDCBA has bit 0 = A. A running
disparity (RD) bit is 0 for RD- and 1 for RD+.

The special symbols are listed below.

=======  ======  =====  ==========================================================
Name     Code    Byte   Use
=======  ======  =====  ==========================================================
BS       K28.5   0xBC   comma for symbol lock, and the fill symbol of a down lane
SR       K28.0   0x1C   scrambler reset and deskew marker
PM       K28.6   0xDC   FEC parity marker
=======  ======  =====  ==========================================================

The 11-bit slot carries one symbol between a lane and deskew, and is the unit
stored in the SRAM. Its two forms are listed below.

==========  =========  =====================================================
slot[10]    Bits       Contents
==========  =========  =====================================================
0           [9]        RD at which the group as received is legal
0           [8]        K flag
0           [7:0]      byte
1           [9:0]      raw code group as received (FEC parity or code violation)
==========  =========  =====================================================

The fill symbol of a down or disabled lane is the decoded slot 0x1BC (RD 0,
K 1, byte 0xBC).

The 46-bit SRAM word holds four slots and two word bits, as listed below.

=========  ==========================================
Bits       Contents
=========  ==========================================
[10:0]     slot 0, the earliest
[21:11]    slot 1
[32:22]    slot 2
[43:33]    slot 3
[44]       an SR is in this word
[45]       an FEC-block start is in this word
=========  ==========================================

An elastic-buffer word holds two 25-bit symbols, the earlier in bits [24:0].
The fields of a symbol, from bit 0 up, are listed below.

=========  ====================================================================
Bits       Field
=========  ====================================================================
[9:0]      code group as received
[17:10]    decoded byte
[18]       K flag
[19]       RD at which the group is legal: the running disparity, or its opposite for a disparity error
[20]       code violation (never set on a parity group)
[21]       disparity error (never set on a parity group)
[22]       SR: K28.0, legal at the current disparity
[23]       PM: K28.6, legal at the current disparity
[24]       parity: one of the eight groups after a PM
=========  ====================================================================

4. Lane Partition
=================

4.1 Receive Path
----------------

``rx_aligner`` registers the PHY word at the pin and forms a 40-bit window of
the current and previous words. It searches both forms of K28.5 at all 20
offsets, compared modulo 10. A word whose commas all lie at the candidate
offset (one or two groups) adds one hit, a word whose commas all lie at one
other offset makes it the candidate with one hit, and a word with commas at
two offsets clears the hits. Three hits lock
the offset, and aligned words flow from the next word on. Lock is held on
K28.5 alone, because K28.0 is not a comma and its pattern occurs across symbol
boundaries in ordinary data. Once locked, the offset is held whatever commas
arrive. Each code violation reported by the decoder adds to a count, 256
symbols in a row without a violation clear it, and a count of 4 drops lock.

``rx_decoder`` decodes the two groups of a word with two 8b/10b decoders
chained by running disparity. A table lookup stage comes first and the
disparity chain follows in a second stage. Until a group after lock has set
the disparity, each group is taken at the disparity for which it is legal, so
a fresh lock counts no disparity error. A group that is legal at neither
disparity is a code violation. A group legal only at the other disparity is a
disparity error, and its symbol carries the RD at which it is legal, so
that the group rebuilt from the symbol is the group received. The running
disparity after a code violation or a disparity error follows the group's
sub-blocks as received, as after any group. SR and PM are recognized only as K28.0 and K28.6 legal at the
current disparity, at the locked offset. The eight groups after every PM are
parity. They are raw, never a code violation or a disparity error, and leave
the running disparity unchanged. The PM itself is an ordinary K symbol.

``elastic_buffer`` stores one word of two symbols each clk_rx cycle while the
aligner is locked, and the reader delivers one symbol each clk_core cycle. The
read side has a read data register and an unpack register, which takes a new
word while the previous one gives up its second symbol. A write that finds the
FIFO full is dropped and toggles the overflow bit (section 4.4). Because
clk_core is faster than the symbol rate, the buffer runs nearly empty in
normal operation.

``rx_descrambler`` runs the LFSR of section 7 on the received slots. With
``ctl_scramble_en`` set it forwards data bytes descrambled, and otherwise it
forwards them unchanged. It also passes the received byte and the descrambled
byte to the pattern checker. A decoded K28.0 reloads the seed, but the SR flag
passed on comes from the decoder, which has checked its disparity.

4.2 Checks
----------

``pattern_checker`` compares the received stream with the pattern selected by
``ctl_check_pattern``. The patterns are listed below. Pattern bytes are
D10.2 = 0x4A, D11.6 = 0xCB and D0.0 = 0x00. Every pattern except TPS4 is sent
unscrambled and checked as received. TPS4 is checked after descrambling,
whatever ``ctl_scramble_en`` says. The K28.5 after the SR of every TPS4 frame
lets a lane acquire symbol lock on TPS4, because the aligner locks on K28.5
alone.

====  =========  ========================================================================  =====================================
Code  Pattern    Sequence, repeated                                                        Checker phase lock
====  =========  ========================================================================  =====================================
0     off        forward (no check)
1     TPS1       D10.2                                                                     10 matching symbols in a row
2     TPS2       K28.5, D11.6, K28.5, D11.6, D10.2 six times (10 symbols)                  K28.5, D11.6, K28.5
3     TPS3       K28.5, D11.6, K28.5, D11.6, D10.2, D10.2, D11.6, D11.6, D10.2, D10.2       K28.5, D11.6, K28.5
4     TPS4       SR, K28.5, then 510 data bytes 0x00 (512 symbols), data scrambled         SR
5     PRBS7      x^7 + x^6 + 1, eight bits a symbol, first bit into byte bit 7, K = 0       a seed and three matching bytes
6     CUSTOM80   ``ctl_custom[79:0]`` as 10 data bytes, byte 0 = bits [7:0] first           10 matching symbols in a row
7     reserved   off
====  =========  ========================================================================  =====================================

For TPS2 and TPS3, the sequence K28.5, D11.6, K28.5 occurs only at the start
of the pattern, and the checker locks on its second K28.5. A single K28.5,
D11.6 pair is not enough, because it can be either pair of the pattern. For
TPS1 and CUSTOM80 a mismatch before lock slips the phase by one. PRBS7 seeds
its seven history bits from bits [6:0] of a decoded data byte whose bits [6:0]
are not all 0, because a zero history predicts only zeros. It locks when the
three symbols after the seed match the sequence predicted from it. A symbol
that does not match is taken as the next seed if it qualifies, and otherwise
the checker waits for a byte that does. The confirmation covers the bytes
first seen after a mode change, which can still belong to the old pattern.
Every mode checks from the symbol after the one that completes the lock. Once
locked, the checker counts every symbol that differs from the expected one in
a 16-bit saturating counter. Raw slots always count as errors. The lock holds
until the mode changes or the lane is reset. A mode change restarts the lock
and leaves the count alone.

``fec_tracker`` frames on PM when ``ctl_fec_en`` is set. Framing is acquired at
the first PM. After the eight parity groups it expects 500 data groups and then
a PM. A PM among the data restarts the framing, and that block is not checked.
A missing PM after the 500th data group returns the tracker to the hunt for a
PM. Two syndrome units, one per interleave, compute S0 to S3 by Horner's rule
over each codeword (section 6). Every codeword of a complete block with a
nonzero syndrome adds one to a 16-bit saturating counter, which a block raises
by at most two. The first data group after the eighth parity group is the
FEC-block start, signalled on ``dsk_wr_fec_start`` in step with the descrambler
output. Deskew carries it as a word bit and compares it across the lanes
(section 5.1). The tracker works on the raw code groups from the elastic
buffer. While the elastic buffer's reader is in reset, as it is from every
``rx<i>_rst_n`` on, the tracker returns to the hunt, so the block cut by the
reset is not checked.

4.3 Transmit Path
-----------------

``tx_pattern_gen`` replaces every slot that deskew delivers with the next
symbol of the pattern selected by ``ctl_tx_pattern`` (codes as in section 4.2),
starting from the first symbol of the pattern when the mode changes. PRBS7
starts from the history 0x7F. With code 0 or 7 the slot is forwarded. A
forwarded decoded slot whose {K, byte} equals ``ctl_sub_match`` is replaced by
``ctl_sub_value`` while ``ctl_sub_en`` is set, keeping its received RD. Raw
slots are never substituted. The generator replaces delivered slots one for
one. Before deskew has aligned, the top delivers fill symbols for it to
replace (section 5.1), so a pattern reaches the next hop during clock recovery
too. Note that a
substitution to or from K28.0 moves the TX scrambler's reset, and the parity
update then rebuilds received groups with the wrong mask until the next SR.

``tx_scrambler`` runs the LFSR of section 7 on the slots sent. It scrambles
forwarded data bytes while ``ctl_scramble_en`` is set, TPS4 data bytes always,
and other pattern bytes never. An SR sent reloads the seed. It also scrambles
the received byte again with the same mask, so that the received group can be
rebuilt for the parity update.

``tx_encoder`` encodes decoded slots with the TX running disparity and passes
raw slots unchanged without changing that disparity. It keeps the pairing of
the TX FIFO's words (below) two stages ahead of the FIFO, by the same rules.
It takes the writer's reset and release from the lane's control ports
(``ctl_tx_rst``, ``ctl_tx_release``), two cycles before the writer acts on
them, so that its first even group after ``tx_rst_n`` is the FIFO's.
Where the FIFO will discard an even group, at the next alignment's first
group or after the partner wait, the encoder takes back that group's
disparity change, so that the running disparity at the TX port goes on
unbroken from the last group sent. A second encoder rebuilds the received
group from the received byte, K flag and the RD stored in the slot.

``fec_parity_update`` is active while ``ctl_fec_en`` is set and no TX pattern
is in force. It adds the encoded difference between the group sent and the
received group to the received parity (section 6). The first symbol of each
alignment, which deskew flags on ``dsk_rd_first``, clears its framing, its
parity run and both LFSRs, so that a new alignment opens with its SR and the
received symbols, and framing starts again at the next PM. The feedback loop of each
interleave closes in one core cycle: a 10-bit XOR, a constant GF(2^10)
multiply and an XOR, held by a clock gate.

``tx_fifo`` holds ``FIFO_DEPTH`` words of 20 bits. Each valid group is written
alone, alternately into the even bank (bits [9:0]) and the odd bank (bits
[19:10]) of the current word, and no group is held back for its partner. A word
becomes readable after its odd group. The bank select toggles on each valid
group, whether stored or not, and a pair that meets a full FIFO is dropped
whole. All four lanes therefore pair the same groups into words. An even group
whose odd partner has not come in the 32 core cycles after it is discarded, and
the next group starts a new word. While no TX pattern is in force, the first
group of each alignment, flagged on ``dsk_rd_first``, also starts a new word,
and an even group still waiting for its partner is discarded, so a stream
restarted after a stop (a deskew restart) begins with its SR in the even bank
of every lane. A TX pattern keeps its pairing across a new alignment, so it
runs on unbroken. In traffic the
partner comes within about 13 core cycles, even at the lowest link rate, and
no group of a running stream is discarded. The reader registers ``tx_start``
at the pin and compares its read pointer with the write pointer straight from
its synchronizer, with no copy register. While ``tx_start`` is 1 and the
FIFO is not empty, one word a clk_tx cycle goes into the TX port register.
While it is 0 the port register holds 0 and nothing is read. If it is 1 and
the FIFO is empty, the port register takes 0, ``sts_tx_underflow`` pulses for
one cycle and the reader halts. It reads nothing more until ``tx_start`` has
fallen, so no word written after the underflow goes out before TX start has
cleared and set again for all four lanes. ``sts_tx_fill`` is 1 while the
reader sees at least one word.

4.4 Control and Status
----------------------

Every band-side and PHY-side port of the partition is registered at the pin,
with no logic between the register and the pin. From release 1.2 on, the
control and pattern pins also open their registers' clock gates through a
compare (section 12, rule 6). The four error counters are
16 bits, saturate at 0xFFFF and clear on ``ctl_count_clear``, which wins over
an increment in the same cycle.

The elastic buffer's overflow bit changes in clk_rx once for every word
dropped. It returns to 0 only in the FIFO reset protocol (section 2.4), when
the writer requests a reset and sees the reader's ``ready`` at 0. The lane
synchronizes the bit and the aligner's lock (``sts_lock``) into clk_core.
Every change of the bit seen while the elastic-buffer reader runs is a dropped
word and sets ``sts_eb_overflow``. A change seen while the reader is in
reset is the bit's own clear and is ignored. ``sts_eb_overflow`` is cleared by
``ctl_count_clear`` and by the lane's clk_core reset, and a dropped word seen
in the cycle of a clear wins. A drop after a clear therefore sets it again,
with or without a clk_rx reset in between.

The input port registers (``ctl_``, ``dsk_rd_``) have no reset. ``dsk_wr_up``
is 1 while the aligner is locked, ``ctl_lane_en`` is set and the
elastic-buffer reader is running.

5. Top Level
============

5.1 Deskew
----------

Each of the four ``lane_deskew`` units registers its lane's ``dsk_wr_`` port,
packs four slots into a word and writes it to its SRAM through the
``sram_32x46`` wrapper. The write pointer counts 128 slots (32 words) with one
extra bit to tell full from empty. Slots 0 to 2 wait in the pack register, and
slot 3 goes with them straight into the SRAM write data register, which also
serves as the bypass for the last completed word. Two read words hold the word
being read and the next one. The read register takes its slot from the SRAM
words, from the write data register or from the pack register. The latest lane
therefore does not wait for its word to fill. The band output port register
drives ``dsk_rd_``.

The SRAM is single-port and a lane needs one write and one read every four
cycles. Writes have priority. A fetch that loses the port to a write is issued
one cycle later and still lands before it is needed. Read data is sampled only
in the cycle after an enabled read, and the design never reads in a write
cycle.

``deskew_control`` aligns the lanes on SR as the marker, with FEC on or off.
While it searches, each up lane starts a new word at its marker and discards
the slots before it, so that every lane's words hold the same symbols and the
first symbol delivered after alignment is the SR. The first marker opens a
window of 64 symbols, counted at the deskew input in the stream of the lane
whose marker came first. When the marker of every up lane has arrived within
the window, every read pointer is loaded with its marker word, and output
begins five cycles later. A lane whose marker is 65 or more symbols late
raises the deskew error and restarts the search. A window that runs out
without a late marker being seen restarts the first time silently, because
the search can start between two lanes' markers, and raises the error the
second time.

Symbols cross the elastic buffer in pairs, so the skew counted at the deskew
input can differ by one symbol from the skew at the RX pins. A skew of up to
64 symbols between the lanes' RX pins always aligns, and a skew of 66 or more
raises the deskew error (IRQ_STATUS bit 0). A skew of 65 symbols aligns or
raises the error, depending on where the markers fall in the lanes' 20-bit
words. In either case no misaligned data is sent, because no lane forwards
received symbols before alignment.

While aligned, in every cycle in which every up lane has a symbol available
and the TX FIFO window below is open, every lane outputs one symbol, down or
disabled lanes outputting the fill symbol. Otherwise no lane outputs. A change in the set of up lanes returns to
the search without an error and stops output in the cycle it is seen. A lane
overflow (128 unread symbols and another arriving) raises the deskew error
and restarts the search. So does a mismatch between up lanes of the two word
bits (SR and FEC-block start, section 3), which are compared as each word is
read out. A change of ``ctl_fec_en`` while aligned does not restart the
search. It reaches every lane's tracker in the same core cycle, while the
lanes stand up to 64 symbols apart, so the FEC-block start bit is not
compared for the 40 words read after the change, which covers a lane's
128 buffered symbols and a parity run. Markers are not checked once
aligned. The first symbol delivered after each alignment, on every lane,
is flagged on ``dsk_rd_first``.

While deskew is not aligned and a TX pattern (code 1 to 6) is in force, every
lane outputs the fill symbol in pairs of consecutive cycles while the TX FIFO
writers are released, one pair for each credit, so that no TX FIFO waits on
an odd group across a pause. ``tx_start_control`` grants one credit in every
clk_tx cycle and sends their count into clk_core as a 3-bit Gray code, so
fill words arrive as fast as the readers take words, all four lanes receive
the same cycles and their TX FIFOs stay at equal levels. Credits granted
while no pair may start are dropped, and so is a backlog of more than three,
which a clk_core pause can leave. The lanes' pattern
generators replace these symbols, so a training pattern is sent during clock
recovery, before any lane is up. Once aligned, output follows the received
symbols as above.

The TX FIFO window keeps deskew's catch-up from overrunning TX FIFOs that
are being read. After an alignment the deskew buffers hold a backlog that
deskew would send at one symbol a core cycle, while the TX FIFO readers take
0.81 symbols a nanosecond at HBR3. ``tx_start_control``
counts the words that the readers take, from a copy of their TX start port
register, and sends the count into clk_core as a 6-bit Gray code. The count
runs two clk_tx edges behind the readers and leaves out an underflow's
cycle and every later one until TX start has fallen, so that it never
counts a word that was not read. Deskew keeps the number of groups sent to
the lanes while their writers are released, less two for each word read.
The first read seen after 16 core cycles without one sets a base at that
number. While reads are seen, no aligned group goes out that would take
the number more than two over the base, so the FIFOs keep about the level
at which they started and the backlog waits in the deskew buffers, at
every depth and link rate. While no read is seen, before TX start and
after an underflow, aligned groups go out one pair per fill credit, at the
readers' rate, as fill pairs do before alignment. A backlog therefore
cannot fill the FIFOs in the time that TX start and the first reads take
to reach clk_core, about eight clk_tx cycles. Fill pairs keep their credit
pacing and count in the number too. The number and its base restart while
the writers are held.

When no fill credit has arrived for 16 core cycles, clk_tx is taken as
stopped and the window stays open. Deskew then goes on at the received
rate, and the groups of the pause fill the TX FIFOs or are dropped there
as a full FIFO drops a pair (section 4.3), instead of waiting in the
deskew buffers. So the latency after the ``tx_rst_n`` that must follow a
pause (section 2.3) is that of a first TX start, and the deskew buffers
cannot overflow while clk_tx is stopped.

At a ``FIFO_DEPTH`` of 8 or 10, a new alignment that follows an aligned
stream sends nothing while the readers of the old stream still run. They are
taken as stopped once TX start, synchronized into clk_core, is seen at 0
after the underflow. The new alignment then fills the empty FIFOs one pair
per fill credit, as at a first TX start, and TX start sets from the count
of groups sent (section 5.5). At those depths TX start at 0 also ends the
read hold at once, so that a refill after any underflow is paced from the
first cycle. At the other depths a new alignment joins the old stream at
once and, if the FIFOs run empty first, refills them within the window
(section 13.3).

5.2 Register File
-----------------

``axi_regs`` is an AXI4-Lite slave on clk_cfg with 32-bit data and a 12-bit
byte address. It holds the registers of section 9 and drives the lane controls
in force, which the top registers in clk_core before the lane ports. A write
is completed by the later of its AW and W handshakes, and the register takes
the new value at the next clk_cfg edge. A read whose AR handshake completes at
or before the edge that completes a write of the same register returns the
old value, and a read accepted at a later edge returns the new value. Events
from clk_core are held by the top until a clk_cfg edge has taken them, and a
counter clear written in one clk_cfg cycle reaches each lane as exactly one
core-cycle pulse.

5.3 Link Training
-----------------

``link_training`` receives AUX requests, answers those to this hop's own DPCD
range, snoops native writes to the training registers and derives the training
patterns in force (section 8). It runs on clk_cfg with a half-bit period of
``AUX_HALF_BIT`` cycles.

5.4 Clocks and Resets
---------------------

The top holds the seven root clock muxes (``clock_mux``), the clk_cfg divider
and the reset synchronizers. The divider is a clk_core register toggling behind
an enable register, so that the first clk_cfg rising edge comes two core edges
after the clk_core reset ends. clk_cfg is defined at the output of a
``clock_buf`` wrapper and then passes its own root mux. The ``cfg_phase``
register is in the north strip, shares the divider's reset and is 0 in reset.
``ctl_rst`` is ``rst_n`` synchronized into clk_core. ``ctl_tx_rst`` is
``rst_n`` AND ``tx_rst_n`` synchronized into clk_core, assertion included, and
is sent to all four lanes in the same core cycle. Both are registered once more
at the band ports. ``ctl_tx_release`` is the AND of the four readers'
``sts_tx_ready``, registered in clk_tx and synchronized once into clk_core,
and is forced to 0 for eight clk_tx cycles on a restart before TX start
(section 5.5).

5.5 TX Start
------------

The TX start register (clk_tx) is set from the count of groups that deskew
has sent to the lanes while their TX FIFO writers are released, which every
lane stores alike. The top counts them in clk_core and sends the count into
clk_tx as a 7-bit Gray code, which changes at most one bit a core cycle. A
fill flag shows a group only about seven clk_tx cycles after deskew sent it,
too late for a small FIFO, so while every lane's ``sts_tx_fill`` is 0 a base
follows the count of eight clk_tx edges earlier. TX start sets once the count
has reached the base plus ``2 x TX_START_LEVEL - 2`` groups, which is about
two clk_tx cycles after the FIFO write of the last of them. Where the four
fill flags have not been seen at 0 together since TX start cleared, because
new words were already in the FIFOs when they ran empty, TX start sets
instead on all four ``sts_tx_fill`` at 1, sampled from the sixth clk_tx edge
after the underflow on.

Any ``sts_tx_underflow`` clears TX start, and it sets again once all four
FIFOs have refilled, so that the four lanes always restart in the same cycle.
The lanes' write pointers cross on synchronizers of their own, so a word that
arrives just as the FIFOs run empty can be seen by one lane a clk_tx cycle
before another. An underflow that some lanes report and others not in the
same cycle therefore restarts the four FIFOs as a return to the search
before TX start does (below). The words they hold are lost and the stream
resumes without an SR in front. The top's clk_tx reset clears TX start.

Words that an alignment leaves in the TX FIFOs before TX start must not open
the stream of a later alignment (release 1.1). The top registers deskew's
aligned state in clk_core and brings it into clk_tx through a two-flop
synchronizer. At the clk_tx edge where it is seen to fall, the TX start
register decides: if TX start is 0, the readers' ready AND (``ready_all``)
is forced to 0 from that edge until the eighth clk_tx edge after it, which
reaches the writers as a 0 of ``ctl_tx_release``, and TX start may not set
again until every lane's ``sts_tx_fill`` has been seen at 0 from that eighth
edge on. A writer that already waited for its release with an empty FIFO
then takes no fill word before the flags are taken. By then the readers' reset has
cleared their fill flags, whereas an earlier 0 may come from a reader whose
old words have not yet passed its pointer synchronizer. The four
TX FIFO writers restart through the protocol of section 2.4, no writer
stores a word until its reader has been reset, and the stream that TX
start later serves begins with the first SR of its alignment on every up
lane. The restart takes about 55 ns from deskew's return to the search to
the writers' release, far less than the time to a new alignment, which
waits for the next SR on every up lane (about 630 ns apart at HBR3). If TX start is 1 at
that edge, the behaviour above holds: the FIFOs drain, an underflow stops
the readers, and TX start re-arms on refill. The decision and the TX start
register share one clk_tx edge, so a return to the search either precedes
TX start or follows it; it is never acted on both ways.

A TX pattern (``ctl_tx_pattern``) is not kept unbroken across a return to
the search after TX start. Where the aligned stream stopped on an even
group, that group is discarded (section 4.3), so a sink that checks the
pattern counts one error there. Across a restart before TX start the pattern stays unbroken.

6. FEC Framing and Parity Update
================================

The code is RS(254,250) over GF(2^10) with primitive polynomial
x^10 + x^3 + 1 and alpha = 2. The generator is
g(x) = (x - a^0)(x - a^1)(x - a^2)(x - a^3). The RS symbol of a code group is
its 10-bit value with bit 0 (``a``) as the least significant bit. Parity
travels uncoded.

On each lane an FEC block is 500 data groups, alternating between interleave 0
and interleave 1 starting with interleave 0, then PM, then eight raw parity
groups. PM belongs to neither codeword. The parity groups are sent in the order
below, where pI[j] is the coefficient of x^j of interleave I's parity. The next
block starts with the group after the last parity group.

========  ======  ======  ======  ======  ======  ======  ======  ======
Position  1       2       3       4       5       6       7       8
========  ======  ======  ======  ======  ======  ======  ======  ======
Group     p0[3]   p1[3]   p0[2]   p1[2]   p0[1]   p1[1]   p0[0]   p1[0]
========  ======  ======  ======  ======  ======  ======  ======  ======

The codeword of interleave I, highest degree first, is its 250 data groups in
order followed by pI[3] to pI[0]. The parity is D(x) x^4 mod g(x). The
syndromes are S_j = R(a^j) for j = 0 to 3, and a codeword is in error if any
S_j is nonzero.

The parity update works per interleave. For each data group it takes
d = (group sent) XOR (received group rebuilt from the byte as scrambled, the K
flag and the received RD), and runs d through the systematic encoder LFSR of
four 10-bit stages. At each parity group it sends the received parity XOR the
LFSR's coefficient of that interleave and degree. The LFSRs clear after the
eighth parity group. This corrects substitutions, an upstream bit error that
changes the disparity, and a TX disparity that differs from the source's,
while upstream errors stay visible to the sink.

The TX framing starts at the first PM that the parity update forwards with
FEC enabled. After each alignment the TX stream begins at the SR (section
5.1), and the first FEC block after each alignment, which ends at that PM,
goes out uncorrected.

7. Scrambler
============

The scrambler and descrambler use G(x) = x^16 + x^5 + x^4 + x^3 + 1 with the
seed 0xFFFF. The LFSR advances eight steps for every slot, whether data, K
symbol or raw group. Decoded data bytes (K = 0) are XORed with the eight output
bits. K symbols and raw groups are not changed. An SR reloads the seed and does
not advance the LFSR. The slot after SR therefore takes mask 0xFF. Scrambling is
enabled by ``ctl_scramble_en``. When it is off, data bytes pass unchanged.

The bit order is defined by the reference model's scrambler module
(``lttpr_model.scrambler``). One step outputs L[15] and then sets
L = (L << 1) XOR (0x0039 if the output was 1). The output of step n scrambles
byte bit n, and bit 0 (A, first on the wire) takes the first output. From the
seed, bytes of 0x00 scramble to FF 17 C0 14 B2 E7 02 82. The TX scrambler
resets on the SRs it sends. Because the first symbol delivered after each
alignment is an SR, the TX scrambler is in step with the stream from that
symbol on, with FEC on or off.

8. AUX and DPCD
===============

``aux_rx`` passes a two-flop synchronizer, and the line is ignored from the
end of an answered request until the end of its reply. The line code is
Manchester-II with a half-bit period H of ``AUX_HALF_BIT`` clk_cfg cycles
(266, or 1 Mbit/s at 531.25 MHz). A 1 is high then low and a 0 is low then
high. The idle line is 0. The receiver accepts an edge within H/2 of its
nominal time, counted from the previous edge, and does not count the SYNC
zeros. Its count restarts at every accepted edge, so a sender whose rate is
off by less than a tenth is accepted too. A new ``AUX_HALF_BIT`` takes
effect one clk_cfg cycle after the write. An edge is judged by the half-bit
period in force when it comes, whatever period its interval began under.

A frame is SYNC (16 zeros), SYNC_END (high for two bit periods, then low for
two), the payload MSB first, and STOP (high for two bit periods, then low for
two). A request payload is COMM[3:0], ADDR[19:0], LEN[7:0] (bytes minus one,
at most 15) and, for writes, LEN + 1 data bytes. COMM 1000 is a native write and
1001 a native read. A frame begins with a good SYNC_END, whose high half
lasts 4 H and whose low half at least 4 H, each within H/2. Line activity
without one is no frame and is ignored, while a frame broken after its
SYNC_END (a mid-bit transition missing, a STOP half of the wrong length or an
edge inside STOP) is a malformed frame. It ends once the line has been low
for 4.5 H or high for 5.5 H. A first payload bit without its mid-bit
transition leaves the line high, or low until 6 H or 7 H after the fall of
SYNC_END. A line that stays low for 8 H looks the same as the tail of a
burst that ended with its STOP, and is no frame. An I2C-over-AUX request, a malformed frame and
a LEN above 15 are treated as requests that are not answered, and are not
snooped.

Native requests to this hop's own range, F0000h to F02FFh, are answered with
ACK, also when a burst that starts in the range runs past its end. The reply
payload is COMM 0000 and four zero bits, followed for reads by LEN + 1 data
bytes. ``aux_tx_en`` is high from the first SYNC half bit to the
end of STOP, and the reply starts 64 half-bit periods after the request's STOP
ends. The values read are listed below. Writes store only F0003h.

===================  ===================================
Address              Value read
===================  ===================================
F0000h               0x14
F0001h               0x1E
F0002h               0x80
F0003h               PHY_REPEATER_MODE (RW, reset 0x55)
F0004h               0x04
F0005h to F02FFh     0x00
===================  ===================================

Requests to other addresses are not answered. Native writes to 00100h
(LINK_BW_SET), 00101h (LANE_COUNT_SET, bits [4:0]) and 00102h
(TRAINING_PATTERN_SET) are snooped at the end of a good frame, also within a
burst that covers them. The frame after a request that is not answered is the
sink's reply and is ignored. A reply missing for 1024 half-bit periods returns
the receiver to expecting a request. A request during training is handled as
at any other time. A write to TRAINING_PATTERN_SET changes the patterns in
force at the end of the request frame and sets IRQ_STATUS bit 5.

A change of the controls in force, by a CONTROL write or a snooped AUX
write, reaches every stage of a lane in the same core cycle, not the symbols
one by one. The symbols then between the lane's descrambler and its parity
update, ten register stages plus the lane's deskew wait (section 10), can go
out with a mix of the old and the new controls. A change of the patterns or
of FEC alone acts from the pattern mux on, so it can garble the symbols of
the four stages up to the parity update, two TX words of each lane. The FEC
block cut by a pattern coming into force is not corrected.

While CONTROL.override is 0, the controls in force are derived as listed below.
While it is 1, every control comes from CONTROL.

=================  ========================================================================================
Control            Source with override 0
=================  ========================================================================================
lane enables       LANE_COUNT_SET 1 gives lane 0, 2 gives lanes 0 and 1, other values all (CONTROL until written)
patterns           TRAINING_PATTERN_SET[3:0] 1, 2, 3 and 7 give TPS1, TPS2, TPS3 and TPS4, other values off
scrambling         CONTROL.scramble_enable AND NOT TRAINING_PATTERN_SET[5]
FEC                CONTROL.fec_enable
=================  ========================================================================================

9. Register Map
===============

The registers are summarized below. Fields, reset values and access rules are
given in the Interface Specification, section 4.

=================  ==========================  ======  ============================================
Address            Name                        Access  Contents
=================  ==========================  ======  ============================================
0x000              ID                          RO      0x4C540100
0x004              CONTROL                     RW      lane enables, scrambling, FEC, override, patterns
0x008              STATUS                      RO      lock, up, deskew, TX start, checker lock, controls in force
0x00C              IRQ_STATUS                  W1C     six event bits
0x010              IRQ_ENABLE                  RW      six enable bits
0x014              AUX_HALF_BIT                RW      AUX half-bit period
0x018              COUNTER_CLEAR               WO      one clear bit per lane
0x01C              SUBSTITUTE                  RW      match, value, enable
0x020 to 0x028     CUSTOM0 to CUSTOM2          RW      80-bit custom pattern
0x030              TRAINING                    RO      snooped DPCD registers, PHY_REPEATER_MODE
0x040 + 0x10 i     LANEi counters (four)       RO      symbol, code, disparity and FEC errors
=================  ==========================  ======  ============================================

10. Pipeline and Latency
========================

The requirements allow at most 18 core cycles from elastic-buffer read to TX
FIFO write, plus the earliest lane's deskew wait. The register stages of the
latest lane are counted below.

=========  ======================================================================  ======
Place      Registers                                                               Cycles
=========  ======================================================================  ======
lane       EB read data, unpack, descrambler, ``dsk_wr_`` port                     4
band       band input, pack register, read register (SRAM or bypass), ``dsk_rd_``  4
lane       ``dsk_rd_`` port, pattern mux, scrambler, encoder, parity update, FIFO  6
total                                                                              14 of 18
=========  ======================================================================  ======

The band's four cycles were measured on the deskew unit bench for the latest
lane, from ``dsk_wr_`` at cycle t to ``dsk_rd_`` at cycle t + 4, over 17,476
symbols. Other lanes add their skew.

The testbench checks the latency of every symbol from the RX port of the
latest lane to the TX ports. It is measured from the clk_rx edge that captures
the word holding the symbol to the clk_tx edge that launches the TX word
holding it, and must not exceed

``L_max = 6 T_rx + (4 + 18) T_core + (TX_START_LEVEL + 8) T_tx``

The terms are derived from the stage counts of the units, as listed below.

==========================  ========================================================================================
Term                        Stages
==========================  ========================================================================================
6 T_rx                      window, aligned word, decoder lookup, decoder symbol and EB store after the capture,
                            and one more word for a symbol in the later part of the window
4 T_core                    EB write pointer synchronizer (two stages), pointer copy, one period of clock phase
18 T_core                   EB read to TX FIFO write, as budgeted above
(TX_START_LEVEL + 3) T_tx   words ahead of the symbol's word in the TX FIFO, which runs at about ``TX_START_LEVEL``
                            to ``TX_START_LEVEL + 1`` words (section 13.3), and two words to spare
4 T_tx                      reader's write pointer synchronizer (two stages), TX port register, and one T_tx kept
                            from the bound of release 1.3, whose start path was four stages longer
1 T_tx                      clock phase between the FIFO write and the first clk_tx edge
==========================  ========================================================================================

With T_rx = T_tx = 2.469 ns, T_core = 0.941 ns and ``TX_START_LEVEL`` = 16,
L_max is 14.81 + 20.70 + 59.26 = 94.77 ns.

11. Floorplan
=============

The die is a rectangle built from north to south as listed below. Lanes 2 and
3 are the same macro as lanes 0 and 1, mirrored about the x axis (MX), so that
every partition's band-side pins face the band. The heights are those of run
signoff_02, in which the north strip, channels, band and south margin,
planned at 5, 7, 35 and 2 um, are rounded to whole rows of 0.27 um and the
macros to the tracks.

============  =========  ======================================================================================
Region        Height     Contents
============  =========  ======================================================================================
north strip   5.10 um    north port buffers, clk_core and clk_test entry, clk_core mux
lane 0        28.89 um   partition, R0
channel       7.01 um    repeaters for lane 0's band signals, clk_core trunk buffers, ``cfg_phase`` register
lane 1        28.89 um   partition, R0
band          35.11 um   four SRAMs, deskew, registers, training controller, divider
lane 2        28.89 um   partition, MX
channel       7.01 um    repeaters for lane 3's band signals
lane 3        28.89 um   partition, MX
south margin  2.19 um    none
============  =========  ======================================================================================

West and east strips of 5.04 um run the full height. They hold the RX and TX
port buffers, the RX data delay cells, the clk_rx muxes, the clk_tx mux and
trunk, and the test-clock delay cells. With partitions of 114.642 um width,
the die of run signoff_02 is 124.686 x 171.990 um. Channels stay at most
12 um wide. The ``cfg_phase`` register is placed by the placer, and in run
signoff_02 stands in the channel below lane 0, 40 um from its north-edge
port, where it meets its output budget with 67.8 ps at SS.

A partition's outline is its placed cell area over 0.58, at about 4:1 width to
height, in whole rows of 0.27 um. A partition has its RX pins on the west
edge, its TX pins and ``clk_tx`` on the east edge, and every band-side pin on
the south edge, grouped at the middle.

Each SRAM macro is 6.08 x 11.2 um with its pins on the left edge on M4. SRAMs
0 and 1 stack in the north half of the band and SRAMs 2 and 3 in the south
half. Two macro heights take 22.4 um of the band's height. The band's
wiring between the deskew logic and the band's east and west ends passes
each SRAM column above, between and below its SRAMs and over the macros on
M6. With the band planned at 26 um these gaps were about 1.3 um, and the
global route beside SRAMs 1 and 3 ran 448 tracks over its reserve. The
band is therefore planned at 35 um. The two SRAMs of a column stand 2.7 um
apart, and the gaps beside the lanes, which also carry the lanes'
band-side wiring, take the rest, about 5 um each. SRAMs 0 and 2 lie
west of the deskew logic, mirrored (MY), and SRAMs 1 and 3 lie east of it,
unmirrored, so that every SRAM's pins face the deskew logic. The deskew logic
sits at the middle of the band, under the lanes' band-side pins, and the AXI
registers and training controller fill the band's west and east ends.
North-edge signals, the clk_core trunk and lane 0's band signals cross lanes 0
and 1 on M7, which runs north to south. Lane 3's signals cross lane 2 the same
way.

Partitions route on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7, and M8 and M9 carry power alone. Over a partition the top
routes on M7 only, so no top signal wire or via below M7 lies inside a
partition's outline. The one exception is a wire that meets a partition pin,
which stays within the pin's shape on the pin's layer. A run across a lane
therefore drops to M6 beyond the lane's edge. Outside the partitions, in the
strips, the channels and the band, the top may use any of M1 to M7. The static
IR-drop budget of 2% a rail is split into 0.5% inside a partition and 1.5% from
the bumps to the partition pins and the band's cells, because the drops of the
two levels add. Each SRAM is taken at 1.2 mW.

The package feeds the die through 16 um bumps in a checkerboard of VDD and
VSS sites, 43.2 um apart in x and 40 um in y, which is twice the M9 strap pair
pitch in x and the closest pitch that keeps 24 um between pads. The die holds
three columns and four rows, so each rail has six bumps, and each bump lands on
the two or three M9 straps of its rail beneath its pad. The M8 and M9 straps
are 1.8 um wide at a 6 um pitch for each rail, because those layers are thin in
this kit. With straps at a 21.6 um pitch the drop from the bumps reached 3.6%
of the supply at the SRAMs. The drop analysis feeds each rail at three points
along every strap under each of its pads.

12. Clocking
============

Clock insertion is budgeted below. Partition figures count from the
partition's clock pin and hierarchy figures from the top's port.

==========  ==========================  =================  ==================================
Clock       Top, port to partition pin  Inside partition   Through the hierarchy
==========  ==========================  =================  ==================================
clk_core    at most 250 ps              at most 350 ps     at most 600 ps
clk_tx      at most 250 ps              at most 350 ps     at most 600 ps
clk_rx<i>   at most 100 ps              at most 350 ps     not budgeted
clk_cfg     not applicable              not applicable     at most 420 ps from the divider
==========  ==========================  =================  ==================================

The skew rules below hold at SS and at FF, with SRAM clock pins counted as
sinks.

1. Inside a partition every register, whatever its clock, is balanced to one
   insertion target of about 300 ps from its clock pin, within a window of at
   most 80 ps. The clk_rx and clk_tx trees are built as deep as the clk_core
   tree.
2. The top's clk_core and clk_tx trunks reach the four partition pins within
   20 ps of each other. The band's clk_core registers, SRAM clock pins and
   clk_tx registers (TX start) are balanced to the trunk delay plus the
   partition target.
3. The divider is clocked from an early tap of the clk_core trunk, so that
   clk_cfg reaches its registers inside the band's clk_core window. The
   tap's buffer stands beside the tapped net's driver or its pin nearest
   the divider, and the divider's clock pin has a buffer of its own against
   the slow edge at the end of the wire.
4. Each SRAM clock pin leads its own input registers by 30 to 60 ps, inside
   the band's window, which covers the SRAM's 50 ps hold without buffers.
   The pin has a buffer of its own on a nearby clk_core net, chosen at the
   tree step, and the buffer's size is chosen again on the routed top from
   its extracted wires.
5. In ``shift`` the clk_test input of each root mux is delayed so that
   clk_test reaches every partition clock pin within 20 ps, and the band's
   registers as in rule 2. The delay cells are placed after the functional
   trees are built, from the insertion measured below each mux, and the
   delays are set again on the routed top from its extracted wires, since
   the estimates of the tree step put the long branches to the east up to
   150 ps late. Whole buffers first bring each mux's partition pins, and
   clk_cfg's registers, to the latest at SS, and then one buffer more or
   less and one small cell a mux are chosen so that the wider of the SS
   and FF spreads is least. A cell's delay grows about 1.9
   times from FF to SS and a wire's less, so the two corners cannot both
   be closed exactly.
   The partition's own shift repair allows 20 ps between its three clock
   pins. The 5% derating of the separate test-clock branches at the top,
   which begin at the clk_test port, costs a partition's paths between its
   clocks some 30 ps more of hold at FF, which only flat timing shows. In
   shift such paths end at SI, since every register is a scan flop whose
   SE is held at 1, and the checks at D, which the kit's Liberty gives no
   condition, are left out of flat timing there.

6. From release 1.2 on, registers that the workload leaves unchanged on most
   cycles are clocked through the project's clock gate (``clock_gate``, an
   ICG whose test enable is ``scan_en``), so that every gate is open in
   ``shift``. A gate opens on its registers' own load condition or when
   their next value differs from the present one, so every register takes
   the value of release 1.1 on every cycle. Each SRAM's clock passes a gate
   enabled by its ``ce_in`` register, and its lead of rule 4 is measured at
   the SRAM's pin, the gate's delay included: the gate hangs on the tree in
   the SRAM pin's place, behind a buffer or delay cell of its own. A gate
   drives at most 18 registers, or a bank of word gates, so that it needs
   no tree of its own and the tree builder does not delay the other sinks
   of its clock to match it. Where clk_cfg's registers still end later than
   the band's clk_core registers after the divider's tap, pad buffers on
   the clk_core root, after the tap, move the band, the lanes and the SRAMs
   later together.

The cross-level rule follows from rules 1 and 2. Each level spreads at most
80 ps, which places a register within 40 ps of its level's mean arrival, and
the mean arrivals of the levels agree within 20 ps. Any two clk_core
registers, or any two clk_tx registers including all four lanes' TX port
registers, therefore lie within 40 + 20 + 40 = 100 ps.

The insertion of the routed lane of run lane_route_02, measured from
extracted parasitics from the partition's clock pin to each register's clock
pin, is listed below. The window is the spread from the least to the most
insertion, and the row for all clocks is the window that clk_test sees in
``shift``. Every register lies within the 350 ps budget and the 80 ps window
of rule 1.

======  ==========  =========  =========  =========  ===========
Corner  Clock       Registers  Mean (ps)  Most (ps)  Window (ps)
======  ==========  =========  =========  =========  ===========
SS      clk_core    1,518      291.6      300.8      23.2
SS      clk_rx      1,887      283.9      288.8      8.8
SS      clk_tx      74         305.5      306.8      2.6
SS      all         3,479      287.7      306.8      29.2
FF      clk_core    1,518      152.5      159.2      15.1
FF      clk_rx      1,887      146.6      150.2      8.3
FF      clk_tx      74         159.2      160.2      1.9
FF      all         3,479      149.4      160.2      18.3
======  ==========  =========  =========  =========  ===========

Sign-off of the same run gave 30.3 ps of clock skew and 21.1 ps of skew
between the port registers. Rules 2 to 5 are checked on each release's
routed top by the clock plan and clock targets of ``make signoff``, whose
figures the README gives.

13. Sizes and Margins
=====================

13.1 Cells, Outline and Utilization
-----------------------------------

The planned and measured cell counts per level are listed below. The plan was
made before synthesis, and no logic is added to reach a planned size.

=================  =======  ======  ===================================================
Level and stage    Planned  Cells   Run
=================  =======  ======  ===================================================
lane, synthesized  19,000   8,658   lane_place_02
lane, placed                9,768   lane_place_02, with scan, taps and placement buffers
lane, routed                11,088  lane_route_01, with 1,433 hold buffers
top, placed        15,000   13,239  top_place_02, beside the lanes and the SRAMs
whole, placed      91,000   52,311  four lanes of lane_place_02 and the top of top_place_02
=================  =======  ======  ===================================================

The cells and flops of the lane's units in the lane synthesis of commit
7d6f1ca (``FIFO_DEPTH`` 16) are listed below against the plan. Logic was
optimized across unit borders, and each cell is counted in the unit that
holds it.

=====================  =======  =====  =====
Unit                   Planned  Cells  Flops
=====================  =======  =====  =====
``rx_aligner``         1,800    583    125
``rx_decoder``         600      532    104
``elastic_buffer``     2,600    1,761  964
``rx_descrambler``     300      163    45
``pattern_checker``    2,200    404    62
``fec_tracker``        2,000    561    120
``tx_pattern_gen``     1,200    272    55
``tx_scrambler``       300      171    40
``tx_encoder``         800      218    24
``fec_parity_update``  1,200    459    97
``tx_fifo``            1,300    947    431
``lane_control``       1,900    592    255
``reset_sync`` (two)            15     8
port glue                       173    0
buffers and inverters  2,800
total                  19,000   6,851  2,330
=====================  =======  =====  =====

At ``FIFO_DEPTH`` 32 (lane synthesis of commit 5b446ab, the netlist of run
lane_place_02) only the two FIFOs changed. The elastic buffer has 2,975 cells
and 1,778 flops, the TX FIFO 1,544 cells and 765 flops, and the other units
together 4,139 cells, for 8,658 cells, 3,478 flops and 1,574.9 um2 in all.
At the top, a unit synthesis of the deskew logic of four lanes with its
control (SS, RVT) gave 3,447 cells, of which 1,073 are registers, against
5,600 planned, and trial syntheses of ``axi_regs`` and ``link_training`` gave
1,077 and 1,127 cells. These unit syntheses are not recorded as runs.

The flow derives a partition's outline from the synthesized netlist, with
every flop counted as its scan twin and 3% added for placement. In run
lane_place_02 this gave 114.750 x 28.620 um in 106 rows, an aspect of 4.01,
and placement ended at 58.0% utilization with 1,905.1 um2 of cells. The
routed lane of run lane_route_02 holds 2,064.3 um2 of cells in the same
outline, 62.9% of its area. The top of run top_place_02 holds 1,670.4 um2 of
cells beside 13,409.0 um2 of macros.

13.2 Timing Budgets
-------------------

The timing of the runs at ``FIFO_DEPTH`` 32 is listed below. WNS is the
clk_core setup slack at SS with 5% OCV for a placement and the worst setup
slack over both modes at SS for the routed lane. TNS sums every path group at
SS. Hold is the worst hold slack at FF, before repair for a placement and
after it for the routed lane, whose figures are sign-off's from extracted
parasitics.

=============  =========  ========  ========  =========
Run            Stage      WNS (ps)  TNS (ps)  Hold (ps)
=============  =========  ========  ========  =========
lane_place_02  placement  +114.8    0.0       -47.2
lane_route_02  routed     +105.3    0.0       +12.3
top_place_02   placement  +48.0     -6,647.2  -37.4
=============  =========  ========  ========  =========

In run lane_place_02 clk_rx and clk_tx met setup with +283.0 and +483.1 ps.
In run lane_route_02 setup in ``shift`` met with +413.6 ps, and hold at SS
was +26.4 ps in ``func`` and +21.5 ps in ``shift``. In run top_place_02
clk_cfg met setup with +356.0 ps. Its negative TNS lies on clk_rx and clk_tx,
whose worst paths (-487.5 and -429.3 ps) start at the lane scan inputs, which
the top's functional constraints then timed on clk_core. Those inputs have
since been bounded in the constraints. Later runs are recorded in runs/.
The top's figures rest on the SRAM's typical-only view and are estimates.

The SRAM read path runs from the macro's output straight into the read word
registers, through the reset gate only. The clock to output is 218 ps in the
typical view, taken with a 10% late derate as 240 ps. The path then keeps
941 - 30 (uncertainty) - 240 = 671 ps for the wire, the reset gate and setup,
which leaves over 500 ps of slack. The 30 to 60 ps by which the SRAM clock
leads the band's registers adds to it. This is an estimate, because the SRAM
has a typical view only.

The band-side ports of a partition are registered at both ends. The top keeps
70% of the period (659 ps on clk_core) for about 130 ps of wire with two
repeaters at SS, 55 ps of band input buffer and setup, 60 ps of register offset
between levels and 30 ps of uncertainty, which leaves about 380 ps for hold
buffers. The partition keeps 30% (282 ps) for its clock to output or setup and
its own 40 ps register offset. The minimum input delay is 40 ps of offset, 8 ps
of uncertainty and 12 ps of hold, or 60 ps. The clk_tx band ports
(``tx_start``, ``sts_tx_``) take the same 70% share of 2,469 ps.

The control and pattern pins (``ctl_*``) are the exception to the rule that
nothing but its register follows a band-side pin. From release 1.2 on they also
feed the compare that opens their registers' two clock gates (rule 6 of
section 12), because clocking those twelve registers every cycle would add
about 15 uW a lane, more than the lane's power goal leaves. The compare and
the gate's setup of 50 ps at SS must settle ahead of a gate clock that leads
the registers by about 35 ps, so from release 1.3 on these pins take a budget
of their own: the top keeps 55% of the period (518 ps) and the partition 45%
(423 ps). Every ``ctl_*`` pin takes it, the compare's and the other control
pins alike, because all of them leave the same band port registers. In
``shift`` they keep the common 70% of the 5 ns clk_test period, where the
share does not bind. The top drives the pins straight from its band port registers; in
release 1.2's sign-off (run signoff_04) their worst setup slack through the
lane's timing view was +411.6 ps at SS, with the data at the lane pin about
225 ps after the lane's mean clock arrival. The top's 518 ps therefore still
leaves it about 270 ps for hold buffers. Release 1.2 timed these pins on the
common 70% share, where the compare had +10.6 ps.

``cfg_phase`` is a clk_core output with an output delay budget of 670 ps from
the mean clk_core arrival. It is the period less 30 ps of uncertainty, 50 ps
for the north-strip register's offset from the mean arrival (half the 100 ps
window), 180 ps for the clock to output through the reset output gate and the
port buffer at SS with a 5% late derate, and 4 ps of port wire:
941 - 264 = 677 ps, rounded down to 670 ps. The AXI ports keep
940 ps in and out on clk_cfg from the mean arrival at the port registers.

The RX inputs are budgeted from clk_rx at the pin, 80 ps minimum and 900 ps
maximum, while the capture registers sit behind up to 100 ps of top insertion
and about 300 ps inside the partition. Each RX data bit therefore passes an input buffer and ten
HB4xp67 delay cells in the west strip. The partition's minimum input delay is
80 + 361 (chain at FF, 5% early) + 14 (buffer at FF) - 105 (clk_rx from the
top pin to the partition pin, at most 100 ps, 5% late) = 350 ps, which holds
against a capture insertion of up to about 320 ps at FF. The flow sizes the
chains to that 350 ps at the partition pin, which nine cells a bit met in
releases 1.3 and 1.4. The maximum is
900 + 1,119 (chain at SS, 5% late) + 30 (buffer) + 10 (wire) = 2,059 ps, taken
as 2,060 ps with no clock credit. The TX outputs keep the PHY's 900 ps and 100 ps hold at the
top pin. At the partition pin the maximum output delay is
900 + 250 (top clk_tx insertion ahead of the pin) + 50 (east-strip buffer and
wire at SS) = 1,200 ps, and the minimum stays at -100 ps.

13.3 TX FIFO Headroom
---------------------

The reader sees a write about two clk_tx cycles late and the writer sees a
read about 1.5 words late, so a FIFO's level must stay between about 3
words and ``FIFO_DEPTH - 1.5``, 3 to 6.5 words at the smallest depth. A
group pair that meets a full FIFO is dropped (section 4.3).

Until reads are seen in clk_core, about eight clk_tx cycles after TX start
sets, deskew sends at the readers' rate (section 5.1), so the level at
which the readers start does not grow by a backlog. TX start sets from the
count of groups sent (section 5.5), and once the readers run, the TX FIFO
window holds the level at which they started. The readers then see about
``TX_START_LEVEL - 2`` to ``TX_START_LEVEL - 1`` words and the writers
about three words more. The table below gives the levels that the bench's
TX start, alignment, clock recovery and cold-start runs showed, sampled on
lane 0 at every clk_tx edge while reading (reader) and at every core edge
while the writer runs (writer), with the most frequent values first and
single samples at a restart left out (tests/repair/levels.sh,
runs/repair_02.rst).

==========  =====================  =====================
Depth       Reader sees (words)    Writer sees (words)
==========  =====================  =====================
8           2 to 3, up to 4        5 to 6, up to 7
10          3 to 4, up to 5        5 to 7, up to 8
12          4 to 5, up to 6        6 to 7, up to 8
16          6 to 7, up to 8        8 to 9, up to 11
24          10 to 11, up to 12     12 to 13, up to 15
32          14 to 15, up to 16     16 to 17, up to 19
==========  =====================  =====================

No group of a running stream is lost in these runs at the depths of the table with every
clock running. A new alignment that meets the old stream as the FIFOs
drain goes on filling them while the readers stop on the underflow and TX
start clears and sets again, and a writer then sees up to
``TX_START_LEVEL + 5`` words. At 8 and 10 that is the whole FIFO, so at
those depths a new alignment waits for the readers to stop (section 5.1). A clk_core pause stops deskew while the readers go on, and
the groups that the pause held in the lane pipeline arrive while the
writers still see the reads from before it. At 8 and 10 words the refill
after a 7.5 to 8.4 ns pause then drops a pair, and depths 12 to 32 keep
every group. Each clk_core pause that empties the TX FIFOs adds its gap to
the latency for good, because the RX and TX rates are equal, and the
window keeps that backlog in the deskew buffers. At 32, four pauses of 51
to 60 ns filled a lane's deskew buffer, which raises the deskew error and
realigns the lanes; no bench runs such a sequence.

13.4 Hold Buffers
-----------------

Hold buffers must stay under 8% of standard-cell area at each level. The
routed lane of run lane_route_02 holds 1,520 hold buffers, 5.5% of its cell
area, against 1,433 and 5.2% in run lane_route_01. The registered partition
boundary leaves the band-to-partition routes with about 380 ps of setup
margin for them. Most of the lane's hold buffers stand on the scan chains'
shift inputs. In release 1.3, with spare groups among the registers, a hold
margin of 15 ps took them to 8.2% of the lane's cell area without the
spares, so the lane's repairs keep 13 ps (runs/spare_01.rst); the README
gives the shares of each release.

13.5 Synchronizer Failure Rate
------------------------------

Every crossing between clk_rx, clk_core, clk_tx and clk_cfg, and every
asynchronous input, passes a two-flop synchronizer (``sync_bit``) or the
hold pair of a reset synchronizer (``reset_sync``). From release 1.3 on the
first stage of each is the SLVT scan flop SDFHx1_ASAP7_75t_SL. The second
stages are the RVT scan flop SDFHx1_ASAP7_75t_R, but for one that repair
resized.

The synchronizers of the chip together must fail no more than once in
1e9 device hours (1 FIT) at SS, 0.63 V and 100 C. A failure can corrupt a
FIFO pointer, a restart handshake or a reset release and so break the link
without any error count, so its share is held far below the device's other
failure rates. The target is shared equally among the chip's 65
synchronizers (13 in each lane and 13 in the top), so each must reach
6.5e10 h, or 7.42e6 years.

The mean time between failures of a synchronizer is

``MTBF = exp(t_r / tau) / (T0 f_clk f_data)``

with ``f_clk`` the receiving clock and ``f_data`` the highest rate of change
of its input that the design allows, all bits of a bus together: 405 MHz
for the Gray pointers, the status toggles and the TX fill and status flags
(one change per word), 1 MHz for the restart handshakes and the resets,
and 2 MHz for the AUX line. The settling time ``t_r`` is the setup slack at
SS from the first stage to the second on the routed level, with its
parasitics and clock tree, so that the hold buffers and the skew between
the stages count. Where the second stage reaches a clock gate's enable,
the largest setup among those gates is taken off as well (Design Review
Record, DR-34). A bus takes its bit with the least ``t_r``. Tau and T0 come
from transient simulation of the kit's cell netlist at SS, 0.63 V and
100 C: clock to QN is measured against the data offset from the critical
one and fitted where it is more than 100 ps above the nominal delay, and
the data direction with the lower MTBF is used.

The constants of the first-stage flop and of the RVT flop that it replaced
are listed below (run mtbf_02).

=====================  ========  ===========  ========  =======
Cell                   D         Clock to QN  tau       T0
=====================  ========  ===========  ========  =======
SDFHx1_ASAP7_75t_SL    rising    48.02 ps     10.69 ps  1.54 ps
SDFHx1_ASAP7_75t_SL    falling   49.69 ps     9.02 ps   6.82 ps
SDFHx1_ASAP7_75t_R     rising    85.69 ps     21.79 ps  6.33 ps
SDFHx1_ASAP7_75t_R     falling   82.78 ps     21.36 ps  3.25 ps
=====================  ========  ===========  ========  =======

With the RVT flop every synchronizer into clk_core was below the target
(run mtbf_01), because a pointer that changes every word needs about
1,044 ps of settling, more than the 941 ps period. With the SLVT flop it
needs 497 ps. The synchronizers into clk_core of release 1.3's routed
levels are listed below (run mtbf_03, on the levels of the clean run
signoff_05). The lane's stand once for each of
``u_lane0`` to ``u_lane3``, and Gates counts the clock-gate enables that the
second stage reaches.

=====================================================  ===============  ======  ======  =====  ===========
Synchronizer                                           From             f_data  t_r     Gates  MTBF
                                                                        (MHz)   (ps)           (years)
=====================================================  ===============  ======  ======  =====  ===========
``u_lane<i>.u_control.u_rx_status_sync``               clk_rx<i>        405     674.2   1      1.16e14
``u_lane<i>.u_eb.u_read_control.u_request_sync``       clk_rx<i>        1       661.6   5      1.46e16
``u_lane<i>.u_eb.u_read_control.u_write_sync``         clk_rx<i>        405     757.6   1      2.83e17
``u_lane<i>.u_tx_fifo.u_ready_sync``                   clk_tx           1       681.4   1      9.28e16
``u_lane<i>.u_tx_fifo.u_write_control.u_read_sync``    clk_tx           405     705.3   1      2.14e15
``u_clock_reset.u_core_reset.hold``                    rst_n            1       746.9   48     4.23e19
``u_clock_reset.u_release_sync``                       clk_tx           1       807.3   0      1.20e22
``u_clock_reset.u_tx_core_reset.hold``                 rst_n, tx_rst_n  1       812.3   0      1.92e22
``u_fill_room_sync``                                   clk_tx           405     721.0   0      9.29e15
=====================================================  ===============  ======  ======  =====  ===========

The synchronizers into clk_rx, clk_tx and clk_cfg have at least 1,660 ps
of settling and reach 3.4e54 years or more. All that were computed give
the chip an MTBF of 2.73e13 years at SS and 100 C, about 4e-9 FIT. ``make
mtbf`` computes these figures from the routed levels and fails when a
synchronizer is below the target or a first stage is not the SLVT flop.

Some failure paths are left out. The release pairs of the twelve reset
synchronizers (four at the top and two in each lane, DFFASRHQNx1_ASAP7_75t_R,
24 release flops in the chip) take the
reset's release through the flop's asynchronous reset pin, whose recovery
window was not simulated; they reach no clock gate and change at most once
per reset, and they are counted among the 65 without a figure. Only the SS
corner and the functional mode were computed, a second stage that
resolves late is not credited, and the rates of the handshakes and resets
are bounds, not derived from the design. The simulated load is the cell's
own D pin and 0.5 fF of wire, and T0 takes the window as equal on both
sides of the critical offset.

14. Spare Cells
===============

From release 1.3 on, both levels carry spare cells in their base layers, so
that a functional fix after tape-out can be made by changing metal alone.
The integration notes, section 10, give the steps of such a fix and the
layers that it may change.

14.1 Fixes Served
-----------------

The mix follows the fixes that the design's own history and structure make
likely. Release 1.1's fix (Design Review Record, DR-19) changed a port
gate's enable and a start condition, which took gates and a few registers.
Most control logic of this design is flag and compare logic around
registers, clock-gate enables and port gates. The kinds and what each
serves are listed below.

==========  =====================  ====================================================
Kind        Cell                   Typical use
==========  =====================  ====================================================
inv1, inv3  INVx1, INVx3           inverting a flag or an enable, driving a moved load
buf2, buf4  BUFx2, BUFx4           repeating a rerouted net, a hold or slew repair
nand2       NAND2x1                an extra term in an enable or a port gate
nor2        NOR2x1                 the same in the other polarity
nand3       NAND3x1                a three-term qualifier, such as lock, align and run
nor3        NOR3x1                 the same in the other polarity
aoi21       AOI21x1                a condition with an override, in one stage
oai21       OAI21x1                the same in the other polarity
aoi22       AOI22x1                two qualified terms combined
oai22       OAI22x1                the same in the other polarity (lane only)
mux         AO22x1                 a 2:1 select, with one of the group's inverters on
                                   the select, since the kit has no 2:1 mux
xor2        XOR2x1                 a changed compare or a flipped parity bit
xnor2       XNOR2x1                an equality term of a compare
flop        SDFHx1                 a new register stage or a held flag, in the design's
                                   own style: scan input, no asynchronous reset
gate        ICGx1                  a new clock gate with its test enable, as in the
                                   design's clock gates
==========  =====================  ====================================================

Every spare is an RVT cell. No SLVT cell is used, so that a spare adds no
more leakage than its logic neighbours and a fix does not change the
level's SLVT share.

14.2 Ties and Groups
--------------------

Spares stand in groups. Each group has one TIEHIx1 and one TIELOx1 cell,
whose nets (``spare_gNN_one`` and ``spare_gNN_zero``) tie every input of the
group's spares. NAND inputs are tied high and all other inputs low. For
the inverters, buffers, NAND, NOR, XOR and XNOR cells the inputs left on
their ties are then non-controlling, so a fix may take over any one input
alone. In the AOI, OAI and AO22 cells a low partner input can control the
output: an AOI21 whose A1 is taken keeps A2 low, which holds its AND term
at 0. A fix that takes an input of these cells must move the partner
inputs of the same term to the group's ``spare_gNN_one`` net, or take the
whole term. The flop's D, SI, SE and CLK and the clock gate's ENA, SE and
CLK are tied low, which keeps both off the clock tree. Outputs are left
open. Instances are named ``spare_gNN_KIND_I``.

The spare gates and the tie cells and nets are ``dont_touch``. The spare
flops are not, following the tool notes of the sign-off guide, which record
that a ``dont_touch`` flop stopped the tree builder (a probe on a small
block built its tree with one, so the reason rests on the guide). Nothing
else in the flow changes an unloaded flop with tied inputs. The spare
distance check counts the flops of each level (20 in the lane, 18 at the
top), and the hand-off lists them. Spare flops are not functional
registers and sit on no scan chain. The scan flush lists them by name as
spares and fails on any functional register off a chain, on a spare flop
with an input that is not tied low or left open, and on a flop with a
spare name on a functional clock. A spare flop that a fix stitches into a
chain counts as a chained register.

Groups are made after global placement and before the clock tree
(flow/spare_cells.tcl). The first groups are anchored at fixed places, the
others cover the remaining registers:

- Lane: one group at the registers of the band-side ports and one at the TX
  data port registers.
- Top: one group at the registers of each band unit (``g_band``), one at
  the AXI registers and one at link training.
- Cover: each further group stands on the register that brings the most
  uncovered registers within 16 um of a group, and groups that later ones
  made redundant are dropped.
- No group centre stands within 3 um of an SRAM. The SRAMs block M1 to M4 and take
  all their pins on M4, so the gcells at their edges have few tracks left.
  A group beside an SRAM left the top's global route one M4 track over in
  the first trial (runs/spare_01.rst).

Every register must have a spare cell within 20 um. The groups are planned
at 16 um, which leaves room for legalization. ``make spare-distance``
measures the distance on each routed DEF and fails when a register is
farther, and ``make spare-distance-planted`` shows it failing on each level
with its most needed group taken out.

14.3 Count and Utilization
--------------------------

Spares are 2% of the cells that a level ends with. The count is set at
global placement, from the cells there and the fifth that the clock tree
and the repairs add later. A group has one cell of each of the fifteen
base kinds. Where the cover needs fewer groups than the count allows, each
group takes further cells in this order: AOI22, OAI22, two more INVx1,
NAND2, NOR2, AO22, SDFHx1 and INVx3. A lane group holds 23 cells, the
fifteen and the first eight further ones, and a top group the fifteen and
the AOI22. The figures of
the routed levels of release 1.3 are listed below.

===================================  ===========  ===========
Figure                               Lane         Top
===================================  ===========  ===========
Groups                               10           18
Spare cells                          230          288
Spare flops                          20           18
Tie cells                            20           36
Spare area, ties included (um2)      32.7         42.5
Spares, share of the level's cells   1.9%         2.0%
Worst register distance (um)         15.17        16.46
===================================  ===========  ===========

The lane's outline stays 114.642 x 28.890 um. At global placement the lane
fills 58.9% of its area without the spares and 59.9% with them, and the
routed lane 64.7% without and 65.7% with them. The spares therefore keep
the placed lane under 61%, and the count needs no further reason. The
figures are those of the clean run of release 1.3 (signoff_05).

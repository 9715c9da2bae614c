.. =====================================================================
.. interface.rst
.. Ports, registers, formats and ordering rules of lmac
.. =====================================================================

=================================
Pelotas-LMAC interface
=================================

1 Overview
==========

The block ``lmac`` has four clock domains and five interfaces. Every
port is synchronous to the clock named in its table, except ``phy_cca``,
the resets and the scan ports. Multi-byte values are little-endian: byte 0
of a frame travels first on the PHY and sits in bits 7:0 of a word or beat.
All times in microseconds are counted by the microsecond tick of register
``TICK`` (section 7.2).

2 Clocks, resets and test ports
===============================

The clock and reset ports are listed below.

=============  =====  ============================================================
Port           Dir    Description
=============  =====  ============================================================
clk_mac        in     Main clock, 135 MHz (115 MHz in releases 1.x)
clk_cfg        in     clk_mac divided by two, rising edges aligned with clk_mac
clk_bb         in     Baseband clock, 80 MHz, asynchronous
clk_sys        in     System bus clock, 100 MHz, asynchronous
rst_mac_n      in     Reset of the clk_mac domain, active low
rst_cfg_n      in     Reset of the clk_cfg domain, active low
rst_bb_n       in     Reset of the clk_bb domain, active low
rst_sys_n      in     Reset of the clk_sys domain, active low
scan_en        in     Scan shift enable, 0 in functional mode
test_mode      in     Test mode, 0 in functional mode
scan_in[7:0]   in     Scan chain inputs
scan_out[7:0]  out    Scan chain outputs, 0 in the RTL
=============  =====  ============================================================

Each reset may be asserted at any time and alone. It must stay low for
at least 16 cycles of its own clock, and the clock must run while it is
low. The effects of a reset of one domain alone are given in section 8.

3 PHY interface
===============

3.1 Ports
---------

All PHY ports are synchronous to ``clk_bb`` except ``phy_cca``.

=================  =====  ==============================================================
Port               Dir    Description
=================  =====  ==============================================================
phy_rx_start       in     One-cycle strobe opening a received PPDU, carries no byte
phy_rx_vector[15]  in     Valid with phy_rx_start: 1 for an A-MPDU
phy_rx_vector      in     [14:8] MCS, [7:0] RSSI in dBm (two's complement)
phy_rx_valid       in     phy_rx_data holds a PSDU byte
phy_rx_data[7:0]   in     PSDU byte
phy_rx_end         in     One-cycle strobe closing the PPDU
phy_rx_error       in     Valid with phy_rx_end: the PPDU ended with a receive error
phy_tx_start       out    High while the first byte of a PPDU is offered
phy_tx_vector      out    [24] response, [23] A-MPDU, [22:16] MCS, [15:0] PSDU length
                          in bytes; valid from phy_tx_start to the last byte
phy_tx_valid       out    phy_tx_data holds a PSDU byte
phy_tx_ready       in     The PHY takes the byte when phy_tx_valid and phy_tx_ready are high
phy_tx_data[7:0]   out    PSDU byte
phy_tx_abort       out    One-cycle strobe ending the PPDU early, carries no byte
phy_cca            in     Clear channel assessment, 1 while the medium is busy, asynchronous
=================  =====  ==============================================================

3.2 Receive
-----------

A PPDU is ``phy_rx_start``, then one byte in every cycle with
``phy_rx_valid``, then ``phy_rx_end``. ``phy_rx_end`` is asserted in the
cycle of the last byte, together with ``phy_rx_valid``, or after it in a
cycle without a byte. A PPDU with ``phy_rx_error`` at its end keeps every
MPDU that was complete before the error, and loses the one in progress.
A ``phy_rx_start`` before the previous ``phy_rx_end`` closes the previous
PPDU as if with an error. So does a ``phy_rx_start`` in the same cycle as
``phy_rx_end``, because the start takes the one FIFO entry of that cycle
and the end entry, which carries the FCS, is never written. The MPDU in
progress is then lost. It is not delivered or marked and gets no
response. A ``phy_rx_start`` one or more cycles after ``phy_rx_end``
leaves the previous PPDU complete.

In an A-MPDU (vector bit 15 set) each subframe is a 4-byte delimiter, the
MPDU and padding to a multiple of 4 bytes. The last subframe may end
without its padding (IEEE 802.11n). The delimiter holds the EOF bit
in bit 0, the MPDU length in bits 15:4, the CRC-8 of bits 15:0 in byte 2
and the signature 0x4E in byte 3. The CRC-8 uses the polynomial
x^8 + x^2 + x + 1 in its reflected form (0xE0). The register starts at all
ones and takes bits 15:0 of the delimiter from bit 0 upwards, and its
inverse is byte 2. A padding delimiter of length 0 therefore reads
0x4E140000 as a word. A delimiter whose CRC-8 or signature fails is skipped and the
search goes on 4 bytes later. A delimiter of length 0 is padding. Without
vector bit 15 the whole PSDU is one MPDU. The last 4 bytes of every MPDU
are its FCS, the CRC-32 of IEEE 802.11.

3.3 Transmit
------------

A PPDU starts with ``phy_tx_start`` and the first byte, and the block
then offers exactly the number of bytes that ``phy_tx_vector`` gives, one
in each cycle in which the previous one was taken. ``phy_tx_valid`` never
falls inside a PPDU except after its last byte or at ``phy_tx_abort``. A
PPDU may begin in the cycle after the previous one ended. The block ends a
PPDU early with ``phy_tx_abort`` only when the clk_mac domain is reset
during it (section 8).

3.4 Air timing
--------------

The block and the PHY share the timing of a PPDU on the air as follows.
Bit 24 of ``phy_tx_vector`` tells the PHY which rule applies.

* An ACK, CTS or BlockAck is offered at once, within the latency of
  section 9, with bit 24 set. The PHY holds it and places it on the air
  one SIFS after the end of the received PPDU that it answers, counted
  at its antenna, so its own receive and transmit delays are its part of
  the SIFS.
* A data PPDU of an access category and a beacon are offered with bit
  24 clear, at the slot boundary at which channel access grants the
  medium (section 7.3, and section 7.2 for the beacon). The PHY places
  them on the air at once. Its transmit delay is part of the slot.
* The response time-out (register ``IFS``) runs from the last byte of a
  PPDU that expects a response, as the block offers it.

No other PPDU carries bit 24, and every ACK, CTS and BlockAck does.

4 Host stream interfaces
========================

4.1 Ports
---------

Both streams are AXI4-Stream on ``clk_sys``, 64 bits wide.

=======================  =====  ===========================================================
Port                     Dir    Description
=======================  =====  ===========================================================
m_axis_rx_tdata[63:0]    out    Data
m_axis_rx_tkeep[7:0]     out    Byte enables, all ones except in the last beat of a packet
m_axis_rx_tvalid         out    Valid
m_axis_rx_tready         in     Ready
m_axis_rx_tlast          out    Last beat of a packet
m_axis_rx_tdest          out    0: received frame, 1: fetch request
m_axis_rx_tuser          out    With tlast: the frame was cut short by a reset
s_axis_tx_tdata[63:0]    in     Data
s_axis_tx_tkeep[7:0]     in     Byte enables
s_axis_tx_tvalid         in     Valid
s_axis_tx_tready         out    Ready
s_axis_tx_tlast          in     Last beat of a chunk
s_axis_tx_tdest[1:0]     in     Access category of the chunk
s_axis_tx_tuser          in     The beat is a flush marker
=======================  =====  ===========================================================

Packets on ``m_axis_rx_`` never interleave. Once ``tvalid`` is high it
stays high, with the same beat, until ``tready``.

4.2 Received frames (tdest 0)
-----------------------------

A received MPDU is delivered when its FCS is correct, it is a data or
management frame, and its first address is the block's own address
(``MAC_ADDR``), a group address, or any address while ``CTRL.PROMISC``
is set. Control frames are consumed by the block and never delivered.
The packet is a status beat followed by the MPDU without its FCS, eight
bytes a beat. The status beat is laid out as follows.

=======  ==================================================================
Bits     Field
=======  ==================================================================
11:0     MPDU length in bytes, FCS excluded
16:12    Peer index of the transmitter
17       The transmitter was found in the peer table
20:18    TID (0 for a frame without QoS control)
21       The frame has QoS control
22       The frame came in an A-MPDU
23       Retry bit of the frame control field
31:24    RSSI from the RX vector
38:32    MCS from the RX vector
39       0
63:40    TSF bits 23:0 at phy_rx_start
=======  ==================================================================

The peer table is searched with the transmitter address of the first
MPDU of a PPDU that carries one, because an A-MPDU comes from one
transmitter (IEEE 802.11n). When the MPDU of the last search fails its
FCS, the search is repeated with the next MPDU that carries a
transmitter address, and the result of the first such MPDU whose FCS
passes holds for the rest of the PPDU. A subframe with a bit error
therefore never decides the peer index, the marks or the BlockAck of
the good MPDUs. A later subframe with another transmitter address is
delivered with bit 17 clear and peer index 0, and changes no window or
bitmap. A host write to a peer entry between a failed search and the
repeated one takes effect for the rest of that PPDU.

A packet that a clk_mac reset cuts short ends with a beat that has
``tlast`` and ``tuser`` set and whose data are not defined. Frames are
delivered in the order in which they were received.

4.3 Fetch requests (tdest 0 and 1)
----------------------------------

The block asks the host for MPDU data with single-beat packets on
``m_axis_rx_`` with ``tdest`` 1.

=======  ===================================================================
Bits     Field
=======  ===================================================================
11:0     Byte offset in the MPDU, a multiple of 256
20:12    Byte count, 1 to 256
29:24    Descriptor slot in the ring
31:30    Access category
39:32    Host tag of the descriptor
62:40    0
63       Flush request: all other fields are 0
=======  ===================================================================

The host answers each request on ``s_axis_tx_`` with the bytes
``offset`` to ``offset + count - 1`` of the MPDU, eight a beat, the first
in bits 7:0, with ``tdest`` set to the access category, ``tkeep`` all ones
but in the last beat, and ``tlast`` on the last beat. The MPDU is the
frame from its frame control field to its frame body, without FCS. The
block sends the bytes as the host gives them, retries included, and sets
no Retry bit of its own. Answers
come in the order of the requests and never interleave. The block
reaches the full PHY rate when every answer starts within 5 us of its
request. While a PPDU is being sent, a fetch request waits at most 4 us
on ``m_axis_rx_`` before the host takes it, behind a received frame or
with ``tready`` low, and its answer starts within 5 us after that.

A flush request asks the host to send, after all its earlier answers, one
flush marker: a single beat with ``tuser`` and ``tlast`` set. The block
sends a flush request as its first request after the end of a clk_mac or
clk_sys reset. From the flush request to its marker, the block takes every
beat of ``s_axis_tx_`` and discards it, so answers to requests made before
a reset can never be taken as new data. A marker that arrives while no
flush is outstanding is discarded.

5 Register interface
====================

5.1 Ports
---------

The register interface is AXI4-Lite on ``clk_cfg`` with a 12-bit address
and 32-bit data, and ``irq`` is a level on ``clk_cfg``.

======================  =====  =============================================
Port                    Dir    Description
======================  =====  =============================================
s_axil_awaddr[11:0]     in     Write address
s_axil_awvalid          in     Write address valid
s_axil_awready          out    Write address ready
s_axil_wdata[31:0]      in     Write data
s_axil_wstrb[3:0]       in     Write byte strobes
s_axil_wvalid           in     Write data valid
s_axil_wready           out    Write data ready
s_axil_bresp[1:0]       out    Write response
s_axil_bvalid           out    Write response valid
s_axil_bready           in     Write response ready
s_axil_araddr[11:0]     in     Read address
s_axil_arvalid          in     Read address valid
s_axil_arready          out    Read address ready
s_axil_rdata[31:0]      out    Read data
s_axil_rresp[1:0]       out    Read response
s_axil_rvalid           out    Read data valid
s_axil_rready           in     Read data ready
irq                     out    Interrupt, high while IRQ_STATUS and IRQ_ENABLE share a set bit
======================  =====  =============================================

5.2 Transfers
-------------

One transfer is served at a time. A write is accepted when both its
address and its data are valid, and ``awready`` and ``wready`` are then
asserted together for one cycle. When a write and a read are both waiting,
the write is served first. The response is OKAY (0). It is SLVERR (2) for a
table access that a clk_mac reset cut short (section 6), and for a table
write that is refused (section 6.3). Reads of
undefined addresses return 0, and writes to them and to read-only
registers have no effect. Byte strobes apply to every writable register.
Addresses are word addresses, and bits 1:0 are ignored.

6 Table access
==============

The four single-port tables are read and written indirectly. The host
sets ``TABLE_DATA0`` and ``TABLE_DATA1`` for a write, then writes
``TABLE_CMD``. The write response of ``TABLE_CMD`` is returned only when
the access is complete, and ``TABLE_DATA0`` and ``TABLE_DATA1`` then hold
the entry that was read, or the value written. After a clk_mac reset the
block clears the tables in 256 cycles, and an access waits until
``STATUS.TABLES_READY`` is set. An access cut short by a clk_mac reset
ends with SLVERR and has no effect. A descriptor access takes one
clk_mac cycle more than an access to the other tables, because the ring
and slot of its index are registered before it starts. While a beacon
reads its template, each descriptor access can also wait for two
template reads, at most 16 clk_mac cycles.

The table field of ``TABLE_CMD`` selects one of the following tables.

======  =============  =======  ===================================================
Table   Name           Entries  Index
======  =============  =======  ===================================================
0       Descriptors    256      AC x 48 + slot for slots 0 to 47; 192 to 255 beacon
1       Peers          256      Way x 128 + hash of the way (section 6.2)
2       Windows        256      Peer x 8 + TID
3       Bitmaps        256      Peer x 8 + TID
======  =============  =======  ===================================================

6.1 Entry formats
-----------------

A TX descriptor has the fields below. The host writes bits 55:0 and
writes bits 63:56 as 0. The block writes bits 63:56 when the MPDU is
settled.

=======  =================================================================
Bits     Field
=======  =================================================================
11:0     MPDU length in bytes without FCS, 24 to 4,000
16:12    Peer index of the receiver
19:17    TID
31:20    Sequence number
38:32    MCS
39       Aggregate: may be sent in an A-MPDU under a block-ack agreement
40       No acknowledgement expected
47:41    0
55:48    Host tag
56       Done
57       Acknowledged
58       Failed: the retry limit was reached
59       0
63:60    Retries made
=======  =================================================================

Entries 192 to 255 hold the beacon template, eight bytes an entry, the
first byte in bits 7:0 of entry 192. The block writes the TSF into bytes
24 to 31 of each beacon as it is sent. The host writes the template only
under the template lock (section 7.4).

A peer entry has the MAC address in bits 47:0 (byte 0 of the address in
bits 7:0), the peer index in bits 52:48 and the valid flag in bit 63.
A window entry (bits 31:0 only) has the window start in bits 11:0, the
window size of 1 to 64 in bits 18:12 and the agreement flag in bit 19.
A bitmap entry has a bit for each sequence number from the window start,
bit 0 for the window start itself.

After a clk_mac reset every table entry reads 0 until written.

6.2 Peer hash
-------------

A transmitter with address A may be stored at index ``hash0(A)`` (way 0)
or at ``128 + hash1(A)`` (way 1). ``hash0`` is the exclusive OR of the
seven-bit groups of A, bits 6:0, 13:7 and so on up to bits 47:42 padded
with 0. ``hash1`` is the CRC-7 of A with the polynomial x^7 + x^3 + 1.
The register starts at 0 and shifts towards bit 6, and at each of the 48
steps the exclusive OR of its bit 6 and the next bit of A, from bit 0
upwards, selects the feedback 0x09. Registers ``HASH_ADDR0``,
``HASH_ADDR1`` and ``HASH`` compute both for the host. The host inserts a
peer into way 0 if that place is free, else into way 1, and moves the
occupant of a full way 0 place to its own way 1 place when both of the
new peer's places are taken.

6.3 Access against traffic
--------------------------

Host accesses and frame traffic meet as follows.

* A host write to a window or bitmap entry of the peer and TID that the
  block holds for the PPDU being received updates the held copy in the
  same cycle as the table. Frames after it see the new value, and the
  BlockAck of that PPDU reports the held copy, host write included.
* A host access to the window or bitmap table waits while the block
  loads the held copy, from its table read until the copy is written. A
  host read of the held peer and TID returns the held copy. A host write
  that meets an MPDU mark of the held entry is served in the cycle after
  the mark. A window write then keeps the mark, but a bitmap write
  replaces the whole bitmap, mark included, so the host writes the
  bitmap of a peer and TID only while no A-MPDU of it is expected. The block's own table accesses go before the host's.
* A host write to a peer entry takes effect for the next PPDU. A PPDU
  whose lookup finished before the write uses the old entry, and a
  BlockAckReq keeps the address that the table held when it fell due
  (section 10).
* A host write to the descriptor of a pending slot, from the done index
  up to the slot before the ring tail, is refused. It ends with SLVERR,
  and the descriptor keeps its value. ``TABLE_DATA0`` and ``TABLE_DATA1``
  then hold the value that was refused. Equal indices mean an empty ring,
  so at most 47 slots are pending. Writes to slots outside that range
  take effect. A host read of any slot is served.
* A host write to a beacon template entry (descriptor entries 192 to
  255) without the template lock is refused in the same way
  (section 7.4).
* A host read of a descriptor may see its status bits before or after the
  settlement that happens in the same cycle. The order is free.

7 Registers
===========

7.1 Map
-------

The registers are listed below. Fields not named read 0. Reset values
are 0 unless given.

=======  ===============  ======  ===================================================
Offset   Name             Access  Fields
=======  ===============  ======  ===================================================
0x000    ID               RO      0x4C4D0100
0x004    CTRL             RW      [0] RX_EN, [1] TX_EN, [2] BEACON_EN, [3] PROMISC,
                                  [4] TEMPLATE_LOCK; TX_EN clear holds back ring PPDUs
                                  and beacons; ACK, CTS and BlockAck are still sent
                                  for the frames that RX_EN accepts
0x008    STATUS           RO      [0] TABLES_READY, [1] TEMPLATE_LOCKED
0x00C    TICK             RW      [7:0] clk_mac cycles per microsecond, reset 135
0x010    MAC_ADDR0        RW      Own address bytes 0 to 3
0x014    MAC_ADDR1        RW      [15:0] own address bytes 4 and 5
0x018    BSSID0           RW      BSSID bytes 0 to 3
0x01C    BSSID1           RW      [15:0] BSSID bytes 4 and 5
0x020    IFS              RW      [7:0] SIFS in us, reset 16; [15:8] slot in us, reset 9;
                                  [31:16] response timeout in us, reset 60
0x024    RESP             RW      [6:0] MCS of ACK, CTS and BlockAck;
                                  [31:16] response airtime in us, reset 44
0x028    BEACON           RW      [15:0] beacon interval in TU of 1,024 us, reset 100;
                                  [27:16] beacon length in bytes without FCS; [31] reserved
0x02C    BEACON_MCS       RW      [6:0] MCS of the beacon
0x030    EDCA_BE          RW      [3:0] AIFSN, reset 3; [7:4] ECWmin, reset 4;
                                  [11:8] ECWmax, reset 10; [15:12] retry limit, reset 7
0x034    EDCA_BK          RW      as EDCA_BE; resets 7, 4, 10, 7
0x038    EDCA_VI          RW      as EDCA_BE; resets 2, 3, 4, 7
0x03C    EDCA_VO          RW      as EDCA_BE; resets 2, 2, 3, 7
0x040    TSF_LO           RO      TSF bits 31:0; a read latches bits 63:32 for TSF_HI
0x044    TSF_HI           RO      TSF bits 63:32 as latched
0x048    NAV              RO      [15:0] NAV remaining in us
0x050    IRQ_STATUS       W1C     [3:0] MPDUs settled on ring AC (BE, BK, VI, VO);
                                  [4] beacon sent; [5] frame lost to a reset
0x054    IRQ_ENABLE       RW      as IRQ_STATUS
0x060    RING_TAIL_BE     RW      [5:0] slot after the last descriptor written (0 to 47)
0x064    RING_TAIL_BK     RW      as RING_TAIL_BE
0x068    RING_TAIL_VI     RW      as RING_TAIL_BE
0x06C    RING_TAIL_VO     RW      as RING_TAIL_BE
0x070    RING_DONE_BE     RO      [5:0] first slot not yet settled
0x074    RING_DONE_BK     RO      as RING_DONE_BE
0x078    RING_DONE_VI     RO      as RING_DONE_BE
0x07C    RING_DONE_VO     RO      as RING_DONE_BE
0x080    CNT_RX_GOOD      RO      MPDUs delivered to the host
0x084    CNT_RX_FCS       RO      MPDUs with a wrong FCS, an MPDU shorter than its FCS
                                  and an empty PSDU included, each once; a subframe cut
                                  by the end of its PPDU is not counted
0x088    CNT_RX_NOSPACE   RO      MPDUs dropped for lack of RX staging space
0x08C    CNT_RX_DELIM     RO      Delimiters skipped
0x090    CNT_RX_LOST      RO      Frames lost to a reset
0x094    CNT_TX_PPDU      RO      PPDUs sent whole, responses and beacons excluded
0x098    CNT_TX_ACKED     RO      MPDUs acknowledged
0x09C    CNT_TX_RETRY     RO      MPDUs marked for retry
0x0A0    CNT_TX_FAILED    RO      MPDUs failed at the retry limit
0x0A4    CNT_TX_LOST      RO      PPDUs lost to a reset, each once
0x0A8    CNT_RESP         RO      ACK, CTS and BlockAck frames sent whole
0x0AC    CNT_BEACON       RO      Beacons sent whole
0x100    TABLE_CMD        RW      [7:0] index, [9:8] table, [16] write; a write starts the access
0x108    TABLE_DATA0      RW      Entry bits 31:0
0x10C    TABLE_DATA1      RW      Entry bits 63:32
0x110    HASH_ADDR0       RW      Address bytes 0 to 3
0x114    HASH_ADDR1       RW      [15:0] address bytes 4 and 5
0x118    HASH             RO      [6:0] hash0, [14:8] hash1 of HASH_ADDR
=======  ===============  ======  ===================================================

Counters are 32 bits, count up and wrap, and are cleared by a clk_mac
reset. A read returns all 32 bits of a counter as they stood before one
clk_mac edge, the edge at which the read data is taken. An event counted
at that edge is not included and appears in the next read. The two halves
of a counter step at the same edge, so a read never returns a torn value.
IRQ_STATUS bits are set by events in the clk_mac domain and cleared by a
write of 1, and an event in the same cycle as the clear wins.

A PPDU is sent whole once the PHY has taken its last byte, and it is
counted then, a few clk_mac cycles later. A PPDU that a reset cuts or
damages counts in ``CNT_TX_LOST`` alone (section 8), also when its last
word had already entered the TX FIFO. ``IRQ_STATUS`` bit 4 is set when a
beacon is sent whole.

7.2 Microsecond tick
--------------------

The microsecond tick fires once every ``TICK`` clk_mac cycles. Its reset
value is 135, for clk_mac at 135 MHz (release 2.0); releases 1.x reset
it to 115 for 115 MHz. A chip that runs the block at another clk_mac
frequency writes the register with its cycles per microsecond before
the first frame. NAV, TSF, TBTT, AIFS, slots and the response time-out
count these ticks. A smaller ``TICK`` runs all of them faster, which the
testbench uses, and ``TICK`` values below 4 are taken as 4.

The TSF counts microseconds from 0 after a clk_mac reset. Target beacon
transmission times (TBTT) lie where the TSF is a multiple of 1,024 times
the beacon interval (``BEACON[15:0]``), whether ``BEACON_EN`` is set or
not, and no TBTT falls while the interval is 0. The TBTT at TSF 0 is not
served, since the template is empty after the reset. A beacon is sent at
each TBTT while ``CTRL.BEACON_EN`` is set, so setting it sends the first
beacon at the next TBTT of the grid. A write of another interval moves
the grid to the multiples of the new interval, and the next TBTT is the
next such multiple. A write of the same interval or of the length field
alone moves nothing, and ``TICK`` changes only the rate of the TSF. The
block finds the new grid by a division of the TSF that takes 108
clk_mac cycles and starts only with at least 64 us left in the current
TU. An interval written in the last 64 us of a TU whose end is a TBTT of
the new grid therefore has that TBTT served up to 110 clk_mac cycles
late, and a beacon already due when the interval is written is still
sent. At its TBTT the beacon goes out
once the medium has been idle for SIFS plus one slot, at TBTT itself
when it has already been idle that long, with no backoff, and before
every access category. A TBTT that falls while the template lock is
granted is kept, and its beacon goes out in the same way once the lock is
released (section 7.4). The next TBTT stays on the interval grid.

7.3 Channel access
------------------

An access category with a PPDU ready waits until the medium has been
idle for its AIFS, which is SIFS plus AIFSN slots, and then counts down
its backoff, one slot of idle medium at a time. The medium is busy while
``phy_cca`` is high, a PPDU is being received or sent, or the NAV is not
zero. The backoff is drawn uniformly from 0 to CW. CW starts at
2^ECWmin - 1, becomes 2 x CW + 1 after every PPDU that gets no response,
up to 2^ECWmax - 1, and returns to 2^ECWmin - 1 after a response,
after a PPDU in which an MPDU reaches its retry limit and after a
BlockAckReq is given up (section 10), so the backoff drawn at that
event comes from the minimum window. When
two categories reach zero in the same slot, the higher one sends and the
other draws a new backoff from its doubled CW, with no retry counted.

7.4 Beacon template update
--------------------------

The template is one copy, so the host changes it under a lock. The host
sets ``CTRL.TEMPLATE_LOCK`` and waits for ``STATUS.TEMPLATE_LOCKED``. The
block grants the lock only while no beacon reads the template, so a
request made during a beacon is granted after the beacon's last template
word has been read. While the lock is granted no beacon starts. The host
then writes the template entries and, for a template of another length,
the length field of ``BEACON``, and clears ``CTRL.TEMPLATE_LOCK``.
``STATUS.TEMPLATE_LOCKED`` falls, and a beacon kept during the lock is
sent. No beacon starts from the request on, granted or not. The beacon length and MCS are taken when a beacon starts. Every
beacon therefore carries wholly the template from before a lock or wholly
the template from after it.

A template write without the granted lock is refused (section 6.3).
A reset of clk_cfg clears ``CTRL.TEMPLATE_LOCK`` and so releases the
lock. A reset of clk_mac clears ``STATUS.TEMPLATE_LOCKED`` and the
template with the other tables, and the lock is granted again after the
reset if it is still requested.

8 Resets of one domain
======================

A reset of one domain alone has the effects listed below. "Behind" means
that the port's transfers need the named domain.

==========  =================================================================
Reset       Effect
==========  =================================================================
rst_mac_n   The PHY RX side discards bytes until the first phy_rx_start after
            the reset. A PPDU being sent ends with phy_tx_abort. An RX packet
            being sent on ``m_axis_rx_`` ends with a beat that has tlast and
            tuser set. s_axis_tx_tready and the AXI4-Lite ready signals are
            low. A table access in progress ends with SLVERR. A write or
            read response offered before or during the reset, that SLVERR
            included, keeps bvalid or rvalid high until its handshake. Every counter,
            table, ring index and descriptor status kept in clk_mac is
            cleared, the RING_TAIL registers are cleared with them, and the
            first fetch request after the reset is a flush.
rst_cfg_n   The AXI4-Lite ready and valid signals are low, and every
            register in section 7.1 that the host writes returns to its
            reset value, IRQ_STATUS included, except the RING_TAIL
            registers, which are kept in clk_mac with the rings they
            describe. irq is low. Traffic goes on with the reset values,
            so that RX_EN and TX_EN are 0 and no frame is accepted or sent.
rst_bb_n    The PHY outputs are low, and no PPDU starts from the fall of the
            reset. A PPDU being received is lost and counted. A PPDU being
            sent is lost and ended at once: the MPDUs whose sending had
            begun are settled as unacknowledged, nothing more of them is
            fetched, and answers to its earlier fetch requests are
            discarded as they arrive, ahead of the next PPDU of that AC.
            MPDUs of an A-MPDU that had not begun stay pending with their
            retry count. The PPDU counts in CNT_TX_LOST and sets
            IRQ_STATUS bit 5. A PPDU that waits for its response is
            settled by a response received after the reset, or else by
            its time-out. An ACK, CTS or BlockAck follows
            within the latency of section 9 once clk_bb is out of reset. RX resumes at the first phy_rx_start after
            clk_bb and clk_mac are both out of reset.
rst_sys_n   The stream outputs and s_axis_tx_tready are low from the fall of
            the reset. A PPDU being sent keeps its length and ends as
            usual, with its bytes not yet read from TX staging sent as 0.
            Every MPDU that lost bytes carries the inverse of its FCS, and
            the PPDU is settled as lost: each of its MPDUs is
            unacknowledged whatever answer comes back, and the PPDU counts
            in CNT_TX_LOST, not in CNT_TX_PPDU, and sets IRQ_STATUS bit 5. Frames
            in RX staging not yet sent are lost and counted, and so is a
            frame that arrives on the PHY while clk_sys is in reset: it is
            lost whole, counted once in CNT_RX_LOST and not acknowledged. TX staging is
            emptied, and the first fetch request after the reset is a flush.
==========  =================================================================

A reset is seen in each neighbouring domain through a synchronizer
before it takes effect in its own domain. From the fall of a domain's
reset input, that domain takes no entry, commit, count or pointer step
from any crossing that it reads, and its own pointers stay as they are
until its flip-flops are cleared, 8 of its own cycles after the fall.
Each neighbour blocks its side of every shared crossing from the second
or third edge of its own clock after the fall, and then clears its
pointers. For the clk_mac side of the TX FIFO and the PPDU count this is
the third or fourth clk_mac edge. In those cycles a neighbour may still
read entries that were written before the fall. It never takes an entry
written after the fall, and neither side ever takes a pointer cleared by
a reset as new entries or new space. So an access that crosses from the
resetting domain can never be taken from a register that is in the
middle of being cleared, and nothing from before the reset reaches a
port after its fall. Every FIFO, pointer pair and handshake that the
reset touches returns to its idle state on both sides.

In clk_mac the TX path (the TX builder, the clk_mac side of the TX FIFO
and the count of outstanding PPDUs) sees a clk_bb reset one clk_mac cycle
after the RX path, when the reset starts and when it ends, because it
takes the synchronized request through one more register. All parts of the
TX path see the reset in the same cycle. This is one cycle later than in
releases 1.x, so a response or PPDU taken in that cycle is lost and
counted like one in progress, and the first one after the reset is taken a
cycle later.

9 Response latency
==================

From the cycle of the last PSDU byte of a received frame at the PHY
pins to the cycle in which ``phy_tx_start`` offers the first byte of its
ACK, CTS or BlockAck, at most 14 clk_mac cycles plus 6 clk_bb cycles
(178.69 ns at 135 MHz) pass, with ``phy_tx_ready`` high and no PPDU being sent. An
ACK is sent for a delivered unicast MPDU received alone, unless it is
QoS data whose ack policy (QoS Control bits 6:5) is not Normal Ack (0),
a CTS for an RTS to the own address, and, under an
agreement (window bit 19), a BlockAck for an A-MPDU that delivered at
least one MPDU under normal ack policy and for a BlockAckReq. For an A-MPDU the last byte is the last byte of the PPDU.
The BlockAck is the compressed form, and reports the window start and
bitmap held for the peer and TID after every MPDU of the PPDU. Its
duration field is the received one less ``RESP`` airtime and SIFS, and 0
if that is negative. The ACK and CTS likewise. A received duration field
with bit 15 set counts as 0. The BlockAck of an A-MPDU carries the
duration field of the last MPDU that asked for it.

9.1 Receive window
------------------

Under an agreement the block keeps a window for the peer and TID. For an
MPDU with sequence number SN the distance is SN less the window start,
modulo 4,096. A distance below the window size sets the bit of SN. A
distance from the window size up to 2,047 moves the window so that SN is
its last number, clears the bits that enter, and sets the bit of SN. A
distance of 2,048 or more changes nothing. A BlockAckReq whose starting
sequence number lies 1 to 2,047 ahead of the window start moves the start
to it, and any other value changes nothing. An MPDU with the No Ack policy changes no window or bitmap. Every MPDU
that passes the tests of section 4.2 is delivered, whether or not its
bit was already set, and the host removes duplicates by sequence number and the retry
bit of the status beat. The BlockAck of an A-MPDU is released no earlier
than the cycle after the last MPDU of the PPDU has been marked.

An MPDU is marked however soon its end follows its QoS control field,
and however soon the next PPDU starts. The block holds the check of an
MPDU until the held copy of its peer and TID is loaded, so a short MPDU
can take a few clk_mac cycles more to its ACK, within the latency of
section 9. While a check can wait, the words of the next PPDU wait in the
RX FIFO. A ``phy_rx_start`` 1 to 4 clk_bb cycles after ``phy_rx_end``,
which a PHY gives when it abandons a reception after a false preamble
detection and restarts at once, therefore leaves the MPDU marked, and
the next PPDU is received as usual. A ``phy_rx_start`` in the cycle of
``phy_rx_end`` loses the MPDU (section 3.2).

An A-MPDU carries MPDUs of one peer and TID (IEEE 802.11n). Once an MPDU
of a PPDU has asked for a BlockAck, a later subframe of another peer or
TID in the same PPDU changes no window or bitmap. It is delivered if it
passes the tests of section 4.2, and the BlockAck reports the peer and
TID that asked for it. A subframe whose FCS fails, and whose header may
therefore be corrupted, never moves the held copy away from that peer
and TID.

10 Ordering rules
=================

Requests that can meet on one resource are settled as follows.

* A BlockAck that arrives while MPDUs of the next PPDU are being fetched
  settles only the MPDUs of the PPDU that it answers. The block stages no
  data beyond the current PPDU of an access category until that PPDU is
  settled by its response or time-out. It then composes the next PPDU of
  that category from the oldest unsettled descriptors, retries included,
  in ring order, and fetches its MPDUs in the order in which they will be
  sent.
* A PPDU carries up to ``TRACKER_ENTRIES`` MPDUs of one peer and TID,
  all with the aggregate bit and within the window of 64 sequence
  numbers from the first. An MPDU without the aggregate bit is sent
  alone, and so is an MPDU with the no-ack flag.
* When an MPDU under an agreement fails at the retry limit, the block
  sends a BlockAckReq for that peer and TID before the next A-MPDU of
  the access category, whatever that A-MPDU's peer or TID, with the
  sequence number of the oldest unsettled MPDU of the peer and TID in
  the ring, or of the one after the last failed MPDU when none is
  unsettled. Its receiver address is the address of the valid peer
  entry that holds the peer index of the failed MPDU, which the block
  reads from the peer table when the BlockAckReq falls due. A
  BlockAckReq whose peer index no valid entry holds is given up at
  once. While it is due, no A-MPDU of the access category is sent,
  so a later failure can never replace it, and MPDUs without the
  aggregate bit still go out. It is sent again at each response
  time-out until a BlockAck answers it, at most seven times in all for
  one failure (the first and six resends), and a BlockAck that answers
  it settles no MPDU. After the seventh goes unanswered it is given up,
  counted in no counter, and the access category goes on with its next
  PPDU. A BlockAckReq lost to a clk_bb reset counts as one of the
  seven. Unless a BlockAckReq is given up, the recipient window
  therefore never lags the oldest unsettled MPDU by more than two
  windows, far less than half the sequence space.
* The response time-out runs from the end of the PPDU to the start of a
  received PPDU. A reception that starts before the time-out holds it
  off until the reception ends, and the PPDU is then settled by the
  BlockAck or ACK if one was parsed, else by the time-out. An MPDU whose
  sequence number lies outside the bitmap of the BlockAck is marked for
  retry. A BlockAck or ACK that arrives while none is awaited is
  discarded.
* The time-out logic sees a reception 1 clk_bb cycle plus 4 to 5
  clk_mac cycles after the clk_bb edge that samples ``phy_rx_start``
  high, because the start word crosses the RX FIFO's pointer
  synchronizer and two registers first, and a time-out of N ticks falls
  due ``TICK`` x (N - 1) + 5 to ``TICK`` x N + 5 clk_mac cycles after the
  clk_bb edge that takes the last byte. A ``phy_rx_start`` sampled at
  least 1 clk_bb and 5 clk_mac cycles before the earliest due time holds
  the time-out, and one sampled later may find it fired, so that the
  PPDU is retried and its response discarded.
* The host sets the aggregate bit only for a peer and TID whose
  agreement has a buffer of 64.
* A response to a received frame goes out before any queued PPDU.
* A reception that starts before the response to the previous PPDU has
  been offered does not cancel it. The block offers the response within
  the latency of section 9, while the new PPDU is being received.
* Access categories win internal collisions in the order VO, VI, BE, BK;
  a beacon due at TBTT goes before all of them.
* Fetch requests are sent between received frames, never inside one.

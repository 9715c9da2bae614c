.. =====================================================================
.. spec.rst
.. Specification of the lmac block
.. =====================================================================

=================================
Pelotas-LMAC specification
=================================

1 Design
========

Pelotas-LMAC is the lower MAC of a 2x2 802.11n access point in IHP
SG13G2. The block ``lmac`` lies in a strip between the baseband, which
abuts its south edge, and the host subsystem on its north edge. It does
the tasks that must finish within an interframe space, with no firmware
in the loop. Received PPDUs arrive as bytes on the PHY interface, are split
into MPDUs, checked, acknowledged and staged for the host DMA. The host
writes TX descriptors into one ring for each access category (AC). The
block fetches each MPDU from the host just ahead of its transmission, sends
it alone or in an A-MPDU when EDCA grants the medium, and tracks it until
an ACK, a BlockAck or a time-out settles it. ACK, CTS, BlockAck and beacon
frames are built in hardware.

The ports, protocols, registers, formats, reset effects and ordering rules
are given in the Pelotas-LMAC interface, and the nets between the units in
the Pelotas-LMAC unit interfaces. This specification gives the function
behind them, the pipeline, the physical design and the budgets.

1.1 Units
---------

The block is one flat level with eight SRAM macros. Its units are listed
below. Planned cells are logic instances after synthesis, before scan and
the clock tree, and are an allocation of 31,000 instances that the first
synthesis corrects.

====================  ======================  ================  ==================================================  ====================  =======  =================  ========
Unit                  Module                  Clock             Function                                            Memories              Planned  Measured  Gated
====================  ======================  ================  ==================================================  ====================  =======  =================  ========
PHY interface         ``lmac_phy_if``         clk_bb, clk_mac   Pin registers, RX and TX asynchronous FIFOs,        none                  1,000    3,892              2,500
                                                                CCA synchronizer
RX parser             ``lmac_rx_parser``      clk_mac           Delimiter split, CRC-32, header decode, peer        peer table            4,500    4,636              4,082
                                                                lookup, RX staging writer, table clear
Block-ack scoreboard  ``lmac_ba_scoreboard``  clk_mac           Receive window and bitmap per peer and TID,         bitmaps, windows      2,500    3,371              3,357
                                                                held bitmap for responses, host table access
In-flight tracker     ``lmac_tracker``        clk_mac           MPDUs in flight, ACK and BlockAck matching,         none (flip-flops)     7,000    3,582              3,050
                                                                retry marking, settlement
Channel access        ``lmac_chan_access``    clk_mac           EDCA for four ACs, NAV, TSF, TBTT, response         none                  3,500    1,605              1,547
                                                                time-out
TX builder            ``lmac_tx_builder``     clk_mac           A-MPDU streaming with delimiters and FCS, ACK,      none                  4,000    5,643              4,093
                                                                CTS, BlockAck and beacon
Queue manager         ``lmac_queue_mgr``      clk_mac           Descriptor rings, PPDU composition, fetch           descriptors           2,500    6,411              5,628
                                                                requests, region space, status write-back
Staging               ``lmac_staging_rx``,    clk_mac, clk_sys  RX frame store, TX regions, pointer crossings,      four 512x32           2,000    5,841              4,833
                      ``lmac_staging_tx``                       AXI4-Stream adapters                                two-port
Register file         ``lmac_csr``            clk_cfg           AXI4-Lite slave, configuration, indirect table      none                  4,000    4,942              3,967
                                                                access
Total                                                                                                                                     31,000   40,555             33,659
====================  ======================  ================  ==================================================  ====================  =======  =================  ========

The measured column is the synthesis of the RTL of release 1.0 with the
units kept apart (``make synth-units``), including 632 cells of reset
network and wiring at the top level, and the gated column that of the
RTL of release 1.1, with 602 cells at the top level. The clock gates of
release 1.1 (section 7.1) took the block to 33,659 cells in that run and
33,032 in the flat synthesis, 6.6% above the plan. The frozen RTL of the first full
pass gave 40,321 cells. ``TRACKER_ENTRIES`` is set to 16, the value in
the accepted range that comes nearest the planned 31,000 cells. The
tracker measured 6,811 cells at 32 entries in an earlier synthesis, about
3,250 more than at 16. The block still comes out 30% above the plan, and the
allocation above is corrected by the measured column rather than by
padding or cutting function. The largest departures are the two 8-entry
PHY FIFOs (about 600 flip-flops against a plan of 1,000 cells for the
whole unit), the queue manager's settled flags and BlockAckReq state, and
the output stages and request FIFO of the staging units. The flat
synthesis of the same RTL gives 40,116 cells and 7,888 flip-flops.

The CRC-32 is one combinational module, ``lmac_crc32``, used by both the
RX parser and the TX builder. Every kit cell that the RTL names sits in a
wrapper: ``lmac_sram_*`` for each macro type, ``lmac_clock_gate``
(sg13g2_slgcp_1), ``lmac_sync`` and ``lmac_reset_sync``. The tracker size
is the parameter ``TRACKER_ENTRIES``, 32 as planned and 16 to 40 accepted,
and is set to 16.

1.2 Origin of the approach
--------------------------

The block takes two ideas from "A combination logic design for a high
speed IEEE 802.11 MAC controller". Control frames are answered by a
hardware handler with no firmware in the loop (section I and section II.1
of that paper), and time-critical management frames such as the beacon
are also built in hardware (section III). The FCS is computed by a parallel
CRC circuit (section II.6), which that design runs at 4 bits per clock for
its MII and this block widens to 32 bits per clock. The paper also shares
one counter between its backoff, IFS and ACK timers because only one of
them runs at a time (section III). EDCA counts four backoffs at once, so
this block keeps one backoff counter for each AC.

2 Normal operation
==================

2.1 Receive path
----------------

The PHY interface registers each byte at the pins, packs the bytes into
32-bit words and writes them into the RX FIFO. The first word of a PPDU
carries the RX vector. The RX parser takes one word per clk_mac cycle, so
it keeps up with the PHY at any phase.

Each delimiter of an A-MPDU starts on a word boundary, because every
subframe is padded to 4 bytes. The parser checks the CRC-8 and the signature
of each delimiter in one cycle. A delimiter that fails is counted in
``CNT_RX_DELIM`` and the search goes on at the next word. A delimiter of
length 0 is skipped as padding. Without the A-MPDU bit the whole PSDU is
one MPDU, whose end is given by ``phy_rx_end``.

The CRC-32 register takes 32 bits in one cycle. The last word of an MPDU
may hold 1 to 4 bytes, and the module has a separate update term for each
of the four byte counts. The FCS is correct when the register ends at the
residue given in the Pelotas-LMAC unit interfaces, section 9.

The header is decoded while the frame arrives: frame type and subtype,
retry bit, duration, the three addresses, sequence control, and the QoS
control field with its TID and ack policy. The first address is matched
against ``MAC_ADDR``, the group bit and ``CTRL.PROMISC``.

The transmitter address is complete after byte 15. The parser then reads
the peer table at ``hash0`` (way 0) and at ``128 + hash1`` (way 1) in two
consecutive cycles, and the transmitter is found when either entry is
valid and holds its address. The lookup ends long before the FCS of the
shortest MPDU. Peers that collide in way 0 rarely collide in way 1 as
well, because the two hashes are independent. The lookup is made once
for a PPDU, and again with the next MPDU whenever the MPDU of the last
lookup fails its FCS, one cycle after that check, so that a corrupted
transmitter address never stands for the PPDU (Pelotas-LMAC interface,
section 4.2). The peer table port serves the table clear after a clk_mac
reset first, then the lookup reads, then host accesses, and leaves its
other cycles to the queue manager's search for a BlockAckReq address
(section 2.2).

An MPDU is written into RX staging as it arrives, behind a reserved status
beat, FCS included. When its FCS is correct and it is to be delivered, the
status beat is written and the frame is committed. The commit makes the
frame visible to the clk_sys side, which sends it on ``m_axis_rx_`` with
``tkeep`` trimming the FCS. A frame that fails or is not delivered is
dropped by moving the write pointer back to the last commit. A frame that
does not fit in the free space is dropped and counted in
``CNT_RX_NOSPACE``. An MPDU of more than 4,084 bytes without FCS cannot be
stored at all, because RX staging holds 4,096 bytes. With MPDUs of 1,534
bytes two frames fit, and the host has at least the time of one further
MPDU at the PHY (about 19 us) to take each committed frame before frames
are dropped.

The scoreboard keeps a 64-bit receive bitmap and a window for each peer
and TID that has an agreement. For the first MPDU of a peer and TID in a
PPDU it reads the window and bitmap entries into registers. The held copy
is updated as each MPDU is committed, except an MPDU with the No Ack
policy, which changes no window or bitmap, and is written back when the PPDU ends
or another peer and TID takes its place. An MPDU dropped for lack of space
is not marked. Sequence numbers are compared modulo 4,096 as the offset
from the window start.

The update of the held copy by a committed MPDU follows the immediate
BlockAck rules of IEEE 802.11, as listed below.

===========================================  ===========================================
Offset of the sequence number                Update
===========================================  ===========================================
0 to window size - 1                         Set the bit at the offset
Window size to 2,047                         Move the window start to sequence number -
                                             window size + 1, shift the bitmap, set the bit
2,048 to 4,095 (older than the window)       No change
===========================================  ===========================================

A BlockAckReq moves the window start to its starting sequence number when
that lies ahead of the window start, clearing the bits that leave the
window.

The responses are given in the Pelotas-LMAC interface, section 9. The
response is prepared while the frame is still arriving. Address match,
frame type and ack policy are known from the header, the duration field is
computed from it, and the bitmap is held in registers. No SRAM read lies
on the response path. The block offers the response at once with bit 24
of ``phy_tx_vector`` set, and the baseband places it on the air one SIFS
after the end of the received PPDU. Data PPDUs and beacons carry bit 24
clear and go on the air as offered, since channel access has already timed
them to a slot boundary (Pelotas-LMAC interface, section 3.4). An MPDU is acknowledged only once it has been committed to
RX staging.

2.2 Transmit path
-----------------

The host writes descriptors into the ring of an AC and moves
``RING_TAIL``. The queue manager composes the next PPDU of each AC from its
oldest unsettled descriptors in ring order, under the rules of the
Pelotas-LMAC interface, section 10. The PSDU length of a PPDU must also fit
the 16 bits of ``phy_tx_vector``, and composition stops before a
subframe that would take the PSDU past 65,535 bytes. An A-MPDU subframe is a
delimiter, the MPDU, its FCS and padding to 4 bytes, with no padding after
the last subframe. The PSDU length is known from the descriptors before the
first byte is sent.

TX staging holds one cut-through region of 1,024 bytes for each AC. The
queue manager asks the host for MPDU data in chunks of at most 256 bytes,
in the order in which the bytes will be sent. It asks for a chunk only when
the region has room for all of it, counting the bytes of requests not yet
answered as taken, so the host stream never waits on a full region. Each
backlogged AC keeps its first chunks staged and starts at once when it is
granted. Space is freed as each word is sent, and the rest of the PPDU is
fetched while the region drains. The format of the requests and answers is
given in the Pelotas-LMAC interface, section 4.3.

When EDCA grants an AC, the TX builder writes the vector word and then the
subframes into the TX FIFO, one word per cycle. It writes a delimiter,
streams the MPDU from staging, appends the FCS computed at 32 bits per
cycle, and pads. It loads one tracker entry for each MPDU as it is sent.

After the PPDU has left the pins, channel access waits for its response.
The time-out ``IFS.response_timeout`` counts from the end of the PPDU, and
a PPDU that is being received when it expires is waited for to its end.
The response settles the MPDUs in the tracker as listed below.

=====================================  ==========================================================
Outcome for an MPDU                    Result
=====================================  ==========================================================
ACK received, or its bit set in the    Done and acknowledged, status written to its descriptor
BlockAck
Bit clear or time-out, retries made    Retries made plus one, kept for the next PPDU of its AC
below the retry limit
Bit clear or time-out, retries made    Done and failed, status written to its descriptor
equal to the retry limit
=====================================  ==========================================================

An MPDU with the no-ack flag is settled as done, without the acknowledged
bit, when its PPDU has left the pins.

The tracker compares a BlockAck with all its entries in two pipeline
stages. The first stage computes each entry's offset from the starting
sequence number and checks that it lies within the 64 bits of the
bitmap. The second selects the bitmap bit of each entry and marks it
acknowledged or for retry. The settled entries are then written back one per cycle.
``RING_DONE`` moves past each settled slot that follows it without a gap,
and ``IRQ_STATUS`` records the settlement.

A PPDU is settled before anything beyond it is staged for its AC. The
next PPDU of that AC is then composed from the oldest unsettled
descriptors, retries included. A retried MPDU is thus fetched again and
sent in ring order with the rest.

After a failure under an agreement the queue manager holds the A-MPDUs
of that AC until its BlockAckReq is answered or has been sent seven
times. The starting sequence number comes from a search of the ring for
the oldest unsettled MPDU of the BlockAckReq's peer and TID, which reuses
the composition's slot register. A descriptor names its receiver only by
peer index, so the receiver address comes from the peer table. When the
BlockAckReq falls due, the queue manager reads the table from entry 0
upwards and takes the address of the first valid entry that holds the
peer index, or gives the BlockAckReq up when no entry does. The walk
takes 256 reads at most, about 2.2 us at 115 MHz when no lookup or host
access interrupts it, far less than the AIFS before the next access of
the AC. Nothing of the BlockAckReq is taken from TX staging, whose words
a clk_sys reset can take away.

A reset cuts a PPDU in one of two ways. After a clk_sys reset TX
staging cannot give the rest of its words, so the builder sends zeros to
keep the PPDU's length, inverts the FCS of every MPDU that took such a
word and settles the PPDU as lost. A clk_bb reset ends the PPDU at once.
The builder returns to idle, the queue manager stops the fetch of the
cut PPDU, and TX staging drops the answers still due before it offers
the region to the next PPDU of that AC. The outcomes at the ports are
given in the Pelotas-LMAC interface, section 8.

A PPDU is counted only when the PHY interface reports its end, since a
clk_bb reset can still cut it after the builder has written its last
word. The builder keeps one outcome for each PPDU whose first word has
entered the TX FIFO (sent, beacon, response, or lost for a PPDU with a
damaged MPDU) and takes the oldest at each reported end. A cut PPDU
counts as lost at its end whatever its outcome. The TX FIFO holds less
than two PPDUs of the shortest kind, so four outcomes cover every PPDU
that can be outstanding.

2.3 Channel access
------------------

The microsecond tick of ``TICK`` drives all timers of channel access.
The medium is busy while ``phy_cca`` is high, while a PPDU is received or
sent, or while the NAV is not zero.

The NAV is loaded with the duration field of a frame that is addressed to
another station, when that value exceeds the NAV remaining, and counts down
by one each microsecond from the end of that frame. A duration field with
bit 15 set carries no duration and leaves the NAV unchanged. The update
rule and the start of the count at the last byte follow "A combination
logic design for a high speed IEEE 802.11 MAC controller", section II.3.
Note that the paper counts its NAV in milliseconds, whereas this design
counts microseconds, the unit of the duration field.

Each AC with a composed PPDU waits until the medium has been idle for its
AIFS, which is SIFS plus AIFSN slots. It then counts its backoff down by
one for each idle slot, and holds the count while the medium is busy. The
backoff is drawn uniformly from 0 to CW, where CW starts at
2^ECWmin - 1. CW becomes 2CW + 1, up to 2^ECWmax - 1, after a PPDU that
got no response, and returns to its minimum after a response and after an
MPDU reaches its retry limit. An AC whose count reaches zero sends its PPDU.
When two or more reach zero in the same slot, the order given in the
Pelotas-LMAC interface, section 10, decides, and each losing AC draws a new
backoff from its doubled CW without changing any retry count. Backoff
values are random, and only their range can be checked.

The TSF counts microseconds from the end of the clk_mac reset. As an
access point the block keeps its TSF as the reference and does not adjust
it from received frames. TBTT falls where the TSF is a multiple of the beacon
interval times 1,024. At TBTT, with ``CTRL.BEACON_EN`` set, the beacon is
queued ahead of all ACs. It is sent once the medium has been idle for
SIFS plus one slot, with no backoff. The builder streams the template and
writes into bytes 24 to 31 the TSF of the cycle in which the beacon was
granted, less than 1 us before the first byte leaves the pins.

The template is a single copy in ``u_desc``, so the host replaces it under
the template lock of the Pelotas-LMAC interface, section 7.4. The lock is
granted between beacons, no beacon starts while it is held, and a TBTT
that falls during it is served after the release. Each beacon therefore
carries one template version whole. A template write without the lock,
and a descriptor write to a pending slot, are refused with SLVERR.

3 Pipeline and latency
======================

3.1 Response path
-----------------

The response path runs from the cycle of the last PSDU byte at the PHY
pins to the cycle in which ``phy_tx_start`` offers the first byte of the
ACK, CTS or BlockAck. Its limit is 14 clk_mac plus 6 clk_bb cycles, which
is 14 x 7.407 + 6 x 12.5 = 103.698 + 75.0 = 178.698 ns, locked at 178.69
ns (section 12.1). The stages are listed below. A pointer synchronizer is
counted as two stages plus up to one destination cycle of phase between
the clocks.

==============================================================================  ======  =======
Stage                                                                           clk_bb  clk_mac
==============================================================================  ======  =======
PHY input register takes the last byte and ``phy_rx_end``                       1
Last word and its end flag written into the RX FIFO                             1
RX FIFO write pointer synchronizer, with phase                                          3
FIFO read into the RX word register                                                     1
CRC-32 of the last word, FCS compared in eight 4-bit parts, scoreboard request          1
FCS result combined, commit, scoreboard bitmap merged                                   1
Response decision registered, mark taken into the held bitmap                           1
Response released, bitmap and window start copied by the builder                        1
Vector word into the TX FIFO                                                            1
First PSDU word (frame control and duration) into the TX FIFO                           1
TX FIFO write pointer synchronizer, with phase                                  3
Vector and first byte into the output registers, ``phy_tx_start``               1
Total                                                                           6       10
Limit                                                                           6       14
==============================================================================  ======  =======

The path takes at most 10 x 7.407 + 6 x 12.5 = 74.1 + 75.0 = 149.1 ns and
leaves 29.6 ns, four clk_mac cycles, for the wire delay of the two
crossings. The RX word register, the split FCS compare and the registered
response decision were added to meet the clk_mac period at placement
(Pelotas-LMAC layout runs). The workload run of the testbench measures
125 ns at 7.407 ns (137.5 ns at 8.695 ns in releases 1.x), because the
phase of each synchronizer is usually less than a whole cycle. The clk_bb
side has no spare cycle. Its PHY side therefore reads the vector word and
the first PSDU word of the TX FIFO in the same cycle when both become
visible at one edge. The count assumes ``phy_rx_end`` in the cycle of the
last byte, and an end strobe that comes later delays the response by the
same time.

The commit and the response release take separate cycles, so that the
bitmap that the builder copies already holds the last MPDU without a
bypass.

The scoreboard prepares the outcome of a mark or BlockAckReq slide in two
register stages within these rows. The request stage registers the
sequence number's distances from the window in the cycle of the last
word's CRC, the merge stage shifts and merges the bitmap in the cycle of
the FCS result, and the held copy takes the outcome in the next cycle.
The stages therefore add no cycle to the path.

A short MPDU under an agreement can end before the held copy of its peer
and TID is loaded, and its check then waits for it (Pelotas-LMAC
interface, section 9.1). The check comes at most six clk_mac cycles after
the QoS control word, and the response of such an MPDU takes at most
14 clk_mac and 4 clk_bb cycles, 14 x 7.407 + 4 x 12.5 = 153.7 ns
(13 x 7.407 + 4 x 12.5 = 146.3 ns when no other entry is written back
first), within the limit. A lone QoS data MPDU of 30 bytes measured
137.5 ns at eight clock phases in a directed simulation at 8.695 ns in
release 1.1.

While a check can wait, the RX FIFO is not read, because a word of the
next PPDU would clear the header flags that the check reads. Release 1.2
held nothing, so a ``phy_rx_start`` soon after ``phy_rx_end`` ended the
wait and the MPDU went unmarked. The hold (``rxw_hold``) is high with
every PPDU word at the parser while the MPDU has requested its entry or
requests it in that cycle, and while the check waits. A check can wait
only after an end word that meets such a request, so the hold covers the
word that the FIFO would give in the end word's own cycle, which would
reach the parser in the first cycle of the wait. The hold is taken from
registers and the load request alone. It crosses about 800 um from the
parser to the FIFO's read side, and the next state of the check flags
would have added the parser's end-word logic to that path.

The hold costs one cycle after each word of an MPDU that has requested
its entry, and at most five cycles in a wait, since the check comes at
most six cycles after the QoS control word, which reaches the parser at
least one cycle before the end word. Words reach the parser at most once
in 6.75 clk_mac cycles at the PHY's rate, and the FIFO gives them one
every two cycles during a run of held words, so the parser still keeps
up. Two words can follow each other closely only at the end of a PPDU,
where the end entry follows the last word by one clk_bb cycle. The end
word can then wait one clk_mac cycle, which takes the path of the table
above to at most 11 x 7.407 + 6 x 12.5 = 156.5 ns, within the limit.

The RX FIFO must take every entry that the PHY side writes during the
hold. The write side counts an entry as used from its write until it
sees the read pointer move past it. That takes at most 3 clk_mac cycles
for the write pointer synchronizer with phase, 5 for the hold, 4 behind
earlier entries, 1 for the read and 1 for the published pointer, and
3 clk_bb cycles for the read pointer synchronizer with phase, together
14 x 7.407 + 3 x 12.5 = 141.2 ns, within 12 clk_bb cycles. The PHY gives one
byte per cycle, so a full word needs 4 cycles, an end entry follows a
word at the earliest in the next cycle, and a start entry follows the end
at the earliest in the next cycle. Successive starts lie at least a
preamble apart on the air (16 us), so at most one start falls into the
window. The densest sequence in 12 cycles is therefore a word, the end
entry, the start entry and two words of the next PPDU, 5 entries of the
8. The FIFO is never full during a hold, so no word is lost to an
overrun.

3.2 Throughput
--------------

The PHY moves one byte per clk_bb cycle, 80 MB/s in each direction. The
clk_mac side moves one 32-bit word per cycle, 4 x 135 = 540 MB/s, which is
6.75 times the PHY rate, and the parser and the builder do not limit it. The
host side moves one 64-bit beat per clk_sys cycle, 8 x 100 = 800 MB/s. The
block therefore runs at the full PHY rate in both directions as long as the
host answers in time (section 3.3) and takes received frames as they are
committed.

A beacon is read from the descriptor table, eight bytes an entry, through
the queue manager's memory sequencer. A template read takes 8 clk_mac
cycles from the builder's request to the next request, 69.6 ns at
115 MHz, while the PHY takes the eight bytes in 100 ns. The builder asks
for the next entry as soon as its spare register is free, so one entry is
read while the last is pushed, and the sequencer starts no settlement,
fetch or composition job until the builder holds two whole entries. That
happens only once the TX FIFO and the builder's FIFO are full, and a job
started then delays the next read by at most 6 cycles, while more than
48 bytes wait in the FIFOs and the registers.

A host table access delays the next template read by at most 4 cycles.
While the builder is short of entries and its next read does not wait
for room in the FIFOs, the sequencer serves a host access only after two
template reads, counted from the time the builder became short or from
the previous host access. A host access that starts while the builder
holds two entries or waits for room finds the FIFOs full.

The template reads therefore meet the following budget at 115 MHz from
the beacon's first byte on. Entry k is needed at the pins 100k ns after
the first byte, and it reaches them as long after its return as entry 0
did. Until the FIFOs are first full, entry k returns at most
8k + 4 floor(k/2) cycles after entry 0, 10k cycles or 87k ns for even k.
Entry 1 then returns 30.4 ns and entry 2 26.1 ns before its bytes are
needed, and every later entry by more. Once the FIFOs are full, the
reads outpace the PHY, and a job or a host access delays a read only
while more than 48 bytes, 480 ns of the PHY's time, wait ahead of the
pins.

3.3 Host fetch latency
----------------------

The cut-through regions assume that the host answers each fetch request
within a bounded time. A chunk is requested as soon as the region has room
for its 256 bytes. At most 1,024 - 256 = 768 bytes are then staged or
requested ahead of it. The PHY sends those bytes in 768 x 12.5 ns = 9.6 us,
and the first byte of the new chunk must have crossed into clk_mac by then.
The window is spent as listed below.

===============================================================  ============
Part of the window                                               Time (us)
===============================================================  ============
PHY time of the 768 bytes ahead of the chunk                     9.6
Unused tails of 8-byte beats, up to 7 bytes in each of           -0.26
three chunks ahead
Request FIFO crossing into clk_sys and request beat              -0.05
First answer beat across the TX staging pointers into the        -0.10
builder, with the SRAM read and the TX FIFO
Left for the host                                                9.19
Fixed for the host in the interface                              5.0
Margin                                                           4.19
===============================================================  ============

The interface therefore asks each answer to start within 5 us of its
request, about half of the window. The margin covers a request that waits
behind an RX packet on ``m_axis_rx_`` (requests are sent only between
received frames) or for a host that withholds ``m_axis_rx_tready``, up to
the 4 us that the interface allows (Pelotas-LMAC interface, section 4.3). While the block transmits it receives nothing, and RX staging has
normally drained long before. A received PPDU is followed by at least
SIFS, and the longest packet, a status beat and 4,084 bytes, takes 512
clk_sys cycles or 5.12 us. An answer that starts later than the window
allows leaves the region empty and the PPDU cannot go on, which makes the
window a hard limit for the host.

4 Memories
==========

The eight macros are assigned as listed below. Port A is on clk_mac in
all macros.

==========  ===============================  =============  ==============  =================================================
Instance    Macro                            Port A         Port B          Contents
==========  ===============================  =============  ==============  =================================================
u_rxs0      RM_IHPSG13_2P_512x32_c2_bm_bist  write          clk_sys, read   RX frame store, even words
u_rxs1      RM_IHPSG13_2P_512x32_c2_bm_bist  write          clk_sys, read   RX frame store, odd words
u_txs0      RM_IHPSG13_2P_512x32_c2_bm_bist  read           clk_sys, write  Four TX regions of 1 KB, even words
u_txs1      RM_IHPSG13_2P_512x32_c2_bm_bist  read           clk_sys, write  Four TX regions of 1 KB, odd words
u_desc      RM_IHPSG13_1P_256x64_c2_bm_bist  read, write                    Four rings of 48 descriptors, beacon template
u_peer      RM_IHPSG13_1P_256x64_c2_bm_bist  read, write                    Peer table, two ways of 128
u_bitmap    RM_IHPSG13_1P_256x64_c2_bm_bist  read, write                    Receive bitmap per peer (32) and TID (8)
u_window    RM_IHPSG13_1P_256x32_c2_bm_bist  read, write                    Window start, size and agreement per peer and TID
==========  ===============================  =============  ==============  =================================================

The clk_mac side moves one 32-bit word per cycle, alternating between the
even and the odd macro of a pair. The host side moves one 64-bit beat per
clk_sys cycle from both macros of a pair at one address.

Every SRAM output is captured by a flip-flop placed at the macro pins,
with no logic in between. The reason is the access time. The 512x32
two-port macro takes 6.45 to 6.86 ns from clock to data over the slow
corner table of the kit's Liberty, about 6.6 ns at the clock slews and
loads of this design, and 6.9 ns with the 5% derate. That
leaves 0.5 ns of the 7.407 ns clk_mac period for setup, skew and the
wire to the register, and no room for logic. The SRAM clocks therefore
arrive early by a planned offset (section 12.2). The wrapper's read data are
valid two cycles after the request.

The BIST inputs are tied inactive, the bit masks are tied to all ones, and
A_DLY and B_DLY are tied to 1. Tied inputs need no hold repair.

The staging macros need no clearing, since their pointers are reset. The
four single-port tables power up with random contents. After a clk_mac
reset the block writes 0 into all 256 entries of each of them in parallel,
one entry per cycle, which takes 256 cycles or 1.9 us. Until
``STATUS.TABLES_READY`` is set, received frames are dropped without a
response and table accesses from the register file wait.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The four clocks enter as ports of the same name, which the constraints
also use as clock names. They are listed below.

=========  ===========  ========================================  ===================================================
Clock      Period (ns)  Source and relation                       Loads
=========  ===========  ========================================  ===================================================
clk_mac    7.407        Chip PLL, 135 MHz, main clock             Every clk_mac unit, SRAM ports A
clk_cfg    14.814       clk_mac divided by two, edge-aligned      ``lmac_csr``
clk_bb     12.5         Baseband, 80 MHz, asynchronous            PHY registers, FIFO baseband sides
clk_sys    10.0         System bus, 100 MHz, asynchronous         Staging ports B, AXI4-Stream adapters
=========  ===========  ========================================  ===================================================

clk_cfg is made from clk_mac by two in the clock controller, and its
rising edges are aligned with those of clk_mac at the pins. The two are
timed together both ways, and configuration reaches the clk_mac units
over timed paths. No single-cycle pulse and no toggle crosses between them.
Commands from clk_cfg are levels held until a clk_mac acknowledge, which
is itself a level. Counters and interrupt-pending bits live in clk_mac and
are read by clk_cfg over the timed paths.

5.2 Asynchronous crossings
--------------------------

clk_mac is on one side of each asynchronous crossing. The crossings and
their schemes are listed below.

=================================  ==================  ===========================================
Crossing                           Direction           Scheme
=================================  ==================  ===========================================
RX PHY FIFO                        clk_bb to clk_mac   Gray pointers
TX PHY FIFO                        clk_mac to clk_bb   Gray pointers
``phy_cca``                        port to clk_mac     Two-flop synchronizer
RX staging frame commit            clk_mac to clk_sys  Held value, synchronized request and
                                                       acknowledge
RX staging read pointer            clk_sys to clk_mac  Gray pointer
TX staging write pointer           clk_sys to clk_mac  Gray pointer
TX staging read pointer            clk_mac to clk_sys  Gray pointer
Fetch-request FIFO                 clk_mac to clk_sys  Gray pointers
Resets                             each neighbour      Two-flop synchronizer of the early request
=================================  ==================  ===========================================

A Gray pointer moves by at most one step per source cycle. A frame commit
moves the RX write pointer by a whole frame at once, which would change
several Gray bits together. It therefore crosses as a value held stable
from the request until the acknowledge. Register values used across an
asynchronous boundary move with a handshake and are not sampled as
static.

Every crossing bit is bounded by set_max_delay of the smaller of its source
and destination periods. Since clk_mac is on one side of each crossing and
has the shortest period, the bound is 7.407 ns throughout (8.695 ns in
releases 1.x). The bound on the
source period keeps each change of a pointer bit in flight for less than
one source cycle, and two steps of one pointer cannot arrive out of
order. The skew between the bits of one pointer is at most the bound less
the shortest path, and 7.407 ns is less than each destination period
(7.407, 10.0 and 12.5 ns), so the destination sees at most one step of
skew. This is the Gray-pointer skew target, and it is checked on the
routed block.

5.3 Resets
----------

Each domain has a reset port and ``lmac_reset_sync``. The effects of
a reset of one domain alone are given in the Pelotas-LMAC interface,
section 8. The reset input is asserted asynchronously, and the synchronizer
at once sends an early request, which each neighbour synchronizes into its
clock. Each neighbour then blocks its side of the crossings with that
domain. The flip-flops of the resetting domain are cleared 8 of its cycles
after the reset input falls. On release the domain leaves reset first and
the request ends one cycle later. A neighbour thus unblocks its crossings
only when the domain is running.

The resetting domain blocks its own side at once. Its early request
gates the read side of every crossing FIFO that it reads, the pointer
and count registers that it takes from a neighbour, and
``s_axis_tx_tready`` in clk_sys, from the fall of the reset input until
its flip-flops are cleared. A neighbour that clears its pointers when it
sees the request can then never show the resetting domain a jump that it
would take as new entries or new space, and nothing from before the
reset reaches a port after its fall.

The order matters because of a failure that the first scheme allowed. The
flip-flops of a crossing are cleared by an asynchronous reset whose arrival
differs from one flip-flop to the next, while the running neighbour keeps
sampling them. A neighbour could then take a pointer or a request that is
half cleared, and corrupt its live state. The early request blocks
the crossings before any flip-flop of the resetting domain changes.

The clear comes at the eighth clock edge after the request, at least 7
full cycles of the resetting domain later. An asynchronous neighbour needs
at most 3 of its cycles to synchronize the request, phase included, and one
more to block. The slowest case is a clk_mac reset seen by clk_bb, which
needs 4 x 12.5 = 50.0 ns against 7 x 7.407 = 51.8 ns. clk_cfg needs no such
margin, because it is timed together with clk_mac and a clear that starts
at a clk_mac edge settles before the next edge. A reset pulse must last at
least 16 cycles of its clock, so that the 2 input stages and the 8-cycle
delay have run before the input is released.

The clk_bb request has loads at both ends of the strip, the RX side of the
PHY interface at one end and the TX builder with the TX side of the PHY
interface at the other (section 12.2). The TX side therefore takes it from
a register of its own (``bb_rst_in_tx``), one clk_mac cycle after the
synchronizer. clk_mac then needs at most 5 of its cycles to block the TX
FIFO, 5 x 7.407 = 37.0 ns, far less than the 7 x 12.5 = 87.5 ns before the
clk_bb flip-flops are cleared.

5.4 Modes
---------

There are two modes. In ``func`` the test inputs ``scan_en`` and
``test_mode`` are held at 0. In ``shift`` both are 1, every clock pin runs
at 20 MHz from the tester with one phase, the clock gates are held open
through their test enable, and the reset synchronizers are bypassed so
that the reset ports reach the flip-flops directly. Capture cycles run at
the same 20 MHz with ``scan_en`` at 0 and are slower than ``func`` within a
domain, while capture across domains is not timed and must be masked by
the pattern generator.

6 Floorplan
===========

6.1 Die size
------------

The die is derived from the macro sizes in the kit's LEF files, which are
listed below.

===============================  ===========  ============  =====
Macro                            Width (um)   Height (um)   Count
===============================  ===========  ============  =====
RM_IHPSG13_2P_512x32_c2_bm_bist  685.49       219.77        4
RM_IHPSG13_1P_256x64_c2_bm_bist  784.48       118.78        3
RM_IHPSG13_1P_256x32_c2_bm_bist  416.64       118.78        1
===============================  ===========  ============  =====

The outline is about 4:1 with the long side east-west, and its area is
set by the standard-cell area A at the starting utilization of 52%.
Utilization is the standard-cell area over the core area less the area
that the macros block. Each macro blocks its area, a 20 um keep-out on its
pin side and half of the 10 um gap on each of its east and west sides,
that is (w + 10) x (h + 20). The blocked area is listed below.

===============================  ==================  =====  ==============
Macro                            Blocked (um2)       Count  Total (um2)
===============================  ==================  =====  ==============
RM_IHPSG13_2P_512x32_c2_bm_bist  695.49 x 239.77     4      667,035
RM_IHPSG13_1P_256x64_c2_bm_bist  794.48 x 138.78     3      330,774
RM_IHPSG13_1P_256x32_c2_bm_bist  426.64 x 138.78     1      59,209
Total                                                       1,057,018
===============================  ==================  =====  ==============

The core area is A / 0.52 + 1,057,018 um2. The die adds a margin of
20.16 um (7 sites) at the east and west and 22.68 um (6 rows) at the north
and south, and the die height D follows from
(4D - 40.32) x (D - 45.36) = core area. The floorplan rounds the core to
whole rows of 3.78 um and sites of 0.48 um.

Before the first synthesis, A was an estimate. The 6,300 scan flip-flops
of 63.50 um2 take 400,050 um2, and the other 24,700 instances were taken
at about 11.5 um2 each, 284,050 um2. A was then 684,100 um2, which gave a
die of about 3,180 by 795 um.

With the RTL of release 1.0, A after the scan swap is 804,042 um2 (7,888
flip-flops), and the derivation is listed below. The frozen RTL gave
802,418 um2 before the response bit and the template lock were added.

=========================================  ==========================
Quantity                                   Value
=========================================  ==========================
A / 0.52                                   1,546,235 um2
Core area                                  2,603,253 um2
Die height D                               834.64 um
Core, rounded                              3,295.20 x 790.02 um
                                           (6,865 sites, 209 rows)
Die                                        3,335.52 x 835.38 um,
                                           2,786,427 um2, 3.99:1
Utilization at the start of placement      51.9%
=========================================  ==========================

With the gated RTL of release 1.1, A after the scan swap is 746,734 um2
(7,888 flip-flops and 132 clock gates), and the outline was derived
again as listed below.

=========================================  ==========================
Quantity                                   Value
=========================================  ==========================
A / 0.52                                   1,436,027 um2
Core area                                  2,493,045 um2
Core, rounded                              3,233.28 x 771.12 um
                                           (6,736 sites, 204 rows)
Die                                        3,273.60 x 816.48 um,
                                           2,672,829 um2, 4.01:1
Utilization at the start of placement      51.9%
=========================================  ==========================

The die of release 1.0 was 3,335.52 by 835.38 um (2,786,427 um2). The
new die lies 4.2% under the limit of 2,790,000 um2.

6.2 Macro rows
--------------

The north row holds the four staging macros in orientation R0, so that
their pins, which lie on the bottom edge of the LEF, face south into the
logic. RX staging takes the west half and TX staging the east half, with
the host channel between them. The south row holds the four single-port
macros mirrored (MX), so that their pins face north. Window state and
bitmaps lie west of the PHY channel, and the peer table and descriptors
east of it. Each row is flush with the core edges at both ends, with 10 um
gaps between neighbours, so the width that the macros leave in a row goes
to its channel. The host channel is 468.96 um wide and the PHY channel
441.12 um (530.88 and 503.04 um in release 1.0). The channels were at
least 350 and 300 um wide in the first plan, and the floorplan stops if
a row cannot keep them.

The standard cells fill the band between the keep-outs, about 406 um
high, and the two channels. RX units are placed in the west, TX units in
the east, and channel access, tracker and register file in the middle.
All north-south signals pass through the two channels, because the SRAMs
block Metal1 to Metal4.

6.3 Pins
--------

The pins are placed by interface and edge as listed below, on Metal2 and
Metal4, which run north-south.

=================================================  =====  =====  ============
Interface                                          Pins   Edge   Channel
=================================================  =====  =====  ============
``m_axis_rx_``                                     77     north  host
``s_axis_tx_``                                     78     north  host
``s_axil_`` and ``irq``                            107    north  host
clk_mac, clk_cfg, clk_sys and their resets         6      north  host
``scan_en``, ``test_mode``, ``scan_in``,           18     north  host
``scan_out``
``phy_`` (RX, TX and ``phy_cca``)                  66     south  PHY
clk_bb and ``rst_bb_n``                            2      south  PHY
=================================================  =====  =====  ============

The host channel carries 286 pins, 171 on Metal2 and 115 on Metal4, and
the PHY channel 68, 35 on Metal2 and 33 on Metal4. In release 1.0 the
pin placer chose their order, over 489 um of the host channel and 461 um
of the PHY channel. From release 1.1 the floorplan keeps that order and
each pin's layer, from ``flow/pin_order.txt``, written from the release
1.0 layout. A slot holds one pin on each layer, and the slots are spread
evenly over the channel less its keep-outs: the host pins over 1,465.9
to 1,807.7 um at 1.92 um, the PHY pins over 1,265.3 to 1,640.6 um.

6.4 Spare cells
---------------

From release 1.2 the block carries spare cells, so that a later change of
the function can be made in the metal and via layers alone. They are
ordinary standard cells with no function, in groups of a fixed mix chosen
for the small changes that a lower MAC most often needs: a gated enable,
an inverted flag, an extra term in a decode, a multiplexer on a field,
and one register. The mix of one group is listed below.

==================  =====  ======================================================
Cell                Count  Use
==================  =====  ======================================================
sg13g2_inv_1        2      inversion, or an inverter pair as a delay
sg13g2_nand2_1      2      two-input terms
sg13g2_nor2_1       2      two-input terms
sg13g2_a21oi_1      1      an added term in an enable or a clear
sg13g2_o21ai_1      1      an added term in an enable or a clear
sg13g2_mux2_1       1      a field select
sg13g2_xor2_1       1      a compare or parity bit
sg13g2_buf_2        1      a longer wire or a second load
sg13g2_sdfrbpq_1    1      a register, of the design's scan kind so that it can
                           later join a chain
sg13g2_tielo        4      constant inputs, at most eight pins each
sg13g2_tiehi        1      the flip-flop's reset, held inactive
==================  =====  ======================================================

Every spare input is tied to a tie cell of its own group, and the outputs
are left open. The library's fanout limit of 8 binds tie nets too, so no
tie cell drives more than eight pins, and repair has no reason to buffer
a tie net. The spare flip-flop has its clock tied low and its reset
inactive, so no spare is a clock-tree sink, a scan cell or a timing
endpoint.

The groups lie on a grid with a pitch of 200 um over the standard-cell
rows, outside the macros and their keep-outs and outside the two pin
channels, whose placement blockages keep logic out. A standard-cell site
then lies at most about 141 um from the middle of a group, within the
reach of 150 um required of the spare grid. A grid
cell in which the RX parser, TX builder and queue manager fill at least
20% of the area gets a second group at the middle of their cells. The
release 2.1 layout holds 49 groups (40 on the grid and 9 in the dense
logic), 833 cells of 9,780 um2, 1.12% of the standard-cell area. The
largest distance from a site to a group is 135.7 um.

The groups are inserted after global placement and after the scan chains
are stitched, named ``spare_<group>_<cell>`` (tie cells too), and
legalized with the rest. They are then held in place, and every later
stage checks that each spare keeps its master, place and tie
connections. The spares other than the flip-flops are kept from repair,
and the flip-flops are left free for the tree builder, which stops on a
protected flip-flop; having no timing paths, they are never resized. The
flow's check for unclocked registers and the chain check pass over
``spare_*`` by name and nothing else. The own spare-cell check measures
the count, area, tie fanout and reach on every layout run.

A functional ECO may take about 30 spare gates and at most four spare
flip-flops, from groups within about 300 um of the logic that they join.
A spare flip-flop that a patch uses takes its clock from an ungated leaf
of its domain with fewer than eight sinks, and its domain's reset. The
spare check of an ECO layout reads the list of spares that the patch
used, fails on any other connected spare and on a patch over budget, and
gives the reach of each master's free spares. The rx_restart ECO of
release 1.3 uses seven gates and no flip-flop. The free AOI21 and buf_2
spares then reach every site within 212.1 um, and every other master
within 136.0 um, as in release 1.2.

6.5 Data flow at 135 MHz
------------------------

From release 2.0 the floorplan takes the die (3,273.60 by 816.48 um) and
every signal pin from the frozen footprint of release 1.1. Each placed
pin shape must equal the footprint's, and the floorplan stops when a pin
lies outside its channel less the keep-outs. The pins then fix the
channels. The host pins span 1,465.9 to 1,807.7 um and the PHY pins
1,265.3 to 1,640.6 um, so with the 20 um keep-outs the north row keeps
about 1,425 um on each side of the host channel, and the south row
1,225 um west and 1,592 um east of the PHY channel. The widths that the
macros need on one side are listed below, each with its 10 um gaps.

==========================================  ==========  ========================
Macros on one side                          Width (um)  Fits
==========================================  ==========  ========================
Two 512x32                                  1,381       north, south east
Two 256x64                                  1,579       south east only
One 256x64 and the 256x32                   1,211       every side
One 512x32 and one 256x64                   1,480       south east only
==========================================  ==========  ========================

The 256x64 macros then need the south east side for two of them and one
more side for the third, which leaves no side for two 512x32 macros but
the north row. The staging macros therefore stay in the north row and
the single-port macros in the south row, as in release 1.2. TX staging
lies east of the host channel, beside the TX builder, and RX staging
west of it, beside the RX parser. Window state and bitmaps lie west of
the PHY channel with the wider bitmaps next to it, under the scoreboard,
and the peer table and descriptors lie east of it, the descriptors at the
east end beside the queue manager.

A TX staging read takes all of the clk_mac period but 0.52 ns (section
12.2), so its capture registers must sit beside the macro pins. The
placer otherwise pulls them toward the TX builder, up to 523 um from
the pins. The registers of ``u_txs0`` and ``u_txs1`` are placed in a
region of five rows (18.9 um) beyond the keep-out of each macro, over
its width. The placer closes a region that holds cells to every other
cell, whatever its type, so the region is sized to its own registers
(32% full) and their clock leaves and buffers sit just below it. The
other reads have 0.6 ns of slack or more at placement and get no region.
Regions for every SRAM wrapper doubled the failing endpoints in a trial,
and regions for whole units cannot be used, because the synthesized
netlist names only the registers of a unit. A region would hold them
and keep their logic out (Pelotas-LMAC layout runs, record "135 MHz
floorplan").

The units are not held to regions. Where the placement puts them is
listed below, as the span of the middle 80% of each unit's registers
along the strip, which runs west to east from 0 to 3,274 um.

=====================  ===================  ==================================================
Unit                   Span (um)            Neighbours in one clk_mac cycle
=====================  ===================  ==================================================
``u_staging_rx``       257 to 1,519         RX staging macros, RX parser, AXI4-Stream pins
``u_tracker``          291 to 648           queue manager, TX builder, RX parser
``u_rx_parser``        273 to 2,012         PHY interface, scoreboard, TX builder, tracker
``u_scoreboard``       846 to 1,364         window state, bitmaps, RX parser, PHY interface
``u_phy_if``           58 to 2,695          RX parser, TX builder, PHY pins
``u_csr``              1,236 to 1,762       queue manager, channel access, AXI4-Lite pins
``u_chan_access``      1,457 to 1,929       register file, TX builder
``u_tx_builder``       1,424 to 2,514       TX staging, tracker, queue manager, PHY interface
``u_queue_mgr``        1,943 to 3,088       register file, tracker, TX builder, descriptors
``u_staging_tx``       2,133 to 3,203       TX staging macros, queue manager, AXI4-Stream pins
=====================  ===================  ==================================================

The register-to-register paths whose ends lie more than 800 um apart,
along x and y, are grouped by unit below with the registers that launch
them. The figures are those of the placement with the TX staging
regions (layout run 88), before the RTL of release 2.0.

========================================  =====  ============  ==================================================
Crossing                                  Paths  Longest (um)  Launched by
========================================  =====  ============  ==================================================
Tracker to queue manager                  2,214  2,628         ``settle_slot``, ``ppdu_ac``, ``state``
TX builder to TX staging                  2,076  1,093         ``source_issued``, ``mode``, ``starved``
RX parser to bitmaps and window state     3,595  1,520         ``index0``, ``match1``, ``qos_seen``
Scoreboard to window state                1,242  1,651         ``host_index``, ``host_write``
PHY interface to RX parser                847    2,092         ``rxw_bytes``
Queue manager to register file            590    1,712         ``desc_clear_done``, ``done_index``
clk_bb reset request into clk_mac         143    2,831         ``u_bb_request_in_mac.q``, to the TX builder
clk_sys reset request into clk_mac        210    3,015         ``u_sys_request_in_mac.q``, to the queue manager
                                                               and TX staging
TX builder to tracker                     331    2,388         ``track_slot``
========================================  =====  ============  ==================================================

The tracker lies at the west end, although almost all its one-cycle
partners lie east of the middle, and the window state lies at the west
end, 500 um or more from the scoreboard. Of these crossings only the
clk_bb reset request is registered again at the TX side (section 5.3),
since it failed at placement. The others were not registered: they met
setup at placement in the trial of the frozen RTL and after routing on
the release layouts, where the worst clk_mac data path outside the TX
staging reads keeps 0.500 ns at the slow corner in release 2.0 (TX
builder to the queue manager's descriptor address) and 0.356 ns in
release 2.1 (the TX builder's mode register to its stream word;
Pelotas-LMAC layout runs, records "135 MHz trial to freeze", "Release
2.0" and "Release 2.1"). In the trial placement of the mended RTL
(layout run 96) the clk_sys reset request into clk_mac reached RX
staging across 2,273 um (7.9 mm of wire) and failed by 0.22 ns before
the clock stage, and it met after routing. A later change that
lengthens one of them should register it at the boundary of its
region. The list is written by
``scripts/region_crossings`` from the placed DEF, and
``scripts/survey_picture`` draws the unit spans and the regions over the
failing endpoints.

7 Clock structure
=================

Each domain must meet 0.7 ns of skew over all its sinks, SRAM clock pins
included, and at most 2.7 ns of insertion delay, at every corner.

Each clock gets one tree from its port, built by the tree builder with
clusters of at most 8 sinks, since the library limits fanout to 8. The
upper levels, which reach no register or SRAM pin, are routed on Metal4
and Metal5 with wider spacing. A trunk of own buffers with taps was tried
for clk_mac in the first layout runs and left the gated branches
unbalanced, so it was dropped.

The free part of the trees, above the gates, switches on every edge and
draws about a third of the workload power. From release 1.2 it is built
more lightly. Every leaf buffer is an sg13g2_buf_4, the leaf clusters
span up to 150 um, the upper levels use sg13g2_buf_4 and sg13g2_buf_8
only, and every level above the leaves is routed with the wider spacing.
The clock-pin slew at the typical corner stays under 70 ps against the
limit of 150 ps. With the gate clones this held the workload power
within 0.2 mW of release 1.1, where the tree settings of release 1.1
gave 26.63 mW (Pelotas-LMAC layout runs, record "ECO-ready base").

clk_cfg is balanced to the mean arrival of the clk_mac registers that
exchange paths with it rather than to the clk_mac root. After the trees
are built, the flow finds those registers (984 in the layout runs of the
RTL frozen for release 1.0) and adds buffers at the root of the clk_cfg
tree, one at a time, until its mean arrival at the slow corner meets
theirs. In the layout runs of that RTL, four buffers of about 0.13 ns
each moved clk_cfg from 0.93 to 1.45 ns against 1.39 ns, and the hold
cells on the paths between the two domains fell from 270 to 7
(Pelotas-LMAC layout runs, the record of the clk_cfg balance). In the
release 1.0 layout five buffers moved it from 0.78 to 1.43 ns against
1.39 ns for 989 clk_mac registers, and 6 hold cells remain on those
paths. The balance is set at the slow corner in ``func`` only.

The tree builder may start the clk_cfg tree with one root buffer or with
several first-level buffers on the port net, as it did with four at the
135 MHz placement. With several, the first delay buffer is placed at the
port and drives all of them, so the tree then has one root. The port's
driving cell in the constraints is the same buffer (sg13g2_buf_4), so
each first-level wire keeps the length that the tree builder balanced.
The balance stops when a pin on the port net is neither a clock pin nor
the input of a buffer or inverter, because a delay at the root would
move such a pin with the tree. It also stops when the clk_cfg
flip-flops spread by more than the tree builder's skew bound of 0.5 ns
after the delay cells are added.

clk_sys runs along the north part of the band to the staging ports B and
the stream adapters. clk_bb stays near the PHY channel.

From release 2.0 the SRAM clock pins arrive 0.55 to 0.65 ns before the
latest register of their domain, an offset that the clock stage sets
(section 12.2). In releases 1.x they got no fixed offset, because at
8.695 ns the 512x32 read had about 1.1 ns of slack without one. An
offset was used there only where it removed SRAM-input hold buffers, and
then only within 0.7 ns less the register spread measured after the tree
was built. The delay that the clock stage added at early SRAM clock pins
(section 7.2) shortened the offset that the tree builder gave them.

7.1 Clock gates
---------------

Release 1.0 clocked every flip-flop on every edge, and synthesis built
each hold condition as a multiplexer in front of the D pin. On its layout
the workload drew 51.18 mW at the typical corner, of which 31.84 mW went
into flip-flop clock pins and 15.70 mW into the clock tree (Pelotas-LMAC
layout runs, record "Clock gating", section 1). Release 1.1 gates the
register banks.

Every gate is an instance of the wrapper ``lmac_clock_gate``
(sg13g2_slgcp_1), one for each enable and clock domain, with ``scan_en``
on its test enable. A gate serves a bank of more than ten bits that loads
on one enable, or smaller registers that share one enable and together
exceed ten bits. A register with a synchronous clear or a second load
condition takes the OR of its load conditions as the enable and keeps its
data multiplexer to choose between them. Where a wider enable keeps deep
logic off the gate, the register also keeps its hold branch. Every gated
register holds exactly the value of release 1.0 in every cycle. In
``shift`` the gates are held open by ``scan_en``, and in capture the
functional enables act.

The gated banks are listed below by unit. The share is the fraction of
cycles of the workload test in which the enable is true (``make
gate-activity`` on the RTL of release 2.1, which gave every figure of
release 2.0 again but the TBTT count's), and ranges are over the gates of
a group.

====================================  =======  =====  ============  =========================================  ===========
Bank                                  Clock    Gates  Bits          Enable                                     Share (%)
====================================  =======  =====  ============  =========================================  ===========
Tracker entries                       clk_mac  16     22 each       Load of that entry                         0.01
Tracker BlockAck match                clk_mac  1      176           Accepted BlockAck                          0.01
Tracker acknowledged flags            clk_mac  1      16            Load, accepted ACK, match                  0.01
Tracker settle record                 clk_mac  1      15            Pick state                                 0.10
TSF segments                          clk_mac  4      16 each       Microsecond tick with the carry            0 to 24.9
TBTT count                            clk_mac  1      16            Grid load or start of a TU                 0.03
NAV                                   clk_mac  1      16            Tick while set, or a new NAV               0.00
Queue manager memory word             clk_mac  1      64            Capture or table write                     0.55
Descriptor write word                 clk_mac  1      64            Clear, table write, settle                 0.64
Settled flags                         clk_mac  4      48 each       Settle write or flag read, per AC          0 to 0.19
First-MPDU record, composed length    clk_mac  2      21, 16        First or next MPDU of a composition        0.01, 0.10
PPDU records                          clk_mac  4      35 each       First MPDU of the AC                       0 to 0.01
Close records                         clk_mac  4      22 each       Composition of the AC                      0 to 0.21
Fetch records                         clk_mac  4      20 each       Fetch job of the AC                        0 to 0.10
TX output FIFO entries                clk_mac  4      33 each       Word written to that entry                 1.8
BlockAckReq addresses                 clk_mac  4      48 each       Failed MPDU of the AC                      0.00
Response bitmap, template word,       clk_mac  3      64 each       Response, template read, beacon grant      0 to 0.01
beacon TSF
MPDU info, tracker record             clk_mac  2      37, 22        Descriptor taken, info valid               0.10
Vector word, receiver address         clk_mac  3      32, 32, 16    Response taken, address words              0.01 to 0.10
Body start, push and issue counters   clk_mac  3      25, 13, 11    Start, push, issue                         0.11 to 7.2
TX CRC                                clk_mac  1      32            Word sent, or clear when not cleared       7.2
RX staging writer, frame end          clk_mac  2      22, 20        Staging word or status write               0.18, 8.8
Fetch FIFO entries                    clk_mac  4      41 each       Fetch answer written to that entry         0.05
RX queue entries                      clk_sys  4      73 each       Queue push to that entry                   1.3
RX spare word                         clk_sys  1      75            Spare load or reset request                5.4
Parser PPDU record, word state        clk_mac  2      41, 34        PPDU start, RX word                        0.02, 8.8
Parser CRC, header, hash, lookup      clk_mac  4      40, 165,      MPDU word, header word, lookup             0.02 to 8.6
                                                      14, 62
Parser BlockAck record                clk_mac  1      67            BlockAck response                          0.10
Scoreboard held copy, read word       clk_mac  2      129, 64       Load, mark, host access                    0.01, 0.12
PHY RX FIFO entries                   clk_bb   8      38 each       Byte word written to that entry            1.6
PHY TX FIFO entries                   clk_mac  8      37 each       Word written to that entry                 0.9
Host register banks                   clk_cfg  13     16 to 32      Host write to the address, or reset        0.07
Table command and data words          clk_cfg  3      11, 32, 32    Host write or table answer                 0.36
TSF high capture                      clk_cfg  1      32            Read of TSF_LO                             0.00
Event counters                        clk_mac  12     32 each       The counter's event                        0 to 0.11
Table start and answer words          clk_mac  2      74, 65        Table request taken, answer                0.18
====================================  =======  =====  ============  =========================================  ===========

The banks, shares and counts are those of the RTL of releases 1.1 to 1.3.
Of its 7,888 flip-flops, 4,776 are behind one of the 132 gates (3,707 on
clk_mac, 398 on clk_cfg, 304 on clk_bb and 367 on clk_sys). The RTL of
release 2.3 has 8,127 flip-flops at synthesis, 4,792 of them behind one
of its 216 gates in its layout, and the banks that later releases add or
change are not counted here. The host
register banks hold non-zero reset values and their gates are also open
while ``cfg_rst_n`` is low: a reset held from power-up makes no edge in a
two-state simulation, so there a clock edge loads those values. The reset
release is then timed as recovery and removal at the gated flip-flops
like any other.

The banks below are left ungated, each for the reason given.

==============================================  =================================================================
Banks                                           Reason
==============================================  =================================================================
Synchronizer and reset-synchronizer stages      Crossing structure
Gray pointers and the binary counts that        Crossing structure
feed them
Request and acknowledge levels, held commit     Crossing structure
value
PHY TX output bank (``shift_data``,             Its enable reads the clk_mac-written FIFO word (finding C1 of the
``phy_tx_vector`` and the rest)                 design review)
Peer read word of the parser, compose sum and   Their enables would read a clk_cfg word
count
Port registers (``skid_data``,                  Their place in the tree sets the port timing, held within 300 ps of
``write_data_q``, ``phy_tx_data``,              the domain's mean arrival (finding C3)
``m_axis_rx_*``, ``read_data_q``, ``rx_*_q``)
Response record (58.8%), TX output word         Enable true in most workload cycles
(66.1%), PHY packing word (50.3%), fetch data
(99.8%), response time-out (99.3%), status
beat (99.9%), candidate bitmap (99.9%),
check-wait flags (100%)
Backoff, contention window, slot counters,      Ten bits or fewer under any one enable
ring pointers and other small registers
==============================================  =================================================================

7.2 Gated branches
------------------

A gate whose registers spread wider than 400 um after global placement
is cloned by location: its registers are split at the median of the
longer side of their bounding box until no cluster is wider than 400 um,
and each cluster gets a copy of the gate (``<gate>_clone_<n>``) that
shares the gate's clock, enable and test enable. In release 1.1 the
tracker's settle record and the TX builder's tracker record each spread
over about 1,830 um under one gate and held the latest clk_mac sinks. A
cluster is split again only while both halves keep at least four
registers, since a smaller clone costs a gate and a leaf of the free
tree for less than one leaf of registers. In the release 1.2 layout 45
gates got 105 clones, so the block has 237 gates. The TX builder's
tracker record now spans at most 229 um under each of its three gates
and the settle record 231 to 991 um under each of its three gates,
where seven scattered registers stay on one gate; the longest gate-to-sink distance fell from 1,120 to
903 um. The clones are judged by the clock-gating checks and the crossing
bounds like the others, and the equivalence proof takes them as enables.

The placer puts each gate at the median of the registers that it
clocks, and legalization follows. The tree builder takes each gate as a
sink of its clock's tree and builds a subtree under it. A gated net that
it leaves driving register clock pins itself is given buffers by the
flow, one for each cluster of at most eight registers, since the gate is
a single-drive cell and the library's fanout limit of 8 binds clocks.

Each domain keeps 0.7 ns of skew over all its sinks. Of that, the gated
branches may take 0.1 ns: after the trees are built, the mean arrival at
the sinks of each gated branch must lie within 0.1 ns of the mean of the
domain's free sinks at the slow corner. A branch that is earlier gets
delay cells at its gate's clock pin, which also gives its enable more
time. In the release 1.1 layout no branch needed one, and the largest
offset was +0.047 ns. The clk_cfg balance follows and moves the whole
clk_cfg tree, gated branches included.

The tree builder clocks the SRAMs about 0.45 ns before the registers of
their domain, and with the gated branches that took the routed clk_mac
skew to 0.761 ns. An SRAM clock pin more than an allowance before the
latest register of its domain at the slow corner gets delay cells at the
pin. Release 1.1 used 0.5 ns on placement estimates and reached 0.637 ns
on clk_mac and 0.548 ns on clk_sys after routing, since the estimate read
the latest-register-to-SRAM difference 0.19 ns low against sign-off, and
0.144 ns low against the flow's own extraction. Most of that came from
the long settle-record branch, whose sinks the estimate read 0.155 ns
early. With the clones the estimate reads that difference 0.046 ns low
(0.212 against 0.258 ns extracted, trial layout without spares). In
releases 1.2 and 1.3 the allowance was 0.40 ns and the latest arrival was
first raised by 0.05 ns for the estimate, so the SRAMs sat within about
0.35 ns of the latest register on estimates and 0.40 ns after routing.
The cost was counted in section 10.2 (SRAM-input hold cells) and in the
release record (TX staging read slack). From release 2.0 the stage holds
every SRAM clock pin in a window of 0.55 to 0.65 ns instead, on an
estimate raised by 0.12 ns from release 2.2 (section 12.2). From release 2.1 a delay cell that would
take a TX staging read pin under 0.55 ns is taken out again, so such a
pin can stay up to one buffer beyond the window (0.625 ns for ``u_txs0``
in the release 2.1 layout).

The gate's clock pin sees the clock earlier than its bank by the
subtree's delay, so the enable's clock-gating check is tighter than a
register's setup by that much. The enables come from registers through
at most about fifteen cells. An enable that read a word of another clock
domain would end at the gate's enable pin, which the crossing bounds
must then cover: the constraints capture every gate's enable pin like a
register data pin, so that such a path gets the crossing bound and no
gating check between unrelated clocks. A case in ``tests/cases``
shows the bound on a gate added to the PHY TX output bank.

8 Power grid
============

8.1 Structure
-------------

The grid layers are listed below. VDD and VSS have the same structure.

===========  ===========  ===========  ===============  ===========================================
Layer        Direction    Width (um)   Pitch (um)       Role
===========  ===========  ===========  ===============  ===========================================
Metal1       east-west    0.44         7.56 per net     Rails along the cell rows
Metal5       east-west    2.0          30.24 per net    Band straps, each over a rail of its net
Metal5       east-west    2.0          20.0 per net     Straps across the SRAMs
TopMetal1    north-south  4.0          100 per net      Straps over the whole block, supply pins
TopMetal2                                               Left to the chip
===========  ===========  ===========  ===============  ===========================================

The rails are fed by via stacks from the TopMetal1 straps where they cross
them. The Metal5 straps tie the TopMetal1 straps into a mesh, and over the
SRAMs they cross the macro supply pins on Metal4 and carry the supply up to
TopMetal1. The macro pins ``VDD!`` and ``VDDARRAY!`` join VDD, and
``VSS!`` joins VSS. The ``VDD!`` pins cover only the periphery of each
macro (the first 47.0 um from the pin edge of a two-port macro and 38.8 um
of a single-port macro), and the ``VDDARRAY!`` pins the array beyond it,
so Metal5 straps must cross both parts.

8.2 Power estimate
------------------

The block's power was estimated before the first synthesis at the typical
corner (1.2 V) for the workload, with clk_mac at 115 MHz, on the basis
listed below. Every figure in this table is an estimate.

==============================  ===================================================================  ==========
Part                            Basis                                                                Power (mW)
==============================  ===================================================================  ==========
Flip-flop clock pins            6,300 flip-flops at 115 MHz, about 0.030 pJ of internal energy       21.7
                                a cycle at the CLK pin of sg13g2_sdfrbpq_1 (typical Liberty)
Clock nets                      42 pF (6,300 clock pins of 2.94 fF, 2.5 fF of wire a sink,           7.0
                                8 pF of tree buffers) x 1.2 V squared x 115 MHz
Logic                           24,700 cells, 0.2 transitions a cycle, 13 fJ a transition,           7.4
                                115 MHz
Flip-flop data                  6,300 flip-flops, 0.2 transitions a cycle, 0.025 pJ, 115 MHz         3.6
SRAM                            Staging at the PHY rate both ways, 42.3 pJ a write and 36.0 pJ a     3.6
                                read from the macros' typical Liberty, 0.5 mW for the tables
Leakage                         Typical Liberty                                                      below 0.1
Total                                                                                                43.4
==============================  ===================================================================  ==========

The flip-flop figure assumes no clock gating and all flip-flops on
clk_mac, and the total is an upper estimate. It is taken as 45 mW, 37.5 mA
on each rail. The workload run replaces it with a measured figure: 51.18
mW on the layout of release 1.0 and 25.36 mW on that of release 1.1, with
the clock gates of section 7.1 (layout runs, record "Clock gating").

At 135 MHz the four clocked parts of the table scale by 135 / 115 to
25.5, 8.2, 8.7 and 4.3 mW, while the SRAM part follows the PHY rate and
stays at 3.6 mW. The upper estimate then becomes 50.3 mW. The workload
target of the grade is 31.0 mW (section 12.1).

8.3 Strap pitch
---------------

The static drop limit is 3% of 1.2 V, 36 mV on each rail. The drops of the
block and of the chip grid above it add, and the limit is split between
them. The block takes 1% (12 mV) from its TopMetal1 pins to the cells, and
leaves 2% (24 mV) to the chip from the pads to those pins. The chip
carries the current of all blocks over longer paths and needs the larger
share.

The grid is sized for twice the estimated current density, to cover hot
spots and the error of the estimate. The logic draws 41.4 mW of the 45 mW
in the 1.315 mm2 that can hold cells. The design density is then
2 x 41.4 mW / 1.2 V / 1.315 mm2 = 52.5 mA/mm2 (estimate). The sheet
resistances are those of the kit's technology LEF, 0.135 ohm/sq on
Metal1, 0.103 ohm/sq on Metal5 and 0.021 ohm/sq on TopMetal1, and a via
cut is 20 ohm on Via1 to Via4 and 4 ohm on TopVia1.

For a TopMetal1 pitch P of one net, three drops add up. The figures below
are per rail.

* A rail serves two rows, 7.56 um, and draws 52.5 mA/mm2 x 7.56 um =
  0.40 uA per um of its length. Its resistance is 0.135 / 0.44 =
  0.307 ohm/um. Fed from both ends, its drop at the middle is
  0.40 uA x 0.307 x P^2 / 8, that is 1.5e-8 V x P^2 with P in um.
* The via stack under a 4 um strap has about 9 cuts on each of Via1 to
  Via4 and 4 on TopVia1, about 10 ohm. It carries the rail current of one
  pitch, 0.40 uA x P, which gives 4.0e-6 V x P.
* A TopMetal1 strap of 755.6 um has 0.021 x 755.6 / 4 = 4.0 ohm. In the
  worst case the chip feeds it only at its two ends. It carries the band's
  current over its pitch, 52.5 mA/mm2 x 377 um x P, drawn near its middle,
  so its drop is that current times 4.0 ohm / 4, that is 2.0e-5 V x P.

The sum 1.5e-8 x P^2 + 2.4e-5 x P reaches 12 mV at P = 400 um, which is
the largest pitch that the share allows. The grid uses 100 um. At that
pitch the drop is 0.15 + 0.40 + 2.0 = 2.5 mV at twice the estimated
density, 0.21% of the supply (estimate). At 135 MHz the logic's share
scales to 41.4 x 135 / 115 = 48.6 mW, and every drop with it, so the drop
at the 100 um pitch becomes 2.9 mV and the share is reached at about 350
um. The smaller pitch puts at least four straps of each net over each
macro and three over each channel, lets the chip connect its TopMetal2
grid anywhere along the block, and keeps each SRAM supply pin within 50
um of Metal5 from a TopMetal1 strap.

9 Scan
======

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1). The flip-flops are
swapped after the floorplan and stitched after the first global
placement, in eight chains of at most 1,100 flip-flops, one on each of
the eight frozen scan ports. The chains are
grouped by domain. About 6,300 flip-flops were expected, about 1,950 of
them outside clk_mac. The RTL of release 1.0 has 7,888, of which 5,911
are in clk_mac, 547 in clk_cfg, 506 in clk_bb and 924 in clk_sys, so
clk_mac takes six chains and the other domains two. The split of the
release 1.2 layout is listed below, each mixed chain counting its lockup
latch with the domain after it.

=====  ===================  ==========
Chain  Domains              Cells
=====  ===================  ==========
0-5    clk_mac              985 or 986
6      clk_sys, clk_cfg     925 + 65
7      clk_bb, clk_cfg      506 + 483
=====  ===================  ==========

Within a domain the chains follow the clock branches. The gates are
cloned first (section 7.2), so that the branches are final when the
chains are ordered at placement and nothing in the chains changes after
the tree is built. The flip-flops under one gate are stitched together,
and the free flip-flops in location clusters of 100 um. A chain of
clk_mac covers a stretch of the band from west to east and visits its
gated blocks first, then its free clusters, each by location in stripes.
In release 1.1 the chains were stitched by location alone and changed
branch about 4,000 times, and a link from a free register into a gated
one, whose clock arrives later, needed 0.44 hold buffers on average:
scan shift took 985 hold buffers. A gated branch sees the clock later
than the free registers near it, so with the gated blocks first every
link runs from a later branch to an earlier one, or stays in one branch.
The release 1.2 chains change branch 273 times, and only twice from a
free register into a gated one, at the start of the two mixed chains.
No link between branches of one domain is expected to differ by more
than the hold margin in the wrong direction, so the chains hold lockup
latches only where they change domain.

A lockup latch (sg13g2_dllrq_1), clocked by the launching domain's clock
on its active-low enable, sits wherever a chain changes domain, beside
the launching flip-flop so that it stays a sink near its own clock's
registers. It holds
the value for half a shift cycle, which allows the clock trees of
different domains to differ by far more than a hold margin. No chain ends
on the first stage of a synchronizer, because that stage can capture a
metastable value from an asynchronous input and would drive ``scan_out``
directly. ``scan_en``
reaches all flip-flops and clock gates through a buffer tree.

The eight ports are frozen, so the limit of 1,100 flip-flops gives room
for 8 x 1,100 = 8,800. That is about 900 beyond the 7,888 of releases
1.x, and 724 beyond the 8,076 that the RTL of release 2.1 has at
synthesis. A chain of 1,100 flip-flops shifts in 1,100 x 50 ns = 55 us
at 20 MHz.

10 Budgets
==========

10.1 Timing
-----------

The clock uncertainty is listed below. Setup uncertainty is 3% of each
period and hold uncertainty is 50 ps.

=========  ===========  ===============  ==============
Clock      Period (ns)  Setup (ns)       Hold (ns)
=========  ===========  ===============  ==============
clk_mac    7.407        0.223            0.050
clk_cfg    14.814       0.445            0.050
clk_bb     12.5         0.375            0.050
clk_sys    10.0         0.300            0.050
=========  ===========  ===============  ==============

The port budgets are listed below. Each is an input and output delay
counted from the mean clock arrival at the block's registers, so that the
insertion delay of the tree does not eat into it.

=====================================  =========  ==========
Interface                              Clock      Budget (ns)
=====================================  =========  ==========
PHY (``phy_``)                         clk_bb     5.0
AXI4-Stream (``m_axis_rx_``,           clk_sys    4.5
``s_axis_tx_``)
AXI4-Lite (``s_axil_``) and ``irq``    clk_cfg    9.5
Scan ports, in ``shift``               20 MHz     10.0
=====================================  =========  ==========

On-chip variation is 5%, as a derate of 0.95 on early and 1.05 on late
paths. Setup and hold are met at the slow corner (1.08 V, 125 C) and at the
fast corner, and hold also at the typical corner, in both modes.

Every net is held to 0.85 ns of slew at every corner, a limit that the
constraints set and the flow repairs with a 20% margin, because the flow
extracts one nominal RC model and the slow corner of sign-off reads a
larger one. The limit is derived from the clk_mac period and the cell
tables. At the slow corner an input edge of 1.263 ns instead of 0.641 ns
delays sg13g2_nand2_1 by 0.16 ns more at 23 fF (0.628 against 0.466 ns)
and passes on a slower edge, and the worst clk_mac path of release 1.0
had two nets at 1.3 ns, sized only until the path met. A limit of about a
tenth of the 8.695 ns period of releases 1.x (0.87 ns) keeps every edge
below the 1.263 ns point of the tables, where a net at the limit costs
its load at most about 0.05 ns over one at 0.641 ns. It is taken as 0.85
ns. The limit stays at 0.85 ns for the 135 MHz grade, where it is 11.5%
of the 7.407 ns period, because the 1.263 ns point of the tables does not
move with the clock. Clock pins are held to 150 ps at the typical corner
by the trees. On the release 1.0 netlist the limit took the worst clk_mac
slack at placement from -1.03 to -0.16 ns, for 855 more buffers (layout
runs, record "Clock gating").

10.2 Hold buffers
-----------------

Hold buffers must stay under 8% of the standard-cell area, about
54,700 um2 of the estimated 684,100 um2. Four causes draw on that budget:
the skew between clk_mac and clk_cfg, the SRAM input pins, scan shift paths
that cross domains, and all other paths. The flow names each hold buffer
by the stage and mode that inserted it (``hold_eco_shift_12``), and the
own hold-buffer check attributes each one to its cause from the final
netlist by tracing its fan-out to the endpoint that it serves. The
release layout holds 615 hold buffers of 5,637 um2, 0.64% of its
886,694 um2 of standard cells (record "Release 1.0"). The first full pass
held 1,302 before the clk_cfg balance. Release 1.1 held 1,861 (1.71%),
985 of them on scan shift paths. Release 1.2 holds 1,200 (1.28%), 35 on
scan shift paths and 831 at the SRAM inputs, and its targets are at
most 150 scan-shift hold buffers and all of them under 1.3% of the
standard-cell area without the spare cells (1.2996%, record "Release
1.2").

The SRAM inputs are the one cause that can be estimated before layout.
Their data inputs need 1.03 to 1.09 ns of hold at the slow corner, and the
address and control inputs somewhat less at usual slews. About 0.9 ns of
delay is planned on each driven input. The driven inputs are counted
below. The read port of each staging macro has no driven data input.

================================  ===============================  =====  =====
Macro                             Driven inputs                    Count  Total
================================  ===============================  =====  =====
512x32 two-port                   Write port 9 + 32 + 3, read      4      224
                                  port 9 + 3
256x64 single-port                8 + 64 + 3                       3      225
256x32 single-port                8 + 32 + 3                       1      43
Total                                                                     492
================================  ===============================  =====  =====

One sg13g2_dlygate4sd3_1 gives 0.71 to 0.74 ns at the slow corner with a
0.1 ns input slew and a 23 fF load. That is less than 0.9 ns, and each
input takes two delay cells of 16.33 um2. The total of
492 x 2 x 16.33 = 16,070 um2 is about 2.4% of the estimated cell area and
leaves about 5.6% for the other three causes. At the fast corner the SRAM hold falls to about 0.4 ns and the
delay cell to about 0.33 ns. The slow corner sets the count.

10.3 Layers and supply
----------------------

Signals are routed on Metal1 to Metal5. TopMetal1 carries only the supply,
and TopMetal2 is left to the chip. The static drop stays within 3% on each
rail, of which the block takes 1% (section 8.3).

11 Verification and sign-off
============================

A reference model of the frame handling comes before the RTL, and the
self-checking testbench compares the block with it at the ports. The
testbench is written from this specification and the interface by an
engineer other than the RTL's author. Its runs are listed below, and their
details are given in the Pelotas-LMAC verification plan.

=======================  =================================================================
Run                      Purpose
=======================  =================================================================
test=workload            Back-to-back A-MPDUs both ways at the full PHY rate, throughput
                         and response latency figures, activity for power
test=reset_mac           Reset of clk_mac alone in mid-traffic, first access after it
test=reset_cfg           Reset of clk_cfg alone in mid-traffic, first access after it
test=reset_bb            Reset of clk_bb alone in mid-traffic, first access after it
test=reset_sys           Reset of clk_sys alone in mid-traffic, first access after it
test=aggregate_retry     Full aggregates of long MPDUs with retries fetched again
test=blockack            Agreements, windows, BlockAck and BlockAckReq both ways
test=peers               Peer table with colliding hashes
test=edca                Contention of the four ACs, NAV and beacon
test=rx_errors           Delimiter, FCS and PHY errors
test=protocol_cases      Ordering rules and the model-checking counterexamples
test=staging             Commits, flushes and fetch answers at random clk_sys phase
=======================  =================================================================

The BlockAck protocol and the scoreboard's read-modify-write pipeline are
model-checked before their RTL, as given in Pelotas-LMAC model checking.

Releases 1.0 to 1.3 are signed off with ``signoff/lmac.toml``, which
includes the locked limits in ``signoff/lmac.limits.toml``, and release
2.0 at its own level (section 12), in both cases with the modes ``func``
and ``shift``. The project's scripts cover what the sign-off command does
not measure, as listed below.

* A scan shift simulation through every chain.
* A four-state simulation in which no control output is unknown after
  reset.
* Skew and insertion delay of each domain.
* Utilization by the definition of section 6.1.
* The hold-buffer area by cause against the 8% budget.
* Hold at the typical corner in both modes.
* Gray-pointer skew against the destination period.

Flat timing across a hierarchy does not apply, because the block is one
flat level.

The RTL of release 1.0 was frozen at commit 8568855, the first commit at
which the placed block met the clk_mac period within 5% and every bench
run passed. Every later RTL change has a reason from a review or from the
model checking, named in its commit and listed in the release note of
1.0. The RTL of release 1.0 is that of commit 93f1163.

12 The 135 MHz grade
====================

Release 2.0 is a speed grade of the block with clk_mac at 135 MHz and
clk_cfg at 67.5 MHz, still clk_mac divided by two with aligned edges.
clk_bb and clk_sys keep their rates, and the footprint of release 1.1
(outline, pins, pin order and ports) stays frozen. Its sign-off level
is ``lmac135``, configured in ``signoff/lmac135.toml`` with its own
locked limits. Its RTL was frozen at commit 92ed7c8, after the trial of
layout runs 90 to 93 (layout runs, record "135 MHz trial to freeze").

12.1 Budgets
------------

The clocks of the grade are listed below. Setup uncertainty is 3% of
each period and hold uncertainty 50 ps, as in section 10.1.

=========  ===========  ===============  ==============
Clock      Period (ns)  Setup (ns)       Hold (ns)
=========  ===========  ===============  ==============
clk_mac    7.407        0.223            0.050
clk_cfg    14.814       0.445            0.050
clk_bb     12.5         0.375            0.050
clk_sys    10.0         0.300            0.050
=========  ===========  ===============  ==============

The port budgets keep their values in nanoseconds, so the AXI4-Lite
paths have 14.814 - 9.5 - 0.445 = 4.87 ns inside the block. Every
crossing bit is bounded by 7.407 ns. The response latency of section 3.1
is at most 14 x 7.407 + 6 x 12.5 = 178.698 ns, which the locked limits
round down to 178.69 ns.

The other budgets of the grade follow from release 1.3 and the frozen
footprint. They are listed below.

=============================  ======================  ==================================================
Budget                         Value                   Derivation
=============================  ======================  ==================================================
Cell area after scan           about 775,000 um2       54% of the 1,436,000 um2 that the frozen core
                                                       leaves outside the macros and keep-outs
Starting utilization           52% plus or minus 2     as in section 6.1
Scan chain length              1,100 flip-flops        8 chains for 7,888 flip-flops and up to about 900
                                                       added ones; a shift of 55 us at 20 MHz
Power on the workload          31.0 mW, typical        25.49 mW of release 1.3 x 135 / 115 = 29.9 mW,
                                                       and the rest for added registers and drives
Skew per domain                0.7 ns                  the SRAM clock offset included
=============================  ======================  ==================================================

12.2 What limits the frequency
------------------------------

A read of a two-port 512x32 macro takes 6.56 ns from its clock at the
slow corner, 6.89 ns with the late derate, which leaves 0.517 ns of the
clk_mac period for the uncertainty (0.223 ns), the capture register's
setup (0.35 to 0.45 ns, by the slew of its net) and the wire. The read
data therefore goes from the macro pins straight into a register beside
them, and the SRAM clocks arrive 0.55 to 0.65 ns before the registers',
an offset that counts in the clk_mac skew. The TX staging read of
release 1.2 had 1.126 ns of slack with its SRAM clocks 0.40 ns early,
and the shorter period takes 1.288 ns of it less the 0.038 ns of smaller
uncertainty, which estimates the need at 0.524 ns. The layout of release
2.3 shows it to be about 0.39 ns: its reads keep 0.122 and 0.129 ns of
slack with the clocks 0.515 and 0.508 ns early. The single-port macros
(5.15 ns) keep about 1.8 ns.

For the grade the clock stage (section 7.2) places every SRAM clock pin
between 0.55 and 0.65 ns before the latest register of its domain, on
estimates with the latest register raised by 0.12 ns. The routed tree
led the latest register by up to 0.19 ns more than the plain estimate in
the layouts of releases 2.1 and 2.2, so a routed pin stays within
0.62 - 0.12 + 0.19 = 0.69 ns of it. A pin that the
tree builder left later than 0.55 ns is moved up its tree, one buffer
at a time, to the net that drives that buffer. A pin earlier than
0.65 ns gets delay cells of the smallest buffer, one at a time, until
it is within it, and a pin that ends under 0.55 ns stops the stage. Of the 0.7 ns skew limit the offset then
leaves 0.05 to 0.15 ns.

The inputs of the two-port 512x32 macro allow that offset. Its setup and
hold times at the two corners are listed below, from the macro's slow
and fast Liberty, at a clock slew of 0.107 ns and an input slew of
0.192 ns, with the range over all slews in parentheses.

==================================  ============================  ============================
Inputs, against A_CLK or B_CLK      Setup, slow (ns)              Hold, fast (ns)
==================================  ============================  ============================
ADDR                                -0.52 (-1.27 to -0.07)        0.30 (-0.01 to 0.64)
DIN, BM                             -0.72 (-1.08 to -0.34)        0.32 (0.08 to 0.46)
MEN, WEN, REN                       0.20 to 0.53 (up to 0.97)     0.13 to 0.15 (up to 0.49)
==================================  ============================  ============================

An early SRAM clock shortens the paths into the macro by the offset. At
the worst setup of 0.97 ns, 7.407 - 0.65 - 0.97 - 0.223 = 5.56 ns
remain for the launching register and the wire, and the address, data
and mask inputs have negative setup. Hold at the macro inputs gains the
offset, since the launching registers see the edge later than the
macro, so the offset lowers the delay that hold repair adds at the
inputs (1.20 ns of hold for data at the slow corner, 0.46 ns at the
fast one). The read data leaves the macro at least 2.35 ns after its
clock at the fast corner, far beyond the offset and the capture
register's hold.

A signal that must cross more than about 800 um of the strip is
registered at the boundary of the region that it leaves, and deep logic
is cut by named registers in the RTL rather than by retiming in
synthesis. The survey of the release 1.3 function at 135 MHz (layout
runs, record "135 MHz survey") found 140 clk_mac endpoints short at
placement: the TX staging reads, whose capture registers lay up to
653 um from the pins, the scoreboard's path from the host request to
the candidate bitmap (35 stages), and the clk_bb reset request that
crosses 2,176 um to the TX builder.

The scoreboard computes the outcome of a mark or a slide over two named
register stages, the request with its window operands and the bitmap
merge in the check cycle, and no outcome at its ports moves (section
3.1). The RTL of release 2.0 cuts the other causes as follows. In the survey's placement the synchronizer of the clk_bb
request lay at the RX end of the strip, about 200 um from the west edge,
and the failing path ran to the write side of the TX FIFO near the east
edge and back into the TX builder's word register. The TX end now takes
the request from a register of its own (section 5.3). The event counters
add in two 16-bit halves. A flag registered with the low half is set
while that half holds 0xFFFE or 0xFFFF, so the carry into the high half
comes from the flag and the step alone, and both halves step at the same
edge. The counters keep their values cycle for cycle, and a host read
returns one consistent value (Pelotas-LMAC interface, section 7.1).
Every SRAM read port already goes from the macro pins into the capture
register of its wrapper with nothing between, and the layout places
those registers beside the pins. The two fixes add 13 flip-flops.

Two table ports had logic too deep for the period. The parser's load
request to the scoreboard ran from the frame type and subtype registers
through the BlockAckReq decode, the choice of the TID and the compare
with the held index into the scoreboard's port priority, and from there
into the window memory address and the host read word (20 stages, 26 to
the address). The parser now decodes the QoS data and BlockAckReq flags
from the first header word as it captures it, and registers the TID of
the MPDU and the peer index as their fields arrive. Each register holds
the value of the former decode in every cycle, so the load request and
its timing are unchanged. A host access to the descriptor table decoded
its index into ring and slot in the cycle that compared the slot with
the ring's done index and tail and enabled the memory (23 stages). The
queue manager registers the decode, and the access starts at the
earliest in the second cycle of its request, when the decode holds the
request's index (Pelotas-LMAC interface, section 6). The register file
holds the index from the request until its acknowledge, and the compare
with the ring pointers stays in the cycle that serves the access. The
response path of section 3.1 is unchanged. The two fixes add 20
flip-flops.

12.3 Testbench
--------------

The testbench of the grade is the release 1.3 testbench with case 6.3
of the protocol cases timed from the clk_mac period and a companion case
whose BlockAck starts after the time-out (Pelotas-LMAC verification
plan, section 7.8). The delay from ``phy_rx_start`` to the hold of the
response time-out, from which both cases take their margins, is given in
the Pelotas-LMAC interface, section 10.

The bench is locked with two gaps at 7.407 ns. Control mutant 101 (the
contention window stage after a success) survives, and two lines of RX
staging that act on a clk_mac reset are unreached. Added cases close
both and are folded into the locked bench after release 2.0
(Pelotas-LMAC verification plan, section 7.9).

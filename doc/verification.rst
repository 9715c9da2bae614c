.. =====================================================================
.. verification.rst
.. Test plan of the lmac top-level testbench
.. =====================================================================

=================================
Pelotas-LMAC verification
=================================

1 Testbench
===========

The top-level testbench ``lmac_tb`` drives ``lmac`` only through its ports
and checks every port against a reference model written from the
Pelotas-LMAC interface. It plays the PHY, the host on both AXI4-Stream
ports and on AXI4-Lite, and the peer stations on the medium. The model
package ``lmac_ref_pkg`` holds the CRC-32 and CRC-8, the A-MPDU delimiter
and its resync search, the frame builders (data, QoS data, RTS, CTS, ACK,
BlockAckReq, BlockAck and beacon), both peer hashes, the recipient window
rules and the originator's settlement rules. The bench is self-checking
and reads no input file. A run that passes every check ends with
``BENCH PASS``. The first failed check
prints ``BENCH FAIL`` with the run, the reason and the time, and ends
the run with ``$fatal``, so the simulator exits with a non-zero status.
The bench uses no DPI, writes no file, overrides no parameter and builds
with Verilator in the ``--binary --timing`` mode and with the four-state
simulator of the tool layer. A run is chosen with ``+test=NAME``, and
``+trace`` prints each PPDU, fetch request and delivery for debugging.

Every task sits in one class inside the bench module. Verilator then
compiles each task once, and the C++ build of the bench takes about
half a minute.

1.1 Clocks, drivers and resets
------------------------------

The clocks run at the periods below. ``clk_cfg`` toggles in the same time
step as each rising ``clk_mac`` edge, so their rising edges coincide. The
``clk_mac`` edges are placed on absolute times, so the period stays exact
although each half period is rounded to 1 ps. Without ``+period_ns`` the
bench runs clk_mac at 8.695 ns, the period of releases 1.x.

=========  ===========  ===============================================
Clock      Period (ns)  Source in the bench
=========  ===========  ===============================================
clk_mac    7.407        ``+period_ns``, which the sign-off run appends
clk_cfg    14.814       clk_mac divided by two
clk_bb     12.5         free-running, 3.1 ns phase offset
clk_sys    10.0         free-running, 1.7 ns offset; 10.013 ns in
                        ``staging`` to slide across every clk_mac phase
=========  ===========  ===============================================

Every input of ``lmac`` changes 1 ns (``DRIVE_DELAY``) after a rising
edge of its own clock, and every output is sampled at the rising edge.
The tasks of the bench write their requests at a rising edge, and one
process for each clock copies them to the ports 1 ns later. No input
therefore changes in the time step of an edge that samples it, and no
simulator can order a drive against the flip-flops that take it. A task
that starts between edges first waits for the next edge of its clock.
``phy_cca`` is driven by the ``clk_bb`` process, as the baseband would
drive it. ``test_mode`` is driven by the ``clk_cfg`` process and is 0
except in one case of ``reset_cfg`` (section 2). The ports are written
only by these processes and never from a task of the class, because a
flattened netlist built with Verilator 5.046 did not see a port written
from a class task.

All four resets are held low together for 20 clk_cfg cycles at the start
and are released 1 ns after a rising edge of their own clocks. A reset
of one domain alone is asserted in the same way, held for 20 of its
cycles and released. A request written at the release reaches the ports
together with it, so the first rising edge after the release takes it.

``TICK`` is set to 4, so one microsecond is 29.6 ns at 7.407 ns (34.8 ns
at 8.695 ns) and every timer runs about 34 times faster than in the chip.
The watchdog ends a run after 4 ms of simulated time and names the last
condition the bench was waiting for and any AXI4-Lite access still open.
Waits for the block fail sooner where the interface bounds them, for
example a fetch request within 200 us of a descriptor or a PPDU within 1
ms.

1.2 Checks in every run
-----------------------

The checks below run in every test, in addition to the test's own.

* Every PPDU on the PHY TX pins starts with ``phy_tx_start`` and its
  first byte, carries exactly the length of its vector, keeps the vector
  stable, and never drops ``phy_tx_valid`` before its last byte except at
  ``phy_tx_abort``.
* Bit 24 of ``phy_tx_vector``, the response bit, must be set at
  ``phy_tx_start`` of every ACK, CTS and BlockAck and clear for every
  other PPDU. The kind of a PPDU is read from the first byte offered. An
  A-MPDU is data, and a single MPDU is told by its frame control byte.
  The bit is held with the rest of the vector up to the last byte. Each
  run prints how many PPDUs of each kind it saw.
* Every ACK, CTS and BlockAck is compared byte for byte with the model,
  including its duration field (received duration less ``RESP`` airtime
  and SIFS, floored at 0) and FCS. Its ``phy_tx_start`` must come within
  14 clk_mac plus 6 clk_bb cycles (178.698 ns at 7.407 ns, 196.7 ns at
  8.695 ns) of the clk_bb edge that took the last received byte, whenever
  no PPDU was being sent. No response may appear where the model expects
  none.
* Every received frame delivered on ``m_axis_rx_`` must be the next one
  the model expects, in order, with the status beat of the Pelotas-LMAC
  interface, section 4.2, and the MPDU bytes without FCS. ``tkeep`` must
  be all ones except in the last beat. A beat held without ``tready``
  must not change. Packets must not interleave.
* Every fetch request is checked against the descriptor it names (slot,
  AC, host tag, offset a multiple of 256, count up to 256 and to the end of
  the MPDU), and against the order of sending: each MPDU from offset 0
  upwards, MPDUs in the order they then appear on the PHY, nothing beyond
  the current PPDU of an AC before that PPDU is settled. The first request
  after the start and after each clk_mac or clk_sys reset must be a flush.
* Every MPDU that the block sends must equal the host's bytes for its
  slot as they stand when sent, so stale fetch data and MPDUs mixed with
  their neighbours show as a mismatch. Its FCS and delimiter must be
  correct. A PPDU must be composed from the oldest unsettled descriptors
  of its AC in ring order, of one peer and TID, within 64 sequence
  numbers, up to ``TRACKER_ENTRIES`` MPDUs, an MPDU without the aggregate
  bit alone. Where every descriptor was visible before the PPDU, it must
  hold every MPDU that qualifies.
* The bench answers each PPDU as the peer, by a BlockAck or ACK or by
  silence, and the model settles each MPDU. Descriptor status words,
  ``RING_DONE`` and the counters are read back and compared at the end
  of each test. The block must not start a PPDU while the peer's answer is
  on the air.
* Every beacon must equal one of the template versions of its run, with
  the timestamp in bytes 24 to 31 and the FCS aside. No beacon may start
  while the host holds the template lock, from the read that first shows
  ``STATUS.TEMPLATE_LOCKED`` to the write that clears
  ``CTRL.TEMPLATE_LOCK``.
* After an MPDU with the aggregate bit fails at the retry limit, a
  BlockAckReq must precede the next A-MPDU of its peer and TID and must
  name the oldest pending MPDU of that TID. No A-MPDU of the TID may go
  out until a BlockAck answers it.
* While a domain is in reset, from 8 of its cycles after its reset input
  falls to the release, no port behind it may complete a transfer, as
  listed in section 3.
* Outside resets of clk_sys and clk_mac, ``s_axis_tx_tready`` may be low
  in at most one of ten clk_sys cycles in which the host offers a beat,
  because the host side moves one beat per clk_sys cycle (Pelotas-LMAC
  specification, section 3.2). The bench counts these cycles over the
  whole run and checks them at its end.

2 Runs
======

The runs are listed below with what each one covers. They are the
twelve runs of the design description, which allows no more, so the
``edca_template`` run holds two tests. It runs the channel access test,
puts every domain in reset at once, powers the block up again and then
runs the template test. Each test can also be run alone with
``+test=edca`` or ``+test=template``. The replays of the model-checking
cases 6.9 and 6.11 run alone with ``+test=lone_mpdu`` and
``+test=mixed_entries``, where ``+variant=N`` picks one frame length or
one variant (section 5).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Stimulus and checks
   * - workload
     - 64 QoS MPDUs of 280 to 304 bytes queued on BE in two batches of 32,
       six received A-MPDUs of 12 MPDUs of about 310 bytes, a single data
       frame and an RTS among them. The PHY takes a byte in every clk_bb
       cycle, the host answers fetches within 0.4 us and takes RX beats at
       once. Prints the three figures of section 4 and is the activity run
       for power.
   * - reset_mac
     - ``rst_mac_n`` during a packet on ``m_axis_rx_`` (tready at 10%)
       and inside a received PPDU: the packet must end with ``tlast`` and
       ``tuser``, and no byte of the cut PPDU may be used. Then counters,
       ``RING_TAIL`` and ``RING_DONE`` must read 0, all 1,024 table entries
       must read 0, and the configuration must be kept. A second
       ``rst_mac_n`` falls inside an A-MPDU on the PHY, with a table write
       in progress and fetch answers held back by the host, and new MPDUs
       are then queued in the old slots while the old answers arrive.
   * - reset_cfg
     - An MPDU settled on BK first sets its bit in ``IRQ_STATUS``. Then
       ``rst_cfg_n`` falls while MPDUs wait behind a busy channel, A-MPDUs
       are received and table writes run back to back. Reset values of
       every host-written register, ``IRQ_STATUS`` 0, ``RING_TAIL`` kept,
       ``irq`` low, no frame accepted or sent while ``RX_EN`` and ``TX_EN``
       are 0, then a read-back of all 1,024 table entries, where each write
       cut by the reset must have taken effect whole or not at all. The
       queued MPDUs go out after configuration. Last, ``rst_cfg_n`` with
       ``test_mode`` at 1, where a read of ``ID`` that reaches the ports
       with the release must be served in at most three ``clk_cfg``
       cycles more than a read in normal operation.
   * - reset_bb
     - ``rst_bb_n`` inside the first MPDU of a received A-MPDU
       (``CNT_RX_LOST`` plus 1, nothing delivered, no response) and inside
       a transmitted A-MPDU (``CNT_TX_LOST`` plus 1, its MPDUs retried). A
       frame started in the first clk_bb cycle after the release must be
       taken and acknowledged whole, or dropped whole.
   * - reset_sys
     - ``rst_sys_n`` inside a frame of 1,500 bytes arriving on the PHY:
       it must be lost, counted and not acknowledged. Then ``rst_sys_n``
       with received frames waiting in RX staging, one of them in
       progress on ``m_axis_rx_``: they must be counted in
       ``CNT_RX_LOST`` and flagged in ``IRQ_STATUS``. A third
       ``rst_sys_n`` with fetch answers held back: the old answers must be
       flushed and the MPDUs sent with the host's new bytes.
   * - aggregate_retry
     - ``TRACKER_ENTRIES`` plus 8 MPDUs (24) of 1,534 bytes queued at
       once. The first PPDU must hold
       ``TRACKER_ENTRIES`` MPDUs, the BlockAck reports sequence number 5
       missing, and the second PPDU must be slot 5 followed by the eight
       new MPDUs. Then, behind a busy medium, a BE MPDU of 2,000 bytes
       waits for staging room after four chunks while VI composes an
       A-MPDU that stops at a descriptor without the aggregate bit, and
       BE's fetch must go on at offset 1,024. Last, host writes to BE
       descriptors: with the ring empty, writes to the slot at
       ``RING_DONE`` and to the one before it are taken. With 29 MPDUs
       held pending behind a busy medium and the ring wrapped (slots 25 to
       47 and 0 to 5), changed copies written to slots 25, 47, 0 and 5 must
       end with SLVERR and read back unchanged, and the MPDUs go out as
       first written. Writes to slot 6 (``RING_TAIL``) and slot 24 are
       taken and read back, and so are two more once the ring is empty
       again.
   * - blockack
     - Agreement set up through the window and bitmap tables, A-MPDUs
       with two MPDUs of wrong FCS, their retries (retry bit set, and
       reported in the status beat) ahead of new frames, a host write to
       the held bitmap during a 3,000-byte MPDU, 32 settlements from two
       BlockAcks of ``TRACKER_ENTRIES`` MPDUs followed by
       ``CNT_TX_ACKED``, ``IRQ_STATUS`` and ``irq``, then transmit losses.
   * - peers
     - 32 peers whose ``hash0`` is equal, inserted by the host rule with
       ``HASH`` read for every address and compared with the model. Every
       peer table entry is read back, every peer must be found with its
       index, and a colliding stranger must not be found.
   * - edca_template
     - Channel access test. One MPDU on each AC with equal parameters (order VO, VI, BE, BK),
       a frame for another station holding back a queued MPDU for its NAV
       of 300 us and ``NAV`` read back, best effort starved by idle gaps
       of 50 us, between AIFS of VO (34 us) and of BE (79 us), while voice
       sends all six MPDUs. Voice then fails twice before its first MPDU is
       acknowledged, and the next MPDU fails twice more: the time from the
       end of each of these PPDUs to the retry must stay within the
       time-out, AIFS and a backoff drawn from a CW that is back at CWmin
       after the success (Pelotas-LMAC interface, section 7.3), plus one
       slot (section 6). Then beacons from a template written under the
       lock, with an interval of 2 TU. The first beacon must start no
       earlier than one interval after the write of ``BEACON_EN`` and at
       most 200 us after that TBTT, and the next ones must follow with
       the TSF spacing.
       ``CNT_BEACON`` and ``IRQ_STATUS`` are read back.
   * - rx_errors
     - Wrong FCS, a delimiter with a wrong CRC-8 and one with a wrong
       signature (resync and ``CNT_RX_DELIM``), ``phy_rx_error`` inside an
       A-MPDU and a single frame, a new ``phy_rx_start`` before the end,
       RTS and CTS with both duration cases, BlockAckReq, an A-MPDU and
       a BlockAckReq without agreement (no BlockAck, no mark), a frame for
       another station (NAV), a group frame, ``PROMISC``, and full RX
       staging, where a frame must be acknowledged exactly when it is
       delivered and every other counted in ``CNT_RX_NOSPACE``.
   * - protocol_cases
     - Receive window wrap at 4,095, slides, holes, a frame behind the
       window, BlockAckReq ahead and behind, an A-MPDU whose last MPDU
       fails its FCS (BlockAck TID from an earlier MPDU, other than the
       TID of the BlockAck before it), transmit wrap at 4,095, a lost
       BlockAck with time-out and retry, lost MPDUs, an old BlockAck
       repeated while the next PPDU is fetched, an MPDU without
       acknowledgement, the retry limit, and the counterexamples of the
       model checking (section 5). Among these are 24 lone QoS MPDUs of 30
       to 32 bytes at eight clk_mac phases, and five A-MPDUs whose second
       subframe belongs to another TID of the same peer.
   * - staging
     - 14 frames of 1,500 to 3,671 bytes with ``clk_sys`` sliding across
       every ``clk_mac`` phase and ``tready`` low 30% of the cycles, then
       fetch answers held across ``rst_sys_n`` whose bytes the host changes
       before the block fetches again.
   * - edca_template
     - Template test, after the restart. One data PPDU, ACK, CTS and BlockAck each, then beacons every TU
       from five numbered template versions of 200, 480, 320, 400 and 136
       bytes, each of which differs from the others in every entry but
       the addresses and the timestamp. Version 1 is written under a lock
       held from 300 us before a TBTT to 300 us after it. The lock for
       version 2 is asked for during a beacon of version 1. A template
       write before the grant must end with SLVERR, and version 2 is
       written from its last entry down as soon as the lock is granted.
       Version 3 is written without the lock during a beacon, and every
       write must end with SLVERR and leave the entry unchanged. Version 4
       is written under a lock held across another TBTT. Every beacon must
       carry the version released last before it started. Beacons must
       lie on the TBTT grid of the first one, except one after each lock
       that held a TBTT, within 200 us of the release, and each TBTT must
       give one beacon. Then ``rst_cfg_n`` with the lock granted must
       clear ``STATUS.TEMPLATE_LOCKED``, and after ``rst_mac_n`` with the
       lock still asked for it must be granted again over a template of
       zeros. The run fails unless it saw at least one data PPDU, ACK,
       CTS, BlockAck and beacon.

3 Resets
========

Every reset test checks the port rules of the Pelotas-LMAC interface,
section 8, as listed below. A domain counts as in reset from 8 of its own
cycles after its reset input falls, when its flip-flops are cleared, to
the release of the input.

===========  =================================================================
Reset        Port checks
===========  =================================================================
rst_mac_n    No ``awready``, ``wready`` or ``arready``. No ``s_axis_tx_tready``.
             No new packet on ``m_axis_rx_``, and a packet in progress ends
             with ``tlast`` and ``tuser``. No new PPDU and no byte taken on
             the PHY. A table access in progress ends with OKAY or SLVERR.
rst_cfg_n    No AXI4-Lite ready or valid, ``irq`` low.
rst_bb_n     Every PHY output low.
rst_sys_n    ``m_axis_rx_`` outputs and ``s_axis_tx_tready`` low.
===========  =================================================================

In the first cycle after each release the bench starts an AXI4-Lite read
of ``ID``, offers any held fetch answers on ``s_axis_tx_``, and holds
``m_axis_rx_tready`` and ``phy_tx_ready`` high. After ``rst_bb_n`` it also
starts a PPDU. An access on a port of the released domain reaches the
port together with the release, so the first rising edge after the
release takes it. An access on a port of another clock starts at the
next rising edge of that clock.

4 Figures
=========

The workload run prints the figures below, which the sign-off goals read.

==============================  =================================================  =========
Figure                          Measured as                                        Goal
==============================  =================================================  =========
``tx_burst_permille``           Bytes taken at the PHY TX pins over the clk_bb     >= 1000
                                cycles from ``phy_tx_start`` to the last byte,
                                times 1,000, lowest over all PPDUs
``rx_delivered_permille``       MPDU bytes without FCS delivered on                >= 1000
                                ``m_axis_rx_`` over those of the deliverable
                                MPDUs sent to the PHY, times 1,000
``response_latency_ns``         Longest time from the clk_bb edge that took the    <= 178.69
                                last received byte to the edge that saw
                                ``phy_tx_start`` of the response
==============================  =================================================  =========

The latency goal is that of release 2.0. Releases 1.x held it to 196.7 ns.

Every run also prints ``FIGURE cycles``, the clk_mac cycles it simulated,
and the number of PPDUs of each kind that the response bit separates.

5 Traceability
==============

The findings of the Pelotas-LMAC design review of the architecture plan
are covered as follows.

=====  ===========================================================  ============================
ID     Case                                                         Covered by
=====  ===========================================================  ============================
R1     An A-MPDU of ``TRACKER_ENTRIES`` MPDUs of 1,534 bytes, one   aggregate_retry
       MPDU marked for retry and fetched again
R2     Commits of long frames with random clk_sys phase             staging
R3     ADDBA set-up through AXI4-Lite, then an A-MPDU               blockack
R4     Best effort starved by the channel while voice keeps its     edca
       rate
R5     Gray bits bounded by the clk_mac period                      sign-off sdc and slack, not
                                                                    the bench
R6     rst_mac_n and rst_cfg_n alone during indirect table          reset_mac, reset_cfg
       writes, read-back of every entry
R7     Each reset alone in mid-traffic, no handshake in reset,      reset_mac, reset_cfg,
       an access in the first cycle after release                   reset_bb, reset_sys
R8     rst_mac_n during an RX packet and during a PPDU              reset_mac
R9     32 completions in consecutive cycles, counter and            blockack
       interrupt read
R10    32 peers whose first hashes collide                          peers
R11    Skew and SRAM hold buffers                                   clock tree run, not the bench
R12    Scan chains                                                  scan shift simulation, not
                                                                    the bench
=====  ===========================================================  ============================

The cases of the second review of the plan are covered as follows.

======  ==========================================================  ============================
Case    Failure                                                     Covered by
======  ==========================================================  ============================
1       A retried MPDU blocked by or mixed with the next MPDU in    aggregate_retry,
        the TX region                                               blockack, protocol_cases
2       A reset of one domain corrupts live state of its            reset_cfg (cut table writes,
        neighbour                                                   all entries read back),
                                                                    reset_sys, reset_bb
3       Fetch data requested before a reset sent as a new MPDU      reset_mac, reset_sys,
                                                                    staging
4       The PHY cannot tell a response, which waits for SIFS,       every run (response bit of
        from a PPDU already timed to its slot                       each PPDU by its kind)
5       A TBTT during a template update sends a beacon of new       template, edca (template
        and old words                                               written under the lock)
======  ==========================================================  ============================

The counterexamples of the Pelotas-LMAC model checking, section 6, run
as directed sequences in ``protocol_cases``.

=======  ============================================================  ====================
Case     Sequence                                                      Check
=======  ============================================================  ====================
6.1      MPDU 300 alone, then 301 and 302 answered by a BlockAck of    302 retried once
         start 300 and bitmap 0x3
6.2      Retry limit 0 on VI, an A-MPDU of four MPDUs unanswered,      BlockAckReq of the
         then two more queued with the first BlockAckReq dropped;      oldest pending MPDU,
         receive side: MPDUs 2,048 and 1 against a window at 0         sent twice; bit 1
6.3      Time-out of 20 us, a BlockAck that starts at 14 us and ends   Acknowledged, no
         after 20 us                                                   retry
6.4      Window of 2 against MPDUs 0, 1 and 2                          Start 1, bits 0, 1
6.5      Window start written during a 3,000-byte MPDU                 Written start kept
6.6      ``TABLE_CMD`` window write at every clk_mac offset from -4    Entry after each
         to 8 around the last header byte of the first MPDU            PPDU
6.7      Agreement set during the first MPDU, bitmap read during the   Held copy read
         second
6.8      One MPDU that ends with the PPDU                              Bit 0 reported
6.9      Lone QoS data MPDUs of 30, 31 and 32 bytes from peer 2 on     ACK, delivery, bit
         TID 5 (SN 105 to 128, window start 100), each length with     of each SN
         ``phy_rx_start`` at eight clk_mac phases
6.10     Not replayed (section 7.4)                                    None
6.11     A-MPDU from peer 2 of TID 5 SN 110 and a second subframe of   BlockAck of TID 5,
         TID 3, in five variants                                       start 100, bit 10;
                                                                       TID 3 unchanged
=======  ============================================================  ====================

Cases 6.9 and 6.11 use the frames and table entries of the model
checking. In case 6.9 the bench raises ``phy_rx_start`` only at a clk_bb
edge that falls in the wanted eighth of the clk_mac period after a rising
clk_mac edge. At 7.407 ns successive clk_bb edges move 5.093 ns against
clk_mac, so every eighth is reached within 12 clk_bb cycles (3.805 ns and
8 cycles at 8.695 ns), and the run fails if none comes within 32. Each
MPDU must be acknowledged within the latency of section 1.2 and
delivered, and the window and bitmap of entry 21 are read back after it.

In case 6.11 window entry 21 (peer 2, TID 5) holds start 100 with the
agreement and bitmap 0, and entry 19 (TID 3) holds start 700 with bitmap
0xA5A5000000000003. The second subframe of each variant is listed below.
Both entries are read back after every PPDU.

=======  ======================================================  ==============
Variant  Second subframe                                         Entry 19
=======  ======================================================  ==============
1        SN 111, one body bit flipped, so its FCS fails          No agreement
2        SN 111, FCS correct, delivered                          No agreement
3        SN 111, the PPDU ends with ``phy_rx_end`` 40 bytes      No agreement
         into the MPDU, after its QoS control field
4        As variant 3, with ``phy_rx_error``                     No agreement
5        SN 710, FCS correct, delivered                          Agreement
=======  ======================================================  ==============

Variant 5 is not in the model checking. It tests the rule of the
Pelotas-LMAC interface, section 9.1, that a subframe of another TID after
a BlockAck request changes no window or bitmap, with a sequence number
that would set bit 10 of entry 19 if it were marked. The BlockAck of
variant 4 is optional, as after every PPDU that ends with
``phy_rx_error``, but one that is sent must carry the values of TID 5.

6 Decisions
===========

Where the interface leaves a choice, the bench checks the rule below.

* A retried MPDU is sent with the host's bytes unchanged, retry bit
  included, since the interface names no field that the block rewrites
  except the beacon timestamp.
* The BlockAck and BlockAckReq control field is 0x0004 with the TID in
  bits 15:12. The BlockAck of an A-MPDU takes the duration of the last
  MPDU that asked for it.
* An MPDU asks for a BlockAck when it is a QoS data MPDU of an A-MPDU
  that passes the tests of the Pelotas-LMAC interface, section 4.2, has
  normal ack policy, and whose peer and TID hold an agreement. A later
  subframe of another peer or TID in the PPDU is delivered but neither
  marked nor answered.
* Each 4-byte position that fails the delimiter test counts once in
  ``CNT_RX_DELIM``.
* A host write to the window entry of the held peer and TID changes the
  held start, size and agreement flag and leaves the held bitmap as it
  is, so its bits then count from the new start.
* A PPDU cut by ``rst_bb_n`` counts once in ``CNT_RX_LOST`` or
  ``CNT_TX_LOST``. A frame in RX staging or in progress on
  ``m_axis_rx_`` at ``rst_sys_n`` counts once in ``CNT_RX_LOST``.
* A BlockAckReq sent by the block counts in ``CNT_TX_PPDU``.
* An MPDU fails when it goes unacknowledged with its retries made equal
  to the retry limit, so it is sent at most the limit plus one times.
* After ``rst_mac_n`` every counter must read 0, except ``CNT_RX_LOST``
  and ``CNT_TX_LOST``, which may count the PPDU cut by that reset.
* A frame that starts in the first clk_bb cycle after ``rst_bb_n`` may be
  dropped whole, since the clk_bb logic leaves reset some cycles after
  its input.
* The design is built with ``TRACKER_ENTRIES`` of 16, its default, since
  the bench overrides no parameter. The 32 completions of R9 therefore
  come from two PPDUs of 16, each settled in consecutive cycles.
* The first beacon may start up to 200 us after its TBTT, since the
  interface does not say how a beacon gains the medium.
* The retry after the k-th failure that follows a success must start
  within 60 + 16 + 2 x 9 + (2^k - 1) x 9 + 9 us of the end of the failed
  PPDU, with ECWmin 0, ECWmax 7 and AIFSN 2 on VO. This bounds the gap
  from above only, since the time-out already covers AIFS and the draw
  itself is not seen at the ports.
* A frame that arrives on the PHY while ``rst_sys_n`` falls is lost whole,
  counts once in ``CNT_RX_LOST`` and gets no ACK, because it is still in
  RX staging and is never delivered.
* The response bit is clear for a BlockAckReq and for every PPDU other
  than an ACK, CTS or BlockAck, since the interface sets it for those
  three alone.
* The lock counts as granted too early when a beacon on the pins still
  has more than 128 bytes to go at the read that first shows
  ``STATUS.TEMPLATE_LOCKED``. The template is read at the PHY rate behind
  a FIFO of a few words, so a grant after the last template read leaves
  far fewer. A grant that comes early by less shows in the beacon
  itself, because the host writes the new version from its last entry
  down as soon as it sees the grant.
* A beacon kept over a lock must start within 200 us of the release, as
  the first beacon may after its TBTT. Every other beacon must lie within
  8 us of the TBTT grid of the first one. A TBTT counts as inside a lock
  when all of the 32 us before it lie between the TSF read after the
  grant and the TSF read before the release, and the run fails when a
  TBTT lies within 12 us of either edge, where the answer would depend
  on the latency of the reads.
* The length of a new template is written through the byte strobes of
  bits 31:16 of ``BEACON`` alone, because a write of the interval field
  starts a new interval.
* While the ring of an AC is held pending, a write to one of its
  descriptors is a changed copy, with the length plus 8 and the host
  tag inverted, so that a write taken by mistake shows in the fetch
  requests and in the MPDU on the air.
* In test mode the reset synchronizers are bypassed (Pelotas-LMAC
  specification, section 5.4), so ``clk_cfg`` is open from the release
  of ``rst_cfg_n``. A read that reaches the ports with the release may
  take three ``clk_cfg`` cycles more than a read in normal operation: two
  for the stages through which the domain sees ``clk_mac`` out of reset
  again, and one of margin. Outside test mode the release passes the 2
  input stages and the 8-cycle delay, 10 cycles more.

7 Results
=========

The runs were made on the RTL that holds the check of a short MPDU and
locks the entry after a BlockAck request, which fixes model-checking
cases 6.9 and 6.11. Verilator 5.046 ran the twelve runs through
``signoff run`` with ``--only design,bench,coverage,mutants``, which
builds the bench with the options of the sign-off command. The other
runs below were made in a build of the bench with the same options, on
the same RTL files before they were merged, and the four-state simulator
of the tool layer ran each run once on those files. The design
check passed, and every run passed in both simulators, as listed below.
The two simulators draw different random numbers, so their cycle counts
differ slightly.

=================  =========  ==========  ==================  ===================
Run                Verilator  Four-state  Cycles (Verilator)  Cycles (four-state)
=================  =========  ==========  ==================  ===================
workload           pass       pass                    66,932               66,922
reset_mac          pass       pass                    55,582               55,538
reset_cfg          pass       pass                    44,990               44,980
reset_bb           pass       pass                    17,879               17,169
reset_sys          pass       pass                    13,233               13,233
aggregate_retry    pass       pass                    73,714               73,682
blockack           pass       pass                    29,701               29,793
peers              pass       pass                    15,931               15,829
edca               pass       pass                    61,938               61,942
rx_errors          pass       pass                    21,285               21,285
protocol_cases     pass       pass                    64,332               64,848
staging            pass       pass                    61,842               61,912
template           pass       pass                    61,462               61,484
edca_template      pass       pass                   123,411              123,393
lone_mpdu          pass       pass                     5,253                5,253
mixed_entries      pass       pass                     5,037                5,037
=================  =========  ==========  ==================  ===================

Each run saw the PPDUs below, all with the response bit that their kind
requires. The BlockAckReq frames of ``protocol_cases`` count as other.

=================  ===  ===  ========  ====  ======  =====
Run                ACK  CTS  BlockAck  Data  Beacon  Other
=================  ===  ===  ========  ====  ======  =====
workload           1    1    6         4     0       0
reset_mac          2    0    0         2     0       0
reset_cfg          1    0    1         2     0       0
reset_bb           0    0    1         2     0       0
reset_sys          4    0    0         1     0       0
aggregate_retry    0    0    0         7     0       0
blockack           0    0    3         4     0       0
peers              33   0    0         0     0       0
edca               0    0    0         23    3       0
rx_errors          5    2    3         0     0       0
protocol_cases     24   0    29        16    0       2
staging            14   0    0         1     0       0
template           1    1    1         1     13      0
edca_template      1    1    1         24    16      0
lone_mpdu          24   0    0         0     0       0
mixed_entries      0    0    5         0     0       0
=================  ===  ===  ========  ====  ======  =====

The bench check took 81 s on a shared machine, most of it the C++ build
of the bench. Its twelve runs took 9.35 s of simulation together, against
the limit of 40 s for all runs. The longest was ``edca_template`` with
1.9 s, and ``protocol_cases`` took 1.0 s against 0.9 s before the replays.
The workload run printed the figures below.

==============================  =======  =========
Figure                          Value    Goal
==============================  =======  =========
``tx_burst_permille``           1000     >= 1000
``rx_delivered_permille``       1000     >= 1000
``response_latency_ns``         137.5    <= 196.7
==============================  =======  =========

The response latency moved between 112.5 and 137.5 ns as the RTL changed
during this work. It is still measured to ``phy_tx_start``, and the
response bit left it unchanged.

7.1 Netlists, mutants and coverage
----------------------------------

The gate-level check (``--only gatesim``) was last run, with all 24
items passing, on netlists built before the response bit and the
template lock. It was not run again, because those netlists still have
a 24-bit ``phy_tx_vector``.

The coverage check found 2,637 of 2,699 RTL lines (97.7 %) and 919 of
963 branches (95.4 %) reached by the twelve runs of the design
description, against at least 90 % for each. Every line and branch of
the check hold and the entry lock of the RX parser is reached.

The mutant check runs the bench on the RTL as Yosys reads it, flattened,
with one mutant at a time. Earlier runs caught 27 of 30 mutants over all
modules and 20 of 20 in control logic, and mutants 7, 19 and 30 survived
them. On the RTL that fixes cases 6.9 and 6.11 the check caught 29 of 30
over all modules (96.7 %, against at least 85 %) and 20 of 20 in control
logic (100 %, against at least 70 %), as on the RTL of the template lock.
The check replaced the mutants that it proved equivalent, three over all
modules and one in control logic, and the 15 that its rule for RAM pins
and scan mode sets aside. None of the mutants drawn lies in the check
hold or the entry lock, so the replays of this round raised no score.
The mutants that survived any run are listed below.

=======  ==========================================================  ====================================================
Mutant   Change                                                      Status
=======  ==========================================================  ====================================================
7        Reset of ``rxw_valid`` in the PHY interface removed         Survives, changes no output (below)
9        Skid buffer of TX staging drops ``tready`` after each       Caught by the beat rate check (``reset_sys``
         beat taken into an empty buffer                             first)
19       ``test_mode`` stuck at 0 as the select of the reset         Caught by ``reset_cfg``
         request of ``u_reset_cfg``
30       BE's bit of ``fetch_loaded`` inverted in the clear at the   Caught by ``aggregate_retry``
         end of a composition stopped by a descriptor that does
         not fit
102      Condition of the BlockAck TID capture in the RX parser      Caught by ``protocol_cases``
         inverted
103      Bit 2 of the contention window stage after a success        Caught by ``edca``
         inverted
=======  ==========================================================  ====================================================

Mutant 7 takes the asynchronous reset off ``rxw_valid``, which then
loads ``rx_word_valid`` at every clk_mac edge, also during the reset.
It changes no output under any input sequence. Its value can differ
from the design only until the first clk_mac edge after the reset
falls, because ``rx_word_valid`` is 0 during the reset. The read side of
the RX FIFO and ``rx_open`` are cleared, and the interface requires the
clock to run through at least 16 cycles of reset. A stale bit can also
survive into the first cycle after a release only if the reset was
shorter than one clock period, which the interface forbids. Even then
its only reader, the RX parser, takes a word only together with
``rxw_start`` or while ``ppdu_open`` or ``mpdu_open`` is set, and all
three are cleared by the same reset. The sign-off proof of the mutant
did not finish within its limit, so the mutant stays a survivor.

Mutant 19 was first taken for the clk_bb request, since the note of the
mutant check names the net ``u_reset_bb.test_mode``, which all four
reset synchronizers share. The mutated select is that of
``u_reset_cfg``, as the rest of the note says, so the case tried
earlier in ``reset_bb`` could not catch it. In test mode the mutant
holds the clk_cfg reset request for the 2 input stages and the 8-cycle
delay after the release of ``rst_cfg_n``. That request also closes the
AXI4-Lite port, so the first read after the release took 15 clk_cfg
cycles against 4 in normal operation and 6 in the design.

Mutant 30 concerns BE, not VO. ``fetch_loaded`` is declared with an
ascending range of four, so bit 3 of the vector that Yosys builds is
element 0, the BE flag. With the mutant, a composition on any other AC
that stops at a descriptor that does not fit clears the BE flag, and a
BE MPDU in the middle of its fetch starts again at offset 0. The case
of ``aggregate_retry`` stops VI's composition in this way while BE waits
for staging room after four chunks of a 2,000-byte MPDU. With the mutant
the next BE request was for offset 0 where offset 1,024 was due.

7.2 Faults of the bench
-----------------------

The bench first drove its inputs with nonblocking assignments from class
tasks at the rising edge. Verilator then took some inputs of a beat at
that edge and others one cycle later, the flush marker on ``s_axis_tx_``
was lost, and every run that transmits stalled after its first fetch
request, while the four-state simulator passed six runs. The inputs now
change 1 ns after the edge (section 1.1).

Four faults of Verilator 5.046 showed after that fix, and the bench now
avoids each of them. A ring entry passed by reference to ``settle`` lost
its other fields, so every descriptor read-back failed. A byte written in
place in the host memory array emptied the MPDU, so ``reset_sys`` and
``staging`` failed on a fetch request for an MPDU of 0 bytes. A
``join_none`` branch kept its own copy of a local flag of its task, so
``reset_cfg`` received all 20 A-MPDUs instead of stopping at the reset
and ran 117,000 cycles instead of 45,000. Ports written from a class task
were not seen by the flattened netlist of the mutant check, so every run
hung in its first register write there. The bench now settles
descriptors and changes host bytes on copies, keeps the shared flags in
module variables, and writes the ports only from the driver processes of
section 1.1.

The first version of the replays passed a conditional string to a task
argument with a default value. Every Verilator run that called the task
then crashed with a double free in the C++ library before it reached a
result. The bench now builds the message in a local string and passes it
to a task without defaults.

The test-mode case of ``reset_cfg`` first allowed one cycle over a read
in normal operation, and failed on the design with 6 cycles against 4.
After its own reset, clk_cfg sees clk_mac out of reset only through two
synchronizer stages, which keep the AXI4-Lite port closed. The bound now
allows three cycles (section 6).

7.3 Checks seen to fail
-----------------------

Each check below was seen to fail on a copy of the RTL or of the bench
with the fault given. Every such run ended with ``BENCH FAIL`` and a
non-zero exit status.

==========================================  ===============  ===============================================
Fault                                       Run              First failure
==========================================  ===============  ===============================================
RING_TAIL cleared by rst_cfg_n              reset_cfg        RING_TAIL_BE read 0, expected 8
IRQ_STATUS kept over rst_cfg_n              reset_cfg        IRQ_STATUS read 0x2, expected 0
First TBTT 4 us after BEACON_EN             edca             first beacon 11.3 us after BEACON_EN
Flush marker ignored                        workload         ring of BE stayed full, no MPDU settled
Frame across rst_sys_n not cut              reset_sys        ACK sent where none was expected
Retry bit of the status beat stuck at 0     blockack         status beat with retry 0, expected 1
Model CRC-8 not inverted                    peers            reference model self-check at time 0
Bench expects a SIFS of 15 us               peers            first ACK differs from the model
BlockAck TID taken only at the PPDU end      protocol_cases   BlockAck with TID 2 where the model has TID 6
Mutant 9 (skid ready after one beat)        reset_sys        tready low for 613 cycles against 625 beats
Mutant 103 (CW stage 4 after a success)     edca             retry 588.7 us after a failure
==========================================  ===============  ===============================================

The checks added for the response bit, the template lock and the refused
writes were seen to fail as below. The first three faults are the RTL
from before those changes. The others are copies of the new RTL or of
the bench in a build folder, and the mutants are those of the mutant
check.

==========================================  ===============  ===============================================
Fault                                       Run              First failure
==========================================  ===============  ===============================================
Response bit clear on every PPDU            workload, and    BlockAck PPDU with vector 0x0020020, response
(RTL before the change)                     every run with   bit 0
                                            a response
No template lock (RTL before the change)    edca             STATUS.TEMPLATE_LOCKED never set after
                                                             CTRL.TEMPLATE_LOCK
Pending descriptor writes taken (RTL        aggregate_retry  descriptor write to pending slot 25 of AC 0:
before the change)                                           write of table 0 entry 25 answered 0, expected
                                                             SLVERR
Response bit set on beacons                 template         beacon PPDU with vector 0x10300cc, response
                                                             bit 1
Response bit set on data PPDUs              template         data PPDU with vector 0x1850355, response bit 1
A run without a CTS (copy of the bench)     template         no CTS PPDU in the run, so its response bit
                                                             went unchecked
Lock granted at once, beacon or not         template         template write before the lock was granted:
                                                             write of table 0 entry 251 answered 0, expected
                                                             SLVERR
Template writes taken without the lock      template         the same
Lock granted 200 clk_mac cycles after the   template         template lock granted with 327 bytes of a
request, whatever the beacon reads                           beacon still to go
The same, with the 128-byte bound lifted    template         beacon of 480 bytes is no single template
in a copy of the bench                                       version; version 1 agrees up to byte 296
Refused template write stored all the same  template         refused write changed table 0 entry 251
Beacons not held while the lock is granted  template         beacon started while the template lock was
                                                             granted
TBTT during the lock dropped                template         0 beacons after the lock that held a TBTT
TBTT count restarted while the lock is      template         beacon 2 at TSF 5606 is off the grid from 2224
granted                                                      and follows no lock that held a TBTT
Two TBTTs outside the locks skipped         template         11 beacons on the grid and 2 kept over 15 TBTTs
Lock never released                         template         STATUS.TEMPLATE_LOCKED still set after the lock
                                                             was released
CTRL.TEMPLATE_LOCK kept over rst_cfg_n      template         STATUS.TEMPLATE_LOCKED still set after rst_cfg_n
One template version not written (copy of   template         beacon 2 carries version 0 where version 1 was
the bench)                                                   in force
Locks placed between TBTTs (copy of the     template         bench: 0 beacons kept over a lock, where the
bench)                                                       run places two
A lock edge 6 us before a TBTT (copy of     template         bench: TBTT near TSF 4272 at the edge of the
the bench)                                                   lock from 4275 to 4729
Lock asked for after the beacon (copy of    template         bench: the beacon ended before the lock was
the bench)                                                   asked for
Pending range without the wrapped case      aggregate_retry  descriptor write to pending slot 25 of AC 0:
                                                             write of table 0 entry 25 answered 0, expected
                                                             SLVERR
Refused descriptor write stored all the     aggregate_retry  refused write changed table 0 entry 25
same
Every descriptor write refused              aggregate_retry  register write 0x100 gave response 2
Ring that stops one slot short of the wrap  aggregate_retry  bench: the ring did not wrap
(copy of the bench)
A refused write aimed at the tail slot      aggregate_retry  bench: slot 6 of AC 0 is not pending
(copy of the bench)
Mutant 19 (test-mode bypass of the          reset_cfg        in test mode the read at the release of
clk_cfg reset request)                                       rst_cfg_n took 15 clk_cfg cycles, 4 otherwise
Mutant 30 (BE fetch flag cleared by         aggregate_retry  fetch of slot 24 offset 0 while slot 24 awaits
another AC's composition)                                    offset 1024
==========================================  ===============  ===============================================

The replays of model-checking cases 6.9 and 6.11 were seen to fail on the
RTL from before their fix, with the first failures below. The times are
those of Verilator, except in the last row, which was run in the
four-state simulator alone. The four-state simulator failed
``protocol_cases`` with the same message at 478,838.0 ns, and
``lone_mpdu`` and ``mixed_entries +variant=1`` at the same times as
Verilator.

===================================  ============================  ===========  ==========================================
Fault                                Run                           Time (ns)    First failure
===================================  ============================  ===========  ==========================================
Lone MPDU of 30 bytes not marked     protocol_cases                474,316.6    lone MPDU of 30 bytes, SN 105, clk_mac
(RTL before the fix)                                                            phase 0.000 ns, bitmap: table 3 entry 21
                                                                                read 0x0000000000000000, expected
                                                                                0x0000000000000020
The same                             lone_mpdu +variant=30         7,516.8      the same
BlockAck copied from the entry of    mixed_entries +variant=1      12,496.9     response bytes differ from the model:
the second subframe (RTL before      and 2                                      BlockAck of TID 5 with start 700 and
the fix)                                                                        bitmap 0xA5A5000000000003 of entry 19,
                                                                                where the model has start 100 and bit 10
The same                             mixed_entries +variant=3      10,459.4     the same
                                     and 4
Subframe of TID 3 marked after the   mixed_entries +variant=5      12,496.9     response bytes differ from the model:
BlockAck request (RTL before the                                                BlockAck of TID 3 with start 700 and
fix)                                                                            bitmap 0xA5A5000000000403
Phase search bounded at 2 clk_bb     lone_mpdu +variant=31         7,846.9      bench: no clk_bb edge at clk_mac phase
cycles (copy of the bench)                                                      1.087 ns
===================================  ============================  ===========  ==========================================

A copy of the bench that printed each read-back and each response
instead of failing was run on the same RTL. The MPDU of 30 bytes was
left unmarked at all eight phases, and those of 31 and 32 bytes were
marked at all eight, as the model checking expects of the bench's
synchronizers. Entries 21 and 19 read back as the model has them in
variants 1 to 4, and in variant 5 entry 19 read 0xA5A5000000000403.

7.4 Limits
----------

The bench checks the backoff only as an upper bound on the gap before a
retry, on VO, and does not check the distribution of the draws. It cannot force a host write into the exact cycle of an MPDU mark of the
held entry either, because that cycle is not seen at the ports. The
mutant, gate-level and coverage checks were each run once, on the tree
as it stood at that time.

The ``template`` run stands outside the bench and gate-level checks and
outside a release run, because the design description already holds
the twelve runs that the sign-off command allows. Its cases are checked
only by this plan's own runs and by the coverage and mutant checks.

The bench sees the template read only through the beacon on the pins.
A grant that comes after the last template word but while the builder
still holds template words that are not yet on the pins is not told
apart from a correct one. The bound of 128 bytes and the order of the
host's writes catch only grants that come earlier.

The test-mode case covers the bypass of the clk_cfg reset request
alone. The bypasses of the other three domains are seen at the ports
only as a later start of traffic after their release, which the bench
does not bound.

The refused writes were tried on the BE ring and its wrap alone. The
other rings share the same rule with another base index.

Case 6.10 of the model checking is not replayed. It needs the words of a
subframe to reach the parser 4 clk_mac cycles apart. The PHY writes a
word every 4 clk_bb cycles (6.75 clk_mac cycles at 7.407 ns, 5.75 at
8.695 ns), and a real write pointer synchronizer can take one cycle off
that gap, but the synchronizers of the bench never do, so its words
arrive 6 or 7 cycles apart (5 or 6 at 8.695 ns). It cannot shorten the
gap through the ports without running clk_bb faster than its 12.5 ns.
That case is therefore checked only by the model run
``scoreboard_rmw_swap4``.

The bench never starts a PPDU within four clk_bb cycles of the end of one
that holds a short MPDU, so the case of the Pelotas-LMAC interface,
section 9.1, in which such a start ends the wait for the held copy and
the MPDU is delivered without its mark, is not exercised. Every lone MPDU
of case 6.9 waits for the medium before it starts.

The bench has no A-MPDU whose subframes come from two peers. The RTL
looks the transmitter up once for each PPDU, so a subframe from another
listed peer was delivered with status bit 17 clear and peer index 0,
where the Pelotas-LMAC interface, section 4.2, gives the found bit and
the index. The interface allows only one peer and TID in an A-MPDU
(section 9.1), and the case was left out of the bench.

7.5 Release 1.1
---------------

The testbench is locked for release 1.1, which gates the register banks
and leaves the function unchanged. The twelve runs of the design
description passed on the gated RTL with the figures of release 1.0
(1000, 1000 and 137.5 ns) and the same 66,932 clk_mac cycles of the
workload. The coverage check found 2,777 of 2,840 lines (97.8 %) and
1,000 of 1,045 branches (95.7 %). The mutant check caught 27 of 30
mutants over all modules (90 %, against at least 85 %) and 19 of 20 in
control logic (95 %, against at least 70 %). Its survivors are listed
below. Three of them lie in the new gating logic.

=======  ==========================================================  ====================================================
Mutant   Change                                                      Status
=======  ==========================================================  ====================================================
8        Reset of ``rxw_valid`` removed (mutant 7 of release 1.0)    Survives, changes no output (section 7.1)
10       ``state == STATE_LOAD`` in the enable of the tracker's      Survives, changes no output (below)
         acknowledged flags compares with another state
12       Clock of the gate of PHY RX FIFO entry 1 inverted           Survives, changes no output in a simulation
                                                                     without delays (below)
107      ``bus_state_q == TABLE_WAIT`` stuck at 1 in the load of     Survives, changes no output under the clock relation
                                                                     (below and section 7.7)
         the TABLE_DATA words from a table read
=======  ==========================================================  ====================================================

Mutant 10 moves the clear of the acknowledged flags from the load of a
PPDU to another state of the tracker. The flags are read only after a
BlockAck match or an accepted ACK, and both write all of them, so the
clear is not seen at any port. It was kept to stay equal to release 1.0
register by register.

Mutant 12 writes PHY RX FIFO entry 1 at the falling edge of clk_bb
rather than the rising one, with the same data. The clk_mac side reads
the entry only after the synchronized write pointer shows it, two or
more clk_mac cycles later, so the bench cannot see it. The timing of the
netlist would show it as a half-cycle path.

Mutant 107 lets a table acknowledge that is still high after the read
has completed reload both TABLE_DATA words from the result. A case for
the next release of the bench: after a table read, write TABLE_DATA0 and
TABLE_DATA1 at once, while the acknowledge level from clk_mac is still
high, then read both back and expect the written words. The bench always
writes the data words before a command or reads them after one, so the
reload changes no word that it reads.

The gating logic has further cases that the locked bench does not
exercise. They were found by reading the enables, and each is listed
with the case that would reach it.

* The BlockAckReq addresses of AC 0, 1 and 3 are never loaded, and that
  of AC 2 four times. A case would fail an MPDU to one peer, then send a
  data PPDU to another before the BlockAckReq, and check the address.
* The upper TSF segments and the TSF_HI capture never change, since no
  run passes 65,536 microseconds. A case would preset the TSF near a
  carry, read TSF_LO and then TSF_HI across it.
* The reset terms of the RX staging writer and spare-word enables are
  reached only with a clk_sys reset between the last staging word of an
  MPDU and its commit, or with ``m_axis_rx_tready`` held low across a
  clk_mac reset.
* The beacon TSF is stamped at the grant. A stuck enable would stamp it
  at the push, which differs only across a microsecond boundary, and the
  bench checks beacon spacing to 64 us.

Equivalence was checked both ways. ``make equiv`` proved the final
netlist equal to the gated RTL with the gates taken as enables, and
``make equiv-release`` proved it equal at every output and macro pin to
the RTL of release 1.0. The second proof takes an edge at which a
clear ends as settled (``race: hold``): the host register gates are open
during the clk_cfg reset, so their registers see a clock edge as the
reset ends, where release 1.0 held them. The removal checks of the
timing cover that edge.

7.6 Release 1.2
---------------

Release 1.2 changes the layout alone, and the RTL, the bench and the
reference model are those of release 1.1. The sign-off runs of the
release layout gave the bench figures, the coverage (97.8 % of lines,
95.7 % of branches) and the mutant results (27 of 30, 19 of 20, with the
survivors of section 7.5) of release 1.1. The checks of the layout's
changes are listed below.

* The scan shift simulation ran every chain of the final netlist, now
  ordered by clock branch, and each returned its pattern after exactly
  its length (985 to 989 flip-flops, 1,632 bits compared).
* The chain check passes over the spare flip-flops by name and fails on
  a listing with one ordinary flip-flop left out (``make
  check-chains-fault``).
* The reset X-check found every control output known on the final
  netlist, which holds the spare cells and the gate clones.
* Sign-off's equivalence check compares the final netlist, clones and
  spares included, with the RTL. ``make equiv`` proves it too, with each
  gate clone folded into its gate after a structural check of its
  inputs (Pelotas-LMAC tools, section 5), and stops on a clone given
  another bank's enable (``make equiv-clone-fault``).
* The spare cells have no function: their inputs are tied, their
  outputs drive nothing, and the own spare-cell check fails on any other
  connection.

7.7 Release 1.3
---------------

Release 1.3 changes the function, and the locked bench stays as it is.
The RTL, model and bench changes are patches in ``eco/rx_restart``, which
make applied to a copy of the sources at the commit of release 1.3
(ab4724c, ``make eco-source``). From release 2.0 the function is in
``rtl/`` and the bench patch in the locked bench (section 7.9). The bench
patch only adds lines, and ``signoff lock`` passes on the unchanged
``tb/``. The new cases run inside the ``blockack`` and ``peers`` runs, so
the bench keeps its twelve runs, and each variant can also run alone
(``+test=quick_restart +variant=N``). They are listed below. Every
quick-restart case uses a 30-byte QoS data MPDU from one peer on a TID
under an agreement, followed by an 80-byte data PPDU from another peer,
and times the first response with a monitor of its own, because the
bench's response check would measure it from the second PPDU.

=======  =====================================  ==========  ===============================================
Variant  Case                                   Run         Checks
=======  =====================================  ==========  ===============================================
1        Lone MPDU, gaps of 1 to 4 clk_bb       blockack    Delivered, ACK within 196.7 ns of its last
         cycles at 8 clk_mac phases                         byte, next PPDU delivered, the MPDU's bit set
                                                            in the BlockAck of a later BlockAckReq, tables
                                                            read back
2        Last MPDU of an A-MPDU after one of    blockack    The same, with a BlockAck as the first
         another TID, gaps 1 to 4, 4 phases                 response
3        Gap 0, start in the cycle of the end   blockack    MPDU not delivered, not answered, bit clear;
         (2 phases)                                         next PPDU received
4        One-MPDU A-MPDU, gaps 1 to 8,          blockack    BlockAck sent with the bit, within the
         4 phases                                           latency, although the next start came first
--       TABLE_DATA written straight after a    peers       Both words read back as written, the table
         table read, for each table                         entry unchanged
=======  =====================================  ==========  ===============================================

The results on both RTLs are listed below. On the release 1.2 RTL the
weakness shows at a gap of one clk_bb cycle: the held copy loads about
two clk_mac cycles after the end word, so a start two or more cycles
later no longer ends the wait. Variant 3 and the TABLE_DATA case check
behaviour that the change keeps, so they pass on both.

====================================  ======================  =========================================
Run                                   Release 1.2 RTL         Patched RTL
====================================  ======================  =========================================
Bench, twelve runs                    11 of 12, blockack      12 of 12
                                      fails at variant 1
Variant 1 alone                       fails, bit clear in     passes
                                      the BlockAck
Variant 2 alone                       fails, no response      passes
                                      within 196.7 ns
Variant 3 alone                       passes                  passes
Variant 4 alone                       fails, no response      passes
                                      within 196.7 ns
Gate simulation, synthesized and      not run                 24 of 24 runs, from three random starts
ECO netlists                                                  and from all ones
====================================  ======================  =========================================

The failing line of the release 1.2 RTL is that of a BlockAck with
start 300 and an empty bitmap, where the model expects bit 0 set:

.. code-block:: text

   BENCH FAIL blockack: response bytes 9400f00002223303a0001022334455660410c0120000000000000000e34679c6
   differ from the model (32 bytes expected) at 261259.350 ns

On the patched copy the coverage check found 2,782 of 2,840 lines
(97.96 %) and 1,003 of 1,045 branches (95.98 %), and the mutant check
caught 27 of 30 over all modules and 19 of 20 in control logic, with
the survivors 8, 10, 12 and 107 of section 7.5. The bench run took
23.9 s of the 40 s.

The TABLE_DATA case does not catch mutant 107. With the mutation made
by hand, all twelve runs pass. A probe found the table acknowledge never
high at a clk_cfg edge outside ``TABLE_WAIT``: clk_cfg is clk_mac divided
by two with aligned edges, so the acknowledge falls one clk_mac cycle
after the request, before the next clk_cfg edge. The mutant therefore
changes no output under the stated clock relation, and the case stays as
a check of the write after a read. The case itself was seen to fail with
a ``TABLE_DATA0`` read that returned the table result.

The A-MPDU cases send the last subframe without padding, which IEEE
802.11n allows (Pelotas-LMAC interface, section 3.2). With padding, the
held copy loads before the end word and no A-MPDU case fails on the
release 1.2 RTL.

7.8 The 135 MHz grade
---------------------

The testbench of the 135 MHz grade is the release 1.3 testbench with
one fix, a patch (``tests/cases/speed_grade/tb.patch``) applied to the
copy after the rx_restart bench patch. Case 6.3 of section 5 took a
response time-out of 20 ticks, which falls due before the peer's
BlockAck is seen when clk_mac runs at 7.407 ns, so the block rightly
retried an MPDU that the bench had settled. The patch takes the
time-out from the clk_mac period, so that it falls due at least one tick
after the latest moment at which the block can see the BlockAck, by the
delay that the interface states (Pelotas-LMAC interface, section 10). A
companion case sends MPDU 311 with a time-out that falls due at least
one tick before the earliest such moment, has the peer answer in full
anyway, and expects the retry. Both cases run inside ``protocol_cases``,
so the bench keeps its twelve runs, and alone as ``+test=response_timeout
+variant=1`` and ``+variant=2``. The results on the release 1.3
function are listed below (record "135 MHz grade: testbench of case
6.3").

===============================  ==================  ==================================================
Run                              clk_mac             Result
===============================  ==================  ==================================================
Release 1.3 bench, no fix        7.407 ns            11 of 12, ``protocol_cases`` fails: "PPDU MPDU 0 is
                                                     slot 29, the oldest unsettled is slot -1"
Release 1.3 bench, no fix        8.695 ns            12 of 12
Bench with the fix               7.407 ns            12 of 12, latency 125 ns, 25.1 s of runs
Bench with the fix               8.695 ns            12 of 12, latency 137.5 ns, 23.8 s of runs
Both cases alone                 7.4 to 8.7 ns       pass at 7.4, 7.7, 8.0, 8.3 and 8.7 ns
===============================  ==================  ==================================================

Each of the two cases is seen to fail on a mutant of the response
time-out, at both periods (``make grade-mutants``). A time-out that
ignores a reception in progress fails case 6.3 and passes the
companion, because no reception has started when the companion's
time-out falls due. A time-out that falls due four ticks late fails the
companion and passes case 6.3. A late time-out is caught only when its
lateness exceeds the companion's gap of one to about 3.7 ticks, so a
mutant two ticks late was caught at 7.407 ns and missed at 8.695 ns in
a run by hand. The fixed bench is the locked bench of release 2.0, which
CI runs at both periods (section 7.9). The mutants (``make
grade-mutants``) and the sweep (``make grade-timeout-sweep``) run outside
CI. The unfixed bench ran on a copy of the sources through targets that
were removed at release 2.0.

With the fix, the coverage and mutant checks of the sign-off command
give the release 1.3 figures at 8.695 ns (2,782 of 2,840 lines, 1,003 of
1,045 branches, mutants 27 of 30 and 19 of 20). At 7.407 ns they give
2,776 lines, 1,001 branches and 27 of 30 and 18 of 20 mutants: control
mutant 101, which inverts bit 2 of the contention window stage that a
failure leaves (stage 5 instead of 1 after a failure that follows a
success), escapes the ``edca_template`` run, and the
``reset_mac`` run no longer meets a spare word of RX staging with its
reset. The bench was locked for release 2.0 with both gaps, and the
added cases of section 7.9 close them after that release.

7.9 Release 2.0
---------------

The locked bench of release 2.0 is the bench of section 7.8, kept in
``tb/``. It is the release 1.3 bench with case 6.3 timed from the clk_mac
period and the companion case that expects the retry. The sign-off runs
it at 7.407 ns, and ``make bench-115`` runs it on a copy of the sources
at 8.695 ns, with clk_cfg at 17.39 ns. ``make signoff-bench`` runs the
lock, design, bench, mutant and coverage checks of the ``lmac135`` level
on ``rtl/``. CI runs both targets. The results on the frozen RTL are
listed below.

==========  ===========  ========================================
clk_mac     Items        Response latency
==========  ===========  ========================================
7.407 ns    18 of 18     125 ns, against 178.69 ns
8.695 ns    18 of 18     137.5 ns
==========  ===========  ========================================

Two gaps of the locked bench at 7.407 ns are closed by added cases,
which ``tests/cases/speed_grade/tb_cases.patch`` applies to a copy of
the locked bench. The patch adds two runs that no existing run calls,
listed below.

========================  ==================================================  ==============================================
Run                       Stimulus and checks                                 Closes
========================  ==================================================  ==============================================
``+test=cw_reset``        Six rounds of voice MPDUs in pairs, the first       Control mutant 101, whose failure after a
                          acknowledged and the second losing its first two    success steps the contention window stage
                          responses. Each of the two retries must start       from 0 to 5 instead of 1 (bit 2 inverted,
                          within 112 us, counted in bench ticks, of its       ``rtl/lmac_chan_access.sv`` line 274)
                          failure (ECWmin 0, ECWmax 10). An A-MPDU whose
                          first delimiter byte is 0x80 closes the run.
``+test=rx_stall_reset``  A received frame of 2,000 bytes stalled on          The two lines of RX staging that turn a
                          ``m_axis_rx_`` after its first beat, with           waiting spare beat into the abort beat when
                          ``tready`` low through a clk_mac reset. The         clk_sys sees the clk_mac reset
                          packet must end with ``tlast`` and ``tuser``, the   (``rtl/lmac_staging_rx.sv`` lines 599 and 639)
                          stalled beat must hold, the cut frame is never
                          delivered and the next frame is delivered whole.
========================  ==================================================  ==============================================

The patch also mends two faults of the bench. The end of a transmitted
PPDU took every PPDU whose first byte is 0x80 for a beacon and awaited
no response, but an A-MPDU whose first MPDU is 100 bytes long starts
with the delimiter byte 0x80. Only a PPDU without the aggregate bit can
now be a beacon. The companion of case 6.3 stopped awaiting its response
as soon as its PPDU ended, so a fetch of the retry before the time-out
went unchecked. It now waits for N - 1 ticks of the time-out of N ticks
that it wrote.

The bench takes at most twelve runs, which the existing runs fill, so
the added runs are judged on a second copy of the sources whose design
description lists them alone. The targets of the added cases are listed
below.

==========================  ==========================================================================
Target                      Result
==========================  ==========================================================================
``bench-cases``             The existing runs on the patched bench, and the added runs on the second
                            copy, at 7.407 ns and at 8.695 ns (in CI)
``bench-cases-coverage``    Passes when the added runs reach both lines of RX staging
``bench-cases-mutant``      Passes when ``cw_reset`` fails the RTL patch of mutant 101, and prints
                            the locked bench's outcome on that patch
``bench-cases-mutant-run``  Passes when the sign-off's own mutant runs on the second copy draw
                            mutant 101 with the same change and catch it
``bench-cases-fault``       Passes when the coverage check fails on the locked bench's list of
                            unreached lines, with both lines named (in CI)
==========================  ==========================================================================

The results on the frozen RTL are listed below.

================================================  ====================================================
Run                                               Result
================================================  ====================================================
Added runs, 7.407 ns and 8.695 ns                 Pass
Existing runs with the patch, 7.407 ns            The same result lines and figures as without it
``cw_reset`` on the patch of mutant 101           "retry 634.1 us after a second failure, CW not
                                                  2 x CW + 1"
Locked ``edca_template`` on that patch            Fails from the bench's own start ("retry 597.4 us
                                                  after a failure that followed a success, CW not
                                                  reset")
RX staging lines 599 and 639                      Reached by the added runs
``bench-cases-mutant-run``                        The mutant is caught by ``cw_reset`` in the
                                                  sign-off's own mutant runs, from their random
                                                  start
================================================  ====================================================

The draw of the sign-off's mutant runs numbers each mutant by the text
of its file's path too, so the copy that runs the added cases alone
numbers the contention window mutant 102. ``bench-cases-mutant-run``
finds it by its change. Its run command in that copy is listed below,
with the line that the run printed.

.. code-block:: text

   cd /work/main && prlimit --fsize=50000000 --core=0 --stack=1000000000
     build/signoff/bench-cases-mutants/mutants/bench0/test=cw_reset.sh +verilator+seed+1
     +verilator+rand+reset+1 +test=cw_reset +period_ns=7.407 +signoff_mutant=102
   BENCH FAIL cw_reset: retry 634.1 us after a second failure, CW not 2 x CW + 1 at 47221.850 ns

The patch is folded into the locked bench only after release 2.0. The
coverage and mutant figures of the release 2.0 sign-off are therefore
those of the locked bench, on which the two lines of RX staging stay
unreached. On the RTL of release 2.0 the sign-off's draw numbers the
contention window mutant 102, and the locked bench's ``edca_template``
catches it there, since the RTL changes move the random backoff that
the run draws; its catch still rests on that draw, and ``cw_reset``
catches the mutant by its rule. The survivors of the release 2.0
sign-off are mutants 12 and 29 of the whole draw and control mutant 108
(``lmac_csr.sv`` line 649, ``bus_state_q == TABLE_WAIT`` stuck at 1 in
the table read acknowledge), with 28 of 30 and 19 of 20 caught, 97.7%
of lines and 95.6% of branches reached (layout run 95).

7.10 Release 2.1
----------------

The locked bench of release 2.1 differs from that of section 7.9 in one
check: ``edca_template`` asks for the first beacon within 200 us after a
TBTT of the TSF grid, where it asked for one interval after the write of
``BEACON_EN``. The release 2.0 RTL fails it, and the RTL of release 2.1
passes its twelve runs at 7.407 and 8.695 ns.

Each of the nine function faults that release 2.1 mends has an added
case that fails on the release 2.0 RTL and passes on ``rtl/``. The
eleven runs are applied by ``tests/cases/function_faults/tb_faults.patch``
after the cases of section 7.9 and judged on a third copy, since the
bench takes at most twelve runs. Their stimulus and checks are given in
"Function faults of release 2.0: cases", section 1. They were written
from the interface and the fault reports by engineers other than the
RTL's authors. The targets are listed below.

=============================  =====================================================================
Target                         Result
=============================  =====================================================================
``bench-cases``                The fault cases pass on ``rtl/`` at 7.407 and 8.695 ns, beside the
                               runs of section 7.9 (in CI)
``bench-faults-before``        Each fault case fails on the release 2.0 RTL, made from ``rtl/`` by a
                               patch written from git, with the message that ``runs.txt`` gives, at
                               both periods (in CI)
``bench-faults-before-fault``  Passes when that check fails on a wrong expected message (in CI)
``bench-faults-mutant``        Passes when ``blockackreq_limit`` fails a patch that inverts bit 1 of
                               the give-up count of VO (in CI)
=============================  =====================================================================

The sign-off's mutant draw on the release 2.1 RTL keeps mutants 7, 13
and 20 and control mutants 102 and 110 as survivors of the locked bench
(27 of 30 and 18 of 20). Mutant 20 inverts bit 10 of the flattened
BlockAckReq counts in their compare with the limit, which is bit 1 of
the count of BE, so that BE gives up after five sends.
``blockackreq_limit`` runs on VO alone and passes it. It fails the patch
of ``bench-faults-mutant``, which inverts that bit for VO, and the case
of section 7.11 catches the mutant itself. Control mutant 102 leaves ``tx_result_limit`` without its reset. The
flag is read only together with ``tx_result_valid``, which is reset and
is set only in the states that load the flag, so no port shows the
mutant. That was found by reading the RTL, and no proof was run.
Coverage of the locked bench on the release 2.1 RTL is 96.8% of lines
and 94.6% of branches. The lines that only the fault cases reach, such as
the BlockAckReq give-up and the ring search of the queue manager, are not
in those figures.

7.11 Release 2.2
----------------

Each of the four function faults that release 2.2 mends has added cases
that fail on the release 2.1 RTL and pass on ``rtl/``, nine runs in all,
applied by ``tests/cases/function_faults_2_1/tb_faults.patch`` after the
cases of sections 7.9 and 7.10. ``beacon_supply`` fails on the release
2.1 RTL only at 8.695 ns, as the fault showed, and ``runs.txt`` names
the periods at which each run must fail. Their stimulus and checks are
given in "Function faults of release 2.1: cases", section 1. The cases
of the surviving mutants (``tests/cases/mutant_survivors``) add two
runs. All cases were written from the interface and the fault reports
by engineers other than the RTL's authors.

The sign-off counts the added cases for coverage and mutants as three
benches of their own, the locked bench with the patches of each folder
under a top of its own (``signoff/lmac_benches.toml``), which ``make
benches`` writes into ``build/benches``. Copies of the sources are
judged with ``signoff/lmac135_copy.toml``, which leaves them out. The
targets are listed below.

==================================  ================================================================
Target                              Result
==================================  ================================================================
``bench-cases``                     The runs of release 2.1's faults and of the surviving mutants
                                    pass on ``rtl/`` at 7.407 and 8.695 ns, beside the others (in CI)
``bench-faults-21-before``          Each run fails on the release 2.1 RTL, made from ``rtl/`` by a
                                    patch written from git, with the message and at the periods that
                                    ``runs.txt`` gives (in CI)
``bench-faults-21-before-fault``    Passes when that check fails on a wrong message or period (in CI)
``benches``                         Writes the three benches and fails when a listed run is missing
                                    from their configuration
``benches-fault``                   Passes when that check fails on a run left out (in CI)
``bench-survivors-mutants``         The sign-off's mutant runs, and each listed survivor caught by
                                    its own run
``bench-survivors-mutants-fault``   Passes when that check fails on a wrong list (in CI)
==================================  ================================================================

The sign-off's draw on the release 2.2 RTL leaves mutants 7, 9, 13, 20
and 23 as survivors of the locked bench (25 of 30, under the bar of 26)
and control mutant 103 (19 of 20). ``blockackreq_limit_acs`` catches
mutant 20 on BE, and ``bar_peer_address`` and ``damaged_ppdu_counts``
catch mutant 23, which lets a damaged PPDU that is then sent whole count
in ``CNT_TX_PPDU``. With the added benches the sign-off catches 27 of
30 and 19 of 20. Mutants 7, 9 and 13 and control mutant 103 were found
by reading the RTL to show at no port in a simulation without delays,
and no proof was run. At a release only the locked bench counts, so
``signoff run signoff/lmac135.toml --release`` fails its mutant bar.
Coverage on the release 2.2 RTL is 98.2% of lines and 96.3% of branches
with the added benches and 96.7% and 94.6% with the locked bench alone.

7.12 Release 2.3
----------------

The function fault that release 2.3 mends, a beacon that ran dry at
clk_mac 115 MHz behind a host descriptor access, has one added run,
``beacon_host_access``, applied by
``tests/cases/function_faults_2_2/tb_faults.patch`` after the cases of
sections 7.9 to 7.11. It fails on the release 2.2 RTL at 8.695 ns with
the message that ``runs.txt`` gives, and passes there at 7.407 ns. It
also bounds the wait of a descriptor read during a beacon at 16 clk_mac
cycles plus one for the clk_cfg crossing, a bound that fails on
``host_wait_fault.patch`` (``bench-faults-22-wait-fault``, not in CI).
Its stimulus, checks and weaknesses are given in "Function fault of
release 2.2: case". The case was written from the interface and the
fault report by an engineer other than the RTL's author. The sign-off
counts it as a fourth added bench, ``lmac_faults22_tb``. The targets
are listed below.

==================================  ================================================================
Target                              Result
==================================  ================================================================
``bench-cases``                     The run passes on ``rtl/`` at 7.407 and 8.695 ns, beside the
                                    others (in CI)
``bench-faults-22-before``          The run fails on the release 2.2 RTL, made from ``rtl/`` by a
                                    patch written from git, at 8.695 ns with its message, and passes
                                    at 7.407 ns (in CI)
``bench-faults-22-before-fault``    Passes when that check fails on a wrong message or period (in CI)
``bench-faults-22-wait-fault``      The run fails on its wait bound on RTL that serves no host
                                    access until the beacon holds two entries
==================================  ================================================================

On the release 2.3 RTL the largest extra wait of a descriptor read
during a beacon is 12 clk_mac cycles at both periods. The sign-off's
draw on this RTL leaves mutants 7, 13, 20 and 23 as survivors of the
locked bench (26 of 30, the bar) and control mutant 103 (19 of 20).
Mutant 9 of the release 2.2 draw was set aside by the sign-off's rule
and redrawn. ``blockackreq_limit_acs`` catches mutant 20 and
``bar_peer_address`` mutant 23, so with the added benches the sign-off
catches 28 of 30. Coverage is 98.2% of lines and 96.4% of branches with
the added benches and 96.8% and 94.6% with the locked bench alone.

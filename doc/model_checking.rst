.. =====================================================================
.. model_checking.rst
.. Model checking of the BlockAck protocol and scoreboard
.. =====================================================================

=====================================
Pelotas-LMAC model checking
=====================================

1 Models
========

The block-ack exchange is checked in two Murphi models before the
tracker and scoreboard RTL is written. The first model holds the
messages between the originator's in-flight tracker and the recipient's
scoreboard, each of which may be lost. The second holds the
scoreboard's read-modify-write pipeline cycle by cycle, with its tables,
its held copy of the current peer and TID, and host table accesses. Both
are run by ``make model`` with the checker rumur, whose C output is
compiled with ``-O2 -mcx16 -pthread``. Each run has a limit of five
minutes, and the target fails on a violation, a time-out or a run that
gives no result line.

1.1 BlockAck exchange
---------------------

The model ``model/murphi/blockack.m`` holds one peer and one TID under
one agreement that starts at sequence number 0. The host writes
descriptors into a ring in sequence number order, and the tracker sends
A-MPDUs built by the composition rule of the interface specification
(Pelotas-LMAC interface, section 10). Every MPDU of an A-MPDU, every
BlockAck and every BlockAckReq may be lost. The recipient applies the
window rules of section 4 (decision D1) and answers an A-MPDU that
delivered at least one MPDU with a BlockAck of its window start and
bitmap. The tracker settles each MPDU of the PPDU from the BlockAck,
marks the others for retry, and fails an MPDU at the retry limit. The
response time-out settles the PPDU as unanswered.

The model sizes are given below. The sequence space wraps, and its half
space rule is the one of the 4,096 numbers of IEEE 802.11.

=================  =====  ===================================================
Constant           Value  Meaning
=================  =====  ===================================================
TRACKER_ENTRIES    3      MPDUs in one A-MPDU at most
WINDOW             4      Recipient window and span of one A-MPDU
SEQ_SPACE          32     Sequence numbers, modulo
HALF_SPACE         16     Forward half of the sequence space
RING_SLOTS         6      Descriptors written ahead by the host
RETRY_LIMIT        2      Retries before an MPDU fails
=================  =====  ===================================================

Sequence numbers, window and ring are kept as absolute values modulo
``SEQ_SPACE``, and every wrap of the space is part of the state graph.
Idle fields (the PPDU list, the frame on the air, freed descriptors) are
undefined.

1.2 Scoreboard pipeline
-----------------------

In the model ``model/murphi/scoreboard_rmw.m`` the rule ``clock``
advances the pipeline by one clk_mac cycle, and the requests of the RX
parser and of the host are raised between cycles. The model holds the window and bitmap tables, the held copy,
the table read of a load with its two cycles through the output register
of the memory wrapper (Pelotas-LMAC unit interfaces, section 10), the
write-back at PPDU end, and the host access from the register file. The
RX parser raises one request at a time (a PPDU start with its peer and
TID, an MPDU mark, a BlockAckReq slide, a PPDU end) and holds it until
the scoreboard takes it. The host raises a read or a write of either
table in any cycle and holds it until acknowledged. The write data are
chosen in the cycle that serves the write.

The model sizes are given below.

=================  =====  ===================================================
Constant           Value  Meaning
=================  =====  ===================================================
ENTRIES            2      Peer and TID entries (a scalarset)
WINDOW             1      Bitmap bits per entry
SEQ_SPACE          8      Sequence numbers, modulo
HALF_SPACE         4      Forward half of the sequence space
READ_LATENCY       2      Cycles from table read request to data
=================  =====  ===================================================

A window entry holds the agreement flag and the window start, and the
window size is fixed at ``WINDOW``. A reference copy of each entry takes
every host write, mark and slide in the order the scoreboard takes them.
The tables and the held copy are compared with it.

2 Properties
============

The properties below are checked in every reachable state or at the
event named. A liveness property holds when, from every reachable state,
a state that satisfies it can be reached. No fairness is assumed, so a
run that loses every frame forever is not a failure. The checker's
deadlock detection is on in both models, and fails a state in which no
rule changes the state.

==========  ===============  ============================================================================
Class       Model            Property
==========  ===============  ============================================================================
Ownership   blockack         An MPDU is settled once, and only while it is in flight
Ownership   blockack         A BlockAck is taken only in the state that waits for it
Ownership   blockack         The tracker holds exactly the MPDUs in flight
Data        blockack         An MPDU reported as acknowledged was received
Data        blockack         A BlockAck acknowledges every MPDU of its PPDU that was received
Data        blockack         No MPDU is taken as new twice, and its first copy is taken as new
Order       blockack         A PPDU starts at the oldest unsettled MPDU and stays in its window
Order       blockack         A PPDU is in ring order with retries first, and skips no queued MPDU
Order       both             A window start never moves backwards (forward half only)
Order       blockack         The recipient window start is never ahead of the oldest unsettled MPDU
Deadlock    blockack         Every MPDU can be settled (liveness), and no state is stuck
Data        scoreboard_rmw   The held copy, and every entry not held, equal the reference
Data        scoreboard_rmw   A host read returns the reference value
Data        scoreboard_rmw   A BlockAck reports the reference value after every mark
Deadlock    scoreboard_rmw   Every host access and every PPDU can complete (liveness), no state is stuck
==========  ===============  ============================================================================

No host write is lost when the tables equal the reference after every
write-back, because the reference takes each write as it is served.

3 Running
=========

``make model`` builds and runs both models with four threads. A fault
is switched on by a constant in the model, which the target writes into
a copy under ``build/model``, for example
``make model MODEL_FAULT_blockack=2``. Fault 0 is the design and is the
default. The target checks the copy for the value it wrote, so that a
failed substitution fails the run.

The faults that can be switched on are listed below.

================  =====  ===========================================================
Model             Fault  Change
================  =====  ===========================================================
blockack          1      The tracker indexes the bitmap from the PPDU's first MPDU
                         instead of the BlockAck's starting sequence number (seeded)
blockack          2      No BlockAckReq after a failed MPDU (decision D3 removed)
blockack          3      The time-out may expire while a BlockAck is on the air
                         (decision D5 removed)
blockack          4      The recipient window is half the span of an A-MPDU
                         (decision D7 removed)
scoreboard_rmw    1      A host write to the held entry skips the held copy (seeded)
scoreboard_rmw    2      A host access is served while a load is in flight
                         (decision D9 removed)
scoreboard_rmw    3      A host read of the held entry returns the table (decision D10
                         removed)
scoreboard_rmw    4      The last mark is taken in the cycle of the BlockAck copy
                         (decision D13 removed)
================  =====  ===========================================================

4 Decisions
===========

The interface specification leaves the rules below open, or states
them without the detail that a checker needs. Each is the least
surprising choice, is built into the models, and is proposed for the
specification.

D1. The recipient applies the following window rules to an MPDU with
sequence number SN under an agreement, where the distance is SN less
the window start, modulo 4,096.

* A distance below the window size sets the bit of SN.
* A distance from the window size up to 2,047 moves the window so that
  SN is its last number, clears the bits that enter, and sets the bit
  of SN.
* A distance of 2,048 or more changes nothing.

A BlockAckReq whose starting sequence number lies 1 to 2,047 ahead of
the window start moves the start to it, and any other value changes
nothing. Without the agreement flag no rule applies.

D2. The block delivers every MPDU that passes the tests of the interface
specification, section 4.2, whether or not its bit was already set. The
host removes duplicates, using the sequence number of the MPDU header
and the retry bit of the status beat. The scoreboard takes an MPDU as new at most once, and
takes the first copy of every MPDU as new.

D3. When an MPDU under an agreement fails at the retry limit, the tracker
sends a BlockAckReq for that peer and TID before its next A-MPDU. Its
starting sequence number is that of the oldest unsettled MPDU of the TID,
or the next one to be sent when none is unsettled. It is sent again at
each response time-out until a BlockAck answers it, and that BlockAck
settles nothing.

D4. Decision D3 keeps the windows in step while the lag of the recipient
window start behind the oldest unsettled MPDU stays below half the
sequence space. Without failures the lag is at most one window, and the
failure of every MPDU of one A-MPDU adds at most one more. The
BlockAckReq therefore lies at most two windows ahead, and the rule needs
2 x 64 = 128 to be less than 2,048, which holds by a factor of 16.

D5. The response time-out runs from the end of the PPDU to the start of
a received PPDU. A reception that starts before the time-out expires
holds it off until the reception ends, and the PPDU is then settled by
the BlockAck if one was parsed, else by the time-out. A BlockAck can
therefore never arrive after the time-out of its PPDU. This matters
because the reset value of the time-out (60 us) equals SIFS (16 us) plus
the response airtime (44 us), so a time-out counted to the end of the
BlockAck would race with it.

D6. An MPDU in flight whose sequence number lies outside the bitmap of
the BlockAck is marked for retry. Against a recipient that follows D1
such an MPDU was never received, because the recipient moves its window
over every MPDU that it receives, and its window start never passes the
oldest unsettled MPDU.

D7. The block sends A-MPDUs only under agreements whose buffer size is
64, the span that the interface specification, section 10, gives a PPDU.
The host must not set the aggregate bit of a descriptor for a peer and
TID whose agreement has a smaller buffer.

D8. A BlockAck that arrives while the tracker waits for none is
discarded. Under D5 a BlockAck to the own address arrives only in the
state that waits for it, and the model treats any other arrival as an
error.

D9. A host access to either table waits while a load of the held copy
is in flight, from the cycle of the read request to the cycle in which
the held copy is written. The load reads the table in its first cycle,
and a write served in the two cycles after it would reach the table but
not the held copy.

D10. A host read of the entry of the held peer and TID returns the held
copy as it stands in the cycle in which the read is served. The table
entry is stale until the write-back.

D11. When a host write and a mark of the held entry fall in one cycle,
the write is applied first and the mark is applied to the written
value, so that neither is lost. The RTL differs here: it serves the host
write in the cycle after the mark, so a whole bitmap write replaces the
mark. The interface specification, section 6.3, therefore lets the host
write a held bitmap only while no A-MPDU of that peer and TID is
expected. The model was not run again with the RTL's order.

D12. A mark or a BlockAckReq slide waits until the held copy is loaded,
and the RX parser holds the request until the scoreboard takes it. A
short first MPDU can end before the load completes.

D13. The RX parser asserts ``resp_valid`` for a BlockAck no earlier than
the cycle after the scoreboard has taken the last mark of the PPDU, so
that the copy taken by the TX builder in that cycle includes it. This
costs at most one clk_mac cycle of the response path.

D14. The scoreboard's own accesses take the table port before a host
access. The write-back is made in the cycle of the PPDU end, and the held
copy is released in that cycle.

The scoreboard RTL was retimed after these decisions to meet the
clk_mac period. A mark or slide is now taken one cycle after its check,
a host write to the held entry waits in the check cycle and in the take
cycle, the write-back and the release come with ``resp_valid`` two cycles
after the check, and the table command is registered at the scoreboard
input. The pipeline model was written for the earlier timing and has not
been run again for this one, so the testbench alone covers the retimed
pipeline.

5 Results
=========

The runs below were made with ``make model`` on four threads and, for
the faults, with one thread so that each counterexample is a shortest
one.

=============================  ======  ===========  ============  ========  ==========================================
Run                            Fault   States       Rules fired   Time (s)  Result
=============================  ======  ===========  ============  ========  ==========================================
blockack                       0       653,472      1,455,424     10        No error, liveness proved
scoreboard_rmw                 0       3,251,728    12,979,888    100       No error, liveness proved
blockack                       1       952          1,505         0         MPDU acknowledged but never received
blockack                       2       836,112      1,853,056     36        First copy of an MPDU taken as old
blockack                       3       67           90            0         BlockAck in a state that does not expect it
blockack                       4       74           103           0         Recipient window ahead of the oldest MPDU
scoreboard_rmw                 1       3,670        5,433         1         Held copy differs from the reference
scoreboard_rmw                 2       1,269        2,251         0         Held copy differs from the reference
scoreboard_rmw                 3       91,662       190,890       1         Host read returned a stale entry
scoreboard_rmw                 4       43,642       80,015        0         BlockAck misses the last mark
=============================  ======  ===========  ============  ========  ==========================================

Faults 2 to 4 of each model are the specification as written without
the decision named, and each of them is a finding. Faults 1 are seeded,
to show that the properties catch a plain design error.

Other sizes of the BlockAck model were run by hand on two to four
threads, and are listed below. They confirm the rule of D4. With ``TRACKER_ENTRIES`` equal to the
window, a sequence space of 16 fails, since two windows reach half the
space, and 32 passes.

================  =========  ===========  ========  ==========================================
TRACKER_ENTRIES   SEQ_SPACE  States       Time (s)  Result
================  =========  ===========  ========  ==========================================
3                 8          471          0         Recipient window ahead of the oldest MPDU
3                 12         5,977        0         First copy of an MPDU taken as old
3                 16         326,736      6         No error
3                 24         490,104      11        No error
4                 16         228,853      3         Recipient window ahead of the oldest MPDU
4                 32         1,243,680    33        No error
================  =========  ===========  ========  ==========================================

The pipeline model with a bitmap of 2 bits and a sequence space of 8 had
not finished after 15 million states in two minutes. With 2 bits and a
space of 6 it explored 8.44 million states in 68 s with no error, but
its liveness proof ran past two minutes and was stopped. That size is
therefore not part of ``make model``.

6 Counterexamples
=================

Each counterexample below is written as a case for the testbench at full
size. Sequence numbers are those of the model unless the case says
otherwise.

6.1 Seeded tracker fault (blockack, fault 1)
--------------------------------------------

1. The host queues MPDUs 0, 1 and 2 under an agreement that starts at 0.
2. The block sends MPDU 0 in an A-MPDU of its own, and the testbench
   answers with a BlockAck of start 0 and bitmap 0x1.
3. The block sends MPDUs 1 and 2 in one A-MPDU, and the testbench drops
   MPDU 2.
4. The testbench answers with a BlockAck of start 0 and bitmap 0x3.
5. MPDU 1 must be acknowledged and MPDU 2 marked for retry (retries 1).
   The faulty tracker also acknowledged MPDU 2.

6.2 No BlockAckReq after a failure (blockack, fault 2)
------------------------------------------------------

In the model MPDUs 0 to 3 were received and acknowledged, which left the
recipient window at 0. Every transmission of MPDUs 4 to 15 was then lost
until each failed. MPDU 16 arrived at a distance of 16, in the old half,
and was not marked. It could therefore never be acknowledged. At full size
the same follows once MPDUs 64 to 2,047 have failed. Two cases replay
it.

1. Originator: set the retry limit of the access category to 0, queue
   MPDUs 0 to 3 under an agreement, and answer no A-MPDU. After MPDU 0
   fails, the next frame of that TID must be a BlockAckReq with the
   starting sequence number of the oldest unsettled MPDU. Drop it once,
   and check that it is sent again after the response time-out and that
   no A-MPDU of the TID goes out before a BlockAck answers it.
2. Recipient: with the window at 0 and size 64, send an A-MPDU holding
   MPDU 2,048 and MPDU 1. The BlockAck must report start 0 with bit 1
   set and no other change, and both MPDUs must be delivered to the host.

6.3 Time-out during the BlockAck (blockack, fault 3)
----------------------------------------------------

1. The block sends MPDU 0 in an A-MPDU, and the testbench receives it.
2. The testbench starts its BlockAck SIFS after the PPDU and makes it
   long enough to end after the response time-out.
3. MPDU 0 must be settled as acknowledged by the BlockAck, with no
   retry counted and no further PPDU before the BlockAck ends. In the
   model the time-out fired first and the BlockAck then arrived in a
   state that waits for none.

6.4 Recipient window smaller than the span (blockack, fault 4)
--------------------------------------------------------------

1. Set the window entry of a peer and TID to start 0 and size 2 with the
   agreement flag.
2. Send one A-MPDU with MPDUs 0, 1 and 2.
3. The BlockAck must report start 1 with bits 0 and 1 set. MPDU 0 was
   received, but lies before the start, which is why D7 keeps the span of
   an A-MPDU within the peer's buffer.

6.5 Host write skips the held copy (scoreboard_rmw, fault 1)
------------------------------------------------------------

1. A PPDU from peer and TID entry E starts, and its load completes.
2. The host writes the window entry of E with a new start in the next
   cycle.
3. After the PPDU ends, the window entry of E must read back the written
   start, and the BlockAck must report it. The faulty copy kept the old
   start and wrote it back.

6.6 Host write during a load (scoreboard_rmw, fault 2)
------------------------------------------------------

1. A PPDU from entry E starts, and the scoreboard issues the table read.
2. The host writes the window entry of E one cycle later.
3. The load returns the old entry. Without D9 the held copy and the
   write-back lose the host write. The testbench issues the write of
   ``TABLE_CMD`` at every cycle offset from 4 cycles before to 8 cycles
   after the last header byte of the first MPDU, and reads the entry back
   after the PPDU each time.

6.7 Host read of the held entry (scoreboard_rmw, fault 3)
---------------------------------------------------------

1. Entry E holds start 0 with the agreement flag clear, and a PPDU from
   E starts and is loaded.
2. The host sets the agreement flag of E, and MPDU 0 of E is marked in
   the same cycle.
3. The host reads the bitmap of E. It must return bit 0 set, from the
   held copy. The bitmap table still held 0.

6.8 BlockAck copied with the last mark (scoreboard_rmw, fault 4)
----------------------------------------------------------------

1. Entry E holds start 0 with the agreement flag set, and a PPDU from E
   starts and is loaded.
2. The only MPDU of the PPDU, sequence number 0, ends together with the
   PPDU.
3. The BlockAck must report bit 0 set. The copy taken in the cycle of the
   mark reported it clear.

7 Limits of the models
======================

The BlockAck model leaves out the following, which the testbench must
cover.

* More than one peer, TID or access category, and the ordering of
  responses and access categories on the medium.
* MPDUs sent alone with an ACK, and MPDUs with no acknowledgement.
* Fetching, staging and the PHY, and every reset.
* Recipient delivery to the host, which is observed only as the
  ``received`` and ``taken_new`` fields of each descriptor.
* A retry limit above 2 and a tracker above 3 entries. The sizing rule
  of D4 covers the full sequence space.
* Time, which is reduced to the order of events under D5, and a limit
  on the BlockAckReq of D3, which is sent again until it is answered.

The pipeline model leaves out the following.

* Bitmaps wider than 1 bit and a window size other than 1. The window
  rules at a width of 4 are checked in the BlockAck model, and the
  pipeline's hazards do not depend on the width.
* The peer lookup, the RX FIFO and the FCS check. A mark stands for an
  MPDU that is committed to RX staging.
* The clearing of the tables after a clk_mac reset, and table access
  cut short by a reset.
* MPDUs of a second TID inside one A-MPDU.

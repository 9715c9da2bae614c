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

The model ``model/murphi/scoreboard_rmw.m`` follows the retimed
scoreboard and the check of the RX parser one clk_mac cycle at a time.
The rule ``clock`` advances every register of the RTL by one cycle, and
the RX parser and the register file raise their signals between cycles.
The model holds the window and bitmap tables, the held copy with
``sb_held``, the load through the output register of the memory wrapper
(Pelotas-LMAC unit interfaces, section 10), the request and merge stages
that prepare the outcome of a mark or a BlockAckReq slide, the port
priority, the registered host command, and the parser's held check and
entry lock.

The cycles of one MPDU are listed below. Cycle X carries ``sb_load``, L
the last word of the MPDU, C its check, and E ``end_pending`` of its
PPDU, which comes no earlier than C.

============  ==================================================================
Cycle         Scoreboard
============  ==================================================================
X             Load request. A held copy of another entry is written back,
              otherwise the table is read.
X+1           Table read, when X wrote back
read+2        Held copy written from the wrapper's output register
read+3        ``sb_held`` asserted for the new entry
L+1           Check due. The check and ``end_pending`` wait while
              ``sb_held`` is low or names another entry.
C-1           Request registered: the window operands from the held copy
              and a ready host write, and the start that a move gives
C             Check, in the first cycle from L+1 with ``sb_held`` for the
              entry. The parser marks only if the agreement flag is set.
              The request is kept, the merge stage shifts and merges the
              held bitmap, and a host write to the held entry waits.
C+1           Take. The held copy takes the outcome, and a host write to the
              held entry waits.
E+2           Release with ``resp_valid``. The held copy is written back and
              the TX builder copies the BlockAck from it.
============  ==================================================================

An MPDU that made no load request is checked in cycle L+1 without a
wait. That is the case of a subframe of another TID once an MPDU of the
PPDU has asked for a BlockAck, which the parser locks out of the
scoreboard (decision D15). It is checked against the held copy of the
other entry, and so is never marked.

A host access starts from the registered command when the port is free,
after the write-back and the load. A write to the table of the held entry
also updates the held copy, and a read of it returns the held copy. A
write or a read of the held copy is acknowledged in the cycle after it is
served, and a table read three cycles after.

1.2.1 Parser conditions
~~~~~~~~~~~~~~~~~~~~~~~

The parser takes one word per clk_mac cycle as the RX FIFO delivers it.
The PHY writes a full word every 4 clk_bb cycles, which is 50 ns or 5.75
clk_mac cycles. The write pointer synchronizer can move a word by one
cycle each way, so full words reach the parser at least 4 cycles apart,
and 5 or 6 apart in the testbench, whose synchronizers never add a cycle.

A QoS data MPDU asks for its load in the cycle after the word that holds
its QoS control field (word 6, or word 7 with a fourth address), and its
check is due in the cycle after its last word. A BlockAckReq asks in the
cycle after its control word and its peer lookup, which ends 5 cycles
after word 3, and its check is due after word 5. The lead from
``sb_load`` to the cycle after the last word is at least one full word
gap, 4 cycles, when the last word is full. The scoreboard announces the
copy 4 cycles after ``sb_load``, or 5 when another entry is written back
first. The last word of a lone MPDU holds only the bytes that are left.
A lone QoS data MPDU of 30 bytes has its last word 2 clk_bb cycles after
word 6, which is 2 or 3 clk_mac cycles (3 in the testbench), and its
check then waits up to 3 cycles.

A new word ends a waiting check in the RTL, because it clears the header
flags that the check reads. Inside an A-MPDU the word after a subframe
comes at least 4 cycles after its last word, and the model checks that
no check is still waiting by then. After a lone MPDU the next word starts
the next PPDU, at least a SIFS later.

Between the check of one MPDU and the load request of the next lie a
delimiter and at least 7 header words, and between the end of a PPDU and
the first load request of the next lie its vector word and 7 header
words. Either gap is at least 29 cycles, and by then every load, take and
release is over. The model lets the next header come in the first cycle
in which they are over, which is sooner.

The model places the parser's events by the constants below. Any gap
that they do not bound is free, so the model also has every timing of
the parser that meets them.

=================  =====  ===================================================
Constant           Value  Meaning
=================  =====  ===================================================
LOAD_LEAD          4      Least cycles from ``sb_load`` to the cycle after
                          the last word
SWAP_LEAD          5      The same when another entry is written back first
MIXED_ENTRIES      false  An MPDU of another peer and TID may follow a mark
                          that asks for a BlockAck
WORD_GAP           4      Least cycles from the last word of a subframe to
                          the next word of its A-MPDU
BLOCK_ACK_POLICY   false  A subframe may be marked without asking for a
                          BlockAck (the Block Ack ack policy)
=================  =====  ===================================================

The parser does not meet the first three. Lone MPDUs of 30 bytes give a
lead of 2 or 3, subframes of 30 bytes in an A-MPDU can give a lead of 4
after a write-back, and an A-MPDU may hold MPDUs of any TID. A lone MPDU
also meets a write-back when a load was still in flight at the previous
release (decision D14). The RTL needed all three conditions until its
check waited for the held copy and its entries were locked after a
BlockAck request. Sections 6.9 to 6.11 give the three counterexamples
that were found before that change, and ``make model`` lifts each
condition alone and then all three together at a lead of 2.

1.2.2 Abstraction
~~~~~~~~~~~~~~~~~

The model sizes are given below.

=================  =====  ===================================================
Constant           Value  Meaning
=================  =====  ===================================================
ENTRIES            2      Peer and TID entries (a scalarset)
WINDOW             1      Bitmap bits per entry, and the window size
SEQ_SPACE          4      Sequence numbers, modulo
HALF_SPACE         2      Forward half of the sequence space
=================  =====  ===================================================

A window entry holds the agreement flag and the window start, and its
size is fixed at ``WINDOW``, so a host window write keeps the size. The
control of the pipeline reads the data only through the compare of the
held entry with the MPDU's, the agreement flag, and whether the prepared
outcome changes the entry. At these sizes each of the three takes both
values, and a mark can fall in the window, ahead of it and in the old
half, so the model reaches every schedule of the RTL. A stale or
misordered update shows as a difference from the reference whenever the
two orders give different entries, which four sequence numbers already
allow. For example, a mark in the window and a window write that moves
the start by 2 leave the bit set in one order and clear in the other.
The 12-bit offsets and 64-bit shifts of the RTL are not checked here and
are left to the testbench.

The other reductions are listed below. Each keeps the schedule of the RTL
or allows more than the RTL does.

* Two entries give a held entry, an entry that is not held and a change
  of entry. The RTL compares entry indices only for equality, and the
  checker uses the symmetry of the two.
* The RTL registers the request in every cycle but a check and merges in
  every cycle, and takes only the request of the cycle before the check
  and the merge of the check cycle. The model registers the request from
  the last word on, in the same cycles as the RTL from then, and merges
  in the check cycle alone.
* The merge reads the held bitmap of the check cycle, not a registered
  copy. The model reads it the same way, so a bitmap that changes between
  the request and the merge shows as a difference from the reference.
* The wrapper returns the data of a read two cycles later whatever the
  port does in between, so the model takes the table value in the cycle
  of the read.
* The registered host request is raised in any cycle when no command is
  pending and is dropped in the cycle in which it is served. The
  acknowledge and the gap of at least 2 cycles before the next command
  are left out, so commands may follow closer than the register file
  issues them. The data of a host write are chosen in the first cycle
  that reads them, which is the same as a command that carries them from
  the start.
* The parser keeps only what the scoreboard sees: the load request, the
  sequence number and kind of the MPDU from its last word, whether it
  passes its tests and asks for a BlockAck, the check, and the end of the
  PPDU. The end may cut an MPDU short after its load request.
* The next word of the parser is left out, because only its arrival
  could end a waiting check. The model fails a check of a subframe that
  is still waiting ``WORD_GAP`` cycles after its last word instead.
* The registered compare of the held index in the parser is taken from
  the held entry of the cycle before. It is exact because ``sb_held`` is
  never asserted in the cycle after the held index changes.
* Every marked subframe asks for a BlockAck unless ``BLOCK_ACK_POLICY``
  is true, which adds two thirds to the states and was run by hand
  (section 5).

A reference copy of each entry takes every host write in the cycle in
which it is served, and every mark or slide in its take cycle before a
host write of the same cycle. That is the order of the interface
specification, section 6.3. The tables and the held copy are compared
with the reference. The reference also keeps the entry whose MPDU first
asked for the BlockAck of the PPDU, and by the interface specification,
section 9.1, a good MPDU of another entry is then not marked.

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
Ownership   scoreboard_rmw   One load or one held copy at a time
Data        scoreboard_rmw   The held copy, and every entry not held, equal the reference
Data        scoreboard_rmw   A host read returns the reference value
Data        scoreboard_rmw   A BlockAck reports the held copy of its own peer and TID
Data        scoreboard_rmw   A BlockAck reports the reference value after every mark
Data        scoreboard_rmw   A good MPDU is marked exactly when its reference entry has the agreement
                             and no other entry of its PPDU has asked for a BlockAck
Data        scoreboard_rmw   No MPDU is marked after another entry of its PPDU asked for a BlockAck
Order       scoreboard_rmw   No host access is served from the table read of a load until the copy is written
Order       scoreboard_rmw   No host access is served in a cycle with a write-back or a load request
Order       scoreboard_rmw   No host write to the held entry is served with a check or a take that changes it
Order       scoreboard_rmw   No mark is taken from an outcome prepared without the held copy
Order       scoreboard_rmw   The BlockAck is released no earlier than the cycle after the last take
Order       scoreboard_rmw   No check of a subframe still waits ``WORD_GAP`` cycles after its last word
Deadlock    scoreboard_rmw   Every host access and every PPDU can complete (liveness), no state is stuck
==========  ===============  ============================================================================

Because the reference takes its updates in the order of section 6.3, the
tables equal it after every write-back exactly when nothing is lost but
the mark that a later bitmap write replaces.

3 Running
=========

``make model`` makes the runs below with four threads, one after the
other, and fails if any of them fails. A run writes its constants into a
copy of the model under ``build/model`` and checks the copy for each
value, so that a failed substitution fails the run. Each run has a limit
of five minutes, and fails on a violation, a time-out or a run that gives
no result line.

=======================  ====================  ===================================================
Run                      Constants changed     Purpose
=======================  ====================  ===================================================
blockack                                       BlockAck exchange
scoreboard_rmw                                 Pipeline with the constants of 1.2.1
scoreboard_rmw_lead3     LOAD_LEAD 3           Check due 3 cycles after the load request
scoreboard_rmw_swap4     SWAP_LEAD 4           Another entry written back, check due 4 cycles
                                               after the load request
scoreboard_rmw_mixed     MIXED_ENTRIES true    MPDU of another entry after a mark that asks for
                                               a BlockAck
scoreboard_rmw_all       LOAD_LEAD 2,          Every lead of the parser, also after a write-back,
                         SWAP_LEAD 2,          with mixed entries
                         MIXED_ENTRIES true
=======================  ====================  ===================================================

The three runs after the design run failed against the RTL before its
check waited for the held copy and its entries were locked, as sections
6.9 to 6.11 show. They pass against the present RTL.

A fault is switched on by the constant ``SEEDED_FAULT``, for example
``make model-scoreboard_rmw MODEL_FAULT_scoreboard_rmw=2``. The value
applies to every run of the model, so
``make model-scoreboard_rmw_all MODEL_FAULT_scoreboard_rmw=16`` checks
fault 16 at a lead of 2. Fault 0 is the design and is the default. The
faults that can be switched on are listed below.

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
scoreboard_rmw    1      A host write to the held entry skips the held copy
scoreboard_rmw    2      A host access is served while a load is in flight (D9)
scoreboard_rmw    3      A host read of the held entry returns the table (D10)
scoreboard_rmw    4      The response is released in the cycle of the last take (D13)
scoreboard_rmw    5      A host write to the held entry is not held back in the
                         check and take cycles (D11)
scoreboard_rmw    6      The request is registered without the ready host write
scoreboard_rmw    7      The request is registered two cycles before the check
scoreboard_rmw    8      A host access goes ahead of the load (D14)
scoreboard_rmw    9      A BlockAckReq slide is taken from the old half
scoreboard_rmw    10     The held copy is announced two cycles after it loads
scoreboard_rmw    11     A host read of the held entry is never acknowledged
scoreboard_rmw    12     The release waits for a held copy
scoreboard_rmw    13     A load of another entry skips the write-back
scoreboard_rmw    14     The BlockAck is copied from the table
scoreboard_rmw    15     The parser marks without the agreement flag
scoreboard_rmw    16     The parser checks an MPDU in the cycle after its last
                         word without waiting for its held copy (D12)
scoreboard_rmw    17     A subframe of another TID loads its entry after a
                         BlockAck request (D15)
scoreboard_rmw    18     The parser marks without comparing the held index with
                         the MPDU's entry
scoreboard_rmw    19     The bitmap is merged in the cycle before the check
scoreboard_rmw    20     The request stage is not held in the check cycle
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
is in flight, from the cycle of the table read to the cycle in which the
held copy is written. The load reads the table in its first cycle, and a
write served in the two cycles after it would reach the table but not the
held copy.

D10. A host read of the entry of the held peer and TID returns the held
copy as it stands in the cycle in which the read is served. The table
entry is stale until the write-back.

D11. A host write to the held entry that is pending in the cycle of a
check, or in the cycle in which its mark or slide is taken, is served in
the cycle after the take, as the interface specification, section 6.3,
gives. A window write then keeps the mark, and a bitmap write replaces
the whole bitmap, mark included. A write served in the cycle before the
check goes into the prepared outcome, so the mark is applied on top of
it. When the mark changes nothing, the RTL serves the write in the take
cycle, which no reader can tell from the order of section 6.3.

D12. Every MPDU that passes its tests under an agreement is marked,
however soon its last word follows its load request, as the interface
specification, section 9.1, gives. The parser marks an MPDU only when the
scoreboard announces the held copy of its peer and TID in the cycle of
the check. It therefore holds the check of an MPDU that made a load
request, and ``end_pending`` with it, until ``sb_held`` is asserted with
the held index of that entry. The copy is announced 4 cycles after
``sb_load``, or 5 when another entry is written back first, so the check
comes at most 6 cycles after the QoS control word. A new word ends the
wait, and inside an A-MPDU none comes before the wait is over. Before
the parser held the check, an MPDU whose last word came sooner was
delivered without a mark (sections 6.9 and 6.10).

D13. The release of the held copy and ``resp_valid`` come two cycles
after ``end_pending``, which comes no earlier than the check of the last
MPDU. The last take, a cycle after its check, therefore falls at least a
cycle before the copy that the TX builder takes, as the interface
specification, section 9.1, gives.

D14. The scoreboard's own accesses take the table port before a host
access, the write-back first and the load after it. The write-back of a
PPDU is made in the cycle of its release, and a load of another entry
writes the held copy back first. A load still in flight at the release
leaves its entry held into the next PPDU, which writes it back when it
loads another entry.

D15. The BlockAck of an A-MPDU reports the window and bitmap of the peer
and TID named in its control field, which is that of the MPDU that asked
for it. The TX builder copies the held copy, so the parser keeps it on
that entry. Once an MPDU of the PPDU has asked for a BlockAck, a subframe
of another TID makes no load request and is checked against the held
copy of the first, which leaves it unmarked, as the interface
specification, section 9.1, gives. The PPDU makes one peer lookup, and a
subframe of another peer finds no peer, so the TID alone tells the
entries apart. A subframe whose FCS fails is locked out in the same way,
since its load request comes before its FCS is known. Before the lock
the held copy belonged to the entry loaded last, and the BlockAck could
report another TID (section 6.11).

Decisions D9 to D15 are written for the retimed scoreboard, and both the
pipeline model and the RTL follow them.

5 Results
=========

The runs below were made with ``make model`` on four threads against the
present RTL. Runs that fail on a property were made with one thread, so
that each counterexample is a shortest one, except the two liveness
faults, which need the whole state graph and were made with four, like
fault 10 in the design run. Times are the checker's own and leave out
about 8 s of compilation. Other jobs shared the machine, so the times
vary from run to run.

=============================  ======  ===========  ============  ========  ===============================================
Run                            Fault   States       Rules fired   Time (s)  Result
=============================  ======  ===========  ============  ========  ===============================================
blockack                       0       653,472      1,455,424     8         No error, liveness proved
scoreboard_rmw                 0       4,282,672    13,600,768    120       No error, liveness proved
scoreboard_rmw_lead3           0       4,935,984    15,005,696    164       No error, liveness proved
scoreboard_rmw_swap4           0       4,902,064    14,870,480    195       No error, liveness proved
scoreboard_rmw_mixed           0       6,188,592    19,451,648    174       No error, liveness proved
scoreboard_rmw_all             0       7,815,824    22,128,400    239       No error, liveness proved
blockack                       1       952          1,505         0         MPDU acknowledged but never received
blockack                       2       836,112      1,853,056     31        First copy of an MPDU taken as old
blockack                       3       67           90            0         BlockAck in a state that does not expect it
blockack                       4       74           103           0         Recipient window ahead of the oldest MPDU
scoreboard_rmw                 1       3,449        8,170         0         Held copy differs from the reference
scoreboard_rmw                 2       413          860           0         Host access served while the copy loads
scoreboard_rmw                 3       222,313      492,223       2         Host read returned a stale bitmap
scoreboard_rmw                 4       90,033       209,937       1         BlockAck released before the last take
scoreboard_rmw                 5       23,171       53,969        1         Host write to the held copy in a take cycle
scoreboard_rmw                 6       46,323       106,368       1         Held copy differs from the reference
scoreboard_rmw                 7       103,785      239,166       1         Mark taken from an outcome without the copy
scoreboard_rmw                 8       137          231           0         Host access served ahead of the load
scoreboard_rmw                 9       8,892        20,551        0         Window start moved backwards
scoreboard_rmw                 10      4,563,760    14,839,296    149       No error
scoreboard_rmw_all             10      3,138,829    7,921,744     18        Check still waits when the next word can arrive
scoreboard_rmw                 11      5,289,776    15,311,232    270       Host access never completes (liveness)
scoreboard_rmw                 12      3,825,136    12,144,448    129       PPDU never completes (liveness)
scoreboard_rmw                 13      131,499      290,074       2         One load or held copy at a time violated
scoreboard_rmw                 14      221,995      491,660       3         BlockAck does not report the reference
scoreboard_rmw                 15      9,686        21,552        0         MPDU marked without an agreement
scoreboard_rmw_lead3           16      38,548       85,595        1         MPDU under an agreement is not marked
scoreboard_rmw_swap4           16      1,922,550    5,594,318     61        MPDU under an agreement is not marked
scoreboard_rmw_all             16      24,116       49,266        0         MPDU under an agreement is not marked
scoreboard_rmw_mixed           17      1,246,318    3,621,246     40        BlockAck reports another peer and TID
scoreboard_rmw_all             17      1,691,130    4,580,008     50        BlockAck reports another peer and TID
scoreboard_rmw_mixed           18      632,531      1,615,909     18        MPDU marked after another entry asked for
                                                                            the BlockAck
scoreboard_rmw                 19      46,099       106,367       0         Mark taken from an outcome without the copy
scoreboard_rmw                 20      92,691       222,527       2         Held copy differs from the reference
=============================  ======  ===========  ============  ========  ===============================================

Faults 2 to 4 of the BlockAck model, and faults 2, 3, 4, 5, 8, 16 and 17
of the pipeline model, are the design without the decision named in
section 3, and each of them is a finding. Faults 16 and 17 give the
counterexamples of sections 6.9 to 6.11 again, with the same number of
states as the runs that found them. The other faults are seeded, to show
that the properties catch a plain design error. Every property of the
pipeline model fails in at least one of these runs. The deadlock
detection is the only check that none of them reaches, because the
parser and the host can always raise a new request.

Fault 10 no longer fails in the design run, because the check also
waits for a late copy. In the run ``scoreboard_rmw_all`` a subframe of
another entry, with a lead of 2 after a write-back, is then still waiting
4 cycles after its last word, when the next word of its A-MPDU could end
the wait. The present RTL checks such a subframe in that very cycle, so
the model leaves it no spare cycle. In the parser a subframe that is
followed by another word ends in a full word, its lead is at least 4,
and its check comes at most 2 cycles after its last word.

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

Two runs of the pipeline model with ``BLOCK_ACK_POLICY`` true were made
by hand. The design run explored 7,139,696 states in 240 s on three
threads, and with ``MIXED_ENTRIES`` true as well it explored 9,987,696
states in 288 s on four threads, both with no error and liveness proved.
They are left out of ``make model`` because the second comes too close
to the limit of five minutes. A run with a sequence space of 8, made
before the held check, had not finished after 31.7 million states in
300 s, which is why the space is 4.

6 Counterexamples
=================

Each counterexample below is written as a case for the testbench at full
size. Sequence numbers are those of the model unless the case says
otherwise. Sections 6.9 to 6.11 are the cases that were found against
the RTL before decisions D12 and D15 were built into it, and are kept as
found. Their runs pass against the present RTL, and faults 16 and 17
bring them back.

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
2. The host sets the agreement flag of E before the check of MPDU 0 of
   E, which is then marked.
3. The host reads the bitmap of E before the PPDU ends. It must return
   bit 0 set, from the held copy. The bitmap table still holds 0.

6.8 BlockAck copied with the last mark (scoreboard_rmw, fault 4)
----------------------------------------------------------------

1. Entry E holds start 0 with the agreement flag set, and an A-MPDU from
   E starts and is loaded.
2. The only MPDU of the PPDU, sequence number 0, ends together with the
   PPDU.
3. The BlockAck must report bit 0 set. The faulty release came in the
   take cycle, and its copy reported the bit clear.

6.9 Lone MPDU of 30 bytes is not marked (scoreboard_rmw_lead3)
--------------------------------------------------------------

This case was found against the RTL before the held check. It was
replayed in the testbench with the frames below, and the bitmap read back
as 0. Against the present RTL the check waits to cycle n+5, in which
``sb_held`` is high, and the MPDU is marked. The run
``scoreboard_rmw_lead3`` passes, and fails again with fault 16.

1. Peer 2 is in the peer table. Window entry 21 (peer 2, TID 5) holds
   start 100, size 64 and the agreement flag, and bitmap entry 21 holds
   0.
2. The PHY delivers one PPDU without the A-MPDU bit, one byte per clk_bb
   cycle. Its PSDU is a QoS data MPDU of 30 bytes to the own address from
   peer 2, with sequence number 105, TID 5, normal ack policy, no body
   and a correct FCS. ``phy_rx_end`` comes with byte 29.
3. Counted from clk_mac cycle n, in which the word of bytes 24 to 27 (the
   QoS control field) is in the parser, the scoreboard sees the events
   below.

   ========  ==============================================================
   Cycle     Event
   ========  ==============================================================
   n+1       ``sb_load`` for entry 21, table read
   n+3       Word of bytes 28 and 29 with the end flag, held copy written
   n+4       Check, FCS good, frame committed, ``sb_held`` still low
   n+5       ``sb_held`` high
   n+6       Release with ``resp_valid`` for the ACK, write-back unchanged
   ========  ==============================================================

4. The block sends the ACK and delivers the frame. Bitmap entry 21 must
   then read bit 5 set (interface specification, section 9.1), and the
   RTL before the held check left it at 0.

The same frame with 1 or 2 body bytes was marked in the testbench, since
its last word came 4 or more cycles after the QoS control word. Any lone
QoS data MPDU of 30 bytes under an agreement, a QoS null frame among
them, was affected at every clock phase, because its last two bytes take
only 25 ns. A frame of 31 bytes was affected only when the synchronizer
added a cycle against it.

6.10 Subframe of another entry checked 4 cycles after its load request (scoreboard_rmw_swap4)
---------------------------------------------------------------------------------------------

This case was found in the model against the RTL before the held check.
The testbench cannot replay it as it stands, because its synchronizers
never shorten a word gap below 5 cycles. Against the present RTL the
check waits to cycle n+6, and the subframe is marked. The run
``scoreboard_rmw_swap4`` passes, and fails again with fault 16.

1. Peer 2 is in the peer table. Entry 19 (TID 3) is loaded by a first
   subframe of the A-MPDU that asks for no BlockAck, for example one
   with a bad FCS.
2. The next subframe is a QoS data MPDU of 30 bytes (32 with padding) of
   TID 5, whose entry 21 holds the agreement.
3. Counted from clk_mac cycle n, in which its QoS control word is in the
   parser, the scoreboard sees the events below when the next word
   arrives 4 cycles later.

   ========  ==============================================================
   Cycle     Event
   ========  ==============================================================
   n+1       ``sb_load`` for entry 21, write-back of entry 19
   n+2       Table read of entry 21
   n+4       Last word of the subframe, held copy written
   n+5       Check, FCS good, ``sb_held`` low, so no mark
   n+6       ``sb_held`` high
   ========  ==============================================================

4. The subframe was delivered and not marked, and the A-MPDU got no
   BlockAck for it.

6.11 BlockAck reports another peer and TID (scoreboard_rmw_mixed)
-----------------------------------------------------------------

This case was found against the RTL before the entry lock. It was
replayed in the testbench with the frames below. Against the present RTL
the first subframe locks entry 21, the second subframe makes no load
request at k+46 and is checked against entry 21 without a mark, and the
BlockAck reports entry 21. The run ``scoreboard_rmw_mixed`` passes, and
fails again with fault 17.

1. Peer 2 is in the peer table. Entry 21 (TID 5) holds start 100, size 64
   and the agreement flag, with bitmap 0. Entry 19 (TID 3) holds start
   700, size 64 and no agreement, with bitmap 0xA5A5000000000003.
2. The PHY delivers one A-MPDU of two subframes from peer 2. The first is
   a QoS data MPDU of TID 5 with sequence number 110. The second is a QoS
   data MPDU of TID 3 with sequence number 111 and one body bit flipped,
   so that its FCS fails.
3. Counted from clk_mac cycle k, the check of the first subframe, the
   scoreboard sees the events below.

   ========  ==============================================================
   Cycle     Event
   ========  ==============================================================
   k         Check of the first subframe, marked, BlockAck asked for TID 5
   k+1       Take, entry 21 gets bit 10
   k+46      ``sb_load`` for entry 19, write-back of entry 21
   k+47      Table read of entry 19
   k+299     Check of the second subframe, FCS bad, ``end_pending``
   k+301     Release with ``resp_valid``, the TX builder copies entry 19
   ========  ==============================================================

4. The BlockAck must carry TID 5, start 100 and bitmap
   0x0000000000000400 (interface specification, section 9). It carried
   TID 5 with start 700 and bitmap 0xA5A5000000000003, which belong to
   TID 3.

The BlockAck was wrong in the same way when the second subframe was good
but its TID had no agreement, or when the PPDU ended inside it. A bit
error in the TID field of a subframe is enough, because the load request
comes before the FCS is known.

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

* Bitmaps wider than 1 bit and a window size other than 1, and host
  writes of the window size. The window rules at a width of 4 are checked
  in the BlockAck model, and the 12-bit and 64-bit arithmetic is left to
  the testbench.
* Bitmap bits above the window size written by the host, which a
  BlockAckReq slide of the RTL shifts into the window.
* The peer lookup, the RX FIFO and the FCS check. An MPDU stands for a
  frame that the parser addresses to a found peer, and its words are
  reduced to the conditions of section 1.2.1.
* The register file's acknowledge and its gap between commands.
* The clearing of the tables after a clk_mac reset, and table access
  cut short by a reset.
* A PPDU that starts within four clk_bb cycles of the end of a lone MPDU
  whose check still waits. Its start word ends the wait, and the MPDU is
  delivered without its mark, which the interface specification, section
  9.1, allows.
* Marked subframes that ask for no BlockAck, in every run of
  ``make model``. They were checked by hand (section 5).

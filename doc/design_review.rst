.. =====================================================================
.. design_review.rst
.. Review findings of the lmac architecture and fixes
.. =====================================================================

=================================
Pelotas-LMAC design review
=================================

1 First review
==============

The architecture plan was reviewed against the requirements alone, before
any design work, by reviewers who had no part in it. They worked concrete
cases through the plan and reported only faults that they could show. Each
finding is listed below with its failing case, its severity, the change
made to the plan and the test or run that covers it. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - TX staging of 4 KB held each MPDU until acknowledged, with the
       descriptors in-band. Only two MPDUs of 1,534 bytes fitted. An
       aggregate could never carry 32 or even 16, and the A-MPDU length was
       unknown before the first byte.
     - high
     - One cut-through region of 1 KB per AC. Descriptors go ahead over
       AXI4-Lite, data come in chunks of at most 256 bytes, space is freed
       as words are sent, and a retry is fetched again.
     - test=aggregate_retry, test=workload
   * - R2
     - A frame commit moved a Gray pointer by a whole frame (255 to 449
       changes four bits), and the reader could see 511 and release 62
       beats not yet committed.
     - high
     - Gray pointers step once per source cycle. A commit crosses as a held
       value with a synchronized request and acknowledge.
     - test=staging at random clk_sys phase, sign-off crossing check
   * - R3
     - The host could not reach the window and bitmap tables, which power
       up random. A first A-MPDU could load a random agreement and
       acknowledge MPDUs never received.
     - medium
     - The tables are cleared after a clk_mac reset. The host reaches them
       through the scoreboard, coherent with its held copy.
     - test=blockack, netlist runs from random memory contents
   * - R4
     - With one in-order TX ring, a best-effort MPDU at the head of staging
       held back voice for up to 9 ms.
     - medium
     - One region with its own pointers for each AC, as for R1.
     - test=edca
   * - R5
     - A Gray bit bounded by one destination period (12.5 ns into clk_bb)
       could take longer than the 8.695 ns source period, and two steps
       overlapped and the reader counted a word not yet written.
     - medium
     - Each crossing bit is bounded by the smaller of its source and
       destination periods, 8.695 ns, which is the locked limit.
     - Sign-off constraint and slack checks, Gray-pointer skew script
   * - R6
     - Toggle pairs between clk_mac and clk_cfg with separate resets
       misfired when one side reset. After a clk_mac reset alone an old
       peer-table write replayed at a new address.
     - high
     - No toggle or pulse crosses between clk_mac and clk_cfg. Commands are
       levels held until a level acknowledge, and both ends return to
       no-op values with either reset.
     - test=reset_mac, test=reset_cfg, with a read-back of every entry
   * - R7
     - A clk_mac reset alone held no port idle, since no port is on clk_mac,
       and AXI4-Lite took table writes while the logic behind it was in
       reset.
     - high
     - A port is held idle while its own domain or any domain behind it is
       in reset, from synchronized copies of each reset.
     - test=reset_mac, test=reset_cfg, test=reset_bb, test=reset_sys, each
       with an access in the first cycle after release
   * - R8
     - A reset cut frames short on ports not in reset. ``m_axis_rx_``
       dropped TVALID without TLAST, and the PHY waited for bytes that
       never came.
     - high
     - The surviving side finishes by protocol. An RX packet ends with
       TLAST and the abort flag in TUSER, and a PPDU ends with
       ``phy_tx_abort``.
     - test=reset_mac
   * - R9
     - Two clk_mac toggles inside one clk_cfg period cancelled. A burst of
       32 completions counted 0 and raised no interrupt.
     - medium
     - Counters and interrupt-pending bits live in clk_mac and are read by
       clk_cfg over timed paths.
     - test=blockack (32 MPDUs settled from two PPDUs of 16, each in
       consecutive cycles, then the counter and interrupt read)
   * - R10
     - With one hash for both ways, 32 peers had a 23% chance of needing
       three entries in one set, and the third was never found.
     - medium
     - Each way has its own hash, and the host moves an entry to its other
       way on insert, with hash values from the register file.
     - test=peers
   * - R11
     - An early SRAM clock spent about half the 0.7 ns skew budget, and the
       0.85 ns SRAM hold assumed was the address figure at a fast slew.
       Data inputs need 1.03 to 1.09 ns at the slow corner.
     - medium
     - No fixed SRAM clock offset, and any offset stays within 0.7 ns less
       the measured register spread. About 0.9 ns of delay is planned on
       each driven SRAM input, about 2.4% of cell area.
     - Skew and insertion script, hold-buffer table by cause
   * - R12
     - About 6,300 flip-flops, 1,950 of them outside clk_mac, did not fit in
       six clk_mac chains and two mixed chains of 800.
     - medium
     - Eight chains of at most 1,000, split by domain from the count of the
       first synthesis.
     - Scan shift simulation of every chain, floorplan and scan target
       script

One observation was not taken as a fault. About 290 host pins were tight
in a 300 um channel on Metal2 alone. The host channel was widened to
about 350 um with pins on Metal2 and Metal4.

2 Second review
===============

A second review of the revised plan found the five faults listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An MPDU marked for retry by a BlockAck is blocked by, or mixed with,
       the next MPDUs of its AC that are already staged in the TX region.
     - high
     - Nothing beyond the current PPDU of an AC is staged until that PPDU is
       settled. The next PPDU is composed from the oldest unsettled
       descriptors, retries included (Pelotas-LMAC interface, section 10).
     - test=aggregate_retry
   * - S2
     - An asynchronous reset of one domain corrupts live state in a running
       neighbour. The crossing flip-flops clear at different times while
       the neighbour samples them, so it can take a half-cleared pointer
       or request.
     - high
     - The reset is first sent to the neighbours, which block their side of
       each crossing, and the domain's flip-flops clear 8 of its cycles
       later (Pelotas-LMAC interface, section 8). RTL simulation cannot show
       the fault, since it needs the spread of the reset arrival.
     - test=reset_cfg, and the timing of the reset nets on the routed block
   * - S3
     - Data that the block requested before a reset arrive afterwards and
       are taken as the payload of a new MPDU.
     - high
     - The first request after a clk_mac or clk_sys reset is a flush, and
       every beat up to its marker is discarded (Pelotas-LMAC interface,
       section 4.3).
     - test=reset_mac, test=staging
   * - S4
     - A response must reach the air one SIFS after the PPDU it answers,
       while an EDCA PPDU or a beacon is already timed to its slot boundary
       and must go at once. The TX vector gave the PHY no way to tell the
       two apart.
     - high
     - Bit 24 of ``phy_tx_vector`` marks an ACK, CTS or BlockAck. The block
       offers a response at once, and the PHY places it one SIFS after the
       received PPDU. Every other PPDU goes on the air as offered
       (Pelotas-LMAC interface, section 3.4).
     - Every run checks bit 24 of each PPDU by frame type; response
       latency still measured to ``phy_tx_start``
   * - S5
     - The beacon template is one copy written word by word, so a TBTT in
       the middle of an update sends new words followed by old ones under
       a valid FCS.
     - high
     - A template lock with an acknowledge. The lock is granted only while
       no beacon reads the template, no beacon starts while it is granted,
       and a TBTT that falls meanwhile is sent after the release. A template
       write without the lock is refused (Pelotas-LMAC interface,
       section 7.4).
     - test=edca_template (template test)

3 Review of the clock-gating plan
=================================

The plan for release 1.1, which gates the register banks, was reviewed
against the requirements and the released design. The three findings
below are all in clocking and sign-off. Enables, resets, scan, insertion
delay, the hold budget and the outline showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A gated bank whose enable reads a FIFO word of another domain loses
       its crossing bound. The PHY interface's TX output bank (clk_bb)
       loads on ``word_load``, which reads the clk_mac-written FIFO
       storage. Gated, that storage bit would end at a gate's enable pin,
       which the crossing bounds on register data pins do not cover, so
       the path would be timed as a gating check between unrelated
       clocks and could not close.
     - high
     - Banks whose enable reads another domain's word stay ungated, the
       TX output bank among them (specification, section 7.1). The
       constraints also capture every gate's enable pin like a data pin,
       so that such an enable would get the crossing bound.
     - ``make gating-crossing``: a gate added on the TX output bank with
       a FIFO bit as its enable is under the crossing bound, and without
       the enable capture the same path is a clk_bb gating check at
       -1.023 ns on the release placement (``gating-crossing-fault``,
       run in CI). Gating report of the clock,
       route and ECO stages: no path into an enable from another clock
       group without a bound. Sign-off crossings, constrained and slack
       items on the gated layout.
   * - C2
     - Banks of four to ten bits driven bare by the single-drive gate
       break the 150 ps clock-pin slew at the typical corner, the fanout
       limit of 8, or are left without a tree, which sign-off fails.
     - medium
     - Only banks of more than ten bits are gated, smaller ones merged
       where they share an enable. The flow buffers any gated net that the
       tree builder leaves driving registers itself (specification,
       section 7.2).
     - Gated-net report of the clock stage (``gated_nets.rpt``: sinks,
       fanout, tree cells, typical slew per gate); sign-off clocks and
       electrical items on the gated layout.
   * - C3
     - Hundreds of gated branches balanced coarsely by the tree builder
       push clk_mac and clk_sys over 0.7 ns of skew, and gated port banks
       drift from their domain's mean arrival by corner, beyond sign-off's
       300 ps window for port registers.
     - medium
     - Port registers stay ungated. The flow delays early gated branches
       to the mean of their domain's free sinks after the tree is built,
       and gated branches may take 0.1 ns of the 0.7 ns (specification,
       section 7.2). The clk_cfg balance is kept.
     - ``make clock-skew-early``: skew and insertion at three corners on
       the first clock stage with gates, before routing. Sign-off's clocks
       item needs routed wires, so it judged the routed layout. Own skew
       check on the routed layout.

4 Review of the ECO-ready base
==============================

The plan for release 1.2, which adds spare cells, orders the scan chains
by clock branch and clones spread gates in the footprint of release 1.1,
was reviewed against the requirements and the release 1.1 design. Five
findings are listed below. The footprint, the equivalence, frozen and
gating checks with cloned gates and spares, and the derivation of the die
showed no fault. The closing ECO stage of release 1.1 repairs and
legalizes, so the metal-only change got a stage of its own
(``flow/eco_metal.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Cloning gates alone does not lower clk_mac skew to 0.60 ns. The
       earliest clk_mac sinks are the SRAM clock pins, which the flow
       delays only to within 0.5 ns of the latest register, on placement
       estimates that read the routed skew 0.19 ns low (0.447 ns at the
       clock stage, 0.637 ns routed).
     - high
     - SRAM clock allowance lowered to 0.40 ns, and the latest arrival
       raised by 0.05 ns for the estimate, which is what the estimate
       reads low once the spread banks are cloned (specification,
       section 7.2). The added SRAM-input hold cells and the TX staging
       read slack are counted.
     - Own skew check on the routed layout at three corners; hold-buffer
       table by cause; TX staging read path in the release record.
   * - E2
     - One tie-low and one tie-high cell per group would feed about 25
       spare inputs. The library's fanout limit of 8 binds them, so
       sign-off's electrical item fails, or repair buffers the tie nets.
     - high
     - Each tie cell drives at most eight pins (four tie-low and one
       tie-high cell per group); tie cells are named and counted with the
       spares (specification, section 6.4).
     - Sign-off electrical item on the release layout; own spare-cell
       check (tie fanout at most 7), and its fault case.
   * - E3
     - A plain spare flip-flop with its clock tied fails the chain check,
       stops the stitcher, is an unclocked register for the flow's
       constraint check, and with dont_touch stops the tree builder.
     - medium
     - The spare flip-flop is the design's scan flip-flop, inserted after
       stitching; the chain check and the unclocked-register filter pass
       over ``spare_*`` by name; spare flip-flops carry no dont_touch;
       each stage checks that every spare keeps master and place.
     - Place and clock stages with spares; ``make check-floorplan``
       (chain check) on the release layout, which fails on a listing with
       one ordinary flip-flop left out.
   * - E4
     - The targets of at most 150 scan-shift hold buffers and of all hold
       buffers under 1.0% contradict each other, since the other causes
       already take 0.88%.
     - medium
     - Total target derived from the causes: under 1.3% of the
       standard-cell area without the spares, and at most 150 scan-shift
       hold buffers.
     - Own hold-buffer check, which reports both targets, on the release
       layout.
   * - E5
     - Ordering the chains after the tree breaks things: a moved lockup
       latch is a ninth sink on a built leaf, the chain listing goes
       stale, and ordering by arrival alone stretches links across the
       strip.
     - medium
     - Chains ordered at placement after the gates are cloned, by branch
       and in location clusters, with links from the later branch to the
       earlier one (specification, section 9).
     - Scan shift simulation of every chain on the final netlist; the
       chain listing of the release layout (``runs/release_1_2``);
       scan-shift hold buffers.

5 Review of the functional ECO
==============================

The plan for release 1.3 carries the quick-restart fix into the release
1.2 layout through spare cells, with only metal and via masks made again.
It was reviewed against the requirements, the release 1.2 RTL, the
metal-only ECO stage and its trial. Five findings are listed below. The
RX FIFO depth against the longest wait, the bound on the wait and the
BlockAck release, resets between PPDUs, waits of FCS-failed MPDUs and
BlockAckReqs, chain lengths and the reach of the spares showed no fault.
The interface did not state what happens to a response when a reception
starts before it is sent, and now does (Pelotas-LMAC interface, section
10).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A hold keyed on the check's wait comes one clk_mac cycle late.
       With ``phy_rx_start`` one clk_bb cycle after ``phy_rx_end``, the
       start word leaves the FIFO in the end word's own cycle, reaches the
       parser in the first cycle of the wait and clears the flags that the
       check reads.
     - high
     - The hold is high with every PPDU word that meets a requested load,
       the end word included, and during the wait, into the FIFO's pop
       and the word's valid (specification, section 3.1). The crossing
       from the parser to the FIFO is timed like any clk_mac path.
     - Quick-restart cases at gaps of 1 to 4 clk_bb cycles and eight
       clk_mac phases, marks read back by BlockAckReq and BlockAck, on
       the patched RTL and the ECO netlist; slow-corner setup of the hold
       path in the release record.
   * - F2
     - The ECO stage routed up to Metal5, and a routed database cannot
       take a lower top layer, so a long patch net put shapes on Metal5
       and Via4. With Metal4 on top, a long run has no layer above for an
       antenna jumper, and no diode can be added.
     - high
     - The changed nets are routed alone from the DEF, every other net
       held as special wiring, with Metal4 on top; the stage fails on a
       changed Metal5 or Via4 shape and on an antenna violation of a
       changed net; the patch touches no base net that has Metal5 wiring
       and drives the 800 um crossing through two spare buffers.
     - Frozen check with the upper layers listed; antenna check; mask
       comparison of the ECO GDS against the base (7 masks, Metal1 to
       Metal4 and Via1 to Via3).
   * - F3
     - Editing rtl/ and tb/ in place would rebuild a new layout from a
       clean checkout rather than the base, the lock check would fail on
       the testbench, and the release 1.2 record held no checksum.
     - high
     - rtl/, tb/, model/ and the base flow stay as in release 1.2; the
       changes are patches in eco/rx_restart that make applies to a copy;
       the base's checksums are recorded and compared with every rebuild;
       the ECO has its own configuration with the locked limits.
     - ``make signoff`` from a fresh clone with both configurations;
       lock check; ``make base-checksums`` against a build of 47eef45.
   * - F4
     - A spare flip-flop on the nearest leaf can break the leaf's fanout,
       sit behind a gate that is closed during the stall and keep its
       reset tied. Hold on new paths can only be mended with spares, and
       release 1.2 leaves 3.5 um2 under the hold target.
     - medium
     - A used spare flip-flop takes an ungated leaf with fewer than eight
       sinks and the domain's reset; spares used as delay are counted in
       a row of their own. The patch uses no flip-flop and no delay.
     - Sign-off electrical and equivalence items on the ECO layout; the
       hold table by cause, with its row of spares used as delay.
   * - F5
     - With ``phy_rx_start`` in the cycle of ``phy_rx_end`` the start
       takes the only push and the end entry with the FCS is lost, so the
       MPDU is cut in both releases.
     - medium
     - The quick-restart cases start at a gap of one cycle; the interface
       states the gap-0 outcome (section 3.2).
     - Gap-0 case, which checks that the MPDU is neither delivered,
       marked nor answered and that the next PPDU is received.

6 Review of the 135 MHz grade
=============================

The plan for release 2.0 runs the release 1.3 function at clk_mac
135 MHz and clk_cfg 67.5 MHz in the release 1.1 footprint, with limits
of its own (level ``lmac135``). It was reviewed against the
requirements, the release 1.3 design, its testbench and the SRAM
Liberty views. Three findings are listed below. The changed limits
(periods, uncertainties, crossing bound, response latency), the SRAM
read figures, the AXI4-Lite budget in the shorter clk_cfg period, the
power scaling and the width of the microsecond tick register showed no
fault. The lower end of the planned SRAM clock offset was raised to the
0.524 ns that its own figures need.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Case 6.3 of the protocol cases sets the response time-out to 20
       ticks of 4 clk_mac cycles (592.6 ns at 7.407 ns), while the
       simulated peer answers after a fixed 46 clk_bb cycles (587.5 ns).
       At 135 MHz the block sees the reception after its time-out and
       retries a slot that the bench has settled, so the locked bench
       fails at the grade although the block is correct.
     - high
     - Case 6.3 takes its time-out from the clk_mac period, with a
       margin over the delay from ``phy_rx_start`` to the time-out's
       hold, which the interface states; a companion case starts the
       BlockAck after the time-out and expects the retry. The fix is a
       patch on the release 1.3 testbench, locked before the RTL of the
       grade changes.
     - The locked bench in ``tb/``: the sign-off's bench check at
       7.407 ns on the release 2.0 RTL and its gate simulation on the
       2.0 layout, ``make bench-115`` at 8.695 ns (both in CI), ``make
       grade-mutants`` and ``make grade-timeout-sweep``; record "135 MHz
       grade: testbench of case 6.3" and the release 2.0 record.
   * - G2
     - The eight scan chains hold 985 to 990 flip-flops against a limit
       of 1,000, so only 110 places are free, and the frozen core leaves
       the synthesized area about 3.9% of growth at 54% utilization.
     - medium
     - Chain limit of the grade 1,100, set once in the flow, the chain
       check and the specification with the RTL of the grade; area
       budget at synthesis about 775,000 um2 after scan; registers at
       region boundaries chosen against both.
     - ``SCAN_CHAIN_LIMIT`` of 1,100 in ``flow/config.mk``, read by the
       chain check (``make check-floorplan`` and its fault cases in CI);
       on the 2.0 layout 8 chains of 988 to 994 flip-flops, shifted in
       full by the own scan shift simulation, and 749,004 um2 of cells
       at 52.0% starting utilization (record "135 MHz trial to freeze",
       run 93).
   * - G3
     - The sign-off of releases 1.0 to 1.3 cannot meet the lock of the
       grade, which holds the release 1.3 testbench and the ``lmac135``
       limits.
     - medium
     - Releases 1.x stay buildable from their commits and are shown to
       reproduce by their netlist, DEF and GDS checksums; their verdicts
       stand as recorded against the lock of their time.
     - A fresh clone of ab4724c rebuilt the base, whose netlist, DEF and
       GDS equal the recorded checksums, and the ECO layout, whose
       checksums are now recorded (record "Release 1.3", section 10).

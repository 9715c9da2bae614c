.. =====================================================================
.. release.rst
.. Release notes of lmac
.. =====================================================================

==============================
Pelotas-LMAC release notes
==============================

1 Release 2.3
=============

Release 2.3 of the ``lmac`` block mends the function fault of release
2.2 at its ports. It keeps the grade (level ``lmac135``, clk_mac at
135 MHz), the clocks, the ports and the footprint of release 1.1, and it
is a new layout from changed RTL (layout run 100), so every mask is new.
The RTL change is commit ca1e7da. ``make signoff`` builds it from the
committed sources and signs it off (Pelotas-LMAC layout runs, record
"Release 2.3").

1.1 Changes
-----------

The changes of the release are listed below with their reasons. The
rules that they give are stated in the Pelotas-LMAC interface and
specification, in the sections named.

=========================================  ===========================================
Change                                     Reason
=========================================  ===========================================
While a beacon is short of template        At clk_mac 115 MHz a host descriptor access
entries and its next read is due, a host   served between the return of template entry
table access waits until two template      0 and the builder's request for entry 1
reads have been served since the beacon    delayed entry 1 by 4 cycles, and the beacon
became short or since the last host        ran dry after 8 bytes
access (interface, section 6;
specification, section 3.2)
A descriptor access can wait for two       The wait of the change above
template reads during a beacon, at most
16 clk_mac cycles (interface, section 6)
=========================================  ===========================================

1.2 Views
---------

``make views`` builds every view from layout run 100. The outline, the
356 pins and their order equal ``signoff/footprint_1_1.def``, and all
eight view checks pass. The largest difference between the timing models
and the block's own timing is 57.5 ps on the ``shift`` hold of
``phy_tx_ready`` at the slow corner, on the safe side, and the largest
setup difference is -3.2 ps (``rst_mac_n``, mode ``shift``).

1.3 Targets and results
-----------------------

The README, section 1, lists every target with the release 2.2 and 2.3
figures. Setup slack at the slow corner is 0.063 ns, on a peer table
read of the RX parser, the TX staging reads keep 0.122 ns, hold is
0.115 ns at the fast corner, and power on the workload is 29.81 mW
against the goal of 31.0 mW. The clk_mac skew, SRAM offset included, is
0.583 ns against 0.7 ns. The locked bench alone catches 26 of the 30
mutants of this RTL's draw, the bar at a release.

1.4 Weaknesses
--------------

The items below are open. The README, section 2, gives each with its
figures.

* The setup slack at the slow corner is 0.063 ns, and the mutant bar of
  the locked bench is met with no mutant to spare.
* The bench case of the fault finds it at one of its ten host-access
  starts, and in two of the six clk_bb phases there.
* A BlockAckReq whose peer has left still holds the A-MPDUs of its
  access category for seven time-outs, and after a clk_sys reset the
  intact MPDUs of the PPDU are retried too.

2 Release 2.2
=============

Release 2.2 of the ``lmac`` block mends four function faults of release
2.1 at its ports and documents three outcomes of release 2.1 as the
block gives them. It keeps the grade (level ``lmac135``, clk_mac at
135 MHz), the clocks, the ports and the footprint of release 1.1, and it
is a new layout from changed RTL (layout run 99), so every mask is new.
The last RTL change is commit 7b330df. ``make signoff`` builds it from
the committed sources and signs it off (Pelotas-LMAC layout runs,
record "Release 2.2").

2.1 Changes
-----------

The changes of the release are listed below with their reasons. The
rules that they give are stated in the Pelotas-LMAC interface, in the
sections named.

=========================================  ===========================================
Change                                     Reason
=========================================  ===========================================
A BlockAckReq takes its receiver address   After a clk_sys reset at the start of an
from the peer table, by the peer index of  A-MPDU its BlockAckReq went to the receiver
the failed MPDU, and is given up when no   of the previous PPDU, since the address was
valid entry holds that index (sections     taken from MPDU bytes that the reset took
6.3, 10)                                   away
``m_axis_rx_`` and the PHY outputs fall    A beat offered before the fall stayed
at once with their domain's reset, and no  valid for up to 8 clk_sys cycles, and new
beat or byte is taken after the fall       packets started; ``phy_tx_valid`` stayed
(section 8)                                high after the fall of ``rst_bb_n``
PPDUs, beacons and responses count when    A PPDU cut at the pins after its last word
the PHY has taken their last byte, and a   had entered the TX FIFO counted as sent and
cut or damaged PPDU counts once in         as lost, and a damaged PPDU cut later
``CNT_TX_LOST`` alone (section 7.1)        counted twice as lost
The builder reads the next template entry  At clk_mac 115 MHz a beacon ran dry after 8
while the last is pushed, and the queue    bytes when a composition, fetch or
manager holds settlement, fetch and        settlement job delayed its template reads
composition while a beacon lacks two
entries (specification, section 3.2)
Interface rows of ``CTRL``,                They stated outcomes that the block does not
``CNT_RX_FCS`` and the clk_bb reset        give; the block's own outcomes meet the
(sections 7.1, 8)                          requirements
The clock stage raises the estimate's      The routed clk_mac skew of the first layout
latest register by 0.12 ns for the SRAM    of the release was 0.726 ns against 0.7 ns
clock pins
The added bench cases run in the           The locked bench alone catches 25 of the 30
sign-off as benches of their own, and two  mutants of the release's draw, under the bar
cases catch surviving mutants              of 26
=========================================  ===========================================

2.2 Views
---------

``make views`` builds every view from layout run 99. The outline, the
356 pins and their order equal ``signoff/footprint_1_1.def``, and all
eight view checks pass. The largest difference between the timing models
and the block's own timing is 38.9 ps on the hold of ``s_axil_awvalid``,
on the safe side, and the largest setup difference is -6.9 ps
(``rst_sys_n``, mode ``shift``).

2.3 Targets and results
-----------------------

The README, section 1, lists every target with the release 2.1 and 2.2
figures. Setup slack at the slow corner is 0.143 ns on the TX staging
reads, hold 0.086 ns at the fast corner, and power on the workload
29.75 mW against the goal of 31.0 mW. The clk_mac skew, SRAM offset
included, is 0.671 ns against 0.7 ns.

2.4 Weaknesses
--------------

The items below are open. The README, section 2, gives each with its
figures.

* ``signoff run signoff/lmac135.toml --release`` fails its mutant bar:
  at a release only the locked bench counts, and it catches 25 of the 30
  mutants of this RTL's draw (26 needed). With the added cases the
  sign-off catches 27.
* A BlockAckReq whose peer has left still holds the A-MPDUs of its
  access category for seven time-outs, and after a clk_sys reset the
  intact MPDUs of the PPDU are retried too.

3 Release 2.1
=============

Release 2.1 of the ``lmac`` block mends nine function faults of release
2.0 at its ports. It keeps the grade (level ``lmac135``, clk_mac at
135 MHz), the clocks, the ports and the footprint of release 1.1, and it
is a new layout from changed RTL (layout run 97), so every mask is new.
The last RTL change is commit a4ac74b. ``make signoff`` builds it from
the committed sources and signs it off (Pelotas-LMAC layout runs,
record "Release 2.1").

3.1 Changes
-----------

The changes of the release are listed below with their reasons. The
rules that they give are stated in the Pelotas-LMAC interface, in the
sections named.

=========================================  ===========================================
Change                                     Reason
=========================================  ===========================================
An MPDU that loses bytes to a clk_sys      The rest of the MPDU went out as zeros under
reset goes out with its FCS inverted, and  a correct FCS and was acknowledged
its PPDU is settled as lost (sections
4.3, 8)
A PPDU cut by a clk_bb reset ends at       No ACK, CTS or BlockAck was sent while the
once, nothing more of it is fetched, and   rest of the cut PPDU was fetched, for up to
late answers are dropped (section 8)       60 us
The peer search is repeated after the      A bit error in the first subframe cost the
MPDU of the last search fails its FCS      peer index, the marks and the BlockAck of
(section 4.2)                              the whole A-MPDU
ACK only under Normal Ack (section 9)      A lone MPDU with ack policy 2 or 3 was
                                           acknowledged
A BlockAckReq is given up after seven      An unanswered BlockAckReq hung its access
sends, and while one is due the access     category, and a second failure replaced the
category sends no A-MPDU (section 10)      BlockAckReq still due
CW back at its minimum after a             CW stayed high after the retry limit
retry-limit failure (section 7.3)
The read side of every crossing is         Stale FIFO entries were replayed at the PHY
blocked by its own domain's early reset    and stream ports after a clk_bb or clk_sys
request, TX staging pointers and           reset
``s_axis_tx_tready`` included (section 8)
TBTTs on the TSF grid (section 7.2)        TBTTs followed the write of ``BEACON_EN``
BVALID and RVALID held through a clk_mac   AXI4-Lite needs a response held until its
reset (section 8)                          handshake
A delay cell that would take a TX          The clock stage stopped when one cell took
staging read clock under its least         ``u_txs0`` to 0.522 ns
offset is taken out again
The locked bench with ``edca_template``    The lock of the release; the cases catch
on the TSF grid, and eleven added cases    each fault and fail on the release 2.0 RTL
=========================================  ===========================================

3.2 Views
---------

``make views`` builds every view from layout run 97. The outline, the
356 pins and their order equal ``signoff/footprint_1_1.def``, so the
abstract drops into a chip floorplan made for release 1.x. Seven of the
eight view checks pass. The timing models of mode ``shift`` give the
setup of a falling ``rst_bb_n`` at clk_bb 20.6 to 50.8 ps smaller than
the block's own timing, against 20 ps allowed, so that check fails (item
2.4).

3.3 Targets and results
-----------------------

The README, section 1, lists every target with the release 2.0 and 2.1
figures. Setup slack at the slow corner is 0.121 ns on the TX staging
reads, hold 0.100 ns at the fast corner, and power on the workload
29.05 mW against the goal of 31.0 mW. The clk_mac skew, SRAM offset
included, is 0.693 ns against 0.7 ns.

3.4 Weaknesses
--------------

The items below are open. The README, section 2, gives each with its
figures.

* The shift-mode timing models are up to 50.8 ps optimistic on the setup
  of a falling ``rst_bb_n``. In test mode the reset port reaches the TX
  FIFO's read gate, and through it the PHY TX registers, with 35.4 ns of
  slack at the slow corner at 20 MHz. The timer of the checks takes
  the slew of a gate input that ``shift`` holds constant into the gate's
  output slew, where the session that writes the models leaves it out.
* The clk_mac skew leaves 7 ps under its limit, and the setup slack of
  the TX staging reads is 0.121 ns.
* A station that leaves holds the A-MPDUs of its access category for
  seven BlockAckReq time-outs a failure, and after a clk_sys reset the
  intact MPDUs of the PPDU are retried too.

4 Release 2.0
=============

Release 2.0 of the ``lmac`` block is its 135 MHz speed grade, signed
off at level ``lmac135``: clk_mac at 135 MHz and clk_cfg at 67.5 MHz,
with clk_bb and clk_sys unchanged. It has the function of release 1.3
and the footprint of release 1.1, and it is a new layout from changed
RTL, so every mask is new. The RTL was frozen at commit 92ed7c8. ``make
signoff`` builds it from the committed sources and signs it off, and
``signoff run signoff/lmac135.toml --release`` applies the release bars
(Pelotas-LMAC layout runs, record "Release 2.0"). The layout is layout
run 95.

4.1 Changes
-----------

The changes of the release are listed below with their reasons.

=========================================  ===========================================
Change                                     Reason
=========================================  ===========================================
rx_restart in ``rtl/`` and ``model/``,     The function of release 1.3, now built
the locked bench of the grade in ``tb/``   from the sources rather than as an ECO
Tick register reset 135                    clk_mac cycles per microsecond at 135 MHz
                                           (interface, section 7.2)
Scoreboard outcome over two named          60 endpoints of 35 stages short at
register stages                            placement (specification, section 3.1)
Event counters in 16-bit halves with a     Worst logic depth of release 1.2 and a
registered wrap flag                       register-file path (interface, section 7.1)
One register of the clk_bb reset request   15 endpoints across 2,176 um; the TX side
for the TX side                            sees the reset one cycle later (interface,
                                           section 8)
Parser header fields registered as they    Frame type decode into the scoreboard's
arrive                                     port and host read data (20 to 26 stages)
Descriptor table decode registered         Table index into the descriptor enable
                                           (23 stages); the access takes one cycle
                                           more (interface, section 6)
Floorplan from the footprint, TX capture   The frozen outline and pins, capture
regions                                    registers beside the macro pins
SRAM read clocks 0.55 to 0.62 ns early     The 512x32 read of 6.89 ns in a 7.407 ns
                                           period (specification, section 12.2)
Chain limit 1,100, clk_cfg balance on the  Room for added flip-flops (finding G2);
tree as built, crossing bound from the     the clock stage stopped on four first-level
clocks                                     buffers
Constraints of the grade committed         The hand-off SDC is the one sign-off reads
=========================================  ===========================================

4.2 Views
---------

``make views`` builds every view from the release layout, and its
checks judge them as for release 1.2. The outline, the ports and every
pin shape equal ``signoff/footprint_1_1.def``, which
``scripts/lef_footprint`` confirms as part of the target, so a chip
floorplan made for release 1.x takes the abstract. The Liberty models,
SPEF, netlist and GDS are new, with the grade's clocks in the SDC.

4.3 Targets and results
-----------------------

The README, section 1, lists every target with the release 2.0 and 2.1
figures, and section 9.1 gives those of release 1.3. Setup slack at the slow corner is 0.243 ns on the TX staging
reads, hold 0.104 ns at the fast corner, and power on the workload
28.24 mW against the goal of 31.0 mW. The clk_mac skew, SRAM offset
included, is 0.660 ns.

4.4 Weaknesses
--------------

The sign-off's coverage and mutant figures are those of the locked
bench, whose added cases wait for the next lock. The clk_mac skew leaves
0.04 ns under its limit, and the TX staging reads rest on capture
registers beside the pins. The nine function faults that release 2.1
mends (section 3.1) were found after the release.

5 Release 1.3
=============

Release 1.3 of the ``lmac`` block makes its first change of function
after the base, as a metal-only ECO on the release 1.2 layout. Only the
masks Metal1 to Metal4 and Via1 to Via3 are made again; every cell,
every pin and the wiring from Metal5 up are those of release 1.2. The
base is rebuilt by make from the unchanged sources of release 1.2
(commit 47eef45), and its netlist, DEF and GDS equal the recorded
checksums. The ECO's RTL, model and testbench changes are patches in
``eco/rx_restart``, applied to a copy of the sources, and its gate patch
is applied to the rebuilt base by the metal-only ECO stage. ``make
signoff`` signs off both layouts, each with its own configuration, and
``signoff run signoff/lmac_rx_restart.toml --release`` applies the
release bars to the ECO (Pelotas-LMAC layout runs, record "Release
1.3"). The layout is layout run 81.

5.1 Changes
-----------

The changes of the release are listed below with their reasons.

=========================================  ===========================================
Change                                     Reason
=========================================  ===========================================
The RX parser holds the words of the PHY   A ``phy_rx_start`` 1 to 4 clk_bb cycles
RX FIFO while a check can wait for the     after ``phy_rx_end`` left an MPDU delivered
held copy (``rxw_hold``)                   but unmarked, and the originator sent it
                                           again (interface, section 9.1)
Seven spare gates and two moved pins,      Metal-only change of the release 1.2
routed alone on Metal1 to Metal4           layout (``eco/rx_restart/gates.eco``)
Interface: the gap-0 outcome, the          Findings F5 and the review's note: both
response that a new reception does not     cases meet on one resource and were not
cancel, the unpadded last subframe         stated
Bench cases for quick restarts, gap 0,     Finding F1 and the plan; added lines only,
the response and the TABLE_DATA write      the locked bench is unchanged
after a read
Base checksums, the base's proof on the    Finding F3: the ECO must sit on the rebuilt
ECO netlist, held masks in the frozen      release 1.2 base and change only the lower
check, mask comparison                     masks
=========================================  ===========================================

The ECO netlist is proved equal to the synthesized patched RTL and to
the patched RTL by the ECO's sign-off configuration, and by ``make
eco-equiv``. The base's proof on it fails at exactly the 32 registers of
the FIFO's read side that the change names.

5.2 Views
---------

``make eco-views`` builds every view from the ECO layout, and its checks
judge them as for release 1.2. The ports, the outline and every pin
shape are those of release 1.2, which ``scripts/lef_footprint`` compares
with the footprint. The netlist holds the seven spares in use, and the
GDS differs from release 1.2 on Metal1 to Metal4 and Via1 to Via3.

5.3 Targets and results
-----------------------

Section 6 lists every target with the release 1.3 figure.
Power on the workload is 25.49 mW (goal 25.6 mW). Setup slack at the
slow corner is 0.493 ns, on the new hold path, against 0.902 ns in
release 1.2. Hold, the clock-gating checks, skew and insertion, the
Gray pointer skew, the hold buffers and the static drop are those of
release 1.2, since the ECO moves no clock and adds no buffer.

5.4 Weaknesses
--------------

The setup margin at the slow corner is smaller, the hold costs a cycle
after each word of an MPDU that requested its entry, and the new cases
show the release 1.2 weakness at a gap of one clk_bb cycle only. The
Section 6.2 lists these with the older items.

6 Release 1.2
=============

Release 1.2 of the ``lmac`` block is commit 47eef45. It is an ECO-ready
base in the footprint of release 1.1: the RTL, the testbench, the function, the ports, the die and every pin are
those of release 1.1 (``git diff 70bec1d -- rtl tb model`` is empty), and
the layout alone changed. From a fresh clone of that commit with an
empty build folder, ``make signoff`` rebuilt the block from its RTL to
GDS, ran the whole sign-off and the own checks, and ``signoff run
signoff/lmac.toml --release`` then applied the release bars. Both gave
SIGNOFF PASS, with nothing pending and the own checks passing 9 of 9
(Pelotas-LMAC layout runs, record "Release 1.2"). The layout is layout
run 76.

6.1 Changes
-----------

The changes of the release are listed below with their reasons.

=========================================  ===========================================
Change                                     Reason
=========================================  ===========================================
50 groups of spare cells, 850 cells of     A later change of the function in the metal
9,979 um2, every site within 136.0 um      and via layers alone (specification,
of a group                                 section 6.4)
Scan chains ordered by clock branch at     Scan-shift hold buffers 985 to 35
placement
Gates of banks wider than 400 um cloned    clk_mac skew 0.637 to 0.415 ns with the
by location (105 clones of 45 gates),      SRAM change below
clusters of at least four registers
SRAM clock allowance 0.40 ns, latest       Finding E1: the SRAMs set the skew once the
register raised by 0.05 ns for the         long branches are cloned
estimate
Lockup latch beside its launching          It was the latest clk_cfg sink, out in the
flip-flop                                  clk_bb area
Free clock tree of buf_4 leaves over up    Workload power 26.63 to 25.48 mW against
to 150 um, buf_4 and buf_8 above, wider    the goal of 25.6 mW
spacing above the leaves
Metal-only ECO stage and its trial         Finding of the review: the closing ECO stage
(``make eco-trial``)                       repairs and legalizes
Frozen check of ports, pins, pin order     The chip's floorplan keeps release 1.1's
and outline against the footprint of       footprint
release 1.1
Power goal of 25.6 mW, flow pinned at 7    Release target; two runs side by side on
threads                                    the machine's cores
=========================================  ===========================================

The final netlist is proved equal to the RTL of release 1.1 by the
sign-off equivalence check and by ``make equiv``, with the clones and
gates as enables. The spares drive nothing.

6.2 Views
---------

``make views`` rebuilt every view from the release 1.2 layout in the
fresh clone of the release run, and its checks passed 8 of 8. The LEF's
outline and the layer and rectangle of each of its 354 signal pins are
those of the release 1.1 footprint; only the pins' antenna figures
follow the new wiring. The GDS, netlist and SPEF are those of the new layout, and the Liberty models
have new timing at every pin. The clock insertion delays changed (clk_mac
1.993 to 1.812 ns and clk_sys 1.307 to 1.583 ns at the slow corner), as
the integration notes, section 4, give by corner.

6.3 Targets and results
-----------------------

The targets of the release are listed below. Section 6 lists every
target for releases 1.0 to 1.3.

=============================================  ===============  ===============  ===============
Target                                         Limit            Release 1.1      Release 1.2
=============================================  ===============  ===============  ===============
Power on the workload, typical corner          25.6 mW          25.36 mW         25.48 mW
clk_mac skew, slow, typical, fast              0.60 ns          0.637, 0.393,    0.415, 0.262,
                                                                0.252 ns         0.186 ns
Scan-shift hold buffers                        150              985              35
All hold buffers, without spares               under 1.3%       1.71%            1.2996%
Spare cells, largest distance to a group       about 150 um     none             136.0 um
Setup, slow, func                              slack >= 0       +1.177 ns        +0.902 ns
Hold, fast, both modes                         slack >= 0       +0.109 ns        +0.088 ns
Insertion delay, worst domain                  2.7 ns           1.993 ns         1.812 ns
Die                                            release 1.1      3,273.60 x       3,273.60 x
                                                                816.48 um        816.48 um
=============================================  ===============  ===============  ===============

6.4 Weaknesses
--------------

The skew of clk_bb (0.206, 0.146 and 0.108 ns at the three corners) and
of clk_cfg at the fast corner (0.057 ns) is above release 1.1's, though
far under the 0.7 ns limit. The hold-buffer target is met by 3.5 um2.
71 gates still reach over 400 um, since clones keep at least four
registers. The TX staging read path lost 0.179 ns of slack (1.126 ns).
The Section 6.2 lists these with the older items.

7 Release 1.1
=============

Release 1.1 of the ``lmac`` block is commit 70bec1d. It
gates the register banks to cut power and area, and leaves the function,
the ports and the testbench of release 1.0 unchanged. From a fresh clone
of that commit with an empty build folder, ``make signoff`` rebuilt the
block from its RTL to GDS, ran the whole sign-off and the own checks, and
``signoff run signoff/lmac.toml --release`` then applied the release
bars. Both gave SIGNOFF PASS, with nothing pending and the own checks
passing 8 of 8 (Pelotas-LMAC layout runs, record "Release 1.1"). The
layout is layout run 65.

7.1 Changes
-----------

The changes of the release are listed below with their reasons.

=========================================  ===========================================
Change                                     Reason
=========================================  ===========================================
132 clock gates through the wrapper, over  Power: 51.18 to 25.36 mW on the workload,
4,776 of 7,888 flip-flops (specification,  clock tree 15.70 to 8.20 mW, flip-flop clock
section 7.1)                               pins 31.84 to 13.29 mW
``scan_en`` into every unit and the FIFO   Test enable of the gates, open in ``shift``
Gate enables captured like data pins in    Finding C1 of the review of the gating plan
the crossing bounds
Gated nets buffered where bare, gates at   Findings C2 and C3
the median of their banks, early gated
branches delayed, 0.1 ns of skew for them
Data slew limit of 0.85 ns in the          Release 1.0's worst clk_mac path had nets at
constraints, repaired with 20% margin      1.3 ns (specification, section 10.1)
Leaf clusters of the trees up to 100 um    Gated banks spread wider than 60 um: 18,354
                                           um2 less at the clock stage
Outline derived again from the new cell    3,273.60 x 816.48 um, 4.01:1, 51.9% at the
area                                       start of placement
Pins in the order and on the layers of     The pin placer had reordered 284 of the 286
release 1.0 (``flow/pin_order.txt``)       north pins
SRAM clock pins more than 0.5 ns before    clk_mac skew 0.761 to 0.637 ns
the latest register get delay cells
Power goal of 38.4 mW in the sign-off      25% below release 1.0
configuration
=========================================  ===========================================

The gated registers hold exactly the values of release 1.0. The final
netlist is proved equal to the gated RTL, with the gates as enables, and
to the release 1.0 RTL at every output and macro pin (``make
equiv-release``, with an edge at which a clear ends taken as settled).

7.2 Views
---------

``make views`` rebuilt every view from the release 1.1 layout in the
fresh clone of the release run, and its checks passed 8 of 8, with each
of the five fault cases failing as it must (Pelotas-LMAC hand-off views,
section 4). Every view changed: the GDS, netlist and SPEF are those of the gated
layout, the LEF has the new outline and pin positions with the pins of
release 1.0 in their order, edges and layers, the Liberty models have new
timing, and the SDC files hold the slew limit and the enable capture. No
port changed. The clock insertion delays rose (clk_mac 1.565 to 1.993 ns
at the slow corner), as the integration notes, section 4, give by corner.

7.3 Targets and results
-----------------------

The main targets are listed below for both releases. Section 6 lists
every target.

===========================================  ==================  ======================  ======================
Target                                       Limit               Release 1.0             Release 1.1
===========================================  ==================  ======================  ======================
Power on the workload, typical corner        38.4 mW (1.1)       51.18 mW                25.36 mW
Setup, clk_mac, slow corner                  slack >= 0          +1.024 ns               +1.177 ns
Hold, func and shift, slow, typical, fast    slack >= 0          +0.300, +0.167,         +0.353, +0.196,
                                                                 +0.090 ns               +0.109 ns
Clock-gating checks, worst setup and hold    slack >= 0          not counted             +2.433, +0.332 ns
Hold buffers, share of cell area             8%                  0.64% (615 cells)       1.71% (1,861 cells)
Clock insertion and skew                     2.7 ns and 0.7 ns   1.565 ns and 0.548 ns   1.993 ns and 0.637 ns
Outline                                      about 4:1, 52%      3.99:1, 51.9%           4.01:1, 51.9%
Die area                                     2,790,000 um2       2,786,427 um2           2,672,829 um2
Instances at synthesis                       about 31,000        40,116                  33,032
Standard-cell area after layout              none                886,694 um2             863,321 um2
Static drop of the block                     1%                  0.087%                  0.048%
Response latency                             196.7 ns            137.5 ns                137.5 ns
Coverage, lines and branches                 90%                 97.7%, 95.4%            97.8%, 95.7%
Mutants, all and control                     26 of 30, 14 of 20  29 of 30, 20 of 20      27 of 30, 19 of 20
DRC and LVS                                  clean               clean                   clean
===========================================  ==================  ======================  ======================

7.4 Known weaknesses
--------------------

The weaknesses below are new in release 1.1. Section 6.2 gives each
with its reason, together with those of release 1.0 that
remain.

* Three mutants survive in the gating logic, and the locked bench does
  not exercise the enables of three BlockAckReq addresses, the upper TSF
  segments and two reset terms of RX staging.
* The host register gates are open during the clk_cfg reset, which the
  removal checks cover.
* The clk_mac skew leaves 0.063 ns of its limit, and skew before routing
  is judged on placement estimates alone.
* The scan-shift hold buffers grew to 985 cells, since the chains are
  stitched without regard to the gated branches.

8 Release 1.0
=============


Release 1.0 of the ``lmac`` block is commit 93f1163.
From a fresh clone of that commit with an empty build folder, ``make
signoff`` rebuilt the block from its RTL to GDS, ran the whole sign-off
and the own checks, and ``signoff run signoff/lmac.toml --release`` then
applied the release bars. Both gave SIGNOFF PASS, with nothing pending
and the own checks passing 7 of 7. A second release run in a fresh clone
beside the locked files also passed the lock check (30 checks passed).
Both are recorded in the Pelotas-LMAC layout runs, record "Release
1.0". The layout is layout run 42.

The RTL changed after the freeze of the first full pass for the reasons
listed below, each from a review or from the model checking.

=========================================  ===========================================
Change                                     Reason
=========================================  ===========================================
Bit 24 of ``phy_tx_vector`` marks ACK,     Second review, case 4 (row S4)
CTS and BlockAck
Beacon template lock with a grant, and     Second review, case 5 (row S5)
refused template writes without it
Refused host writes to pending             Interface left the outcome undefined
descriptor slots
Check of a short MPDU held until its       Model checking, cases 6.9 and 6.10
entry is loaded
No entry load for another TID after a      Model checking, case 6.11
BlockAck request
=========================================  ===========================================

8.1 Views
---------

``make views`` builds the views below from the release layout and checks
them (Pelotas-LMAC hand-off views). The checks passed 8 of 8 on the
release layout, and each of their five fault cases failed as it must.

==========================  ==================================================
File                        Content
==========================  ==================================================
``lmac.gds``                Routed block with the SRAM macros merged
``lmac.lef``                Abstract: pins on Metal2 and Metal4, VDD and VSS
                            on TopMetal1, Metal1 to TopMetal1 blocked,
                            TopMetal2 free
``lmac_MODE_CORNER.lib``    Timing model for ``func`` and ``shift`` at the
                            slow, typical and fast corners
``lmac.v``                  Routed netlist with scan chains
``lmac_CORNER.spef``        Parasitics for the three corners
``lmac_MODE.sdc``           Flat constraints of each mode
==========================  ==================================================

8.2 Targets and results
-----------------------

The main targets of the requirements are listed below against the
release layout. The README of that release, section 1, lists every
target.

===========================================  ==================  ======================
Target                                       Limit               Release 1.0
===========================================  ==================  ======================
Setup, clk_mac, slow corner                  slack >= 0          +1.024 ns
Hold, func and shift, slow, typical, fast    slack >= 0          +0.300, +0.167, +0.090 ns
Hold buffers, share of cell area             8%                  0.64% (615 cells)
Clock insertion and skew                     2.7 ns and 0.7 ns   1.565 ns and 0.548 ns
Outline                                      about 4:1, 52%      3.99:1, 51.9%
Die area                                     2,790,000 um2       2,786,427 um2
Static drop of the block                     1%                  0.087%
Response latency                             196.7 ns            137.5 ns
Coverage, lines and branches                 90%                 97.7%, 95.4%
Mutants, all and control                     26 of 30, 14 of 20  29 of 30, 20 of 20
DRC and LVS                                  clean               clean
===========================================  ==================  ======================

8.3 Known weaknesses
--------------------

The weaknesses below are known at this release. The README of that
release, section 2, gives each with its reason.

* One mutant survives (a lost reset of ``rxw_valid``), which is argued
  to change no output but not proved.
* Model case 6.10 is checked in the Murphi model only.
* A reception restarted within four clk_bb cycles of the previous end
  can leave a short MPDU unmarked.
* A subframe from another transmitter in one A-MPDU is delivered with
  the found flag clear.
* DRC ran without the kit's extra and density rules, the static drop
  takes ideal supplies at the TopMetal1 pins, and the three SPEF files
  hold one extraction.
* The instance count is 30% above plan, and the die is within 0.13% of
  its bound.

9 Releases 1.0 to 1.3
=====================

9.1 Targets
-----------

Each target of the requirements and of the 115 MHz releases is listed
below with its measured figure and the run that gave it. "Sign-off"
rows come from ``signoff run signoff/lmac.toml`` on the release layout,
and for release 1.3 from ``signoff run signoff/lmac_rx_restart.toml``
on the ECO layout, at the commits of those releases. "Own check" rows
come from the scripts of ``scripts/checks.mk`` on the same layout, and
"bench" rows from the testbench run that sign-off makes. The release
1.3 count at synthesis is that of the patched RTL's synthesis, against
which the ECO netlist is proved; the layout keeps the cells of the base.

======================================  ==================  ==================  ==================  ==================  ==================  =============
Target                                  Limit               Release 1.0         Release 1.1         Release 1.2         Release 1.3         Run
======================================  ==================  ==================  ==================  ==================  ==================  =============
clk_mac 115 MHz, setup, slow, OCV       slack >= 0          +1.024 ns           +1.177 ns           +0.902 ns           +0.493 ns           sign-off
Setup, typical and fast, func           slack >= 0          +3.460, +4.087 ns   +3.360, +4.035 ns   +3.651, +4.196 ns   +3.623, +4.196 ns   sign-off
Hold, slow, typical, fast, func         slack >= 0          +0.300, +0.167,     +0.353, +0.196,     +0.324, +0.174,     +0.324, +0.174,     sign-off
                                                            +0.090 ns           +0.109 ns           +0.088 ns           +0.088 ns
Hold, slow, typical, fast, shift        slack >= 0          +0.300, +0.167,     +0.353, +0.196,     +0.324, +0.174,     +0.324, +0.174,     sign-off
                                                            +0.090 ns           +0.109 ns           +0.088 ns           +0.088 ns
Hold at the typical corner, both modes  slack >= 0          +0.167 ns           +0.196 ns           +0.174 ns           +0.174 ns           own check
Shift mode at 20 MHz on every clock     slack >= 0          setup +5.034 ns     setup +4.968 ns     setup +4.857 ns     setup +4.857 ns     sign-off
Clock-gating checks, both modes         slack >= 0          not counted         setup +2.433 ns,    setup +2.089 ns,    setup +2.089 ns,    own check
                                                                                hold +0.332 ns      hold +0.314 ns      hold +0.314 ns
Uncertainty, derates, port budgets      as locked           sdc 25 of 25        sdc 25 of 25        sdc 25 of 25        sdc 25 of 25        sign-off
Data slew                               0.85 ns             none                electrical 19/19    electrical 19/19    electrical 19/19    sign-off
Gray pointer skew                       one period          0.668 ns            0.516 ns            0.533 ns            0.533 ns            own check
Clock skew per domain                   0.7 ns              0.548 ns (clk_sys)  0.637 ns (clk_mac)  0.415 ns (clk_mac)  0.415 ns (clk_mac)  own check
clk_mac skew, three corners (1.2)       0.60 ns             not measured        0.637, 0.393,       0.415, 0.262,       0.415, 0.262,       own check
                                                                                0.252 ns            0.186 ns            0.186 ns
Insertion delay per domain              2.7 ns              1.565 ns (clk_mac)  1.993 ns (clk_mac)  1.812 ns (clk_mac)  1.812 ns (clk_mac)  own check
Hold buffers, share of cell area        8%                  0.64% (615 cells)   1.71% (1,861)       1.28% (1,200)       1.28% (1,200)       own check
Hold buffers without spares (1.2)       under 1.3%                                                  1.2996%             1.2996%             own check
Scan-shift hold buffers (1.2)           150                 52                  985                 35                  35                  own check
Spare cells, reach from any site (1.2)  150 um                                                      136.0 um, 50        136.0 um, 50        own check
                                                                                                    groups              groups
Outline, long side east-west            about 4:1           3.99:1, 3,335.52    4.01:1, 3,273.60    4.01:1, 3,273.60    4.01:1, 3,273.60    frozen
                                                            x 835.38 um         x 816.48 um         x 816.48 um         x 816.48 um
Die area                                2,790,000 um2       2,786,427 um2       2,672,829 um2       2,672,829 um2       2,672,829 um2       sign-off goal
Starting utilization                    52%                 51.9%               51.9%               51.9%               51.9%               own check
Signals Metal1 to Metal5                no TopMetal2        routing 6 of 6      routing 6 of 6      routing 6 of 6      routing 6 of 6      sign-off
Static IR drop per rail                 3% (block 1%)       0.087%              0.048%              0.053%              0.053%              sign-off
Response latency, RX to response        196.7 ns            137.5 ns            137.5 ns            137.5 ns            137.5 ns            bench
TX bytes per clk_bb cycle in a PPDU     >= 1000 permille    1000                1000                1000                1000                bench
RX good bytes delivered                 >= 1000 permille    1000                1000                1000                1000                bench
CRC-32 state                            32 bits a cycle     32 bits a cycle     32 bits a cycle     32 bits a cycle     32 bits a cycle     RTL
Tracker entries                         16 to 40            16                  16                  16                  16                  RTL
Instances, synthesis                    about 31,000        40,116              33,032              33,032              33,114              sign-off size
Instances, layout, without fill         none                49,060              45,039              45,845              45,845              sign-off
Standard-cell area after layout         none                886,694 um2         863,321 um2         873,204 um2         873,204 um2         sign-off
Scan chains                             8, at most 1,000    8 of 985 to 989     8 of 985 to 989     8 of 985 to 989     8 of 985 to 989     own check
Coverage, lines and branches            90%                 97.7%, 95.4%        97.8%, 95.7%        97.8%, 95.7%        98.0%, 96.0%        sign-off
Mutants, all and control                26/30, 14/20        29/30, 20/20        27/30, 19/20        27/30, 19/20        27/30, 19/20        sign-off
DRC and LVS                             clean               3/3, 12/12          3/3, 12/12          3/3, 12/12          3/3, 12/12          sign-off
Power on the workload, typical          38.4 / 25.6 mW      51.18 mW            25.36 mW            25.48 mW            25.49 mW            sign-off goal
======================================  ==================  ==================  ==================  ==================  ==================  =============

The power goals of releases 1.1 to 1.3 stand in the project's sign-off
configurations, and the die area goal is locked. The cell area and
instance count of releases 1.2 and 1.3 include the 850 spare cells of
9,979 um2, seven of which the release 1.3 ECO uses. The slow-corner
setup slack of release 1.3 is that of the FIFO pointers behind the new
hold, whose path crosses the 800 um from the parser to the FIFO through
the spares (record "rx_restart metal-only ECO"). The
instance count is 6.6% over the planned 31,000 at synthesis. The power
by group is in the record "ECO-ready base", and the two results that the
requirements ask for are given in full in the Pelotas-LMAC integration
notes, section 10. The hold buffers by cause are listed below for
releases 1.1 to 1.3, from their final netlists. The ECO of release 1.3
adds no hold buffer and uses no spare as a delay.

=============================  ===========  ===========  ===========  ===========  ===========  ===========
Cause                          1.1 cells    1.1 (um2)    1.2 cells    1.2 (um2)    1.3 cells    1.3 (um2)
=============================  ===========  ===========  ===========  ===========  ===========  ===========
SRAM input pins                534          5,098.5      831          8,509.5      831          8,509.5
Scan shift                     985          7,148.7      35           261.3        35           261.3
clk_mac to clk_cfg             197          1,429.7      108          783.8        108          783.8
Other                          145          1,066.9      226          1,663.8      226          1,663.8
Spares as delay                                                                    0            0.0
Total                          1,861        14,743.8     1,200        11,218.4     1,200        11,218.4
Share of the cell area         1.71%                     1.28%                     1.28%
Share without the spares                                 1.2996%                   1.2996%
=============================  ===========  ===========  ===========  ===========  ===========  ===========

9.2 Weaknesses
--------------

The weaknesses of releases 1.0 to 1.3 that were known and not mended at
release 1.3 are listed below. The first ones came with release 1.3.

* The slow-corner setup slack fell from 0.902 to 0.493 ns. The worst
  path is now the new hold, from the parser's load request through the
  seven spares and 800 um of Metal1 to Metal4 into the FIFO's pointer
  logic. A spare nearer the parser's a221oi, or a buffer of greater
  drive among the spares, would win back some of it.
* The hold costs the FIFO one clk_mac cycle after each word of an MPDU
  that has requested its entry, so a run of words waiting in the FIFO
  reaches the parser at one word every two cycles. The PHY gives at most
  one word in 5.75 cycles, so the parser still keeps up, and the end word
  of an A-MPDU can wait one cycle (at most 170.6 ns of the 196.7 ns
  response limit by the specification's count; the bench measured
  137.5 to 150 ns).
* On the release 1.2 RTL the new cases fail only where the restart comes
  one clk_bb cycle after the end, since the held copy loads about two
  clk_mac cycles after the end word. The gap-0 case and the TABLE_DATA
  case check behaviour that the change keeps, and pass on both RTLs,
  where every new case was to fail on release 1.2.
* The A-MPDU cases send the last subframe without padding, which the
  interface allows. With padding, the held copy loads before the end word
  and no A-MPDU case shows the release 1.2 weakness.
* The GDS checksum of the base leaves out the dates that the GDS writer
  puts into the library and structure records, since they hold the time
  of writing.
* The abstract of the ECO layout is compared, outline and pins, with
  ``signoff/footprint_1_1.def``, which release 1.2 keeps, not with a
  rebuilt release 1.2 abstract.
* No spare flip-flop was needed, so the rules for a used spare
  flip-flop (ungated leaf with fewer than eight sinks, the domain's
  reset, a chain by metal) are written down but not yet exercised.

* The release target "no domain above its release 1.1 skew" is missed
  in two domains. By the own check with sign-off's parasitics, clk_bb has
  0.206, 0.146 and 0.108 ns at the slow, typical and fast corners
  against 0.144, 0.120 and 0.104 ns in release 1.1, and clk_cfg has
  0.057 ns at the fast corner against 0.052 ns. Both stay far under the
  0.7 ns limit. The tree builder's per-domain skew moved by up to 0.06
  ns from one layout run to the next (run 68: clk_cfg 0.132 ns; run 69:
  clk_bb 0.150 ns), and the lighter tree of run 76, which the power goal
  needed, reads clk_bb 0.063 ns worse with sign-off's slow extraction than
  with the flow's. Sign-off's pending list takes only its own checks, so
  the miss is listed here.
* The hold-buffer target is met by 3.5 um2, less than one hold buffer:
  11,218.4 um2 against 11,221.9 um2 (1.3% of the cell area without
  spares). An SRAM clock
  allowance of 0.45 ns gave 1.18% and 0.441 ns of clk_mac skew on the
  same placement (record "ECO-ready base"), and is the setting to take if
  a later change needs the room.
* Gate clones keep at least four registers, so 71 gates of the release
  layout still reach over 400 um (sum of width and height of their
  registers at the clock stage), the longest gate-to-sink distance being
  903 um (1,120 um in release 1.1). Smaller clones cost power on the free
  tree (record "ECO-ready base", section 4).
* The TX staging read path lost 0.179 ns of slack to the later SRAM
  clocks (1.126 against 1.305 ns), and the worst clk_mac setup path, an
  event counter of the register file behind a cloned gate, 0.275 ns
  (0.902 against 1.177 ns).
* The metal-only ECO stage's antenna repair by jumpers has not been seen
  to act: no rerouted net has broken a rule yet.
* Three mutants survive in the gating logic, each described in the
  Pelotas-LMAC verification plan, section 7.5. Mutant 10 moves the clear
  of the tracker's acknowledged flags to another state, which no port
  shows. Mutant 12 writes one PHY RX FIFO entry at the falling edge,
  which a simulation without delays cannot show. Mutant 107 lets a late
  table acknowledge reload the TABLE_DATA words. The case that release
  1.3 adds (TABLE_DATA written straight after a table read) does not
  catch it, because under the stated clock relation the acknowledge
  falls before the next clk_cfg edge, so the mutant changes no output
  (verification plan, section 7.7). The same section lists the enables that the bench never
  exercises (BlockAckReq addresses of three ACs, the upper TSF segments,
  two reset terms of RX staging).
* Mutant 8, a lost reset of ``rxw_valid`` in the PHY interface (mutant 7
  of release 1.0), survives. The reasoning that it changes no output is
  in the verification plan, section 7.1.
* The host register gates are open while the clk_cfg reset is low, so
  that a two-state simulation loads their non-zero reset values, and
  their registers see a clock edge as the reset ends. The removal checks
  of the timing cover that edge, and the proof against the release 1.0
  RTL takes it as settled (``race: hold``); without that it fails at
  ``s_axil_rdata``.
* Sign-off's clocks item needs routed wires, so skew before routing is
  judged by the own check alone, on placement estimates that read the
  latest-register-to-SRAM difference 0.046 ns low.
* The router's power engine counted half of the flip-flop internal power
  that the sign-off figure holds (36.49 against 51.18 mW on the release
  1.0 layout). The power breakdown therefore runs in OpenROAD's timer and
  equals the sign-off figure.
* Model case 6.10 (a subframe checked four clk_mac cycles after its load
  request) passes in the Murphi model against the fixed RTL but cannot
  be replayed in the testbench, whose clocks never give word gaps under
  five cycles.
* A later subframe of an A-MPDU from another transmitter is delivered
  with the found flag clear, since the peer table is searched once per
  PPDU (interface, section 4.2).
* The register comparison of sign-off takes the response-expected flags
  of the queue manager and the TX builder as retimed, because synthesis
  rewrote their next state in release 1.0; the equivalence check proves
  the netlist equal to the RTL.
* The Murphi pipeline model reduces the bitmap to one bit, four sequence
  numbers and a fixed window size. Its soundness argument is written,
  not proved.
* The instance count at synthesis is 6.6% above the planned 31,000
  (Pelotas-LMAC specification, section 1.1).
* DRC ran without the kit's extra rules and density rules, and the static
  drop takes the TopMetal1 pins as ideal supplies. The three SPEF files
  of the views hold one extraction, since the kit's rules have one RC
  model.
* The flow does not hold SRAM capture flip-flops at the macro pins, and
  a capacitance margin after the clock tree buffers the long SRAM output
  nets that result (record "Outline at 4:1").

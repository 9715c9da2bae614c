.. =====================================================================
.. integration.rst
.. Chip integration notes for the lmac block
.. =====================================================================

=================================
Pelotas-LMAC integration notes
=================================

1 Block
=======

``lmac`` is the lower MAC of the access point, a hard block of one flat
level with eight SRAM macros, in IHP SG13G2. It sits between the baseband,
which abuts its south edge, and the host subsystem on its north edge. The
die is 3,273.60 by 816.48 um (2,672,829 um2, aspect ratio 4.01), with the
long side east-west. Its function is given in the Pelotas-LMAC
specification and its ports in the Pelotas-LMAC interface.

Release 2.3 is the 135 MHz speed grade of the block with the function
faults of releases 2.1 and 2.2 mended. It keeps the footprint of
release 1.1. The outline, the port list and every pin with its layer,
rectangle, edge and order are those of release 1.1, so the chip
floorplan made for release 1.x takes the 2.3 abstract unchanged. Inside
the outline the layout is new, made from changed RTL, and every mask is
new. The block holds 8,127 flip-flops and 47,114 placed cells. Sections
12 to 15 list what changed for the chip in releases 2.3, 2.2, 2.1 and
2.0. Every figure in these notes comes from release 2.3 (layout run 100)
unless it names another release.

2 Views
=======

The views handed over are listed below. ``make views`` builds and checks
them, as the Pelotas-LMAC hand-off views describe.

===========  ==================================================================
View         Content
===========  ==================================================================
GDS          Routed block with the SRAM macros merged
LEF          Abstract with the signal pins, the TopMetal1 supply pins and
             obstructions on Metal1 to TopMetal1; TopMetal2 is left free
Liberty      Slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
             -40 C), each for the modes ``func`` and ``shift``
Netlist      Routed netlist with scan chains and hold buffers
SPEF         Extracted parasitics for the slow, typical and fast corners
SDC          One flat file for each mode, ``func`` and ``shift``, written on
             the final layout, with no sourced file and no path of the
             build machine
===========  ==================================================================

In release 2.3 every view is made from the new layout. The LEF keeps
the outline and the layer and rectangle of all 356 pins of the release
1.1 footprint, and ``make views`` compares it with that footprint. Only
its obstructions and the pins' antenna figures follow the new layout.
The GDS, netlist, SPEF and Liberty models are new, and the SDC files
carry the clock periods of the grade. All eight view checks pass, so
the timing models of both modes are used as they are (Pelotas-LMAC
hand-off views, section 4). No port was added or removed since release
1.0.

The views leave out or estimate the following.

* The kit characterizes its SRAM macros at -55 C for the fast corner, and
  those figures are used in the fast views of the block at -40 C.
* The extraction rules of the kit hold one RC model, so the three SPEF
  files hold the same extraction and the corners differ only in their
  Liberty views.
* The Liberty models leave out path exceptions given with ``-through`` or
  ``-to``, so the crossing bounds inside the block are not in them.
* The abstract states no antenna figures, and ``s_axil_awready`` and
  ``s_axil_wready`` are one net inside the block, which LEF cannot state.

3 Pins and routing
==================

The signal pins lie on Metal2 and Metal4, which run north-south, in two
channels. Their map by edge and layer is listed below.

==========================================================  =====  ======  ======  =====
Pins                                                        Edge   Metal2  Metal4  Total
==========================================================  =====  ======  ======  =====
``m_axis_rx_``, ``s_axis_tx_``, ``s_axil_``, ``irq``,       north  171     115     286
clk_mac, clk_cfg, clk_sys, ``rst_mac_n``, ``rst_cfg_n``,
``rst_sys_n``, ``scan_en``, ``test_mode``, ``scan_in``,
``scan_out``
``phy_``, clk_bb, ``rst_bb_n``                              south  35      33      68
==========================================================  =====  ======  ======  =====

The north pins lie between x = 1,465.9 and 1,807.7 um in the host
channel, which runs from x = 1,403.0 to 1,871.5 um between the RX and TX
staging macros. The south pins lie between x = 1,265.3 and 1,640.6 um in
the PHY channel, which runs from x = 1,233.2 to 1,673.8 um. The pins keep
the order and layers of release 1.0, at a pitch of 1.92 um in the host
channel, and each pin is 0.2 by 0.72 um. The exact shapes are in the LEF.

The block routes signals on Metal1 to Metal5 and uses Metal5 and
TopMetal1 for its grid. Every layer up to TopMetal1 is blocked over the
whole outline. TopMetal2 is free over the whole block for the chip's
wiring and its grid.

4 Clocks
========

The chip must supply the clocks as listed below.

=========  ==========  ===================================================================
Clock      Frequency   Requirement
=========  ==========  ===================================================================
clk_mac    135 MHz     From the chip PLL (7.407 ns)
clk_cfg    67.5 MHz    clk_mac divided by two in the clock controller, rising edges aligned
                       with those of clk_mac at the block pins (14.814 ns)
clk_bb     80 MHz      From the baseband, asynchronous to the others (12.5 ns)
clk_sys    100 MHz     System bus clock, asynchronous to the others (10 ns)
=========  ==========  ===================================================================

clk_mac and clk_cfg are timed together both ways, with their rising edges
taken as aligned at the block pins and 50 ps of hold uncertainty. Inside
the block the clk_cfg tree is delayed at its root to the mean arrival of
the clk_mac registers that exchange paths with it. The chip's clock tree
must therefore balance the two at the pins and keep their misalignment
there within 50 ps. In release 2.3 (layout run 100) the clk_cfg
registers arrive 0.029 ns before the mean of the clk_mac registers that
exchange paths with them at the slow corner, on the placement estimates
of the clock stage (1.478 against 1.507 ns).

The insertion delay of each clock, from its pin to the latest of its
sinks, and the skew of each domain are listed below by corner. They come
from the own clock check with the parasitics of the sign-off run, which
reads the late arrival with the 5% derate and the driving cell of the
constraints. The limits are 2.7 ns of insertion and 0.7 ns of skew in
each domain at every corner.

=========  =====  ================  ================  ================  =====================
Clock      Sinks  Slow (ns)         Typical (ns)      Fast (ns)         Skew (ns), slow, typ,
                                                                        fast
=========  =====  ================  ================  ================  =====================
clk_mac    6,158  1.777             1.118             0.736             0.583, 0.373, 0.253
clk_cfg    548    1.579             0.985             0.650             0.088, 0.055, 0.042
clk_bb     506    1.363             0.845             0.557             0.082, 0.055, 0.041
clk_sys    929    1.554             0.967             0.646             0.548, 0.319, 0.207
=========  =====  ================  ================  ================  =====================

The skew is the spread of the arrivals over all sinks of the domain,
SRAM clock pins included, and those pins arrive early on purpose. The
clock stage places the read clocks of the TX staging macros (``A_CLK``
of ``u_txs0`` and ``u_txs1``) at least 0.55 ns before the latest clk_mac
register and, where one more delay cell would take them under that,
up to one buffer beyond the allowance of 0.62 ns. Every other SRAM clock
pin comes at most 0.62 ns before the latest register of its domain. The
stage places these pins on its estimate of the tree with the latest
register raised by 0.12 ns, because the routed tree ended up to 0.19 ns
later than the estimate in the layouts of releases 2.1 and 2.2. In the
routed block of release 2.3 (layout run 100) the TX
staging read clocks arrive 0.515 ns (``u_txs0``) and 0.508 ns
(``u_txs1``) before the latest clk_mac register at the slow corner. This
is less than the 0.55 ns at which the clock stage placed them, since
this routed tree ended earlier than the raised estimate. The offset
still gives the SRAM reads their time at 135 MHz, with setup slacks of 0.122 ns (``u_txs0``) and 0.129 ns
(``u_txs1``) at the slow corner. The earliest clk_mac and clk_sys sinks
are SRAM clock pins (``u_desc`` and ``u_rxs0`` at the slow and typical
corners, ``u_peer`` and ``u_txs1`` at the fast corner), which is why
those two domains show most of the skew.

The timing models carry the late and the early tree path of each clock,
which the view checks compare with the block's own timing (Pelotas-LMAC
hand-off views, section 4). Their values are lower than those above
(clk_mac 1.418 ns late at the slow corner), because the models hold no
derating and take no transition time at the clock pin.

Inside the block 4,792 of the 8,127 flip-flops are behind one of 216
clock gates (131 gates and 85 clones), which are held open in ``shift``.

In ``shift`` every clock pin is driven at 20 MHz from the tester with one
phase.

5 Port budgets
==============

Every port is timed against the clock of its interface, counted from the
mean clock arrival at the block's registers, so the budgets below are
what the chip's side of each path may take. The inputs are driven by a
``sg13g2_buf_4`` and every port carries 10 fF.

===============================  ========  ==============  ==============  ==================
Ports                            Clock     Input delay     Output delay    ``shift``
                                           (max / min)     (max / min)
===============================  ========  ==============  ==============  ==================
``phy_`` except ``phy_cca``      clk_bb    5.0 / 0.0 ns    5.0 / 0.0 ns    10.0 / 0.0 ns
``m_axis_rx_``, ``s_axis_tx_``   clk_sys   4.5 / 0.0 ns    4.5 / 0.0 ns    10.0 / 0.0 ns
``s_axil_``, ``irq``             clk_cfg   9.5 / 0.0 ns    9.5 / 0.0 ns    10.0 / 0.0 ns
``scan_en``, ``test_mode``       clk_mac   1.482 / 0.0 ns  none            10.0 / 0.0 ns
``scan_in``, ``scan_out``        chain     20% of period   20% of period   10.0 / 0.0 ns
===============================  ========  ==============  ==============  ==================

The budgets given in ns stay the same at any clock frequency, while the
test controls and the scan ports take 20% of their clock's period. The
AXI4-Lite budget of 9.5 ns leaves 4.87 ns inside the block in the
14.814 ns period after the setup uncertainty of 0.445 ns
(14.814 - 9.5 - 0.445).

The scan ports are timed against the clock of the first or last register
of their chain, with a minimum of 0.0 ns. In ``shift`` every budget is
10.0 ns of the 50 ns tester period, and ``rst_mac_n`` is timed as a
clk_mac input as well.

``phy_cca`` is asynchronous and goes only to its synchronizer. The reset
inputs go to the reset synchronizers, and three of them also reach
outputs of their own interface through logic, an AND with the domain's
registered reset request. ``rst_sys_n`` reaches ``s_axis_tx_tready`` and
the ``m_axis_rx_`` outputs, ``rst_bb_n`` the PHY outputs and
``rst_cfg_n`` the AXI4-Lite responses. ``phy_cca`` and the reset inputs
are bounded at one clk_mac period from the pin, and their hold is not
timed. The ``func`` timing models hold no arc from a reset input to an
output, so the chip must bound these paths itself or time them on the
block's netlist and SPEF.

6 Resets
========

Each domain has its own active-low reset, which may be asserted at any
time and alone. A reset must stay low for at least 16 cycles of its own
clock, and that clock must run while it is low. The resets need no
order. A reset is first sent to the neighbouring domains, which block
their side of each crossing, and the domain's own registers are cleared
8 of its cycles after the reset input falls. What a reset of one domain
alone does at the ports is listed below, and the Pelotas-LMAC
interface, section 8, gives it in full.

==========  =====================================================================
Reset       Effect at the ports
==========  =====================================================================
rst_mac_n   A PPDU being sent ends with ``phy_tx_abort``. An RX packet being
            sent on ``m_axis_rx_`` ends with ``tlast`` and ``tuser``.
            ``s_axis_tx_tready`` and the AXI4-Lite ready signals are low, and a
            table access in progress ends with SLVERR. A write or read
            response already offered stays valid until its handshake. The
            first fetch request after the reset is a flush.
rst_cfg_n   The AXI4-Lite ready and valid signals and ``irq`` are low. Every
            register returns to its reset value, so no frame is accepted or
            sent until the host configures the block again.
rst_bb_n    Every PHY output is low from the fall of the reset, so the
            baseband takes no byte after it. A PPDU being received or sent
            is lost, a PPDU being sent ends at once and is settled as
            unacknowledged, and a response is sent within its latency once
            clk_bb is out of reset. The TX path sees the reset one clk_mac
            cycle after the RX path.
rst_sys_n   The ``m_axis_rx_`` outputs and ``s_axis_tx_tready`` are low from
            the fall of the reset, so no beat is taken on either stream
            after it. Frames in RX staging are lost and counted. A PPDU
            being sent keeps its length, and every MPDU of it that lost
            bytes goes out with an FCS that cannot pass. The first fetch
            request after the reset is a flush.
==========  =====================================================================

The TX path in clk_mac (the TX builder, the clk_mac side of the TX FIFO
and the count of outstanding PPDUs) sees a clk_bb reset one clk_mac
cycle after the RX path, both when the reset starts and when it ends. A
response or PPDU taken in that cycle is lost and counted like one in
progress, and the first one after the reset is taken a cycle later
(Pelotas-LMAC interface, section 8).

In ``shift`` the reset synchronizers are bypassed, and the tester drives
the reset pins with the clocks.

7 Host and baseband
===================

The host must start each answer to a fetch request within 5 us of the
request, or the block cannot keep the PHY rate. It should take each
received frame as it is offered. With MPDUs of 1,534 bytes, RX staging
holds two frames and the host has at least about 19 us to take each one
before frames are dropped. The host changes the beacon template only
under the template lock (Pelotas-LMAC interface, section 7.4).

The microsecond tick register ``TICK`` resets to 135, the clk_mac
cycles per microsecond at 135 MHz. A chip that runs clk_mac at another
frequency must write its own value before the first frame, because NAV,
TSF, beacon times, AIFS, slots and the response time-out all count this
tick (Pelotas-LMAC interface, section 7.2).

A descriptor table access takes one clk_mac cycle more than an access
to the other tables, because the ring and slot of its index are
registered before it starts, so the write response of ``TABLE_CMD`` for
a descriptor comes one cycle later. While a beacon reads its template, a
descriptor access can also wait for two template reads, at most 16
clk_mac cycles (Pelotas-LMAC interface, section 6).

A host read of an event counter returns all 32 bits as they stood
before the clk_mac edge at which the read data is taken. An event
counted at that edge is not included and appears in the next read, and
a read never returns a torn value (Pelotas-LMAC interface, section 7.1).

The response latency limit of 178.69 ns (14 clk_mac plus 6 clk_bb
cycles at 135 MHz) assumes that the baseband asserts ``phy_rx_end`` in
the cycle of the last byte and keeps ``phy_tx_ready`` high. The block offers a response at once with bit 24 of
``phy_tx_vector`` set, and the baseband must hold it and place it on the
air one SIFS after the end of the received PPDU, counted at the antenna.
A PPDU with bit 24 clear (data and beacons) is already timed to its slot
and goes on the air at once.

8 Power
=======

The supply pins are the TopMetal1 straps, 4 um wide, with a pitch of 100
um for each of VDD and VSS, running north to south over the whole block.
The chip grid connects to them from TopMetal2 anywhere along their length.
The static drop limit of 3% of the supply is split between the levels. The
block takes 1% (12 mV at 1.2 V) from its pins to its cells, and 2% (24 mV)
is left to the chip from the pads to the block pins. The block's drop is
computed with the TopMetal1 pins as ideal supplies, and it is 0.062%
(0.74 mV) at worst.

The workload of the testbench draws 29.81 mW at the typical corner,
against the goal of 31.0 mW. The power is listed below by group and by
kind, from the workload activity of the sign-off run.

==================  ==========  ====================  ==========
Group               Power (mW)  Kind                  Power (mW)
==================  ==========  ====================  ==========
Clock network       9.539       Internal              23.908
Sequential          17.184      Switching             5.890
Combinational       1.009       Leakage               0.013
SRAM macros         2.079
Total               29.811      Total                 29.811
==================  ==========  ====================  ==========

The spare cells draw leakage only.

9 Test
======

Every flip-flop is a scan flip-flop, and chain n runs from ``scan_in[n]``
to ``scan_out[n]``. The chains of release 2.3 are listed below. Each
chain that changes domain holds one lockup latch. The flip-flops within
a domain are ordered by clock branch, so the order differs from every
earlier release. The placement stage writes the listing of the chains
to ``build/lmac/place/scan_chains.txt``, one line for each flip-flop and
latch, and the listing of the release layout is kept with the records
(``runs/release_2_3/scan_chains.txt``). The spare flip-flops are in no
chain.

==========  =================  ===========================  ==================================
Chains      Domains            Ports                        Flip-flops
==========  =================  ===========================  ==================================
0 to 5      clk_mac            ``scan_in[5:0]``,            1,025 each
                               ``scan_out[5:0]``
6           clk_sys, clk_cfg   ``scan_in[6]``,              989 (924 clk_sys, 65 clk_cfg) and
                               ``scan_out[6]``              one lockup latch
7           clk_bb, clk_cfg    ``scan_in[7]``,              988 (506 clk_bb, 482 clk_cfg) and
                               ``scan_out[7]``              one lockup latch
==========  =================  ===========================  ==================================

The limit is 1,100 flip-flops in a chain, a shift of 55 us at 20 MHz.
The longest chain of 1,025 shifts in 51.25 us.

In ``shift`` both ``scan_en`` and ``test_mode`` are 1, and the clock gates
are held open and the reset synchronizers bypassed. Both must be tied to 0
in functional use. Capture across domains is not timed and must be
masked by the pattern generator.
The BIST inputs of the SRAM macros are tied inactive inside the block, so
the memories are tested only through the functional paths.

10 Results
==========

The main results of release 2.3 (layout run 100) are listed below
against their limits. Sign-off of the level ``lmac135`` passed on this
layout, with 30 checks passed and four not applicable.

=================================  ======================  ======================
Result                             Release 2.3             Limit or goal
=================================  ======================  ======================
Setup slack, worst                 0.063 ns (func, slow)   0 ns
Hold slack, worst                  0.115 ns (fast)         0 ns
Skew, worst domain                 0.583 ns (clk_mac)      0.7 ns
Insertion delay, worst domain      1.777 ns (clk_mac)      2.7 ns
Hold buffers                       0.82% of cells          8%, goal 1.3%
Workload power, typical            29.81 mW                goal 31.0 mW
Static drop in the block           0.062% (0.74 mV)        1% (12 mV)
Longest scan chain                 1,025 flip-flops        1,100
Spare reach                        135.7 um                150 um
Router and DRC violations          0                       0
=================================  ======================  ======================

Hold buffers are the delay and buffer cells that hold repair added,
attributed by the path that they sit on, as a share of the
standard-cell area. They are listed below by cause, from the final
netlist.

=============================  =======  ===========  ==============
Cause                          Cells    Area (um2)   Share of cells
=============================  =======  ===========  ==============
SRAM input pins                590      5,793.4      0.65%
Scan shift                     22       159.7        0.02%
clk_mac to clk_cfg             110      805.6        0.09%
Other                          76       566.1        0.06%
Total                          798      7,324.7      0.82%
=============================  =======  ===========  ==============

The standard-cell area of the final netlist is 893,757 um2, 10,378 um2
of it spare cells, and the budget is 8% of it. Without the spares the
hold buffers take 0.83%, within the goal of 1.3%. No spare cell is used
as a hold delay. Of the other hold buffers, 36 lie on paths from input
ports.

Setup and hold slack in both modes are listed below at the three
corners, from sign-off with its extracted parasitics. The gating columns
are the clock-gating checks at the enables of the 216 gates, by the own
check with the same parasitics.

=====  ===============  ==========  =========  ==============  =============
Mode   Corner           Setup (ns)  Hold (ns)  Gating setup    Gating hold
                                               (ns)            (ns)
=====  ===============  ==========  =========  ==============  =============
func   slow_1p08V_125C  0.063       0.323      1.191           0.881
func   typ_1p20V_25C    2.813       0.196      3.621           0.514
func   fast_1p32V_m40C  3.689       0.115      4.929           0.314
shift  slow_1p08V_125C  3.135       0.323      34.812          0.881
shift  typ_1p20V_25C    4.802       0.196      36.260          0.514
shift  fast_1p32V_m40C  5.777       0.115      37.086          0.314
=====  ===============  ==========  =========  ==============  =============

11 Spare cells and metal-only changes
=====================================

The block carries 52 groups of spare cells (Pelotas-LMAC specification,
section 6.4), each of two inverters, two NAND2, two NOR2, an AOI21, an
OAI21, a MUX2, an XOR2, a buffer of drive 2 and a scan flip-flop, with
their tie cells. They lie on a 200 um grid over the standard-cell rows
between the macro rows and beside the two pin channels, and every site
is within 135.7 um of a group. Their inputs are tied and their outputs
open, so they draw leakage only and appear in no timing view. The GDS,
netlist and DEF hold them under the names ``spare_<group>_<cell>``.

A later change of the function can be made in the metal and via layers
alone: the metal-only ECO stage maps a patch onto the nearest free
spares and routes only the changed nets, and every cell of the base
keeps its place (Pelotas-LMAC metal-only ECO stage). The chip's base
layers stay valid for such a change, and the block's LEF and pins stay
those of the release.

12 Release 2.3: changes for the chip
====================================

Release 2.3 keeps the clocks, the ports, the abstract and the port
budgets of release 2.2, and changes what the ports show in the cases
listed below (Pelotas-LMAC interface, in the sections named). Every
mask and view is new again, and the chip must take the new GDS,
netlist, SPEF and timing models and time the block again.

=================================  ==========================================  =========
Behaviour                          Release 2.3                                 Interface
=================================  ==========================================  =========
Beacon at clk_mac 115 MHz with     Sent at one byte per clk_bb cycle           3.3, 6
host descriptor accesses
Descriptor access during a beacon  Can wait for two template reads, at most    6
                                   16 clk_mac cycles (section 7)
=================================  ==========================================  =========

Host software that polls the descriptor table during beacons sees a
``TABLE_CMD`` write response up to 16 clk_mac cycles later than with the
block idle, against 8 in release 2.2. The setup slack at the slow
corner is 0.063 ns, on a path inside the block, and the insertion
delays differ from those of release 2.2 by at most 0.17 ns (section 4).
The outputs leave later than in release 2.2: the latest is
``phy_tx_start``, 5.29 ns after the rising edge of clk_bb at its pin in
the slow ``func`` model, and sign-off gives its path 2.38 ns of slack
against the output delay of 5.0 ns of section 5.

13 Release 2.2: changes for the chip
====================================

Release 2.2 keeps the clocks, the ports, the abstract and the timing
budgets of release 2.1, and changes what the ports show in the cases
listed below (Pelotas-LMAC interface, in the sections named). Every mask
and view is new again, and the chip must take the new GDS, netlist, SPEF
and timing models and time the block again.

=================================  ==========================================  =========
Behaviour                          Release 2.2                                 Interface
=================================  ==========================================  =========
BlockAckReq receiver address       Read from the peer table when the           6.3, 10
                                   BlockAckReq falls due, from the valid
                                   entry that holds the peer index of the
                                   failed MPDU; given up when no valid entry
                                   holds that index
Ports at the fall of a reset       ``m_axis_rx_tvalid`` and the other          8
                                   ``m_axis_rx_`` outputs low from the fall
                                   of ``rst_sys_n``, every PHY output low
                                   from the fall of ``rst_bb_n``, and no beat
                                   or byte taken after the fall
``CNT_TX_PPDU``, ``CNT_BEACON``,   A PPDU counts when the PHY has taken its    7.1
``CNT_RESP``                       last byte, a few clk_mac cycles later than
                                   before
PPDU cut or damaged by a reset     Counts once, in ``CNT_TX_LOST`` alone       7.1
``IRQ_STATUS`` bit 4               Set when a beacon is sent whole             7.1
Beacon at clk_mac 115 MHz          Sent at one byte per clk_bb cycle, as at    6
                                   135 MHz
Descriptor access during a beacon  Can wait for one template read (section 7)  6
=================================  ==========================================  =========

The interface also states three outcomes as the block gives them, with
no change of behaviour (sections 7.1 and 8).

* With ``TX_EN`` clear the block holds back ring PPDUs and beacons, while
  ACK, CTS and BlockAck still go out for the frames that ``RX_EN``
  accepts.
* ``CNT_RX_FCS`` leaves out a subframe cut by the end of its PPDU.
* A PPDU that waits for its response at a clk_bb reset is settled by a
  later response or by its time-out.

Host software that removes a peer entry while a BlockAckReq is due for
that peer gets no BlockAckReq. The ``m_axis_rx_`` outputs and the PHY
outputs now follow their reset pin through logic (section 5), so the
chip's timing sees paths from ``rst_sys_n`` to the ``m_axis_rx_``
outputs and from ``rst_bb_n`` to the PHY outputs, as it did before from
``rst_sys_n`` to ``s_axis_tx_tready`` and from ``rst_cfg_n`` to the
AXI4-Lite responses. All eight view checks pass, and the ``shift``
models no longer need the 51 ps that release 2.1 asked the chip to add
to the setup of a falling ``rst_bb_n``. The insertion delays differ
from those of release 2.1 by at most 0.03 ns at every corner (section
4). The clock stage now places the SRAM clock pins on an estimate whose
latest register is raised by 0.12 ns. This is inside the block and
needs no action from the chip.

14 Release 2.1: changes for the chip
====================================

Release 2.1 keeps the clocks, the ports, the abstract and the timing
budgets of release 2.0, and changes what the ports show in the cases
listed below (Pelotas-LMAC interface, in the sections named). Every mask
and view is new again, and the chip must take the new GDS, netlist, SPEF
and timing models and time the block again.

=================================  ==========================================  =========
Behaviour                          Release 2.1                                 Interface
=================================  ==========================================  =========
TBTT                               Where the TSF is a multiple of 1,024 times  7.2
                                   the beacon interval, no longer one
                                   interval after the write of ``BEACON_EN``
ACK for a lone QoS data MPDU       Only under Normal Ack (policy 0)            9
Peer index after a bit error in    Searched again with the next MPDU, so the   4.2
an A-MPDU's subframe               good MPDUs keep their index, marks and
                                   BlockAck
BlockAckReq after a retry-limit    Sent at most seven times, then given up;    10
failure                            while one is due the access category sends
                                   no A-MPDU
CW after a retry-limit failure     Back at 2^ECWmin - 1                        7.3
clk_sys reset during a PPDU        The PPDU keeps its length, MPDUs that lost  8
                                   bytes carry an FCS that cannot pass, and
                                   the PPDU counts in ``CNT_TX_LOST``
clk_bb reset during a PPDU         The PPDU ends at once and its fetch stops,  8
                                   and responses follow within their latency
Ports at the fall of a reset       No entry from before a clk_bb or clk_sys    8
                                   reset reaches the PHY or stream outputs,
                                   and ``s_axis_tx_tready`` falls with
                                   ``rst_sys_n``
BVALID, RVALID in a clk_mac reset  Held with their response until the          8
                                   handshake
=================================  ==========================================  =========

Host software that placed beacons by the time of its ``BEACON_EN`` write
must now take them from the TSF grid, and a host that counted on a
BlockAckReq being sent until answered must allow for the given-up one,
which no counter shows. ``s_axis_tx_tready`` now follows ``rst_sys_n``
through logic, so the chip's timing sees a path from that reset pin to
the ready output, as it did before from ``rst_cfg_n`` to the AXI4-Lite
responses. The ``shift`` timing models of release 2.1 gave the setup of
a falling ``rst_bb_n`` at clk_bb up to 50.8 ps smaller than the block's
own timing, so the chip had to add 51 ps to that setup in ``shift`` or
time it on the netlist and SPEF. The insertion delays at the slow
corner were 1.919, 1.729, 1.351 and 1.637 ns (clk_mac, clk_cfg, clk_bb,
clk_sys), against 1.831, 1.663, 1.560 and 1.845 ns in release 2.0, so
clk_mac and clk_cfg arrived about 0.08 ns later and clk_bb and clk_sys
0.21 ns earlier.

15 Release 2.0: changes for the chip
====================================

Release 2.0 keeps the function of release 1.3 and the abstract of
release 1.x, and runs at a higher clk_mac. The changes that chip
integration sees are listed below.

===========================  ==============================  ==============================
Item                         Releases 1.x                    Release 2.0
===========================  ==============================  ==============================
clk_mac                      115 MHz (8.695 ns)              135 MHz (7.407 ns)
clk_cfg                      57.5 MHz (17.391 ns)            67.5 MHz (14.814 ns)
clk_bb, clk_sys              80 MHz, 100 MHz                 unchanged
``TICK`` reset value         115                             135
Outline, pins, pin order,    footprint of release 1.1        unchanged
ports
Masks                        1.3 changed Metal1 to Metal4    every mask new
                             and Via1 to Via3 only
Timing models, SPEF,         from the release 1.3 layout     new
netlist, GDS
Descriptor table access      as the other tables             one clk_mac cycle more
clk_bb reset in TX path      with the RX path                one clk_mac cycle later
SRAM clock offset            no fixed offset                 TX staging reads 0.55 to
                                                             0.62 ns early
Response latency limit       196.7 ns                        178.69 ns
Scan chains                  985 to 989 flip-flops           988 to 994, limit 1,100
Workload power, typical      25.48 mW (release 1.2)          28.24 mW
===========================  ==============================  ==============================

The abstract drops into a chip floorplan made for release 1.x. Its
outline of 3,273.60 by 816.48 um, its 356 pins with layer and rectangle,
their order and the port list are those of release 1.1, and ``make
views`` compares the LEF with that footprint. The layout inside the
outline is new, so release 2.0 is not a metal-only change. Every mask is
made again, and the chip must take the new GDS, netlist, SPEF and timing
models and time the block again at the new clocks.

The chip's clock controller must supply clk_mac at 135 MHz and clk_cfg
at 67.5 MHz, still edge-aligned at the pins (section 4). A chip that runs
clk_mac at another frequency writes ``TICK`` (section 7). Host software
must allow for the longer descriptor access and for the stated outcome
of a counter read (section 7), and the PHY side for the later clk_bb
reset of the TX path (section 6). The SRAM clock offset is inside the
block and counts in its clk_mac skew of 0.660 ns at the slow corner
(section 4), so the chip needs no action for it.

16 Release 1.3: quick restart (history)
=======================================

This section records the change of release 1.3, whose function release
2.0 keeps. Its figures are those of the release 1.3 layout.

Release 1.3 changes one behaviour at the PHY receive port and nothing
else at the ports. An MPDU whose ``phy_rx_end`` is followed by a
``phy_rx_start`` 1 to 4 clk_bb cycles later is now marked in the receive
window as any other, where release 1.2 delivered it unmarked. A
``phy_rx_start`` in the same cycle as ``phy_rx_end`` still closes the
PPDU as with an error and loses its last MPDU, and a response that is
due when a new reception starts is still sent (Pelotas-LMAC interface,
sections 3.2, 9.1 and 10). The response latency limit of that release,
196.7 ns, held for every response, and the chip needed no change for
it.

The layout was release 1.2's with seven spare cells connected and 17 nets
routed again on Metal1 to Metal4. The masks that differed from the release
1.2 GDS are listed below, from ``make eco-masks`` on the two GDS files.
Every other mask, Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2
and every base layer below Metal1 among them, was unchanged, and so were
the LEF, the pins and the power grid.

==========  =======  ===================
Mask        GDS      XOR area (um2)
==========  =======  ===================
Metal1      8/0      1.439
Via1        19/0     0.717
Metal2      10/0     31.860
Via2        29/0     2.812
Metal3      30/0     256.865
Via3        49/0     1.986
Metal4      50/0     120.843
==========  =======  ===================

The views of that release were built again from the ECO layout. The
netlist held the seven spares in use under their spare names, and the
timing views came from the ECO layout's own extraction.


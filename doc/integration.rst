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
long side east-west. Release 1.2 keeps the footprint of release 1.1: the
die, core, rows, macro places and every pin with its shape, layer, edge
and order are unchanged, so the chip floorplan takes it as it took
release 1.1. Release 1.0 was 3,335.52 by 835.38 um. Its function is given
in the Pelotas-LMAC specification and its ports in the Pelotas-LMAC
interface. The ports have not changed since release 1.0. Release 1.3 is
a metal-only ECO of release 1.2 that changes the function at one point,
described in section 12. Every figure in these notes comes from the
release 1.3 layout of the README, section 1, unless it names another
run; the clock, power, pin and hold figures are those of release 1.2,
which the ECO keeps.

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

From release 1.1 to 1.2 the LEF's outline and the layer and rectangle
of every pin are unchanged, and only its obstructions and the pins'
antenna figures follow the new layout. The GDS, netlist and SPEF
are those of the release 1.2 layout, with its spare cells, gate clones
and chains, and the Liberty models have new timing at every pin. The SDC
files are those of release 1.1. No port was added or removed. From
release 1.0 to 1.1 every view changed, with the new outline and pin
positions of the gated layout.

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
clk_mac    115 MHz     From the chip PLL
clk_cfg    57.5 MHz    clk_mac divided by two in the clock controller, rising edges aligned
                       with those of clk_mac at the block pins
clk_bb     80 MHz      From the baseband, asynchronous to the others
clk_sys    100 MHz     System bus clock, asynchronous to the others
=========  ==========  ===================================================================

clk_mac and clk_cfg are timed together both ways, with their rising edges
taken as aligned at the block pins and 50 ps of hold uncertainty. Inside
the block the clk_cfg tree is delayed at its root to the mean arrival of
the clk_mac registers that exchange paths with it. The chip's clock tree
must therefore balance the two at the pins. In the release 1.2 layout
the clk_cfg registers arrive 0.017 ns after the mean of the clk_mac
registers that exchange paths with them at the slow corner, on the
placement estimates of the clock stage (1.513 against 1.496 ns). The
block's timing
takes the two edges as aligned at the pins with 50 ps of hold
uncertainty, so the chip should keep their misalignment at the pins
within that.

The insertion delay of each clock, from its pin to the latest of its
sinks, is listed below by corner, from the own clock check with the
parasitics of the sign-off run. The limit is 2.7 ns in each domain at
every corner. The timing models carry the late and the early tree path of
each clock, which the view checks compare with the block's own timing
(Pelotas-LMAC hand-off views, section 4).

=========  ================  ================  ================  =====================
Clock      Slow (ns)         Typical (ns)      Fast (ns)         Skew (ns), slow, typ,
                                                                 fast
=========  ================  ================  ================  =====================
clk_mac    1.812             1.139             0.758             0.415, 0.262, 0.186
clk_cfg    1.630             1.018             0.674             0.103, 0.073, 0.057
clk_bb     1.571             0.986             0.655             0.206, 0.146, 0.108
clk_sys    1.583             1.011             0.688             0.358, 0.243, 0.183
=========  ================  ================  ================  =====================

The skew is the spread of the arrivals over all sinks of the domain,
SRAM clock pins included, by the own clock check (limit 0.7 ns). In
release 1.1 the insertion delay at the slow corner was 1.993, 1.784,
1.391 and 1.307 ns, and in release 1.0 1.565, 1.493, 1.103 and 1.306
ns. clk_mac is 0.18 ns earlier than in release 1.1 and clk_bb and
clk_sys up to 0.28 ns later, and the chip's tree must allow for the new
figures. Inside the block 4,776 of the 7,888 flip-flops are behind one
of 237 clock gates (132 gates and 105 clones), which are held open in
``shift``.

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
``scan_en``, ``test_mode``       clk_mac   1.739 / 0.0 ns  none            10.0 / 0.0 ns
``scan_in``, ``scan_out``        chain     20% of period   20% of period   10.0 / 0.0 ns
===============================  ========  ==============  ==============  ==================

The scan ports are timed against the clock of the first or last register
of their chain, with a minimum of 0.0 ns. In ``shift`` every budget is
10.0 ns of the 50 ns tester period, and ``rst_mac_n`` is timed as a
clk_mac input as well.

``phy_cca`` is asynchronous and goes only to its synchronizer, and the
reset inputs go only to the reset synchronizers. Both are bounded at one
clk_mac period from the pin, and their hold is not timed.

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
            table access in progress ends with SLVERR. The first fetch request
            after the reset is a flush.
rst_cfg_n   The AXI4-Lite ready and valid signals and ``irq`` are low. Every
            register returns to its reset value, so no frame is accepted or
            sent until the host configures the block again.
rst_bb_n    The PHY outputs are low. A PPDU being received or sent is lost.
rst_sys_n   The stream outputs and ``s_axis_tx_tready`` are low. Frames in RX
            staging are lost and counted, and the first fetch request after
            the reset is a flush.
==========  =====================================================================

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

The response latency of 196.7 ns assumes that the baseband asserts
``phy_rx_end`` in the cycle of the last byte and keeps ``phy_tx_ready``
high. The block offers a response at once with bit 24 of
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
is left to the chip from the pads to the block pins. The workload of the
testbench draws 25.48 mW at the typical corner (25.36 mW in release 1.1
and 51.18 mW in release 1.0), and the static drop in the block is
0.053% (0.63 mV) at worst. The block's drop is computed with the TopMetal1 pins as ideal
supplies. The power by group and clock domain is listed below, from the
workload activity of the sign-off run.

====================  =======  =======  =======  =======  =======
Group (mW)            clk_mac  clk_cfg  clk_bb   clk_sys  Total
====================  =======  =======  =======  =======  =======
Clock tree            6.315    0.257    0.507    1.220    8.299
Flip-flop clock pins  10.201   0.362    0.594    2.148    13.305
Other logic           1.326    0.034    0.306    0.162    1.856
SRAMs                 1.124    0        0        0.886    2.010
Leakage               0.009    0.001    0.001    0.002    0.013
Total                 18.975   0.654    1.408    4.418    25.483
====================  =======  =======  =======  =======  =======

The other logic also holds 0.028 mW of cells that only ports drive. The
spare cells draw leakage only.

9 Test
======

Every flip-flop is a scan flip-flop, and chain n runs from ``scan_in[n]``
to ``scan_out[n]``. The chains are listed below. Each chain that changes
domain holds one lockup latch. From release 1.2 the flip-flops within a
domain are ordered by clock branch, so the order differs from release
1.1, and the listing of the release layout is kept with the records
(``runs/release_1_2/scan_chains.txt``). The spare flip-flops are in no
chain.

==========  =================  ===========================  ===================
Chains      Domains            Ports                        Flip-flops
==========  =================  ===========================  ===================
0 to 5      clk_mac            ``scan_in[5:0]``,            985 or 986 each
                               ``scan_out[5:0]``
6           clk_sys, clk_cfg   ``scan_in[6]``,              989
                               ``scan_out[6]``
7           clk_bb, clk_cfg    ``scan_in[7]``,              988
                               ``scan_out[7]``
==========  =================  ===========================  ===================


In ``shift`` both ``scan_en`` and ``test_mode`` are 1, and the clock gates
are held open and the reset synchronizers bypassed. Both must be tied to 0
in functional use. A chain of 1,000 shifts in 50 us at 20 MHz. Capture
across domains is not timed and must be masked by the pattern generator.
The BIST inputs of the SRAM macros are tied inactive inside the block, so
the memories are tested only through the functional paths.

10 Results
==========

The two results that the requirements ask for are given below, from the
final netlist of the release layout. Hold buffers are the delay and
buffer cells that hold repair added, attributed by the path that they
sit on, as a share of the standard-cell area.

=============================  =======  ===========  ==============
Cause                          Cells    Area (um2)   Share of cells
=============================  =======  ===========  ==============
SRAM input pins                831      8,509.5      0.97%
Scan shift                     35       261.3        0.03%
clk_mac to clk_cfg             108      783.8        0.09%
Other                          226      1,663.8      0.19%
Total                          1,200    11,218.4     1.28%
=============================  =======  ===========  ==============

The standard-cell area of the final netlist is 873,204 um2, 9,979 um2 of
it spare cells, and the budget is 8% of it. Without the spares the hold
buffers take 1.2996%. Of the other hold buffers, 64 lie on paths from
input ports. Release 1.1 had 1,861 hold buffers (1.71%), 985 of them on
scan shift paths, and release 1.0 had 615 (0.64%).

Hold slack in both modes is listed below at the three corners, with
the parasitics extracted by the sign-off run. The typical corner is
the own check of the README, and the slow and fast corners are those of
sign-off.

=====  ===============  ==========  =========  ==============  =============
Mode   Corner           Setup (ns)  Hold (ns)  Gating setup    Gating hold
                                               (ns)            (ns)
=====  ===============  ==========  =========  ==============  =============
func   slow_1p08V_125C  0.493       0.324      2.089           0.974
func   typ_1p20V_25C    3.623       0.174      4.570           0.545
func   fast_1p32V_m40C  4.196       0.088      6.000           0.314
shift  slow_1p08V_125C  4.857       0.324      33.581          0.974
shift  typ_1p20V_25C    6.348       0.174      35.514          0.545
shift  fast_1p32V_m40C  7.189       0.088      36.597          0.314
=====  ===============  ==========  =========  ==============  =============

The gating columns are the clock-gating checks at the enables of the
237 gates, by the own check with the same parasitics.

11 Spare cells and metal-only changes
=====================================

The block carries 50 groups of spare cells (Pelotas-LMAC specification,
section 6.4), each of two inverters, two NAND2, two NOR2, an AOI21, an
OAI21, a MUX2, an XOR2, a buffer of drive 2 and a scan flip-flop, with
their tie cells. They lie on a 200 um grid over the standard-cell rows
between the macro rows and beside the two pin channels, and every site
is within 136.0 um of a group. Their inputs are tied and their outputs
open, so they draw leakage only and appear in no timing view. The GDS,
netlist and DEF hold them under the names ``spare_<group>_<cell>``.

A later change of the function can be made in the metal and via layers
alone: the metal-only ECO stage maps a patch onto the nearest free
spares and routes only the changed nets, and every cell of the base
keeps its place (Pelotas-LMAC metal-only ECO stage). The chip's base
layers stay valid for such a change, and the block's LEF and pins stay
those of the release.

12 Release 1.3: quick restart
=============================

Release 1.3 changes one behaviour at the PHY receive port and nothing
else at the ports. An MPDU whose ``phy_rx_end`` is followed by a
``phy_rx_start`` 1 to 4 clk_bb cycles later is now marked in the receive
window as any other, where release 1.2 delivered it unmarked. A
``phy_rx_start`` in the same cycle as ``phy_rx_end`` still closes the
PPDU as with an error and loses its last MPDU, and a response that is
due when a new reception starts is still sent (Pelotas-LMAC interface,
sections 3.2, 9.1 and 10). The response latency limit of 196.7 ns holds
for every response. The chip needs no change for it.

The layout is release 1.2's with seven spare cells connected and 17 nets
routed again on Metal1 to Metal4. The masks that differ from the release
1.2 GDS are listed below, from ``make eco-masks`` on the two GDS files.
Every other mask, Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2
and every base layer below Metal1 among them, is unchanged, and so are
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

The views of section 2 are built again from the ECO layout (``make
eco-views``). The netlist holds the seven spares in use under their
spare names, and the timing views come from the ECO layout's own
extraction.


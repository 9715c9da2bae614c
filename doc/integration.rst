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
die is 3,156.48 by 880.74 um (layout run of the frozen RTL, runs/README.rst). Its function is given in the
Pelotas-LMAC specification and its ports in the Pelotas-LMAC interface.

2 Views
=======

The views handed over are listed below. ``make views`` builds and checks
them, as the Pelotas-LMAC hand-off views describe.

===========  ==================================================================
View         Content
===========  ==================================================================
GDS          Routed block with the SRAM macros merged
LEF          Abstract with pins, supply straps and obstructions
Liberty      Slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
             -40 C), each for the modes ``func`` and ``shift``
Netlist      Routed netlist with scan chains and hold buffers
SPEF         Extracted parasitics at the slow, typical and fast corners
SDC          One flat file for each mode, ``func`` and ``shift``, written on
             the final layout
===========  ==================================================================

The kit characterizes its SRAM macros at -55 C for the fast corner, and
those figures are used in the fast views of the block at -40 C.

3 Pins and routing
==================

The pins lie on Metal2 and Metal4 in two channels, as listed below.

==========================================================  =====  =====
Pins                                                        Edge   Count
==========================================================  =====  =====
``m_axis_rx_``, ``s_axis_tx_``, ``s_axil_``, ``irq``        north  262
clk_mac, clk_cfg, clk_sys, ``rst_mac_n``, ``rst_cfg_n``,    north  6
``rst_sys_n``
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``       north  18
``phy_``, clk_bb, ``rst_bb_n``                              south  67
==========================================================  =====  =====

The north pins sit in a host channel of about 350 um near the middle of
the north edge, and the south pins in a PHY channel of about 300 um near
the middle of the south edge. The block uses Metal1 to Metal5 for signals
and TopMetal1 for its supply. TopMetal2 is free over the whole block for
the chip.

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

clk_mac and clk_cfg are timed together both ways. The chip's clock tree
must therefore balance them at the block pins. The
insertion delay inside the block is at most 2.7 ns in each domain. The
routed block measures at most 1.723 ns (clk_mac, slow corner) with a skew
of at most 0.553 ns (clk_sys), by the own clock check of the sign-off run
in runs/signoff_full.rst. In ``shift`` every clock pin is driven at 20 MHz
from the tester with one phase.

5 Resets
========

Each domain has its own active-low reset, which may be asserted at any
time and alone. A reset must stay low for at least 16 cycles of its own
clock, and that clock must run while it is low. The effects of a reset of
one domain alone are given in the Pelotas-LMAC interface, section 8.

6 Host and baseband
===================

The host must start each answer to a fetch request within 5 us of the
request, or the block cannot keep the PHY rate. It should take each
received frame as it is offered. With MPDUs of 1,534 bytes, RX staging
holds two frames and the host has at least about 19 us to take each one
before frames are dropped.

The response latency of 196.7 ns assumes that the baseband asserts
``phy_rx_end`` in the cycle of the last byte and keeps ``phy_tx_ready``
high. The block offers a response at once with bit 24 of
``phy_tx_vector`` set, and the baseband must hold it and place it on the
air one SIFS after the end of the received PPDU, counted at the antenna.
A PPDU with bit 24 clear (data and beacons) is already timed to its slot
and goes on the air at once.

7 Power
=======

The supply pins are the TopMetal1 straps, 4 um wide, with a pitch of 100
um for each of VDD and VSS, running north to south over the whole block.
The chip grid connects to them from TopMetal2 anywhere along their length.
The static drop limit of 3% of the supply is split between the levels. The
block takes 1% (12 mV at 1.2 V) from its pins to its cells, and 2% (24 mV)
is left to the chip from the pads to the block pins. The workload of the
testbench draws 50.6 mW at the typical corner, with a static drop of
0.06% in the block (sign-off run in runs/signoff_full.rst).

8 Test
======

Every flip-flop is a scan flip-flop, and chain n runs from ``scan_in[n]``
to ``scan_out[n]``. The chains are listed below with the domains expected
as stitched in layout run 29. Each chain that changes domain holds one
lockup latch.

==========  =================  ===========================  ===================
Chains      Domains            Ports                        Cells
==========  =================  ===========================  ===================
0 to 5      clk_mac            ``scan_in[5:0]``,            984 or 985 each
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

9 Results
=========

The results that the requirements ask for are listed below, from the
own checks of the sign-off run in runs/signoff_full.rst. Hold buffers are
counted on the final netlist and given as a share of the standard-cell
area of 883,059 um2.

================================================  ===========================  ==================
Result                                            Target                       Measured
================================================  ===========================  ==================
Hold at the typical corner, ``func``              met                          +0.187 ns
Hold at the typical corner, ``shift``             met                          +0.187 ns
Hold buffers, clk_mac to clk_cfg                  within the total             455, 0.52%
Hold buffers, SRAM inputs                         within the total             679, 0.70%
Hold buffers, scan shift                          within the total             141, 0.12%
Hold buffers, other                               within the total             27, 0.02%
Hold buffers, total                               under 8% of cell area        1,302, 1.36%
Static drop of the block                          1% of the supply             0.06%
================================================  ===========================  ==================

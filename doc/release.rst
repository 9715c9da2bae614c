.. =====================================================================
.. release.rst
.. Release note of lmac 1.0
.. =====================================================================

==============================
Pelotas-LMAC release 1.0
==============================

1 Release
=========

Release 1.0 of the ``lmac`` block is commit 93f1163, tagged ``v1.0``.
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

2 Views
=======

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

3 Targets and results
=====================

The main targets of the requirements are listed below against the
release layout. The README, section 1, lists every target.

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

4 Known weaknesses
==================

The weaknesses below are known at this release. The README, section 2,
gives each with its reason.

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

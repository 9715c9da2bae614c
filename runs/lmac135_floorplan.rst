.. =====================================================================
.. lmac135_floorplan.rst
.. Floorplan trials of the 135 MHz grade and its clock stage
.. =====================================================================

===================
135 MHz floorplan
===================

1 Cause
=======

The survey of the release 1.3 function at 135 MHz (record "135 MHz
survey") placed the block in the release 1.2 floorplan and stopped at
the clock stage with "The clk_cfg port drives 4 pins, not one tree
root". Its 64 TX staging reads failed at placement with capture
registers up to 653 um from the macro pins. The floorplan script also
derived the die from the cell area, which at 135 MHz gave a die 1.92 um
wider than the frozen footprint.

2 Fix
=====

The clk_cfg balance now takes the tree as built. With several
first-level buffers on the port net the first delay buffer sits at the
port and drives them all (Pelotas-LMAC specification, section 7). The
floorplan takes the die and pins from the footprint, and the registers
of the TX staging wrappers are placed in a region of five rows beside
their macro pins (specification, section 6.5). The synthesis in these
runs takes its crossing bound from the clocks (7.407 ns), and the SRAM
clock allowance is 0.60 ns.

3 Results
=========

All runs are at 7 threads on the release 1.3 function with the grade's
constraints. Run 84 is the same netlist as runs 87 and 88 in the release
1.2 floorplan, reused from run 82. The survey script's figures at
placement are compared below.

==========================================  ==========  ==========  ==========  ==========
Figure at placement, slow corner            Run 82      Run 84      Run 87      Run 88
==========================================  ==========  ==========  ==========  ==========
Regions                                     none        none        8 SRAMs     TX staging
Failing endpoints                           140         67          144         67
SRAM read (count, WNS in ns)                64, -0.587  64, -0.485  64, -0.156  64, -0.154
Logic depth (count, WNS in ns)              61, -0.539  3, -0.085   70, -0.249  1, -0.282
Wire (count)                                15          0           10          0
Port (count)                                0           0           0           2
WNS (ns)                                    -0.587      -0.485      -0.273      -0.282
TNS (ns)                                    -22.645     -6.618      -13.902     -5.133
``u_txs1`` capture distance, median and      85, 658     70, 523     104, 214    56, 210
largest (um)                                                                            
==========================================  ==========  ==========  ==========  ==========

Run 82 was synthesized with the crossing bound of 8.695 ns. Its 140
endpoints against the 67 of run 84, in the same floorplan, show how far
one placement of this block can move from another. A single trial is
weak evidence, and run 88 is kept because it halves the SRAM-read WNS,
shortens the capture wires and loses nothing else by much. Its two port
endpoints are AXI4-Stream inputs of clk_sys at -0.015 ns, and its one
logic-depth endpoint runs from ``u_rx_parser.frame_type[0]`` to the
scoreboard through 24 stages. Run 87, with regions for all eight SRAM
wrappers, doubled the failing endpoints. Its strips along the south
edge close about 3,200 um of the band's edge to every other cell.

The clock stage passed on runs 84, 82 and 88, with these lines.

.. code-block:: text

   run 86: clk_cfg balance: 4 first-level pins on the port net, delay cells at (1590.7, 816.1)
   run 86: clk_cfg balance: 4 delay cells, mean arrival 1.056 to 1.569 ns against 1.527 ns
   run 86: clk_cfg balance: spread 0.095 ns after the trees, 0.096 ns balanced
   run 85: clk_cfg balance: 1 first-level pins on the port net, delay cells at (1704.5, 336.4)
   run 85: clk_cfg balance: 5 delay cells, mean arrival 1.050 to 1.695 ns against 1.663 ns
   run 89: clk_cfg balance: 4 delay cells, mean arrival 1.102 to 1.620 ns against 1.560 ns

The figures after the clock stage, on placement estimates, are listed
below with the project's skew check.

==========================================  ==========  ==========  ==========
Figure after the clock stage                Run 85      Run 86      Run 89
==========================================  ==========  ==========  ==========
Placement                                   run 84      run 82      run 88
clk_mac WNS, TNS (ns)                       +0.028, 0   -0.048,     +0.021, 0
                                                        -0.090
clk_mac skew, slow (ns)                     0.521       0.541       0.469
Largest skew of a domain (ns)               0.521       0.541       0.529 (clk_sys)
Largest insertion delay (ns)                1.731       1.641       1.672
TX staging SRAM clocks before the latest    0.44, 0.48  0.53, 0.42  0.46, 0.40
register, estimate (ns)
==========================================  ==========  ==========  ==========

The SRAM figures are those the stage prints less its 0.05 ns
correction. No two-port clk_mac port needed a delay cell at the
allowance of 0.60 ns, and the TX staging clocks came 0.40 to 0.53 ns
early on estimates, short of the 0.524 ns that the specification asks
for (section 12.2). The allowance only delays an SRAM clock, so nothing
in the flow makes one earlier yet.

4 Reproduction
==============

Runs 88 and 89 are ``make place`` and ``make clock`` at commit 2b8bc46.
Runs 84 and 85 are the same targets with ``RESULTS=build/base``,
``FLOORPLAN_SCRIPT=flow/floorplan_reuse.tcl`` and ``FLOORPLAN_DEF`` set
to the floorplan DEF of run 82. Run 86 is the clock stage
(``make tcl TCL=flow/clock.tcl``) on the placed database of run 82. The
survey of each placement is ``make tcl TCL=scripts/timing_survey
SURVEY_STAGE=place SURVEY_DIR=FOLDER``, the crossings are
``scripts/region_crossings``, and the picture below is
``scripts/survey_picture`` with ``--regions`` on run 88.

.. image:: lmac135_floorplan.png

5 Not run
=========

No run was routed, so every figure is on placement estimates. The
sign-off command ran only early on run 88 (``signoff run
signoff/lmac135.toml --early`` on its placed DEF), which passed the
lock, exceptions, constrained (19 of 19) and sdc (25 of 25) checks. An
early run leaves out the frozen check, so the footprint was checked only
by the floorplan itself and by ``make check-floorplan`` (10 of 10), whose
fault cases still fail as expected. Run 87's cell area was not kept.

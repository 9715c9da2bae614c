.. =====================================================================
.. outline_4to1.rst
.. Outline derived from area at 4:1
.. =====================================================================

================
Outline at 4:1
================

1 Cause
=======

The floorplan took the core width from the north macro row and the host
channel, and the height from the cell area at 52% utilization. With the
frozen RTL that gave a die of 3,156.48 by 880.74 um, an aspect ratio of
3.58, where the requirements ask for about 4:1 with the long side
east-west. The floorplan check allowed any ratio from 3.0 to 5.0, so it
passed that outline.

2 Fix
=====

The floorplan now derives the die from the area and the aspect ratio.
The core area is the cell area after the scan swap over the starting
utilization, plus the area that the macros block with their keep-outs
and half gaps. The margins are the 20 um ring rounded up to the site
grid (20.16 um, 7 sites of 0.48 um) and to the rows (22.68 um, 6 rows
of 3.78 um). The die height D then solves
(4 D - 2 x 20.16) (D - 2 x 22.68) = core area. The core takes the
nearest whole number of rows, and its width is made up from the area and
rounded up to the site. The figures of the frozen RTL are listed below.

=======================================  ===================
Quantity                                 Value
=======================================  ===================
Cell area after scan (7,882 flip-flops)  802,418 um2
Cell area over 0.52                      1,543,112 um2
Macros with keep-outs and half gaps      1,057,018 um2
Core area                                2,600,130 um2
Die height D at 4:1                      834.16 um
Core height, 209 rows                    790.02 um
Core width, 6,857 sites                  3,291.36 um
Die                                      3,331.68 x 835.38 um
Die area                                 2,783,219 um2
Aspect ratio                             3.99
=======================================  ===================

The width beyond the least widths of each macro row goes to its channel.
The north row needs 4 x 685.49 + 2 x 10 um, and a site per macro for
rounding, so the host channel grows from 350 to 527.04 um. The pin
placer spreads its 286 pins over 489 um of it (171 on Metal2 and 115 on
Metal4, counted in the DEF of the release layout), against 350 um
before. The south
row needs 3 x 784.48 + 416.64 + 2 x 10 um, so the PHY channel grows from
300 to 499.20 um. The rows stay flush with the core edges, in the
orientations and with the keep-outs and 10 um gaps of before. The macros
fit in height: the two rows, their keep-outs and ten rows of band take
416.35 um of the 790.02 um core, and the band between the keep-outs is
406.04 um high, against 451.40 um before.

The floorplan stops when either row does not fit the core at its least
channel width, or when the rows and ten rows of band do not fit the
height. The floorplan check now holds the aspect ratio between 3.8 and
4.2. Its fault case widens the die by 800 um to the west, which gave
``FAIL outline`` (aspect ratio 4.95) with the other faults of the case.
The check also fails the old outline (aspect ratio 3.58).

3 Results
=========

The old outline was rebuilt from the same netlist with the flow of run
29, which gave the figures of runs 26 to 29 exactly. The 4:1 runs include
the clk_cfg balance and the capacitance margin at the clock stage (record
"clk_cfg balance"). Setup WNS is in ns at the slow corner, hold cells are
counted by cause on the final layout, and overflow counts global-route
edges over their full capacity. The two runs are compared below.

=====================================  ====================  ====================
Figure                                 Old outline           4:1 outline
=====================================  ====================  ====================
Die (um)                               3,156.48 x 880.74     3,331.68 x 835.38
Die area (um2)                         2,780,040             2,783,219
Aspect ratio                           3.58                  3.99
Host and PHY channel (um)              350, 300              527.04, 499.20
Utilization at placement start         51.8%                 51.9%
WNS placed, clk_mac and clk_cfg        0.023, -0.096         -0.309, -0.180
WNS placed, clk_bb and clk_sys         1.397, 0.197          1.510, 1.179
WNS clock stage, clk_mac and clk_cfg   1.222, 2.399          1.158, 2.689
WNS clock stage, clk_bb and clk_sys    3.010, 2.383          2.913, 2.379
WNS routed, clk_mac and clk_cfg        1.164, 2.695          1.217, 2.893
WNS routed, clk_bb and clk_sys         3.387, 2.394          3.037, 2.416
Hold cells, SRAM inputs                679                   561
Hold cells, scan shift                 141                   86
Hold cells, clk_mac to clk_cfg         455                   7
Hold cells, other                      27                    18
Hold cells, total and share of area    1,302, 1.36%          672, 0.68%
Edges over adjusted capacity           2                     41
Overflow                               0                     0
Router violations after repair         0                     0
Standard-cell area (um2)               883,059               882,577
Run time, place (s)                    38                    37
Run time, clock, route, repair (s)     79, 74, 59            136, 129, 67
=====================================  ====================  ====================

Routed figures are those of the final layout after the repair round.
Placement is timed before any setup repair with ideal clocks, and the
placed clk_mac miss of the 4:1 run is closed by the clock stage. The
old outline ran the clock and later stages with 8 threads, the 4:1 run
with 4 beside a second run. The worst routed clk_mac path is still the
read of ``u_txs1`` into ``u_txs1.a_read_data[10]``.

The global router counts 41 gcell edges over their adjusted capacity,
by 46 tracks in all, and none over the full capacity. Most of them lie
at the east wall of the PHY channel, beside ``u_peer`` (x 1,700 to
1,750 um, y 100 to 300 um), and the others are single edges in the band.
The wider channel draws more logic into it and the band just above it
(221 ``u_tx_builder`` cells below y = 300 um against 89 before), and
their east-west wires crowd the wall where Metal1 to Metal4 end at the
macro. Detailed routing closed with no violation.

Sign-off ran its slack, electrical and placement checks on the final
layout of the 4:1 run, and its early check on the placed one. All passed,
and the die area item of the goals passed at 2.7832e+06 um2, while the
other goals lacked the figures of the checks not run.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 319 s
   PASS  slack        42 of 42 items passed, 320 s
   figures: period_ns=8.695 setup_slack_ns=1.1563 hold_slack_ns=0.11222
   PASS  placement    3 of 3 items passed, 23 s

The own checks then passed 7 of 7 on the same layout with the parasitics
of that sign-off run. Their figures are compared below with those of run
29.

======================================  ================================  ================================
Check                                   Run 29 (old outline)              4:1 outline
======================================  ================================  ================================
Insertion delay, worst domain           1.723 ns (clk_mac, slow)          1.584 ns (clk_mac, slow)
Skew, worst domain                      0.553 ns (clk_sys, slow)          0.610 ns (clk_mac, slow)
Hold buffers                            1,302 cells, 11,973 um2, 1.36%    672 cells, 6,017 um2, 0.68%
Typical-corner hold, func and shift     0.187 ns                          0.199 ns
Gray pointer skew                       0.414 ns                          0.422 ns
Utilization at the start of placement   51.8%                             51.9%
Scan shift                              8 chains of 984 to 988            8 chains of 984 to 988
======================================  ================================  ================================

4 Failed and not checked
========================

The first 4:1 run, without the capacitance margin, failed the electrical
check of sign-off on one SRAM output:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_peer.u_mem/A_DOUT[17] 71.33 fF (at most 64)

Its capture flip-flop was placed 258 um west of the pin, towards the
logic in the PHY channel, and the flow read the net at 64.1 fF. The
flow does not hold SRAM capture flip-flops at the macro pins. In that
run 15 of the ``u_peer`` ones lay more than 150 um from their pins,
against 4 on the old outline. The margin at the clock stage now buffers
such nets, but the placement that causes them is unchanged. That repair
put buffers on 402 nets, 44 of them over the margin, and added
2,266 um2 (0.26%) to the cells of the clock stage.

The clk_mac tree spans 175 um more of the strip, and its skew on the
parasitics of sign-off is 0.610 ns, 0.09 ns under the limit.

The die leaves 6,781 um2 (0.24%) under the locked goal of 2,790,000 um2,
so the cell area after scan can grow by only about 0.4% before the goal
fails. The PHY channel carries 67 pins and does not need its 499 um. A
PHY channel of 300 um with the south row's spare width at its west end
was not tried. The 4:1 outline was placed once, with one seed.

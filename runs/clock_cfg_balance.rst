.. =====================================================================
.. clock_cfg_balance.rst
.. clk_cfg tree delayed to the related clk_mac registers
.. =====================================================================

=================
clk_cfg balance
=================

1 Cause
=======

The specification balances clk_cfg to the mean arrival of the clk_mac
registers that exchange paths with it, but the clock stage built one
tree per clock and nothing more. clk_cfg has 546 flip-flops in one
place and a tree of four levels, while clk_mac reaches 5,907 flip-flops
along the strip. On the routed old outline, clk_cfg arrived 0.71 ns
before those clk_mac registers on average, and the final layout held
455 hold cells on paths between the two domains, a third of all its
hold cells.

2 Fix
=====

After the trees are built, the clock stage finds the clk_mac flip-flops
that a clk_cfg flip-flop drives through logic or is driven by, with the
case analysis of the functional mode, so scan paths are left out. Of
the 984 found, 428 receive from clk_cfg and 588 send to it. The stage
takes the mean late arrival at their clock pins at the slow corner as
the target. It then puts buffers (sg13g2_buf_4) one at a time on the
clk_cfg port net, at the root of its tree, and measures the mean
arrival at the clk_cfg flip-flops after each, until one more buffer
would overshoot the target by more than the remaining shortfall. Delay
cells are not used, because the hold-cell count takes every delay cell
as a hold cell. The buffers are named ``clk_cfg_delay_N`` and kept from
later repairs, and the constraints are read again afterwards, so that
the AXI4-Lite budgets count from the new mean arrival. The stage writes
``clock/balance.rpt``, shown below for the 4:1 run.

.. code-block:: text

   Registers (arrival in ns)             count       mean   earliest     latest
   clk_mac, paths with clk_cfg             984      1.392      1.356      1.441
   clk_cfg, after the trees                546      0.929      0.916      0.935
   clk_cfg, balanced                       546      1.448      1.435      1.454
   clk_cfg, end of stage                   546      1.454      1.441      1.466

   Delay cells at the clk_cfg root: 4 (sg13g2_buf_4)

Each buffer added about 0.13 ns. Three would have left clk_cfg 0.07 ns
early, and the fourth leaves it 0.06 ns late.

The same stage now repairs capacitance with a 30% margin before timing
repair (record "Outline at 4:1", section 4). Both runs below have it.

3 Results
=========

Both runs start from the same placement of the 4:1 outline and differ
only in the balance. Arrivals are late arrivals of the rising edge,
with placement estimates at the clock stage and with the flow's
extraction of the routed block. The difference is the clk_cfg mean less
the mean of the 984 clk_mac flip-flops. The arrivals are listed below.

=====================================  ===================  ===================
Arrival (ns)                           No balance           Balanced
=====================================  ===================  ===================
Clock stage, slow, clk_mac             1.392 (1.356-1.441)  1.392 (1.356-1.441)
Clock stage, slow, clk_cfg             0.929 (0.915-0.940)  1.454 (1.441-1.466)
Clock stage, slow, difference          -0.463               +0.062
Clock stage, fast, difference          -0.242               -0.021
Final, slow, clk_mac                   1.408 (1.366-1.459)  1.395 (1.350-1.451)
Final, slow, clk_cfg                   0.902 (0.886-0.924)  1.424 (1.407-1.447)
Final, slow, difference                -0.506               +0.029
Final, fast, difference                -0.243               -0.018
=====================================  ===================  ===================

The hold cells of each stage, as the project's hold-cell check attributes
them, are compared below. The counts are cumulative.

=====================================  ===========  ===========
Hold cells                             No balance   Balanced
=====================================  ===========  ===========
Clock stage, clk_mac to clk_cfg        116          0
Clock stage, all causes                324          210
Routed, clk_mac to clk_cfg             214          0
Routed, all causes                     537          327
Final, clk_mac to clk_cfg              270          7
Final, SRAM input pins                 561          561
Final, scan shift                      96           86
Final, other                           21           18
Final, all causes                      948          672
Final area (um2)                       8,978        6,017
=====================================  ===========  ===========

Insertion delay and skew per domain on the final layout, at the slow
corner where both are largest, are compared below with the setup WNS of
each clock. The insertion delay limit is 2.7 ns and the skew limit
0.7 ns at every corner.

=====================================  ==============  ==============
Figure (ns)                            No balance      Balanced
=====================================  ==============  ==============
clk_cfg insertion and skew             0.932, 0.045    1.447, 0.039
clk_mac insertion and skew             1.490, 0.572    1.473, 0.559
clk_bb insertion and skew              1.115, 0.050    1.120, 0.057
clk_sys insertion and skew             1.177, 0.518    1.180, 0.516
WNS clock stage, clk_mac, clk_cfg      1.168, 2.050    1.158, 2.689
WNS clock stage, clk_bb, clk_sys       2.651, 2.257    2.913, 2.379
WNS final, clk_mac, clk_cfg            1.223, 2.036    1.217, 2.893
WNS final, clk_bb, clk_sys             3.076, 2.293    3.037, 2.416
Setup, clk_cfg to clk_mac, final       1.534           1.442
Setup, clk_mac to clk_cfg, final       2.035           2.892
=====================================  ==============  ==============

The balance removed 263 of the 270 hold cells between the two domains
(2,863 um2 to 51 um2) and 276 hold cells in all. It costs four buffers
(58 um2), 0.52 ns of clk_cfg insertion delay, which stays 1.25 ns under
the limit, and 0.09 ns on the worst setup path from clk_cfg to clk_mac,
which keeps 1.44 ns. The paths from clk_mac to clk_cfg gain 0.86 ns of
setup slack. The balance saves more than it costs, so the specification
stands as written. The first pair of 4:1 runs, made before the
capacitance margin, gave the same picture (264 hold cells between the
domains without the balance, 11 with it).

On the parasitics of sign-off, the own clock check of the balanced run
reads 1.520 ns of insertion delay and 0.051 ns of skew for clk_cfg at
the slow corner. Sign-off ran the slack and electrical checks on the
final layout of the balanced run, with the results below.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 319 s
   PASS  slack        42 of 42 items passed, 320 s
   figures: period_ns=8.695 setup_slack_ns=1.1563 hold_slack_ns=0.11222

4 Not checked
=============

The balance is set at the slow corner only. At the fast corner clk_cfg
stays 0.02 ns early, which the hold repair covers. It is not set again
after routing, where the difference moved by 0.03 ns. The arrivals after
routing were read in a session of their own from the final database
with the flow's extraction rules, not from the SPEF of sign-off. Shift
mode has no balance, since all clocks run from one tester clock at
20 MHz. Sign-off was not run on the layout without the balance.

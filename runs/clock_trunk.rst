.. =====================================================================
.. clock_trunk.rst
.. Own clk_mac trunk against one tree per clock
.. =====================================================================

=============
clk_mac trunk
=============

1 Cause
=======

clk_mac has loads along the whole strip, so the first clock stage built
its own trunk: a balanced binary tree of strong buffers along the middle
of the band, with eight taps, each register and SRAM clock pin moved to
its nearest tap, and the tree builder asked for the local trees below the
taps alone. The tree builder balances only within each net that it is
given. The 32 clock gates of the tracker sit behind taps, so their gated
branches were built as trees of their own and added their latency on top
of the tap's. The taps also served from 206 to 1,143 sinks, which gave
local trees of different depths.

2 Fix
=====

Each clock now gets one tree from its port, with gated branches balanced
against the rest. The upper levels of each tree, which reach no register
or SRAM pin, are held to Metal4 and Metal5 and carry the tree builder's
non-default rule, so the trunk along the band keeps the layers and
spacing of the plan.

3 Results
=========

Both runs used the placement of run 2. The clk_mac latency at the slow
corner, over all register and SRAM clock pins, is given below with the
skew and insertion limits of the specification.

===============================  ===========  ===========  ==========  ==========
Clock structure                  Min (ns)     Max (ns)     Skew (ns)   Limits
===============================  ===========  ===========  ==========  ==========
Own trunk, eight taps (run 3)    1.21         2.61         1.40        0.7, 2.7
One tree per clock (run 4)       1.07         1.51         0.45        0.7, 2.7
===============================  ===========  ===========  ==========  ==========

With the flow of run 6 the clk_mac latency is 0.94 to 1.53 ns, with the
SRAM clock pins at the early end. clk_bb arrives at 0.85 to 0.99 ns and
clk_sys at 0.56 to 1.09 ns. The balance of clk_cfg against the clk_mac
registers that exchange paths with it has not been set on purpose yet:
clk_cfg arrives at 0.78 to 0.95 ns, up to 0.75 ns before the latest
clk_mac register, which the hold repair of the clock stage covers.

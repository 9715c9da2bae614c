.. =====================================================================
.. hold_both_modes.rst
.. Hold repair in both modes and port buffers
.. =====================================================================

===================================
Hold in both modes and port buffers
===================================

1 Cause
=======

The first physical sign-off of the layout of run 12 failed two checks.
In the electrical check, 171 ports met logic with no buffer between
(``irq``, ``m_axis_rx_tdata[0]`` and others), because the flow had no
port buffers. In the slack check, hold failed in shift mode at all three
corners, on the paths below.

===========================================================  =========  =========  =========
Path in shift mode                                           Slow (ns)  Typ (ns)   Fast (ns)
===========================================================  =========  =========  =========
``phy_cca`` to ``u_phy_if.u_cca_sync.stage1``                -0.627     -0.418     -0.305
``rst_bb_n`` to ``u_bb_request_in_mac.stage1``               -0.064     -0.067     -0.080
``rst_sys_n`` to ``u_sys_request_in_mac.stage1``             met        met        -0.033
===========================================================  =========  =========  =========

The flow repaired hold with the functional constraints alone, and only
at the slow and fast corners, so shift mode was never seen by the
repair. The stages after the clock tree also read the constraints
without the tree flag, so the port budgets counted from the clock
source instead of from the mean arrival at the registers, as sign-off
counts them.

Runs 13 to 16 repaired hold in shift mode too, but added 1,120 hold
cells for it, most of them on the data pins of the SRAMs. Those paths
have the same slack in both modes once they are timed alike. The scenes
of shift mode were defined after the parasitics had been estimated, and
a scene defined later has no wire loads. On the clock stage of run 14,
the hold slack at ``u_peer.u_mem/A_DIN[14]`` read 0.28 ns in a scene
defined before the estimate and 0.10 ns in one defined after it.

2 Fix
=====

Every stage defines the scenes of both modes at the slow, typical and
fast corners before any parasitics exist, and reads the constraints of
a mode when the mode is needed. The clock, route and repair stages
repair hold first in functional mode and then with shift mode added,
both with a margin of 0.1 ns, so that the second pass keeps the first
mode met. The new hold cells are renamed ``hold_STAGE_MODE_N`` (for
example ``hold_eco_shift_12``), so that the final netlist tells which
stage and mode inserted each one. The constraints are read again once
the tree exists, with the tree flag set, and every later stage reads
them the same way.

``phy_cca`` only reaches the D pin of its synchronizer, which scan_en
deselects in shift mode. The shift constraints therefore bound it as an
asynchronous input, as the functional constraints do, instead of giving
it a tester budget that hold repair would pad by about 0.7 ns.

Placement puts a buffer on every input and output port after the
synthesis buffers are removed, so that the removal cannot take them
out. Inputs without a buffer after that command, such as those held by
case analysis, get one by hand. None was left in runs 13 and 18, since
the command also buffered ``scan_en`` and ``test_mode``.

3 Results
=========

The hold cells of the repair round are counted below by stage and mode.
Runs 16 and 17 start from the same netlist, and run 21 from the current
RTL.

=============  ===========  ===========  ===========  ===========
Hold cells     Run 16       Run 17       Run 21       Run 21 (um2)
=============  ===========  ===========  ===========  ===========
clock, func    218          222          246          2,856
clock, shift   546          1            1            7
route, func    61           161          161          1,368
route, shift   167          11           4            29
eco, func      173          458          482          3,498
eco, shift     407          39           55           399
Total          1,572        892          949          8,158
=============  ===========  ===========  ===========  ===========

The hold cells of run 21 take 0.9% of the standard-cell area. Run 29,
on later RTL, has 1,260 of them (11,492 um2, 1.3%), of which 59 were
added in shift mode. The sign-off figures of the final layouts are
compared below.

=================================  ==========  ==========  ==========  ==========
Figure                             Run 12      Run 16      Run 21      Run 29
=================================  ==========  ==========  ==========  ==========
Ports without a buffer             171         0           0           0
Worst hold, shift, slow (ns)       -0.627      0.420       0.361       0.310
Worst hold, shift, typical (ns)    -0.418      0.235       0.203       0.187
Worst hold, shift, fast (ns)       -0.305      0.115       0.102       0.122
Worst hold, func, fast (ns)        met         0.115       0.102       0.122
Worst setup, func, slow (ns)       met         0.796       1.063       1.150
Slack items passed                 39 of 42    42 of 42    42 of 42    42 of 42
=================================  ==========  ==========  ==========  ==========

On run 21 the power and IR checks passed as well, at 50.7 mW and a
static drop of 0.09%. The RTL check failed there, because the RTL had
changed after the synthesis of run 18 (784 registers and 118 SRAM
inputs whose next states differ, most of them in ``u_rx_parser``,
``u_scoreboard`` and ``u_staging_rx``). Run 29, made from the RTL of
the next fixes, passed the RTL check and every other check of the
timing, layout and logic groups.

4 Not checked
=============

The power and IR checks did not run on run 16, because the workload
failed at start-up on its final netlist in the sign-off run. The same
netlist, built by hand with the testbench of a few minutes later, passed
the workload, so the failure lay in the testbench version that the
sign-off run read. The hold cells were not traced to their endpoints by
cause (clk_mac to clk_cfg, SRAM pins, scan shift), which the project's
own check does. The DRC and LVS decks were run on run 29 alone, where
both passed without the kit's extra rules and without density.

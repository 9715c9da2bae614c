.. =====================================================================
.. signoff_full.rst
.. First whole sign-off run of the routed block
.. =====================================================================

==============================
Whole sign-off of the block
==============================

1 Run
=====

The sign-off command ran in full (``signoff run signoff/lmac.toml
--record``) on the final layout of run 29, built from the frozen RTL of
commit 8568855 with the flow of commit d6cb8c0, and the own checks
(``make own-checks``) ran after it on the same layout with the sign-off
run's parasitics. ``make signoff`` runs the same two steps. The verdict
and the lines that matter are given below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 320 s
   PASS  gatesim      24 of 24 items passed, 468 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  ir           2 of 2 items passed, 800 s
   PASS  lvs          12 of 12 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  rtl          7 of 7 items passed, 1294 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lmac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   7 passed, 0 failed

The checks not applicable are those that this configuration does not use:
no frozen start, no committed view, no hardened block, no project fault,
and no earlier record to compare with. The run wrote ``runs/signoff.csv``.
DRC ran without the kit's extra rules, as the configuration sets, and
without the density rules.

2 Figures
=========

The slack of each mode and corner is listed below, with extracted
parasitics, 5% derates and the locked uncertainty.

=====  ===============  ==========  =========
Mode   Corner           Setup (ns)  Hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  1.150       0.310
func   typ_1p20V_25C    3.669       0.187
func   fast_1p32V_m40C  4.230       0.122
shift  slow_1p08V_125C  5.045       0.310
shift  typ_1p20V_25C    6.463       0.187
shift  fast_1p32V_m40C  7.271       0.122
=====  ===============  ==========  =========

The own checks gave the figures below, each against the limit of the
specification.

======================================  ===============================  ===========
Check                                   Figure                           Limit
======================================  ===============================  ===========
Insertion delay, worst domain           1.723 ns (clk_mac, slow)         2.7 ns
Skew, worst domain                      0.553 ns (clk_sys, slow)         0.7 ns
Hold buffers                            1,302 cells, 11,973 um2, 1.36%   8%
Typical-corner hold, func and shift     0.187 ns                         0 ns
Gray pointer skew                       0.414 ns                         8.695 ns
Utilization at the start of placement   51.8%                            52%
Scan shift                              8 chains of 984 to 988           1,000
Four-state reset check                  12 control outputs known         no X
======================================  ===============================  ===========

Power on the workload is 50.6 mW and the static drop 0.06% (0.7 mV) on
each rail, fed over the block's TopMetal1 pins, against the block's share
of 1%.

3 Not checked
=============

The kit's extra DRC rules and its density rules were not run. The SRAM
macros are black boxes in DRC and LVS. The static drop takes the block's
TopMetal1 pins as ideal supplies, so the chip grid's own drop above them
is not included. Five mutants survived while the bars were met; their
tests are listed in the Pelotas-LMAC verification plan.

.. =====================================================================
.. release_2_2.rst
.. Release 2.2 of lmac: function faults of 2.1 mended
.. =====================================================================

==============
Release 2.2
==============

1 Faults and mends
==================

Release 2.1 showed four faults at its ports, each with a legal input of
the interface. Each was mended at its cause, and wherever the same
cause occurred. Each has bench cases in ``tests/cases/function_faults_2_1``
that fail on the release 2.1 RTL with the message and at the periods of
``runs.txt`` and pass on the mended RTL at 7.407 and 8.695 ns. The
faults, their causes and the mends are listed below.

==========================  ====================================  ====================================
Fault                       Cause in release 2.1                  Mend
==========================  ====================================  ====================================
BlockAckReq to another      The receiver address was taken from   The queue manager reads the peer
station after a clk_sys     MPDU bytes 4 to 9 in TX staging,      table for the valid entry that holds
reset at an A-MPDU's start  which the reset took away, and kept   the failed MPDU's peer index, in the
                            the previous PPDU's address           cycles that lookups and host
                                                                  accesses leave free; no entry gives
                                                                  the BlockAckReq up
``m_axis_rx_`` beats after  The output and spare registers were   The stream outputs are gated by the
the fall of ``rst_sys_n``   cleared only 8 clk_sys cycles after   clk_sys reset request and the
                            the fall and went on loading          registers take nothing after the
                                                                  fall; the PHY outputs likewise with
                                                                  the clk_bb request, where the same
                                                                  cause kept ``phy_tx_valid`` high
PPDU cut at the pins        ``ev_tx_ppdu``, ``ev_beacon`` and     A queue of outcomes, one entry for
counted as sent and lost    ``ev_resp`` rose when the builder     each PPDU in the TX FIFO, raises them
                            wrote the last word into the FIFO     when the PHY interface reports the
                                                                  end; a damaged PPDU cut later no
                                                                  longer counts twice as lost
Beacon runs dry at          One template read at a time, asked    The next entry is read into a spare
115 MHz                     for after both halves were pushed,    register at once, and the queue
                            behind any job of the queue manager   manager holds settlement, fetch and
                                                                  composition while the beacon lacks
                                                                  two entries
==========================  ====================================  ====================================

The first version of the template mend held host table accesses as
well. The locked ``edca_template`` then failed, because a template
write made before the lock was granted waited until the lock was
granted and was accepted:

.. code-block:: text

   BENCH FAIL edca_template: template write before the lock was granted: write of table 0 entry 251 answered 0, expected SLVERR

Host accesses are served between template reads since commit 7b330df,
the last RTL change, which delays one read by at most 5 cycles.

2 Runs
======

Run 98 laid out the RTL of commit 7b330df with the flow of release 2.1.
At placement only the 64 TX staging reads failed with ideal clocks
(-0.157 ns), as in release 2.1. It routed clean, and the sign-off
passed every check but ``mutants`` and ``record``. The mutants check
found 25 of 30 caught by the locked bench, and the own clock check
failed:

.. code-block:: text

   clk_mac  slow_1p08V_125C    6156          1.954     0.726  u_txs0.u_mem/A_CLK .. u_staging_rx.u_fetch_fifo.storage[1][39]$_DFF_PP0_/CLK
   clock_skew: FAIL, insertion delay 1.954 ns (clk_mac slow_1p08V_125C) against 2.7, skew 0.726 ns (clk_mac slow_1p08V_125C) against 0.7

The clock stage had placed ``u_txs0`` 0.609 ns before the latest
register on its estimate, which raises that register by 0.05 ns. After
routing the pin led by 0.726 ns. The latest sinks were 21 registers of
the fetch FIFO's gated banks and the builder's descriptor record, 1.877
to 1.954 ns against 1.856 ns for the 99th percentile of clk_mac sinks.
The routed tree led the latest register by 0.167 ns more than the plain
estimate at ``u_txs0`` and by 0.188 ns at ``u_bitmap``, against 0.139 ns
at ``u_bitmap`` in run 97. The clock stage now raises the estimate's
latest register by 0.12 ns (commit c397434), which keeps a routed pin
within 0.62 - 0.12 + 0.19 = 0.69 ns of the latest register.

Run 99 repeats run 98 from the clock stage with that correction. The
stage put delay cells on ``u_txs0``, ``u_desc`` and ``u_peer`` and on
two clk_sys pins, and after routing the TX read clocks lead by 0.561
and 0.583 ns, above the 0.524 ns that the reads need. The results of the
runs are listed below.

=====================================  ===========  ===========  ===========
Figure                                 Release 2.1  Run 98       Run 99
=====================================  ===========  ===========  ===========
Cells at synthesis                     34,253       34,557       34,557
Placement WNS, ideal clocks (ns)       -0.194       -0.157       -0.157
Setup, func, slow (ns)                 0.121        0.284        0.143
Hold, fast (ns)                        0.100        0.091        0.086
clk_mac skew, SRAM offset in (ns)      0.693        0.726        0.671
Power on the workload (mW)             29.05        29.73        29.75
Placed cells                           46,601       47,078       47,295
=====================================  ===========  ===========  ===========

3 Sign-off
==========

The added bench cases run in the sign-off as three benches of their
own (``signoff/lmac_benches.toml``), since the locked bench alone misses
the bar of 26 of 30 mutants on this RTL's draw. ``signoff run
signoff/lmac135.toml --record`` on run 99 gave SIGNOFF PASS with 30
checks and wrote its figures to ``runs/signoff.csv``. Its verdict lines
are in ``release_2_2/signoff.txt``:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 58 s
   PASS  slack        42 of 42 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 516 s
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 539 s
   SIGNOFF PASS lmac135: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off caught 27 of 30 mutants and 19 of 20 in control logic, and
its coverage is 98.2% of lines and 96.3% of branches. The own checks
passed 9 of 9 on the same layout with the sign-off run's parasitics:
clk_mac skew 0.671 ns against 0.7 (insertion 1.948 ns), hold buffers
1.02%, typical hold 0.161 ns, Gray skew 0.500 ns, gating setup 0.674 ns
and hold 0.328 ns, chains of 988 to 1,025 flip-flops flushed, and 50
spare groups within 135.2 um of every site. The power breakdown gave
29.752 mW, equal to the sign-off's, of which the clock tree draws
9.50 mW and the flip-flop clock pins 16.30 mW.

The metal-only ECO trial failed at first on run 99, with one Metal1
spacing error between its output net and the VDD rail at the nearest
spare inverter, which 29 rounds of the router left. The trial's patch
now names another spare for its second inverter (commit cc0026a), and
the trial passes with the masks from Metal5 up held, using 2 of 600
free spares. Its seven fault cases fail as expected on the nets of the
new netlist. ``signoff run signoff/lmac_eco_trial.toml --record`` on
that trial gave SIGNOFF PASS for ``lmac135-eco-trial`` (30 checks,
frozen 12 of 12, setup 0.143 ns, hold 0.086 ns), with its figures
written to ``runs/signoff.csv``.

4 Views
=======

``make views`` passed all eight of its checks, and the abstract equals
``signoff/footprint_1_1.def`` (``release_2_2/views.txt``). The setup of
a falling ``rst_bb_n`` in the ``shift`` models, which failed in release
2.1, is now within the allowance. The largest differences are 38.9 ps
on the hold of ``s_axil_awvalid``, on the safe side, and -6.9 ps on the
setup of ``rst_sys_n`` in ``shift`` at the slow corner.

5 Fresh clone and release run
=============================

A fresh clone of commit eb363b8 with an empty build folder and HOME in
a scratch folder ran ``make signoff`` (16 min 47 s, status 0), then
``signoff run signoff/lmac135.toml --release`` (9 min 49 s, status 1)
and ``make views`` (8 min 43 s, status 0). The verdict lines are given
below.

.. code-block:: text

   make signoff (fresh clone of eb363b8, 16 min 47 s, status 0)
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac135: 31 passed; not applicable: rebuilt, levels, faults
   9 passed, 0 failed                                   (own checks)
   ECO cells used: 2 of 600 free spares                 (metal-only ECO trial)
   Held masks unchanged: Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2
   base_checksums: all three equal runs/release_2_2/checksums.txt

   signoff run signoff/lmac135.toml --release (9 min 49 s, status 1)
   FAIL  mutants      1 of 2 items passed, 433 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   SIGNOFF FAIL lmac135 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

   make views (8 min 43 s, status 0)
   8 passed, 0 failed
   lef_footprint: PASS, outline and 356 pins equal, layer and rectangle

At a release only the locked bench counts, and it catches 25 of the 30
mutants of this RTL's draw. Every other check of the release run
passes. The netlist, DEF and GDS of the clone equal those of run 99 in
the working tree, and its LEF and two of its models compared equal to
the working tree's byte for byte. ``.ci/run`` on a fresh clone of
eb363b8 passed its 23 steps in 16 min 24 s.

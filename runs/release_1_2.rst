.. =====================================================================
.. release_1_2.rst
.. Clean-checkout sign-off and release run of lmac 1.2
.. =====================================================================

==============================
Release 1.2
==============================

1 Runs
======

The release was built from a fresh clone of commit 47eef45, made beside
the project's workspace so that the lock check finds the locked files,
with an empty build folder and HOME pointing at an empty folder. ``make
signoff`` synthesized the RTL, ran the whole flow to GDS (layout run 76),
then ``signoff run signoff/lmac.toml`` and the own checks. ``signoff run
signoff/lmac.toml --release`` then ran in the same clone on the same
build. The synthesized netlist and the final DEF of the clone are byte
for byte those of the working checkout's build of the same flow, and
``git diff v1.1 -- rtl tb model`` is empty at that commit. The verdict
lines of the main checks of ``make signoff`` are given below (all 31
checks passed).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 55 s
   PASS  slack        42 of 42 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 268 s
   PASS  frozen       4 of 4 items passed, 450 s
   PASS  clocks       28 of 28 items passed, 523 s
   PASS  gatesim      24 of 24 items passed, 556 s
   PASS  power        6 of 6 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 779 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  routing      6 of 6 items passed, 936 s
   PASS  lvs          12 of 12 items passed, 1320 s
   PASS  drc          3 of 3 items passed, 1428 s
   PASS  rtl          7 of 7 items passed, 1438 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac: 31 passed; not applicable: rebuilt, levels, faults
   9 passed, 0 failed

The last line is that of the own checks. The release run gave the lines
below (31 checks passed, main lines shown).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 58 s
   PASS  slack        42 of 42 items passed, 188 s
   PASS  frozen       4 of 4 items passed, 317 s
   PASS  clocks       28 of 28 items passed, 438 s
   PASS  power        6 of 6 items passed, 568 s
   PASS  mutants      2 of 2 items passed, 645 s
   PASS  ir           2 of 2 items passed, 748 s
   PASS  routing      6 of 6 items passed, 851 s
   PASS  lvs          12 of 12 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 1257 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac: 31 passed; not applicable: rebuilt, levels, faults

Both runs gave the same figures, which also match ``runs/signoff.csv``
within its bounds (check ``record``). The frozen check compared ports,
pins, pin order and outline with ``signoff/footprint_1_1.def``, written
by ``scripts/footprint`` from the release 1.1 layout, and found no
change. ``make views`` then built the views in the same clone from the
same layout (section 5). CI (``.ci/run`` on a fresh clone of 47eef45
with an empty HOME) passed 12 of 12 steps in 9 min 50 s.

2 Slack
=======

The slack of each mode and corner is listed below, with extracted
parasitics, 5% derates and the locked uncertainty. The gating columns
are the clock-gating checks at the enables of the 237 gates, from the
own check ``gating_checks`` with the same parasitics.

=====  ===============  ==========  =========  ============  ============
Mode   Corner           Setup (ns)  Hold (ns)  Gating setup  Gating hold
=====  ===============  ==========  =========  ============  ============
func   slow_1p08V_125C  0.902       0.324      2.089         0.974
func   typ_1p20V_25C    3.651       0.174      4.570         0.545
func   fast_1p32V_m40C  4.196       0.088      6.000         0.314
shift  slow_1p08V_125C  4.857       0.324      33.581        0.974
shift  typ_1p20V_25C    6.348       0.174      35.514        0.545
shift  fast_1p32V_m40C  7.189       0.088      36.597        0.314
=====  ===============  ==========  =========  ============  ============

The three worst setup paths of each clock at the slow corner in ``func``
are listed below, from the sign-off command's timing reports.
``scripts/timing_excerpts`` wrote the table. Arrival is at the endpoint,
and stages count the report lines with a cell, the clock tree included.

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func_slow       clk_bb    2.987     10.134    37      phy_tx_ready                                                u_phy_if.shift_data[0]$_DFFE_PP0P_
   func_slow       clk_bb    2.988     10.132    37      phy_tx_ready                                                u_phy_if.shift_data[5]$_DFFE_PP0P_
   func_slow       clk_bb    3.009     10.119    37      phy_tx_ready                                                u_phy_if.shift_data[3]$_DFFE_PP0P_
   func_slow       clk_cfg   3.632     14.318    32      u_csr.counter_q[7][11]$_DFF_PP0_                            u_csr.table_data_q[43]$_DFF_PP0_
   func_slow       clk_cfg   3.663     14.293    32      u_csr.counter_q[7][11]$_DFF_PP0_                            u_csr.table_data_q[11]$_DFF_PP0_
   func_slow       clk_cfg   3.850     14.010    30      u_csr.counter_q[7][11]$_DFF_PP0_                            u_csr.mac_addr_q[43]$_DFF_PP0_
   func_slow       clk_mac   0.902     8.723     51      u_csr.event_q[10]$_DFF_PP0_                                 u_csr.counter_q[9][31]$_DFF_PP0_
   func_slow       clk_mac   0.932     8.699     47      u_csr.event_q[1]$_DFF_PP0_                                  u_csr.counter_q[1][31]$_DFF_PP0_
   func_slow       clk_mac   0.950     8.690     49      u_csr.event_q[9]$_DFF_PP0_                                  u_csr.counter_q[8][31]$_DFF_PP0_
   func_slow       clk_sys   2.173     8.718     42      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[0][5]$_DFFE_PP0P_
   func_slow       clk_sys   2.212     8.588     41      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[0][1]$_DFFE_PP0P_
   func_slow       clk_sys   2.223     8.666     42      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[0][4]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================

* clk_mac: the worst paths run from the event registers through the
  32-bit increment of an event counter in the register file (up to 51
  stages) to its upper bits, as in release 1.1. Counter 9 sits behind a
  gate clone whose branch reaches the register at 1.519 ns, 0.1 ns
  before the launching register, and the placement gave the increment
  0.18 ns more wire. The slack fell from 1.177 to 0.902 ns. A carry
  look-ahead or a counter split with a registered carry would recover it.
* clk_cfg: the worst paths start at the clk_mac event counters and end
  on register-file words through the read multiplexer, with 3.6 ns of
  margin.
* clk_bb: the worst paths start at ``phy_tx_ready``, whose port budget
  takes 5.0 ns, and feed the ungated TX output bank, with 3.0 ns of
  margin.
* clk_sys: the worst paths run from the TX staging skid head to its
  data words, with 2.2 ns of margin.

The TX staging read path, from the macros ``u_txs0`` and ``u_txs1`` to
their read registers, has 1.217 and 1.126 ns of slack at the slow
corner, against 1.305 ns in release 1.1: the SRAM clock pins now sit
within 0.40 ns of the latest register rather than 0.5 ns, and the read
lost 0.179 ns. The worst read of the other macros has 1.540 ns
(``u_peer``).

The clock-gating checks of ``func`` are listed below by corner, with the
enable of the worst setup check. The enable of the TX builder's bitmap
gate is the deepest; its hold is met with 0.314 ns at the fast corner.

===============  ==========  =========  ==========================================
Corner           Setup (ns)  Hold (ns)  Worst setup end
===============  ==========  =========  ==========================================
slow_1p08V_125C  2.089       0.974      ``u_tx_builder.u_bitmap_gate.u_gate/GATE``
typ_1p20V_25C    4.570       0.545      ``u_tx_builder.u_bitmap_gate.u_gate/GATE``
fast_1p32V_m40C  6.000       0.314      ``u_tx_builder.u_bitmap_gate.u_gate/GATE``
===============  ==========  =========  ==========================================

In ``shift`` the worst gating setup is at ``u_csr.g_bank[2]`` with
33.581 ns, since the gates are held open there.

The worst hold path of each clock at the fast corner is listed below for
both modes. The two modes give the same paths.

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func_fast       clk_bb    0.144     0.641     16      u_phy_if.pack_data[20]$_DFFE_PP0P_                          u_phy_if.pack_data[21]$_DFFE_PP0P_
   func_fast       clk_cfg   0.088     0.716     25      s_axil_wdata[16]                                            u_csr.write_data_q[16]$_DFFE_PP0P_
   func_fast       clk_mac   0.103     0.767     21      scan_in[3]                                                  u_rx_parser.lookup_address[12]$_DFF_PP0_
   func_fast       clk_sys   0.091     0.731     21      s_axis_tx_tdata[13]                                         u_staging_tx.skid_data[0][13]$_DFFE_PP0P_
   shift_fast      clk_bb    0.144     0.641     16      u_phy_if.pack_data[20]$_DFFE_PP0P_                          u_phy_if.pack_data[21]$_DFFE_PP0P_
   shift_fast      clk_cfg   0.088     0.716     25      s_axil_wdata[16]                                            u_csr.write_data_q[16]$_DFFE_PP0P_
   shift_fast      clk_mac   0.103     0.767     21      scan_in[3]                                                  u_rx_parser.lookup_address[12]$_DFF_PP0_
   shift_fast      clk_sys   0.091     0.731     21      s_axis_tx_tdata[13]                                         u_staging_tx.skid_data[0][13]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================

* clk_cfg and clk_sys: inputs from the AXI4-Lite and AXI4-Stream ports,
  whose minimum input delay is 0.0 ns, to the registers behind them,
  0.088 and 0.091 ns. They are held by repair with its margin of 0.1 ns
  less the difference between the flow's extraction and sign-off's.
* clk_mac: the scan input of chain 3 into its first register, 0.103 ns.
* clk_bb: a path between two packing registers of the PHY interface,
  0.144 ns.

3 Hold buffers
==============

The hold buffers of the final netlist are listed below by cause, from
the own check with the sign-off run's parasitics, beside release 1.1.

=============================  ===========  ===========  ===========  ===========
Cause                          1.1 cells    1.1 (um2)    1.2 cells    1.2 (um2)
=============================  ===========  ===========  ===========  ===========
SRAM input pins                534          5,098.5      831          8,509.5
Scan shift                     985          7,148.7      35           261.3
clk_mac to clk_cfg             197          1,429.7      108          783.8
Other                          145          1,066.9      226          1,663.8
Total                          1,861        14,743.8     1,200        11,218.4
=============================  ===========  ===========  ===========  ===========

* SRAM input pins: the SRAM clock pins sit later against the registers
  that drive them (allowance 0.40 ns, finding E1), so their data and
  address inputs need more delay, 297 cells more than in release 1.1.
* Scan shift: the chains follow the clock branches, and 35 links remain
  where a chain passes between branches or ends at a port.
* Other: 64 of them lie on paths from input ports, and the rest on
  register paths within a domain. Runs with the leaf clusters of 100 um
  had 106 to 131 (record "ECO-ready base"), so the wider leaf clusters of
  the release add about 100.

The total is 1.28% of the 873,204 um2 of standard cells and 1.2996% of
the 863,224 um2 without the spares, under the target of 1.3% by 3.5 um2.

4 Figures
=========

The main figures of the release are listed below against release 1.1.

=========================================  ===========  ===========
Figure                                     Release 1.1  Release 1.2
=========================================  ===========  ===========
Power on the workload (mW)                 25.36        25.48
Instances at synthesis                     33,032       33,032
Instances after layout, without fill       45,039       45,845
Standard-cell area (um2)                   863,321      873,204
Spare cells (um2)                          none         9,979
Die (um)                                   3,273.60 x   3,273.60 x
                                           816.48       816.48
Hold buffers                               1,861        1,200
clk_mac insertion and skew, slow (ns)      1.993,       1.812,
                                           0.637        0.415
=========================================  ===========  ===========

The skew and insertion of every domain at three corners are in the
Pelotas-LMAC integration notes, section 4, and the power by group and
domain in section 8. The chain listing of the release layout is
``release_1_2/scan_chains.txt``, as ``flow/scan_stitch.tcl`` wrote it in
the place stage (``build/lmac/place/scan_chains.txt``).

5 Views
=======

``make views`` built the views in the same clone from the release
layout, and their checks passed 8 of 8 in 15 min 37 s. The abstract has
354 signal pins for 354 port bits and the outline 3,273.60 by 816.48 um.
Its 354 signal pins were compared, layer and rectangle, with the pins of
``signoff/footprint_1_1.def`` by a one-off script, and all are equal.
The models of both modes found every arc that the layout times (1,500
and 1,512), and the model timing matched the block's own within 20 ps,
the largest difference being hold +35.3 ps (``s_axil_wvalid``, slow) on
the safe side. The constraints check found no failing endpoint in either
mode (setup 1.083 and 4.949 ns, hold 0.342 ns, slow corner, with the
views' own parasitics). The parasitics check passed 45,908 nets at three
corners and passed over 2,184 drivers without loads, the spare cells'
open outputs among them. ``make views-check-fault`` then ran the five
fault cases of the view checks in the same clone, and each failed as it
must (Pelotas-LMAC hand-off views, section 4).

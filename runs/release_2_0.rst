.. =====================================================================
.. release_2_0.rst
.. Release 2.0 of lmac: the 135 MHz grade
.. =====================================================================

==============
Release 2.0
==============

1 Runs
======

Release 2.0 is layout run 95 at commit b9841ed. Its RTL was frozen at
commit 92ed7c8 (record "135 MHz trial to freeze"), and the later commits
change the flow's clock stage, the documents and the records only. A
fresh clone of b9841ed with an empty build folder and an empty HOME
ran ``make signoff`` (27 min 16 s, status 0), then
``signoff run signoff/lmac135.toml --release`` (14 min 52 s, status
0) and ``make views`` (13 min 6 s, status
0). The verdict lines are given below.

.. code-block:: text

   make signoff (fresh clone of b9841ed, 27 min 16 s, status 0)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 96 s
   PASS  slack        42 of 42 items passed, 285 s
   PASS  frozen       4 of 4 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 915 s
   PASS  lvs          12 of 12 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 1212 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac135: 31 passed; not applicable: rebuilt, levels, faults
   9 passed, 0 failed                                   (own checks)
   ECO cells used: 2 of 600 free spares                 (metal-only ECO trial)
   Held masks unchanged: Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2

   signoff run signoff/lmac135.toml --release (14 min 52 s, status 0)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS lmac135: 31 passed; not applicable: rebuilt, levels, faults

The netlist, DEF and GDS of the clone equal those of the release
candidate built in the working tree (``scripts/base_checksums``, all three sums equal), whose
checksums are listed below (``scripts/base_checksums``, GDS without its
dates).

.. code-block:: text

   e423219cc44fd8f535087b5bee4882863c2f88058aba3a0dfd6ee2c48a640967  lmac.v
   8fbf287a77f19f033baf3e5afc64155fc36d3f6fb81242fed6511e0252447c96  lmac.def
   92f3a17956da46b706159bd7c16f23d9b9b26debe7b28ac2db7c114025330d5b  lmac.gds (dates left out)

``make signoff`` also ran the metal-only ECO trial on the layout: an
inverter pair on two of 600 free spares, 4 nets routed alone on Metal1
to Metal4, every other net and the supplies held, and the masks from
Metal5 up unchanged. The trial's cases name the nets of the release 2.0
netlist. ``signoff run signoff/lmac_eco_trial.toml``, which includes the
``lmac135`` limits and holds the base's cells, pins and upper layers in
its frozen table, gave SIGNOFF PASS on the trial of the release
candidate (30 checks, frozen 12 of 12), with its figures recorded in
``runs/signoff.csv`` by that run.

2 Slack
=======

The slack of each mode and corner is listed below, from the sign-off
command with OCV, the 5% derates and the uncertainties of the grade
(setup 3% of each period, hold 50 ps). The clock-gating checks come from
the own check with the sign-off run's parasitics.

=====  ===============  ==========  =========  ============  ============
Mode   Corner           Setup (ns)  Hold (ns)  Gating setup  Gating hold
=====  ===============  ==========  =========  ============  ============
func   slow_1p08V_125C  0.243       0.334      0.689         0.911
func   typ_1p20V_25C    3.019       0.189      3.191         0.534
func   fast_1p32V_m40C  3.911       0.104      4.654         0.327
shift  slow_1p08V_125C  3.808       0.334      34.403        0.911
shift  typ_1p20V_25C    5.183       0.189      36.003        0.534
shift  fast_1p32V_m40C  5.975       0.104      36.915        0.327
=====  ===============  ==========  =========  ============  ============

The hold at the typical corner is 0.190 ns in both modes by the own
check, and the Gray pointers' worst skew is 0.472 ns against a
destination period of 7.407 ns (``u_staging_rx.u_sent_sync``, slow
corner).

The three worst setup paths of each clock at the slow corner in
``func`` are listed below (``scripts/timing_excerpts`` on the sign-off
reports; arrival at the endpoint, stages with the clock tree).

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func_slow       clk_bb    3.084     10.036    41      phy_tx_ready                                                u_phy_if.shift_data[1]$_DFFE_PP0P_
   func_slow       clk_bb    3.113     10.010    41      phy_tx_ready                                                u_phy_if.shift_data[14]$_DFFE_PP0P_
   func_slow       clk_bb    3.123     9.995     41      phy_tx_ready                                                u_phy_if.shift_data[8]$_DFFE_PP0P_
   func_slow       clk_cfg   2.403     13.136    38      s_axil_awvalid                                              u_csr.write_data_q[13]$_DFFE_PP0P_
   func_slow       clk_cfg   2.476     13.073    38      s_axil_awvalid                                              u_csr.write_data_q[15]$_DFFE_PP0P_
   func_slow       clk_cfg   2.488     13.058    38      s_axil_awvalid                                              u_csr.write_data_q[31]$_DFFE_PP0P_
   func_slow       clk_mac   0.243     8.203     18      u_txs0.u_mem                                                u_txs0.a_read_data[31]$_DFF_P_
   func_slow       clk_mac   0.244     8.202     18      u_txs0.u_mem                                                u_txs0.a_read_data[30]$_DFF_P_
   func_slow       clk_mac   0.248     8.199     18      u_txs0.u_mem                                                u_txs0.a_read_data[29]$_DFF_P_
   func_slow       clk_sys   1.516     9.551     46      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[1][5]$_DFFE_PP0P_
   func_slow       clk_sys   1.571     9.519     46      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[1][3]$_DFFE_PP0P_
   func_slow       clk_sys   1.649     9.446     46      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[1][2]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================

* clk_mac: the TX staging reads of ``u_txs0`` bind, as planned. The
  logic paths that the trial cut no longer appear among the worst.
* clk_cfg: the AXI4-Lite write valid, whose port budget of 9.5 ns leaves
  4.87 ns in the 14.814 ns period, into the register file's write word.
* clk_bb and clk_sys: the PHY's ``phy_tx_ready`` into the TX output bank
  and the TX staging skid buffer, as in release 1.3.

The worst hold path of each clock at the fast corner is listed below for
both modes, which give the same paths.

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func_fast       clk_bb    0.136     0.672     22      phy_rx_vector[6]                                            u_phy_if.rx_vector_q[6]$_DFF_PP0_
   func_fast       clk_cfg   0.104     0.718     27      s_axil_awaddr[10]                                           u_csr.address_q[8]$_DFFE_PP0P_
   func_fast       clk_mac   0.120     1.046     21      u_scoreboard.host_data[63]$_DFF_PP0_                        u_bitmap.u_mem
   func_fast       clk_sys   0.118     0.817     23      s_axis_tx_tdata[11]                                         u_staging_tx.skid_data[1][11]$_DFFE_PP0P_
   shift_fast      clk_bb    0.136     0.672     22      phy_rx_vector[6]                                            u_phy_if.rx_vector_q[6]$_DFF_PP0_
   shift_fast      clk_cfg   0.104     0.718     27      s_axil_awaddr[10]                                           u_csr.address_q[8]$_DFFE_PP0P_
   shift_fast      clk_mac   0.120     1.046     21      u_scoreboard.host_data[63]$_DFF_PP0_                        u_bitmap.u_mem
   shift_fast      clk_sys   0.118     0.817     23      s_axis_tx_tdata[11]                                         u_staging_tx.skid_data[1][11]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================

The input ports, whose minimum input delay is 0.0 ns, and a data input
of the bitmap macro hold with 0.104 to 0.136 ns, by the repair's margin
of 0.1 ns less the difference between the flow's extraction and the
sign-off's.

3 SRAM reads
============

The clock stage moved the clock pin of each TX staging read port up its
tree until it came at least 0.55 ns before the latest clk_mac register,
on placement estimates with the latest register raised by 0.05 ns, and
delayed a pin that came earlier than 0.62 ns (Pelotas-LMAC
specification, section 12.2). Its lines for the two read ports were:

.. code-block:: text

   SRAM clock u_txs0.u_mem/A_CLK of clk_mac: 1 levels up, 1 delay cells, 0.553 ns before the latest register
   SRAM clock u_txs1.u_mem/A_CLK of clk_mac: 1 levels up, 0 delay cells, 0.589 ns before the latest register

The two worst read paths at the slow corner are listed below from the
sign-off reports. The capture registers lie beside the macro pins in
the TX capture regions, so each read path has one stage.

==========  ============  ================  ===========  ===========  ==========
Port        SRAM clock    Capture register  Clock to     Slack (ns)   Endpoint
            (ns)          clock (ns)        data (ns)
==========  ============  ================  ===========  ===========  ==========
u_txs0 A    1.264         1.521             6.939        0.243        bit 31
u_txs1 A    1.171         1.537             about 6.9    0.257        bit 30
==========  ============  ================  ===========  ===========  ==========

Against its own capture register the SRAM clock comes 0.257 and
0.366 ns early; against the latest clk_mac register, 0.55 to 0.59 ns,
which is the offset that the skew check counts. The single-port macros
and the RX staging reads keep more than a nanosecond. No even and odd
alternation of the two-port macros was needed.

4 Hold buffers
==============

The hold buffers of the final netlist are listed below by cause, from
the own check with the sign-off run's parasitics, beside release 1.3.

=============================  ===========  ===========  ===========  ===========
Cause                          1.3 cells    1.3 (um2)    2.0 cells    2.0 (um2)
=============================  ===========  ===========  ===========  ===========
SRAM input pins                831          8,509.5      635          5,878.7
Scan shift                     35           261.3        30           217.7
clk_mac to clk_cfg             108          783.8        113          820.1
Other                          226          1,663.8      61           471.7
Spares as delay                0            0.0          0            0.0
Total                          1,200        11,218.4     839          7,388.2
=============================  ===========  ===========  ===========  ===========

The total is 0.85% of the 868,519 um2 of standard cells and 0.86%
without the 9,979 um2 of spares, under the 1.3% target and the 8%
limit. 41 of the other hold buffers lie on paths from input ports.

5 Clocks
========

Insertion delay and skew of each domain are listed below at the three
corners, from the own check with the sign-off run's parasitics. The
SRAM clock pins count as sinks, so the offset of section 3 is part of
the clk_mac and clk_sys skew.

=======  ===========  ===========  ===========  ===========  ===========  ===========
Clock    Slow ins.    Slow skew    Typ. ins.    Typ. skew    Fast ins.    Fast skew
=======  ===========  ===========  ===========  ===========  ===========  ===========
clk_mac  1.831        0.660        1.133        0.398        0.730        0.251
clk_cfg  1.663        0.078        1.026        0.047        0.673        0.030
clk_bb   1.560        0.161        0.971        0.097        0.630        0.057
clk_sys  1.845        0.544        1.145        0.329        0.770        0.229
=======  ===========  ===========  ===========  ===========  ===========  ===========

All lie under the limits of 0.7 ns of skew and 2.7 ns of insertion. The
earliest clk_mac and clk_sys sinks are the clock pins of ``u_txs1``.

6 Figures
=========

The main figures of the release are listed below against release 1.3.

=========================================  ================  ================
Figure                                     Release 1.3       Release 2.0
=========================================  ================  ================
clk_mac                                    115 MHz           135 MHz
Power on the workload, typical (mW)        25.49             28.24
Clock tree power (mW)                      not listed        8.95
Instances at synthesis (sign-off)          33,114            32,981
Instances after layout, without fill       45,845            45,359
Standard-cell area (um2)                   873,204           868,519
Flip-flops                                 7,888             7,937
Scan chains (flip-flops)                   985 to 989        988 to 994
Static drop, worst rail                    0.053%            0.065% (0.78 mV)
Lines and branches reached                 98.0%, 96.0%      97.7%, 95.6%
Mutants, all and control                   27/30, 19/20      28/30, 19/20
Response latency, workload                 137.5 ns          125 ns
=========================================  ================  ================

Power is 28.24 mW against the goal of 31.0 mW: 22.60 mW internal,
5.62 mW switching and 0.013 mW leakage, of which the clock tree takes
8.95 mW and the SRAM macros 2.08 mW. Release 1.3's 25.49 mW scaled by
135/115 would be 29.9 mW.

7 Trial, first and last
=======================

The trial's failing setup endpoints at placement by cause went from the
survey's 140 to the 64 TX staging reads of the frozen RTL (record "135
MHz trial to freeze", section 2). The first and last rows are listed
below.

==========================================  ============  ============
Cause at placement, slow corner             Run 82        Run 93
==========================================  ============  ============
SRAM read ``u_txs1`` (offset 0.000 ns)      32, -0.587    32, -0.167
SRAM read ``u_txs0`` (offset 0.000 ns)      32, -0.119    32, -0.127
Logic depth, scoreboard                     60, -0.539    0
Logic depth, register file                  1, -0.040     0
Wire, clk_bb reset request to TX builder    15, -0.356    0
Failing endpoints, WNS, TNS (ns)            140, -0.587,  64, -0.167,
                                            -22.645       -4.812
==========================================  ============  ============

After the freeze only the clock stage changed. Run 93 through routing,
with the clock pins of every SRAM moved up to 0.55 ns and delayed by
the largest buffer, passed every check of the sign-off but ``record``
(whose file then held release 1.3's figures), with 0.239 ns of setup
slack. Run 94 took the window of 0.55 to 0.65 ns for every SRAM and the
smallest buffer as delay, and gave SIGNOFF PASS, but the own skew check
read 0.736 ns on clk_sys (the write port of ``u_txs1``, moved up its
tree) and 0.676 ns on clk_mac. Run 95 applies the least offset to the
TX staging read pins alone, with an allowance of 0.62 ns, and passes
both.

8 Views
=======

``make views`` built the views of the release layout: GDS, LEF, Liberty
models of both modes at the slow, typical and fast corners, each written
in a session of its own, the netlist, SPEF of three corners and the SDC
of both modes. Their checks passed 8 of 8, and ``scripts/lef_footprint``
found the abstract's outline (3,273.60 by 816.48 um) and its 356 pins,
with layer and rectangle, equal to ``signoff/footprint_1_1.def``.
These are the runs of the fresh clone. ``make views-check-fault`` (the
five fault cases of the view checks) and ``make views-footprint-fault``
(an abstract with ``phy_cca`` moved one track) were run on the views of
the identical release candidate in the working tree, and each check
failed on its case as expected.

The excerpts of the clone's logs are kept in ``runs/release_2_0``:
``signoff.txt`` (``make signoff``), ``release.txt``, ``views.txt``, the
checksums and the chain listing of the placement stage
(``scan_chains.txt``).

9 Not run and open
==================

The sign-off's ``record`` check compares the main figures with
``runs/signoff.csv``, which the release candidate's run recorded; CI
cannot record. The coverage and mutant figures are those of the locked
bench; the added cases of ``tests/cases/speed_grade/tb_cases.patch``
run in CI on copies of the sources but are not in the sign-off's
figures until they are folded into the locked bench. The own power
breakdown (``make power-breakdown``) and the gate activity were not run
for this release.

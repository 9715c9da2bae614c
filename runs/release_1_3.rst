.. =====================================================================
.. release_1_3.rst
.. Clean-checkout sign-off and release run of lmac 1.3
.. =====================================================================

==============================
Release 1.3
==============================

1 Runs
======

The release was built from a fresh clone of commit ab4724c, made beside
the project's workspace so that the lock check finds the locked files,
with an empty build folder and HOME pointing at an empty folder. ``make
signoff`` synthesized the release 1.2 RTL, ran the whole flow to GDS
(layout run 76 again), applied the patches of ``eco/rx_restart`` to a
copy of the sources, synthesized the copy with the same script, put the
gate patch on the rebuilt base (layout run 81), and ran in turn
``signoff run signoff/lmac.toml``, the own checks of the base, the base
checksums, ``signoff run signoff/lmac_rx_restart.toml``, the own checks
of the ECO layout with the report of the paths through the spares, and
the base's proof on the ECO netlist. ``signoff run
signoff/lmac_rx_restart.toml --release`` then ran in the same clone on
the same build. ``git diff 47eef45 -- rtl tb model design.json`` is
empty at the release commit.

The verdict lines of the two sign-off runs of ``make signoff`` are given
below, main lines only. Each passed 31 checks with the lock check, and
the own checks passed 9 of 9 on each layout (last line of each block).
``make signoff`` took 59 min 36 s and ended with status 0.

.. code-block:: text

   signoff 1.6d: lmac (block, ihp-sg13g2)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 69 s
   PASS  slack        42 of 42 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  frozen       4 of 4 items passed, 429 s
   PASS  routing      6 of 6 items passed, 831 s
   PASS  lvs          12 of 12 items passed, 1081 s
   PASS  drc          3 of 3 items passed, 1247 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac: 31 passed; not applicable: rebuilt, levels, faults
   9 passed, 0 failed

   signoff 1.6d: lmac-rx-restart (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 78 s
   PASS  electrical   19 of 19 items passed, 229 s
   PASS  slack        42 of 42 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  coverage     3 of 3 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 457 s
   PASS  frozen       12 of 12 items passed, 529 s
   PASS  power        6 of 6 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 679 s
   PASS  ir           2 of 2 items passed, 814 s
   PASS  routing      6 of 6 items passed, 926 s
   PASS  lvs          12 of 12 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1310 s
   PASS  rtl          7 of 7 items passed, 1353 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac-rx-restart: 31 passed; not applicable: rebuilt, levels, faults
   9 passed, 0 failed

``signoff run signoff/lmac_rx_restart.toml --release`` then gave the
lines below in 17 min 11 s (31 checks passed, nothing pending, main
lines shown).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 57 s
   PASS  slack        42 of 42 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 349 s
   PASS  gatesim      24 of 24 items passed, 442 s
   PASS  frozen       12 of 12 items passed, 449 s
   PASS  power        6 of 6 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 677 s
   PASS  ir           2 of 2 items passed, 682 s
   PASS  routing      6 of 6 items passed, 716 s
   PASS  lvs          12 of 12 items passed, 902 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  rtl          7 of 7 items passed, 1022 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac-rx-restart: 31 passed; not applicable: rebuilt, levels, faults

The ECO netlist, the patched synthesis and the ECO DEF of the clone are
byte for byte those of the working checkout's build. CI (``.ci/run`` on
a fresh clone of the same commit with an empty HOME) passed 13 of 13
steps in 11 min 23 s, the ECO's bench on its patched copy among them
(53 s).

2 Base
======

The base is the release 1.2 layout as make rebuilds it from the release
commit. ``scripts/base_checksums`` gave the sums below for its netlist,
DEF and GDS, with the dates that the GDS writer stamps into the library
and structure records left out. A build of commit 47eef45 in a clone of
its own, made earlier in the same way, gave the same three sums, which
``runs/release_1_3/base_checksums.txt`` keeps; ``make base-checksums``
compares every rebuild with it and fails on a changed sum (``make
base-checksums-fault``).

.. code-block:: text

   2f9ff2a1f15625d3c5aff2b3969870aa81f7d8b049f6d2ea6408eed19b992c99  lmac.v
   cb5f23b6cac52f7c04c934389f93d3d3f8943bc4f9a9ccf5f87a758b2c3602fb  lmac.def
   3687509ebb44fde31a3cfb50f392fd8070fa2f9c9b316f78c999b934857f9320  lmac.gds (dates left out)
   base_checksums: all three equal runs/release_1_3/base_checksums.txt

The base's own configuration passed as in release 1.2 (31 checks), with
its own checks 9 of 9.

3 The ECO
=========

The stage put seven gates on spares and moved two pins of the base. It
printed the lines below, and the mask comparison followed.

.. code-block:: text

   ECO cells used: 7 of 600 free spares
   ECO nets routed alone on Metal1 to Metal4: 17
   ECO other nets moved: 0, every other net and the supplies held
   ECO layers held as in the base: Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
   ECO run time: 81.8 s
   Masks changed: 7 (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3)
   Held masks unchanged: Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2

The stage took 81.8 s, the mask comparison about a minute more. The
frozen figures of sign-off are listed below.

==============================  ==========
Figure                          Value
==============================  ==========
cells_added                     0
cells_removed                   0
cells_resized                   0
cells_moved                     0
nets_rerouted                   17
Masks changed                   7
Held layers changed             0 of 6
==============================  ==========

The spares used and their distances from the centroid of the pins that
they join are listed below, from the stage's report. The repeater in
group 22 lies midway on the 800 um crossing.

===============  =========  ===================  =============
Gate             Master     Spare                Distance (um)
===============  =========  ===================  =============
requested_n      inv_1      spare_024_inv_0      126.4
load             nand2_1    spare_024_nand2_0    135.6
hold_open        a21oi_1    spare_024_a21oi_0    89.6
relay_east       buf_2      spare_024_buf_0      4.8
relay_west       buf_2      spare_022_buf_0      380.6
take_n           nand2_1    spare_020_nand2_0    233.9
take             inv_1      spare_020_inv_0      101.4
===============  =========  ===================  =============

The spare check then gave 7 gates and no flip-flop used (budget 30 and
4), the free AOI21 and buf_2 spares within 212.1 um of every site, and
every other master within 136.0 um.

4 Equivalence
=============

The ECO configuration's equivalence check (``equiv``) proved the ECO
netlist equal to the synthesized patched RTL, register by register, and
its RTL check (``rtl``) equal to the patched RTL, with scan_en held at 0
(6 of 6 and 7 of 7 items). ``make eco-equiv`` proved it too in the tool
layer's job. The base configuration's equivalence check, run once on the
ECO netlist by ``make eco-base-proof``, failed at exactly the 32
registers that ``eco/rx_restart/changed_registers.txt`` names, and at
nothing else:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 103 s
         fail registers: 32 of 7888 registers' next states differ from the synthesised
         netlist: u_phy_if.rx_open, u_phy_if.rxw_bytes[0], u_phy_if.rxw_bytes[1],
         u_phy_if.rxw_bytes[2], u_phy_if.rxw_error and 27 more
   The base's proof fails at exactly the 32 registers of eco/rx_restart/changed_registers.txt

The 32 registers are ``rx_open``, the RX word register (``rxw_valid``,
``rxw_start``, ``rxw_last``, ``rxw_error``, ``rxw_bytes``) and the read,
head, select and published pointers of the PHY RX FIFO.

5 Slack
=======

Setup and hold slack of the ECO layout are listed below by mode and
corner, from its sign-off run, with the clock-gating checks of the own
check. Only the functional setup at the slow and typical corners moved
from release 1.2 (0.902 and 3.651 ns), both on the path of the new hold.

=====  ===============  ==========  =========  ============  ============
Mode   Corner           Setup (ns)  Hold (ns)  Gating setup  Gating hold
=====  ===============  ==========  =========  ============  ============
func   slow_1p08V_125C  0.493       0.324      2.089         0.974
func   typ_1p20V_25C    3.623       0.174      4.570         0.545
func   fast_1p32V_m40C  4.196       0.088      6.000         0.314
shift  slow_1p08V_125C  4.857       0.324      33.581        0.974
shift  typ_1p20V_25C    6.348       0.174      35.514        0.545
shift  fast_1p32V_m40C  7.189       0.088      36.597        0.314
=====  ===============  ==========  =========  ============  ============

The paths through each spare that the ECO uses are listed below, worst
setup and hold through the spare's output at each corner in the
functional mode (``scripts/spare_paths``, with sign-off's parasitics).
Every path through the hold gates ends at the FIFO pointers, and hold
has at least 0.528 ns. In the shift mode the same paths have at least
40.558 ns of setup.

=====================  ===========  ==========  ==========  ==========  =========  =========  =========
Spare                  Gate         Setup slow  Setup typ   Setup fast  Hold slow  Hold typ   Hold fast
=====================  ===========  ==========  ==========  ==========  =========  =========  =========
spare_024_inv_0        requested_n  2.373       4.787       6.152       2.120      1.227      0.730
spare_024_nand2_0      load         0.492       3.623       5.402       2.120      1.227      0.730
spare_024_a21oi_0      hold_open    0.492       3.623       5.402       2.120      1.227      0.730
spare_024_buf_0        relay_east   0.492       3.623       5.402       2.120      1.227      0.730
spare_022_buf_0        relay_west   0.492       3.623       5.402       2.120      1.227      0.730
spare_020_nand2_0      take_n       0.492       3.623       5.402       1.464      0.871      0.528
spare_020_inv_0        take         0.492       3.623       5.402       1.464      0.871      0.528
=====================  ===========  ==========  ==========  ==========  =========  =========  =========

The three worst setup paths of each clock at the slow corner are listed
below (``scripts/timing_excerpts`` on the sign-off reports; arrival at
the endpoint, in ns). The clk_mac paths are those of the new hold: from
the frame type register through ``sb_load``, its inv_2, the three hold
gates, the two repeaters, the read enable and the FIFO's pointer logic
into the published read pointer, 49 stages. The others are those of
release 1.2.

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func slow       clk_bb    2.987     10.134    37      phy_tx_ready                                                u_phy_if.shift_data[0]$_DFFE_PP0P_
   func slow       clk_bb    2.988     10.132    37      phy_tx_ready                                                u_phy_if.shift_data[5]$_DFFE_PP0P_
   func slow       clk_bb    3.009     10.119    37      phy_tx_ready                                                u_phy_if.shift_data[3]$_DFFE_PP0P_
   func slow       clk_cfg   3.632     14.318    32      u_csr.counter_q[7][11]$_DFF_PP0_                            u_csr.table_data_q[43]$_DFF_PP0_
   func slow       clk_cfg   3.663     14.293    32      u_csr.counter_q[7][11]$_DFF_PP0_                            u_csr.table_data_q[11]$_DFF_PP0_
   func slow       clk_cfg   3.850     14.010    30      u_csr.counter_q[7][11]$_DFF_PP0_                            u_csr.mac_addr_q[43]$_DFF_PP0_
   func slow       clk_mac   0.492     9.059     49      u_rx_parser.frame_type[0]$_DFFE_PP0P_                       u_phy_if.u_rx_fifo.published_binary[1]$_DFFE_PP0P_
   func slow       clk_mac   0.719     8.865     49      u_rx_parser.frame_type[0]$_DFFE_PP0P_                       u_phy_if.u_rx_fifo.published_binary[0]$_DFFE_PP0P_
   func slow       clk_mac   0.740     8.834     49      u_rx_parser.frame_type[0]$_DFFE_PP0P_                       u_phy_if.u_rx_fifo.read_gray[0]$_DFFE_PP0P_
   func slow       clk_sys   2.173     8.718     42      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[0][5]$_DFFE_PP0P_
   func slow       clk_sys   2.212     8.588     41      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[0][1]$_DFFE_PP0P_
   func slow       clk_sys   2.223     8.666     42      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[0][4]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================

The worst hold path of each clock at the fast corner is listed below in
both modes. They are those of release 1.2, the lowest being the host
write data into the clk_cfg register file (0.088 ns), limited by the
port budget of ``s_axil_wdata``.

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func fast       clk_bb    0.144     0.641     16      u_phy_if.pack_data[20]$_DFFE_PP0P_                          u_phy_if.pack_data[21]$_DFFE_PP0P_
   func fast       clk_cfg   0.088     0.716     25      s_axil_wdata[16]                                            u_csr.write_data_q[16]$_DFFE_PP0P_
   func fast       clk_mac   0.103     0.767     21      scan_in[3]                                                  u_rx_parser.lookup_address[12]$_DFF_PP0_
   func fast       clk_sys   0.091     0.731     21      s_axis_tx_tdata[13]                                         u_staging_tx.skid_data[0][13]$_DFFE_PP0P_
   shift fast      clk_bb    0.144     0.641     16      u_phy_if.pack_data[20]$_DFFE_PP0P_                          u_phy_if.pack_data[21]$_DFFE_PP0P_
   shift fast      clk_cfg   0.088     0.716     25      s_axil_wdata[16]                                            u_csr.write_data_q[16]$_DFFE_PP0P_
   shift fast      clk_mac   0.103     0.767     21      scan_in[3]                                                  u_rx_parser.lookup_address[12]$_DFF_PP0_
   shift fast      clk_sys   0.091     0.731     21      s_axis_tx_tdata[13]                                         u_staging_tx.skid_data[0][13]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================


6 Hold buffers
==============

The hold table by cause of the ECO layout is that of release 1.2, since
the ECO adds no cell. No spare serves as a delay.

=============================  ===========  ===========  ==============
Cause                          Cells        Area (um2)   Share of cells
=============================  ===========  ===========  ==============
SRAM input pins                831          8,509.5      0.97%
Scan shift                     35           261.3        0.03%
clk_mac to clk_cfg             108          783.8        0.09%
Other                          226          1,663.8      0.19%
Spares as delay                0            0.0          0.00%
Total                          1,200        11,218.4     1.28%
=============================  ===========  ===========  ==============

7 Views
=======

``make eco-views`` built the views from the ECO layout in the same
clone, and their checks passed 8 of 8 in 13 min 24 s. The abstract has
354 signal pins for 354 port bits, 546 pin shapes and the outline
3,273.60 by 816.48 um, and ``scripts/lef_footprint`` found its outline
and all 356 pins, layer and rectangle, equal to those of
``signoff/footprint_1_1.def``, which release 1.2 keeps. The models of
both modes found every arc that the layout times (1,500 and 1,512) and
matched the block's own timing within 20 ps, the largest difference
being hold +35.3 ps (``s_axil_wvalid``, slow) on the safe side. The
constraints check found no failing endpoint in either mode. ``make
views-check-fault`` on the ECO's views in the same clone made each of
the five checks fail on its damaged copy, as it must (3 min 14 s).

.. code-block:: text

   abstract: PASS, 354 signal pins of 354 RTL port bits, 546 pin shapes, outline 3273.60 x 816.48 um
   constraints (func): PASS, 4 clocks, setup 0.717 ns with 0 failing of 24126 endpoints, hold 0.342 ns
   constraints (shift): PASS, 4 clocks, setup 4.949 ns with 0 failing of 24118 endpoints, hold 0.342 ns
   8 passed, 0 failed
   lef_footprint: PASS, outline and 356 pins equal, layer and rectangle

8 Fault cases and what was not run
===================================

``make own-faults`` with the ECO layout's settings in the same clone made
every own check fail on its fault case, 9 of 9; the spare-cell case, run
again with the ECO's list of used spares, failed on its one fault, a
site 299.7 um from the nearest group. On the base in the working
checkout the own fault cases failed 9 of 9 as well. The ECO's own fault
targets (``make base-checksums-fault``, ``make eco-base-proof-fault``,
``make eco-spare-paths-fault``, ``make eco-trial-faults``, ``make
mask-changes-fault``, ``make picture-eco-fault``) each failed as they
must in the working checkout.

The kit's extra DRC rules and density rules, and a gate simulation of
the new cases on the release 1.2 netlist, were not run.

9 Rebuild under the lock of the 135 MHz grade
==============================================

The lock gained the limits of level ``lmac135``, and the modes and the
power goal of the 115 MHz releases moved from ``lmac_design.toml`` into
``signoff/lmac_release1.toml``, which the base, ECO and trial
configurations include. ``make signoff`` was therefore run again from a
fresh clone of commit 48b7129 with an empty build folder and an empty
HOME (62 min 7 s, status 0), followed by ``signoff run
signoff/lmac_rx_restart.toml --release`` (24 min 55 s, status 0). The
later commits change no target, script or configuration that these runs
use: the Makefile gains the grade's targets and CI steps, and the rest
are the grade's scripts, cases, records and documents.

======================================  ========================================================
Run                                     Result
======================================  ========================================================
``signoff run signoff/lmac.toml``       SIGNOFF PASS, 31 passed, lock 3 of 3
Own checks, base                        9 of 9
``make base-checksums``                 all three equal ``runs/release_1_3/base_checksums.txt``
Sign-off of lmac_rx_restart.toml        SIGNOFF PASS, 31 passed, lock 2 of 2
Own checks and spare paths, ECO         9 of 9, spare paths PASS in both modes
``make eco-base-proof``                 fails at exactly the 32 registers, as it must
Release run of the ECO                  SIGNOFF PASS, 31 passed, nothing pending
======================================  ========================================================

The main figures equal those of section 5: setup slack 0.902 ns for the
base and 0.493 ns for the ECO at the slow corner, hold 0.088 ns, and
25.48 and 25.49 mW on the workload.

10 Rebuild from the release commit
==================================

Release 2.0 moved the rx_restart change into the RTL and the lmac135
bench into the lock, so release 1.3 is built from its own commit. A
fresh clone of commit ab4724c with an empty build folder and an empty
HOME ran ``make eco-layout`` (the base through its GDS, then the
metal-only ECO, 10 min 4 s, status 0), ``make base-checksums`` and
``scripts/base_checksums`` on both final folders. The base's netlist,
DEF and GDS equal ``runs/release_1_3/base_checksums.txt``, those of
release 1.2. The ECO layout's are recorded in
``runs/release_1_3/eco_checksums.txt``, and its held masks were
reported unchanged.

=====================  ================================================================
File                   SHA-256 (ECO layout of ab4724c)
=====================  ================================================================
lmac.v                 ca28c1ed20bab800acf8c0a1d21cae54f90f0b02f3723a3a75c020153d163989
lmac.def               00d80f2ee28037126850d3990452a18a639358138e126d7fbecdd8b5a284bbf1
lmac.gds               81e2be765132c63250dd4ed53cc7269152ca67c11aad5c74a7557623f5b9fa65
=====================  ================================================================

The sign-off of that commit is not repeated against the lock of release
2.0, which fails it by design. On the clone, the lock check alone
(``signoff run signoff/lmac_rx_restart.toml --only lock``) reports "2 of 5 locked files are missing or
changed: signoff/lmac135.limits.toml, tb/lmac_tb.sv". The verdicts of
sections 5 and 9 stand as recorded against the lock of their time.

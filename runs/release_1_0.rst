.. =====================================================================
.. release_1_0.rst
.. Clean-checkout sign-off and release run of lmac 1.0
.. =====================================================================

==============================
Release 1.0
==============================

1 Runs
======

The release was built from a fresh clone of commit 93f1163 with an empty
build folder (``/var/cache/lmac-fresh``, not a link), with HOME pointing
at an empty folder. ``make signoff`` synthesized the RTL, ran the whole
flow to GDS (layout runs 39 to 42), then ``signoff run
signoff/lmac.toml`` and the own checks. ``signoff run signoff/lmac.toml
--release`` then ran in the same clone on the same build. The synthesized
netlist and the final DEF of the clone are byte for byte those of the
working checkout's build of the same commit. The verdict lines of ``make
signoff`` are given below.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  slack        42 of 42 items passed, 210 s
   PASS  gatesim      24 of 24 items passed, 458 s
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  routing      6 of 6 items passed, 921 s
   PASS  lvs          12 of 12 items passed, 1007 s
   PASS  drc          3 of 3 items passed, 1173 s
   PASS  rtl          7 of 7 items passed, 1262 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   7 passed, 0 failed

The last line is that of the own checks. The lock check is not
applicable in a clone outside the project's workspace, because the
locked files are not beside it. ``signoff lock`` in the working checkout
of the same commit gave LOCK PASS. The release run gave the lines below.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  bench        18 of 18 items passed, 55 s
   PASS  slack        42 of 42 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 638 s
   PASS  ir           2 of 2 items passed, 728 s
   PASS  routing      6 of 6 items passed, 866 s
   PASS  lvs          12 of 12 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1105 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 1230 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both runs gave the same figures, which also match ``runs/signoff.csv``
within its bounds (check ``record``). ``make views`` then built the views
in the same clone from the same layout, and their checks passed 8 of 8,
with each of the five fault cases failing as it must (Pelotas-LMAC
hand-off views, section 4).

Because the lock check had nothing to compare in that clone, the release
run was repeated in a second fresh clone of 93f1163 made beside the
project's workspace, where the locked files are found. ``make final``
there gave a final DEF byte for byte equal to that of the first clone,
and ``signoff run signoff/lmac.toml --release`` gave the lines below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Slack
=======

The slack of each mode and corner is listed below, with extracted
parasitics, 5% derates and the locked uncertainty.

=====  ===============  ==========  =========
Mode   Corner           Setup (ns)  Hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  1.024       0.300
func   typ_1p20V_25C    3.460       0.167
func   fast_1p32V_m40C  4.087       0.090
shift  slow_1p08V_125C  5.034       0.300
shift  typ_1p20V_25C    6.473       0.167
shift  fast_1p32V_m40C  7.295       0.090
=====  ===============  ==========  =========

The three worst setup paths of each clock at the slow corner in ``func``
are listed below, from the sign-off command's timing reports, which keep
the five worst paths of each group. ``scripts/timing_excerpts`` wrote
the table. Arrival is at the endpoint, and stages count the report lines
with a cell, the clock tree included.

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func_slow       clk_bb    3.035     9.697     37      phy_tx_ready                                                u_phy_if.phy_tx_data[5]$_DFFE_PP0P_
   func_slow       clk_bb    3.047     9.687     37      phy_tx_ready                                                u_phy_if.phy_tx_data[2]$_DFFE_PP0P_
   func_slow       clk_bb    3.054     9.681     37      phy_tx_ready                                                u_phy_if.phy_tx_data[0]$_DFFE_PP0P_
   func_slow       clk_cfg   2.065     15.780    35      u_chan_access.nav_us[5]$_DFF_PP0_                           u_csr.edca_q[1][5]$_DFFE_PP0P_
   func_slow       clk_cfg   2.067     15.781    35      u_chan_access.nav_us[5]$_DFF_PP0_                           u_csr.beacon_mcs_q[5]$_DFFE_PP0P_
   func_slow       clk_cfg   2.068     15.780    35      u_chan_access.nav_us[5]$_DFF_PP0_                           u_csr.resp_mcs_q[5]$_DFFE_PP0P_
   func_slow       clk_mac   1.024     8.184     30      u_tx_builder.mode[1]$_DFFE_PP0P_                            u_tx_builder.stream_word[12]$_DFF_PP0_
   func_slow       clk_mac   1.123     8.383     20      u_txs1.u_mem                                                u_txs1.a_read_data[10]$_DFF_P_
   func_slow       clk_mac   1.124     8.398     21      u_txs1.u_mem                                                u_txs1.a_read_data[31]$_DFF_P_
   func_slow       clk_sys   2.105     8.431     36      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[0][0]$_DFFE_PP0P_
   func_slow       clk_sys   2.247     8.404     36      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[0][4]$_DFFE_PP0P_
   func_slow       clk_sys   2.261     8.367     36      u_staging_tx.skid_head$_DFFE_PP0P_                          u_staging_tx.skid_data[0][2]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================

* clk_mac: the worst path runs from the TX builder's mode register to
  ``stream_word[12]`` through eight gates. Two of them are single-drive
  NAND3 cells driving about 95 fF each, with a slew of 1.3 ns, which
  take 2.7 ns of the path. Repair stopped once the path met. Sizing those
  two drivers or buffering their nets would be tried next. The next two
  paths are reads of ``u_txs1``, bound by the macro's clock-to-output.
* clk_cfg: the worst paths start at clk_mac registers (``nav_us``) and
  end on clk_cfg registers of the register file, through the read
  multiplexer. They have 2.1 ns of margin. Registering the read data in
  clk_mac before the multiplexer would gain most of the path.
* clk_bb: the worst paths start at ``phy_tx_ready``, whose port budget
  takes 5.0 ns, and feed the TX output registers. Nothing needs to be
  done at 3.0 ns of slack.
* clk_sys: the worst paths run from the TX staging skid head to its data
  registers. A copy of the head register for each half of the skid
  buffer would cut their fanout.

The worst hold path of each clock at the fast corner is listed below for
both modes. The two modes give the same paths, since ``shift`` differs
only in the clock periods and the case values of ``scan_en`` and
``test_mode``, and the scan paths hold more margin.

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func_fast       clk_bb    0.153     0.539     16      u_phy_if.shift_data[11]$_DFFE_PP0P_                         u_phy_if.shift_data[8]$_DFFE_PP0P_
   func_fast       clk_cfg   0.101     0.717     26      s_axil_wdata[26]                                            u_csr.write_data_q[26]$_DFFE_PP0P_
   func_fast       clk_mac   0.090     0.931     22      u_staging_rx.status_value[63]$_DFFE_PP0P_                   u_rxs1.u_mem
   func_fast       clk_sys   0.113     0.641     21      s_axis_tx_tdata[4]                                          u_staging_tx.skid_data[1][4]$_DFFE_PP0P_
   shift_fast      clk_bb    0.153     0.539     16      u_phy_if.shift_data[11]$_DFFE_PP0P_                         u_phy_if.shift_data[8]$_DFFE_PP0P_
   shift_fast      clk_cfg   0.101     0.717     26      s_axil_wdata[26]                                            u_csr.write_data_q[26]$_DFFE_PP0P_
   shift_fast      clk_mac   0.090     0.931     22      u_staging_rx.status_value[63]$_DFFE_PP0P_                   u_rxs1.u_mem
   shift_fast      clk_sys   0.113     0.641     21      s_axis_tx_tdata[4]                                          u_staging_tx.skid_data[1][4]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================

The worst hold path of the block is the input of ``u_rxs1`` at 0.090 ns,
where the macro's hold requirement binds and hold repair stopped at its
margin of 0.1 ns less the extraction difference. A larger hold margin
for the SRAM inputs would be tried next, at the cost of more of the 538
SRAM hold buffers. The other clocks end on port or register paths with
0.10 ns or more.

3 Results
=========

The own checks gave the figures below.

======================================  ===============================  ===========
Check                                   Figure                           Limit
======================================  ===============================  ===========
Insertion delay, worst domain           1.565 ns (clk_mac, slow)         2.7 ns
Skew, worst domain                      0.548 ns (clk_sys, slow)         0.7 ns
Hold buffers                            615 cells, 5,637 um2, 0.64%      8%
Typical-corner hold, func and shift     0.167 ns                         0 ns
Gray pointer skew                       0.668 ns                         8.695 ns
Utilization at the start of placement   51.9%                            52%
Scan shift                              8 chains of 985 to 989           1,000
Four-state reset check                  12 control outputs known         no X
======================================  ===============================  ===========

The hold buffers of the final netlist are listed below by cause, as a
share of the standard-cell area of 886,694 um2.

=============================  =======  ===========  ==============
Cause                          Cells    Area (um2)   Share of cells
=============================  =======  ===========  ==============
SRAM input pins                538      5,078.5      0.57%
Scan shift                     52       377.4        0.04%
clk_mac to clk_cfg             6        43.5         0.00%
Other                          19       137.9        0.02%
Total                          615      5,637.3      0.64%
=============================  =======  ===========  ==============

Power on the workload is 51.18 mW at the typical corner, and the static
drop is 0.087% (1.04 mV) on VDD and 0.050% on VSS, against the block's
share of 1%. The die is 3,335.52 by 835.38 um (2,786,427 um2, 3.99:1).

4 Not checked
=============

The kit's extra DRC rules and its density rules were not run, and the
SRAM macros are black boxes in DRC and LVS. The static drop takes the
block's TopMetal1 pins as ideal supplies. One mutant survived while the
bars were met. The register comparison rests on random runs for 24 of
26,013 points, among them the CRC state and the two retimed groups of
flags.

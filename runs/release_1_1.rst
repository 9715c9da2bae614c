.. =====================================================================
.. release_1_1.rst
.. Clean-checkout sign-off and release run of lmac 1.1
.. =====================================================================

==============================
Release 1.1
==============================

1 Runs
======

The release was built from a fresh clone of commit 70bec1d, made beside
the project's workspace so that the lock check finds the locked files,
with an empty build folder and HOME pointing at an empty folder. ``make
signoff`` synthesized the RTL, ran the whole flow to GDS (layout runs 59,
63, 64 and 65), then ``signoff run signoff/lmac.toml`` and the own
checks. ``signoff run signoff/lmac.toml --release`` then ran in the same
clone on the same build. The synthesized netlist and the final DEF of
the clone are byte for byte those of the working checkout's build of the
same commit. The verdict lines of ``make signoff`` are given below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 68 s
   PASS  slack        42 of 42 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  clocks       28 of 28 items passed, 438 s
   PASS  gatesim      24 of 24 items passed, 490 s
   PASS  power        6 of 6 items passed, 630 s
   PASS  mutants      2 of 2 items passed, 660 s
   PASS  routing      6 of 6 items passed, 727 s
   PASS  ir           2 of 2 items passed, 730 s
   PASS  lvs          12 of 12 items passed, 1028 s
   PASS  rtl          7 of 7 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   8 passed, 0 failed

The last line is that of the own checks. The release run gave the lines
below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 56 s
   PASS  slack        42 of 42 items passed, 184 s
   PASS  clocks       28 of 28 items passed, 418 s
   PASS  power        6 of 6 items passed, 505 s
   PASS  mutants      2 of 2 items passed, 646 s
   PASS  ir           2 of 2 items passed, 650 s
   PASS  routing      6 of 6 items passed, 719 s
   PASS  lvs          12 of 12 items passed, 970 s
   PASS  rtl          7 of 7 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 1111 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs gave the same figures, which also match ``runs/signoff.csv``
within its bounds (check ``record``), and the lock check passed in both.
``make views`` then built the views in the same clone from the same
layout, and their checks passed 8 of 8, with each of the five fault
cases failing as it must (Pelotas-LMAC hand-off views, section 4).

2 Slack
=======

The slack of each mode and corner is listed below, with extracted
parasitics, 5% derates and the locked uncertainty. The gating columns
are the clock-gating checks at the enables of the 132 gates, from the
own check ``gating_checks`` with the same parasitics.

=====  ===============  ==========  =========  ============  ============
Mode   Corner           Setup (ns)  Hold (ns)  Gating setup  Gating hold
=====  ===============  ==========  =========  ============  ============
func   slow_1p08V_125C  1.177       0.353      2.433         0.920
func   typ_1p20V_25C    3.360       0.196      4.868         0.544
func   fast_1p32V_m40C  4.035       0.109      6.197         0.332
shift  slow_1p08V_125C  4.968       0.353      34.755        0.920
shift  typ_1p20V_25C    6.420       0.196      36.207        0.544
shift  fast_1p32V_m40C  7.241       0.109      37.032        0.332
=====  ===============  ==========  =========  ============  ============

The three worst setup paths of each clock at the slow corner in ``func``
are listed below, from the sign-off command's timing reports, which keep
the five worst paths of each group. ``scripts/timing_excerpts`` wrote
the table. Arrival is at the endpoint, and stages count the report lines
with a cell, the clock tree included.

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func_slow       clk_bb    3.146     9.860     36      phy_tx_ready                                                u_phy_if.phy_tx_data[2]$_DFFE_PP0P_
   func_slow       clk_bb    3.205     9.798     36      phy_tx_ready                                                u_phy_if.shift_data[5]$_DFFE_PP0P_
   func_slow       clk_bb    3.222     9.798     38      phy_tx_ready                                                u_phy_if.shift_data[0]$_DFFE_PP0P_
   func_slow       clk_cfg   3.481     14.589    38      u_queue_mgr.done_index[3][4]$_DFFE_PP0P_                    u_csr.beacon_mcs_q[4]$_DFFE_PP0P_
   func_slow       clk_cfg   3.499     14.577    38      u_queue_mgr.done_index[3][4]$_DFFE_PP0P_                    u_csr.ctrl_q[4]$_DFFE_PP0P_
   func_slow       clk_cfg   3.573     14.489    38      u_queue_mgr.done_index[1][1]$_DFFE_PP0P_                    u_csr.update_value_q[1]$_DFFE_PP0P_
   func_slow       clk_mac   1.177     8.538     48      u_csr.event_q[3]$_DFF_PP0_                                  u_csr.counter_q[3][31]$_DFF_PP0_
   func_slow       clk_mac   1.250     8.460     48      u_csr.event_q[3]$_DFF_PP0_                                  u_csr.counter_q[3][30]$_DFF_PP0_
   func_slow       clk_mac   1.305     8.488     21      u_txs1.u_mem                                                u_txs1.a_read_data[17]$_DFF_P_
   func_slow       clk_sys   2.167     8.296     31      m_axis_rx_tready                                            u_staging_rx.m_axis_rx_tdata[38]$_DFFE_PP0P_
   func_slow       clk_sys   2.189     8.276     31      m_axis_rx_tready                                            u_staging_rx.m_axis_rx_tdata[8]$_DFFE_PP0P_
   func_slow       clk_sys   2.192     8.293     31      m_axis_rx_tready                                            u_staging_rx.m_axis_rx_tdata[63]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================

* clk_mac: the worst paths run from ``event_q[3]`` through the 32-bit
  increment of event counter 3 in the register file, 48 stages, to its
  upper bits. The counters are gated now and keep their adders, which
  synthesis built as a ripple of half adders. A carry look-ahead, or a
  counter split into two halves with a registered carry, would be tried
  next. The third path is a read of ``u_txs1``, bound by the macro's
  clock-to-output, as in release 1.0.
* clk_cfg: the worst paths start at clk_mac registers of the queue
  manager (``done_index``) and end on register-file registers through the
  read multiplexer, with 3.5 ns of margin.
* clk_bb: the worst paths start at ``phy_tx_ready``, whose port budget
  takes 5.0 ns, and feed the ungated TX output bank, with 3.1 ns of
  margin.
* clk_sys: the worst paths start at ``m_axis_rx_tready``, whose port
  budget takes 4.5 ns, and load the RX stream output registers, with
  2.2 ns of margin.

The worst clock-gating checks at the slow corner in ``func`` are listed
below, three for each clock, from the own check's session.

=================================================  =======  =========  =========
Enable                                             Clock    Setup      Hold, fast
                                                            (ns)       (ns)
=================================================  =======  =========  =========
``u_tx_builder.u_pushed_gate``                     clk_mac  2.43
``u_tx_builder.u_start_gate``                      clk_mac  2.43
``u_tx_builder.u_bitmap_gate``                     clk_mac  2.75
``u_csr.u_table_data_high_gate``                   clk_cfg  5.43
``u_csr.u_table_data_low_gate``                    clk_cfg  5.50
``u_staging_rx.g_queue[2]``                        clk_sys  5.30
``u_phy_if.u_rx_fifo.g_entry[6]``                  clk_bb   8.70
``u_rx_parser.u_hash_gate``                        clk_mac             0.33
``u_chan_access.u_tbtt_gate``                      clk_mac             0.35
``u_csr.g_counter[8]``                             clk_mac             0.35
=================================================  =======  =========  =========

The enable of the TX builder's push counter starts at the grant register
of channel access (``grant_ac[0]``) and passes 19 cells, through the
decision to start a body and the push of the first word, to reach the
gate at 7.17 ns against 9.60 ns. It is the deepest enable, and the gate's
clock pin sees the clock 0.5 ns before its bank. Registering the body
start would cut the path to a few cells. The hold checks of the enables
are met with 0.33 ns at the fast corner, where the enables come from
registers near their gates.

The worst hold path of each clock at the fast corner is listed below for
both modes. The two modes give the same paths, since ``shift`` differs
only in the clock periods and the case values of ``scan_en`` and
``test_mode``.

.. code-block:: text

   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   Report          Clock     Slack     Arrival   Stages  Startpoint                                                  Endpoint
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================
   func_fast       clk_bb    0.134     0.628     20      u_phy_if.u_rx_fifo.storage[6][34]$_DFF_PP0_                 u_phy_if.u_rx_fifo.storage[4][28]$_DFF_PP0_
   func_fast       clk_cfg   0.109     0.768     29      s_axil_awaddr[6]                                            u_csr.address_q[4]$_DFFE_PP0P_
   func_fast       clk_mac   0.111     0.829     21      u_rx_parser.lookup_address[10]$_DFF_PP0_                    u_peer.read_data[11]$_DFF_P_
   func_fast       clk_sys   0.112     0.617     21      s_axis_tx_tdata[13]                                         u_staging_tx.skid_data[1][13]$_DFFE_PP0P_
   shift_fast      clk_bb    0.134     0.628     20      u_phy_if.u_rx_fifo.storage[6][34]$_DFF_PP0_                 u_phy_if.u_rx_fifo.storage[4][28]$_DFF_PP0_
   shift_fast      clk_cfg   0.109     0.768     29      s_axil_awaddr[6]                                            u_csr.address_q[4]$_DFFE_PP0P_
   shift_fast      clk_mac   0.111     0.829     21      u_rx_parser.lookup_address[10]$_DFF_PP0_                    u_peer.read_data[11]$_DFF_P_
   shift_fast      clk_sys   0.112     0.617     21      s_axis_tx_tdata[13]                                         u_staging_tx.skid_data[1][13]$_DFFE_PP0P_
   ==============  ========  ========  ========  ======  ==========================================================  ==========================================================

* clk_mac: the path from the RX parser's lookup address to the scan
  input of a register of the peer-table wrapper is a chain link, held
  at 0.111 ns by repair with its margin of 0.1 ns.
* clk_bb: a scan link between two RX FIFO entries, 0.134 ns.
* clk_cfg and clk_sys: inputs from the AXI4-Lite and AXI4-Stream ports,
  whose minimum input delay is 0.0 ns, to the registers behind them,
  0.109 and 0.112 ns.

3 Figures
=========

The main figures of the release are listed below against release 1.0.

=========================================  ===========  ===========
Figure                                     Release 1.0  Release 1.1
=========================================  ===========  ===========
Power on the workload (mW)                 51.18        25.36
Instances at synthesis                     40,116       33,032
Instances after layout, without fill       49,060       45,039
Standard-cell area (um2)                   886,694      863,321
Die (um)                                   3,335.52 x   3,273.60 x
                                           835.38       816.48
Hold buffers                               615          1,861
clk_mac insertion and skew, slow (ns)      1.565,       1.993,
                                           0.514        0.637
=========================================  ===========  ===========

The power and the cell area by group and kind are in the record "Clock
gating", section 6.

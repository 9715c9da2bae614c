.. =====================================================================
.. lmac135_survey.rst
.. Timing survey of the release 1.3 function at 135 MHz
.. =====================================================================

=================
135 MHz survey
=================

1 Run
=====

The release 1.3 function was synthesized and placed at the clocks of
the 135 MHz grade (level ``lmac135``: clk_mac 7.407 ns, clk_cfg
14.814 ns, clk_bb and clk_sys unchanged) before any RTL of release 2.0
is written, to find which endpoints fail and why (Pelotas-LMAC
specification, section 12). Nothing of the base changed: the
sources are the release 1.2 sources with the ``rx_restart`` patches,
copied by ``make grade-source`` with the grade's clock periods, and
synthesis runs the base's script. The constraints are the base's,
rewritten by ``scripts/grade_constraints`` with the grade's periods,
setup uncertainties (0.223 and 0.445 ns), crossing bound (7.407 ns) and
test-control budget (1.482 ns). Every changed figure is counted there,
and the script stops if a figure is missing or a base figure is left.
Scan flip-flops, clock gates, the 5% derates and the uncertainties are
those of the base flow.

The placement takes the release 1.2 floorplan. ``flow/floorplan_reuse.tcl``
reads the die, rows, tracks, SRAM places, pins and keep-outs from the
base's floorplan DEF and checks the outline against
``signoff/footprint_1_1.def``, every SRAM as placed and every port as
pinned once. The scan, grid and placement stages are the base's, at 7
threads, in ``build/lmac135``. ``signoff run signoff/lmac135.toml
--early build/lmac135/place/lmac.def`` passed the lock, exceptions,
constrained (19 of 19) and sdc (25 of 25) checks against the locked
``lmac135`` limits, so the rewritten constraints meet the grade's
uncertainties, budgets and bounds.

The survey is repeated by::

    make survey
    make survey-picture-fault

``make survey`` builds the copy, the constraints, the synthesis, the
base's floorplan and the grade's placement as needed, then runs
``scripts/timing_survey`` on the placed database (parasitics estimated
from the placement, scene ``func_slow``, ideal clocks), draws
``scripts/survey_picture`` and runs the own utilization check at the
start and end of placement. The survey's report, the floorplan report
and the utilization reports are kept in ``runs/lmac135_survey/``, and
the map in ``runs/lmac135_survey.png``.
The survey runs outside CI. The figures below come from ``make survey``
with an empty ``build/lmac135`` at commit c9da01d and again after the
floorplan report left its area figures to the utilization check; the
survey report and the placed DEF were identical in both runs and in the
first one.

2 Size
======

The figures at synthesis and at the floorplan are compared below with
the base and with the budgets of the grade (specification, section 12.1).

==================================  ============  ============  ==========================
Figure                              115 MHz base  135 MHz       Budget of the grade
==================================  ============  ============  ==========================
Cells at synthesis                  33,040        33,049        about 31,000 planned
Registers                           7,888         7,888
Standard-cell area at synthesis     632,019 um2   632,315 um2
Cell area after scan                746,734 um2   746,998 um2   about 775,000 um2 (54%)
Starting utilization (own check)    51.9%         51.9%         52% plus or minus 2 points
Scan chains                         985 to 990    985 to 990    8 chains, 1,100 each
Cells after placement               40,901        40,917
Standard-cell area after placement  811,610 um2   811,977 um2
==================================  ============  ============  ==========================

The synthesis of the grade is 0.04% larger than the base's, so the
budget keeps 28,002 um2 (3.6%) for the registers and drives that the
RTL of 2.0 will add, and the chains keep 110 places each against 1,100
(880 in all). The scan stage still stitches to the base's limit of
1,000, which the grade will raise. The instance count is 6.6% above the
planned 31,000, as in release 1.3.

3 Failing endpoints by cause
============================

At the slow corner 140 endpoints miss setup, all of them in clk_mac.
Worst slack is -0.587 ns and the total -22.645 ns, against -0.143 and
-0.338 ns for the same script on the base's placement at 115 MHz (three
endpoints of the register file's event counters). The causes are listed
below. A path whose start and end lie more than 800 um apart counts as
wire, because the specification registers such a signal at the
boundary of the region that it leaves. Stages count the cell outputs
on the path.

=====================================================  =====  ==========  ==========  ======
Cause (start unit > end unit)                          Count  WNS (ns)    TNS (ns)    Stages
=====================================================  =====  ==========  ==========  ======
SRAM read, TX staging macro ``u_txs1``                 32     -0.587      -3.807      2
SRAM read, TX staging macro ``u_txs0``                 32     -0.119      -2.313      1
Logic depth, ``u_scoreboard > u_scoreboard``           60     -0.539      -13.200     35
Logic depth, ``u_csr > u_csr``                         1      -0.040      -0.040      26
Wire, ``u_bb_request_in_mac > u_tx_builder``           15     -0.356      -3.285      22
Ports                                                  0
=====================================================  =====  ==========  ==========  ======

Every SRAM read port is listed below with its worst slack. Clocks are
ideal at placement, so the flow applies no SRAM clock offset there
(0.000 ns for every macro). The offset comes only with the clock stage.

===================  ========  ==========
Read port            Clock     WNS (ns)
===================  ========  ==========
``u_txs1`` port A    clk_mac   -0.587
``u_txs0`` port A    clk_mac   -0.119
``u_desc``           clk_mac   +0.617
``u_bitmap``         clk_mac   +0.990
``u_peer``           clk_mac   +1.251
``u_window``         clk_mac   +1.336
``u_rxs0`` port B    clk_sys   +2.402
``u_rxs1`` port B    clk_sys   +2.409
===================  ========  ==========

No port fails. The worst slack at each interface is listed below. The
AXI4-Lite inputs keep 1.592 ns of the 4.87 ns that the 9.5 ns budget
leaves in the clk_cfg period less its uncertainty.

=============  ==========  ==========
Interface      Inputs      Outputs
=============  ==========  ==========
AXI4-Lite      +1.592 ns   +2.905 ns
AXI4-Stream    +0.308 ns   +3.577 ns
PHY            +6.853 ns   +4.848 ns
=============  ==========  ==========

4 Ten worst paths
=================

The ten worst endpoints are listed below with their stages, the sum of
the driver-to-load distances along the path (wire) and the distance
from start to end (span). The full reports are written to
``build/lmac135/survey/place/worst_paths.rpt``.

==  =======  ===========  ======  =========  =========  ===================================================================
#   Slack    Cause        Stages  Wire (um)  Span (um)  Start > end
==  =======  ===========  ======  =========  =========  ===================================================================
1   -0.587   SRAM read    2       657        653        ``u_txs1.u_mem/A_DOUT[28]`` > ``u_txs1.a_read_data[28]``
2   -0.550   SRAM read    2       608        609        ``u_txs1.u_mem/A_DOUT[24]`` > ``u_txs1.a_read_data[24]``
3   -0.539   logic depth  35      1,170      338        ``u_scoreboard.host_request`` > ``u_scoreboard.candidate_bitmap[8]``
4   -0.468   logic depth  34      1,165      333        ``u_scoreboard.host_request`` > ``u_scoreboard.candidate_bitmap[6]``
5   -0.427   logic depth  34      1,148      311        ``u_scoreboard.host_request`` > ``u_scoreboard.candidate_bitmap[10]``
6   -0.414   logic depth  35      1,120      241        ``u_scoreboard.host_request`` > ``u_scoreboard.candidate_bitmap[16]``
7   -0.410   logic depth  34      1,072      195        ``u_scoreboard.host_request`` > ``u_scoreboard.candidate_bitmap[18]``
8   -0.397   logic depth  35      1,167      258        ``u_scoreboard.host_request`` > ``u_scoreboard.candidate_bitmap[12]``
9   -0.387   logic depth  35      1,182      293        ``u_scoreboard.host_request`` > ``u_scoreboard.candidate_bitmap[11]``
10  -0.356   wire         22      4,238      2,176      ``u_bb_request_in_mac.q`` > ``u_tx_builder.txw_data[17]``
==  =======  ===========  ======  =========  =========  ===================================================================

The map below marks every failing endpoint on the die by cause.

.. image:: lmac135_survey.png
   :width: 800
   :alt: Failing setup endpoints of the 135 MHz placement by cause

5 Causes
========

**SRAM reads.** The worst path is the TX staging read of ``u_txs1``:

.. code-block:: text

   0.000    0.000 ^ u_txs1.u_mem/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   6.904    6.904 ^ u_txs1.u_mem/A_DOUT[28] (RM_IHPSG13_2P_512x32_c2_bm_bist)
   0.345    7.249 ^ max_cap2591/X (sg13g2_buf_2)
   0.076    7.325 ^ u_txs1.a_read_data[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)
  -0.223    7.184   clock uncertainty
  -0.446    6.738   library setup time
            -0.587   slack (VIOLATED)

The macro gives its data 6.904 ns after the clock with the derate. The
capture registers of ``u_txs1`` were placed up to 653 um from the read
pins, so the long read nets got capacitance buffers (0.345 ns) and a
slow slew at the scan flip-flop, whose setup then takes 0.446 ns. The
registers of ``u_txs0`` lie within 142 um of their pins and need no
buffer, yet miss by 0.119 ns (6.950 ns to the data, 0.348 ns of setup,
0.223 ns of uncertainty), so even a register at the pins leaves about
-0.1 ns without an early SRAM clock. The RTL work therefore starts with
the two measures of the specification (section 12.2) together: the read
data straight into a register beside the pins, held there by the
layout, and the SRAM clocks early by about 0.55 to 0.6 ns. The other
six macros pass with 0.6 ns or more.

**Logic depth in the scoreboard.** 60 endpoints of
``u_scoreboard.candidate_bitmap`` start at ``host_request``, the
registered host table request, and pass 34 or 35 stages: the choice of
the held entry's index between the host and the parser, then the
window arithmetic (sequence number compare and offset) into the 64-bit
candidate bitmap, all in one clk_mac cycle. Registering the index
choice a cycle earlier, or the offset before the bitmap update, are the
candidate fixes, and the scoreboard's latency table decides between
them. ``u_csr`` has one endpoint of its event counters at -0.040 ns.

**Wire.** 15 endpoints of the TX builder's word register
(``u_tx_builder.txw_data``) start at the synchronizer that brings the
clk_bb reset request into clk_mac (``u_bb_request_in_mac``), 2,176 um
away across the strip, through seven slew buffers and 14 gates of the
builder's phase logic. A copy of the synchronized request registered
beside the TX builder removes the crossing from the cycle.

**The parser's hold of the RX word FIFO**, the worst clk_mac path of
release 1.3 (record "rx_restart metal-only ECO"), does not fail here:
synthesized from the patched RTL, it is ordinary logic beside the
parser, not the chain of spares that the release 1.3 ECO routes across
800 um.

6 Clock stage
=============

``make grade-clock`` took the survey's placement into the base's clock
stage, which stopped at its clk_cfg balance with "The clk_cfg port
drives 4 pins, not one tree root": at this placement the tree builder
gave the clk_cfg port four first-level buffers and no single root, and
the stage inserts its delay cells on one root. Before it stopped, the
stage had delayed the SRAM clocks to 0.17 to 0.39 ns before the latest
register of their clock (allowance 0.40 ns), which would leave the
``u_txs1`` read short by about 0.25 ns. The clock stage, its timing
repair and the SRAM offset are therefore not measured at 135 MHz; the
clk_cfg balance must take a tree with several first-level buffers
before the grade's layout runs.

7 Not run
=========

The survey stops at placement. It has no timing repair (the base's
placement stage repairs slew and capacitance only; at 115 MHz the clock
stage turned the placement's -0.143 ns into +1.057 ns), no propagated
clocks, no routing, no extraction, no hold, no shift mode and no
sign-off timing. The synthesis script keeps its own crossing bound of
8.695 ns between clock groups, which is the base script's, while the
layout and sign-off read the grade's 7.407 ns. The RTL is the release
1.3 function, so the microsecond tick register still resets to 115.

.. =====================================================================
.. lmac135_trial.rst
.. Trial of the 135 MHz grade up to the RTL freeze
.. =====================================================================

=======================
135 MHz trial to freeze
=======================

1 Method
========

Each trial synthesizes the RTL of its commit with the committed
constraints of the grade (clk_mac 7.407 ns, clk_cfg 14.814 ns, setup
uncertainty 3% of each period), swaps the scan flip-flops and places the
block at the pinned 7 threads. ``scripts/timing_survey`` then lists the
failing setup endpoints at the slow corner (scene ``func_slow``, wires
estimated from the placement, ideal clocks, so every SRAM clock offset
reads 0.000 ns) by cause: SRAM read by macro, SRAM input, port by
interface, wire (start to end over 800 um) and logic depth by unit.
``make survey`` makes the report and the picture. The report of each
run is kept in ``runs/lmac135_trial``. Run 82 is the survey of the
release 1.3 function (record "135 MHz survey"), and runs 84 to 89 are
the floorplan trials (record "135 MHz floorplan").

2 Runs
======

The trials and the change that each one adds are listed below.

=====  ========  ==============================================================  ==============
Run    Commit    Change                                                          Floorplan
=====  ========  ==============================================================  ==============
82     c9da01d   Release 1.3 function at 135 MHz                                 release 1.2
90     81d6863   Event counters in 16-bit halves with a registered wrap flag,    release 1.2
                 the clk_bb reset request registered again for the TX side
91     3748a30   Scoreboard candidate bitmap over two named register stages      release 1.2
92     a2893f7   Floorplan from the footprint, TX capture regions, SRAM clock    committed
                 allowance 0.60 ns, chain limit 1,100
93     92ed7c8   Parser header flags and peer index registered as the fields     committed
                 arrive, descriptor table decode registered in the queue
                 manager
=====  ========  ==============================================================  ==============

The failing endpoints by cause are listed below, from the survey to the
RTL freeze (count, worst slack in ns).

==========================================  ============  ============  ============  ============  ============
Cause at placement, slow corner             Run 82        Run 90        Run 91        Run 92        Run 93
==========================================  ============  ============  ============  ============  ============
SRAM read ``u_txs1`` (offset 0.000 ns)      32, -0.587    32, -0.189    32, -0.157    32, -0.168    32, -0.167
SRAM read ``u_txs0`` (offset 0.000 ns)      32, -0.119    32, -0.166    32, -0.142    32, -0.092    32, -0.127
SRAM input ``u_window``                     0             0             0             1, -0.397     0
Logic depth, scoreboard                     60, -0.539    0             0             0             0
Logic depth, parser to scoreboard           0             0             10, -0.152    15, -0.467    0
Logic depth, register file                  1, -0.040     0             0             0             0
Logic depth, channel access to builder      0             1, -0.148     0             0             0
Wire, clk_bb reset request to TX builder    15, -0.356    0             4, -0.024     0             0
Wire, register file to queue manager        0             0             2, -0.623     0             0
Wire, parser to scoreboard                  0             0             1, -0.068     0             0
Ports                                       0             0             0             0             0
Failing endpoints                           140           65            81            80            64
WNS (ns)                                    -0.587        -0.189        -0.623        -0.467        -0.167
TNS (ns)                                    -22.645       -5.372        -7.162        -9.504        -4.812
==========================================  ============  ============  ============  ============  ============

Placements of this block move a great deal between netlists, as the
floorplan trials also found, so a cause that one run does not show is
not closed by that run alone. Each cause above was cut in the RTL where
it appeared, with the stage count of its path as the measure:

* The scoreboard's path from ``host_request`` to ``candidate_bitmap``
  had 35 stages. The request now registers its window operands, and the
  merge runs in the check cycle (Pelotas-LMAC specification, section
  3.1). No outcome at the ports moves.
* The clk_bb reset request ran 2,176 um from its synchronizer to the TX
  builder through 22 stages. One register (``bb_rst_in_tx``) now feeds
  the whole TX side, which sees a clk_bb reset one clk_mac cycle later
  (Pelotas-LMAC interface, section 8).
* The register file's counters add in 16-bit halves, and a host read
  returns the value from before the edge that takes it (interface,
  section 7.1).
* Run 91 showed the table index of the register file reaching the
  queue manager's descriptor enable through 23 stages and 2,325 um. The
  decode of the index is registered, and a descriptor access takes one
  clk_mac cycle more (interface, section 6).
* Runs 91 and 92 showed the parser's frame type decode reaching the
  scoreboard's host read data and the window address through 20 to 26
  stages. The QoS-data and BlockAckReq flags, the TID and the peer
  index are now registers loaded as their fields arrive, with the same
  value in every cycle.

At run 93 only the 64 TX staging reads fail, by at most 0.167 ns
against the 0.37 ns (5% of the period) that the freeze allows, with
ideal clocks. The SRAM clock offset that the clock stage gives these
macros (0.55 to 0.65 ns, specification section 12.2) is larger than
each of these misses. Commit 92ed7c8 is the RTL freeze of release 2.0.

3 Synthesis at the freeze
=========================

Synthesis of the frozen RTL gives the figures below, against the plan's
31,000 instances and the budgets of the grade (specification, section
12).

==========================================  ==================  ==================
Figure                                      Run 93              Budget or plan
==========================================  ==================  ==================
Cells at synthesis                          32,989              31,000 planned
Registers                                   7,937               8,800 in chains
Cell area at the start of placement         749,004 um2         775,000 um2
Starting utilization                        52.0%               52% +- 2 points
==========================================  ==================  ==================

The block has 6.4% more cells than the plan and 49 flip-flops more than
release 1.3, which the chains of at most 1,100 hold.

4 Full passes of the trials
===========================

Runs 90 and 91 were also taken through clock trees, routing and the ECO
stage, before the SRAM clock step of the clock stage. Run 90's full pass
was made at commit 4decc38, with the clk_cfg balance that takes the
tree as built and the synthesis crossing bound from the clocks, which
synthesized and placed it again. ``signoff run signoff/lmac135.toml`` on
it passed 30 checks and failed only
``record``, whose figures are those of release 1.3; its slow-corner
setup slack was 0.045 ns (func), hold at the fast corner 0.094 ns, and
power on the workload 28.08 mW. The timing checks alone on run 91 gave
a setup slack of 0.026 ns at the slow corner, at a TX staging read. So
the trials closed on the first pass with the floorplan of release 1.2
and no SRAM offset of their own.

5 Reproduction
==============

Each run is ``make survey`` at its commit. Runs 90 and 91 set
``FLOORPLAN_SCRIPT=flow/floorplan_reuse.tcl`` and ``FLOORPLAN_DEF`` to
the floorplan DEF of release 1.2 (run 76), and runs 91 and 92 wrote to
their own results folders (``RESULTS``, ``SYNTH_DIR``,
``SYNTH_NETLIST``). The picture is that of run 93.

.. image:: lmac135_trial.png

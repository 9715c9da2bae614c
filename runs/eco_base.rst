.. =====================================================================
.. eco_base.rst
.. Layout runs of the ECO-ready base, release 1.2
.. =====================================================================

================
ECO-ready base
================

1 Starting point
================

Release 1.1 (layout run 65) holds no spare cells, its scan chains were
stitched by domain and location alone, and two gated banks, the
tracker's settle record and the TX builder's tracker record, spread over
about 1,830 um under one gate each. Its routed clk_mac skew was 0.637 ns,
and scan shift took 985 of its 1,861 hold buffers. The runs below keep
the RTL, the synthesized netlist and the footprint of release 1.1 and
change the layout alone. Every run was made with the flow of its commit
and the settings named in its row. Skew, hold buffers and power come from
the own checks and the sign-off command's power group on the routed
layout.

2 Scan chains by branch
=======================

On the release 1.1 layout every chain link was classed by the branches of
its two flip-flops, with the hold buffers that repair put in front of the
capturing SCD pin. The chains changed branch about 4,000 times.

=====================================  ======  ============  ============
Link                                   Links   Hold buffers  Per link
=====================================  ======  ============  ============
Within one gated branch                1,537   0             0
Free to free                           2,360   15            0.006
Gated to free                          752     100           0.13
Gate to another gate                   2,422   518           0.21
Free to gated                          815     358           0.44
=====================================  ======  ============  ============

A gated branch sees the clock later than the free registers beside it,
so a link from a free register into a gated one is the costly one. From
run 66 on, the chains are ordered at placement after the gates are
cloned: the flip-flops under one gate together, free ones in 100 um
clusters, gated blocks first in each chain. The chains of the release
layout change branch 243 times, twice from a free register into a gated
one (at the start of the two mixed chains), and scan shift takes 35
hold buffers.

3 Clones and the SRAM clock allowance
=====================================

Run 66 cloned 45 gates into 135 copies (clusters of at most 400 um) and
lowered the SRAM clock allowance to 0.40 ns with the latest register
raised by 0.19 ns, as release 1.1 had read its skew low. The clk_mac skew
fell to 0.307 ns, but the SRAMs were now clocked 0.3 ns later against
the registers that drive them, and their input hold cells rose from 534
to 914. On that layout the placement estimate and the flow's extraction
were compared register by register: the estimate reads the
latest-register-to-SRAM difference 0.212 against 0.258 ns, 0.046 ns low.
On release 1.1 it read 0.447 against 0.591 ns, and the sinks of the
settle record alone were read 0.155 ns early, so the clones had removed
most of the error. From run 67 the correction is 0.05 ns.

4 Power
=======

Run 68 added the spare cells and run 69 placed each lockup latch beside
its launching flip-flop, which had been the latest clk_cfg sink. The
workload then drew 26.63 mW against the goal of 25.6 mW. The breakdown
(``make power-breakdown``) put the whole increase in the clock tree
(9.47 against 8.20 mW); flip-flop clock pins, other logic and SRAMs were
those of release 1.1 within 0.01 mW. Gated subtrees draw 0.11 mW in
both releases, so the increase is in the free tree, which switches on
every edge: 105 to 135 more gates on it, each with a leaf to reach it,
and the tree builder's larger drivers. Built from the same placement
without clones, the free tree drew 0.48 mW more than in release 1.1 by
the timer's default activity, so about half of the increase is the tree
builder's choice of cells rather than the clones.

The free tree was then built more lightly, one change at a time where
it could be judged at the clock stage. The figures below are the
sign-off power on the routed layout.

===  =========================================================  ========  =========
Run  Change                                                     Clones    Power (mW)
===  =========================================================  ========  =========
68   Spare cells (release 1.1 tree settings)                    135       26.632
70   Every level above the leaves with the wider spacing        135       26.342
71   As 70, clusters of at least 4, buf_2 cells added           105       26.201
72   As 70, clusters of at least 8                              80        26.000
73   As 72, no buf_16 in the tree                               80        25.539
74   As 70, clusters of at least 4, no buf_16                   105       25.713
75   As 74, every leaf a buf_4                                  105       25.642
76   As 75, leaf clusters up to 150 um                          105       25.483
===  =========================================================  ========  =========

Clusters of at least eight registers (runs 72 and 73) leave the settle
record on one gate, so the release keeps four. A limit on the slew at
the register pins made the tree builder's slews sharper and its power
higher (12.51 against 11.07 mW at the clock stage by the default
activity), and was dropped. Run 76 is the release layout: 25.48 mW,
clk_mac skew 0.415 ns with sign-off's parasitics, 35 scan-shift hold
buffers and all hold buffers at 1.2996% of the standard-cell area
without the spares, under the 1.3% of the target by 3.5 um2, less than
one hold buffer. Built from the same placement with an SRAM clock
allowance of 0.45 ns (run 77), the hold buffers took 1.18% and the
clk_mac skew was 0.441 ns by the flow's extraction; the release keeps
the 0.40 ns of the plan.

5 Runs
======

The runs are listed below, each at the end of the ECO stage (setup at
the slow corner, hold over both modes and three corners, with the
flow's extraction).

===  ===========================================  ========  =========  ==========  ======
Run  Change                                       WNS (ns)  Hold (ns)  Area (um2)  DRC
===  ===========================================  ========  =========  ==========  ======
66   Clones, chains by branch, SRAM 0.40 + 0.19   0.921     0.106      878,754     0
67   Estimate correction 0.05 ns                  1.035     0.103      868,446     0
68   Spare cells                                  1.110     0.105      874,858     0
69   Lockup latch beside its launching flop       1.168     0.111      874,069     0
70   Wider spacing above the leaves               1.117     0.106      874,426     0
71   Least 4, buf_2 cells added                   1.073     0.101      877,720     0
72   Least 8                                      1.170     0.112      873,084     0
73   Least 8, no buf_16                           1.192     0.107      874,615     0
74   Least 4, no buf_16                           1.168     0.102      871,567     0
75   Leaves all buf_4                             1.133     0.100      871,451     0
76   Leaf clusters of 150 um (release)            1.083     0.102      873,204     0
77   As 76, SRAM clock allowance 0.45 ns          1.139     0.102      879,316     0
===  ===========================================  ========  =========  ==========  ======

Area is the standard-cell area without fill, spares included from run
68 on (9,979 um2).

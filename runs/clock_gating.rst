.. =====================================================================
.. clock_gating.rst
.. Power of release 1.0 and the gating of the register banks
.. =====================================================================

============
Clock gating
============

1 Power before gating
=====================

Release 1.0 clocks every flip-flop on every edge. Its layout (run 42)
drew 51.18 mW on the workload at the typical corner. The breakdown
below was made with the activity and parasitics of its sign-off run::

    make power-breakdown POWER_LAYOUT=<run 42>/lmac.def \
      POWER_SPEF=<sign-off run>/parasitics/typ_1p20V_25C.spef \
      POWER_ACTIVITY=<sign-off run>/activity/activity.tcl

Its whole report is ``clock_gating/power_release_1_0.rpt``. The groups
add up to the sign-off figure within 0.00%, and every pin had activity.

====================  =======  =======  =======  =======  =======  ======
Group (mW)            clk_mac  clk_cfg  clk_bb   clk_sys  Total    Share
====================  =======  =======  =======  =======  =======  ======
Clock tree            10.960   1.045    1.197    2.494    15.697   30.7%
Flip-flop clock pins  25.562   1.347    1.435    3.499    31.843   62.2%
Other logic           1.191    0.031    0.217    0.147    1.617    3.2%
SRAMs                 1.124    0        0        0.886    2.010    3.9%
Leakage               0.009    0.001    0.001    0.002    0.013    0.0%
Total                 38.847   2.424    2.850    7.028    51.180
====================  =======  =======  =======  =======  =======  ======

The row of other logic also holds 0.030 mW of cells reached from ports
alone. Nine tenths of the power is in the clock tree and the flip-flop
clock pins, so the banks whose enables are rarely true were the target.
The clock-pin share is taken from a second evaluation in which every
register pin other than the clock has no transitions.

2 Enable activity
=================

Each candidate bank's enable was written into the RTL through the
clock-gate wrapper and measured with the workload test of the bench
(``make gate-activity``): a probe bound into every wrapper counts the
cycles of its clock in which the enable is true. The table of all 132
gates is ``clock_gating/gate_activity.txt``. The median share is
0.07%, and nine gates exceed 5%: the TSF low segment and the TBTT count
(24.9%, since the bench's microsecond tick is 4 cycles), the RX parser's
word state and CRC (8.8% and 8.6%), the RX staging writer and spare word
(8.8% and 5.4%), and the TX builder's push and issue counters and CRC
(7.1 to 7.2%). Banks whose enable was true in most cycles were measured
the same way and left ungated, as listed below.

=====================================  ========
Bank                                   Share
=====================================  ========
TX builder response record             58.8%
TX builder output word                 66.1%
PHY interface packing word             50.3%
Queue manager fetch data               99.8%
Channel access response time-out       99.3%
RX staging status beat                 99.9%
Scoreboard candidate bitmap            99.9%
RX parser check-wait flags             100%
=====================================  ========

3 Flow
======

The flow changes made for the gates are listed below. Runs 43 to 46
show them on the release RTL, with the only gates being the 16 tracker
entries.

* Each gate is moved to the median of the registers that it clocks
  after global placement.
* After the trees, a gated net that drives register clock pins itself
  gets buffers for clusters of at most eight. None was needed in runs
  48, 52 and 55: the tree builder gave every gate a subtree, so each
  gate drives one buffer.
* Gated branches whose mean arrival lies more than 0.1 ns before the
  free sinks of their domain get delay cells at the gate. None did.
* The clock, route and ECO stages report each gated net
  (``gated_nets.rpt``) and the gating checks of both modes at every
  corner (``gating.rpt``).
* The constraints capture every gate's enable pin like a register data
  pin in the crossing bounds, and ``make gating-crossing`` shows the
  bound on a gate added to the PHY TX output bank with a TX FIFO bit as
  its enable (slack 8.06 ns under the bound, against a clk_bb gating
  check at -0.996 ns without the rule).
* Every net is held to 0.85 ns of slew (specification, section 10.1).
  On the release netlist (run 43) it took the worst setup slack at
  placement from -1.03 to -0.16 ns for 855 more buffers.
* Leaf clusters of the trees may be 100 um across instead of 60.

The gated banks spread wider than 60 um, and in run 52 the tree builder
gave the gated branches about 1,900 buffers. Runs 55 and 56 repeat that
clock stage with clusters of 100 and 150 um, as listed below (placement
estimates, slow corner).

===================  ===============  ===============  ===============
Clock stage          60 um (run 52)   100 um (run 55)  150 um (run 56)
===================  ===============  ===============  ===============
Cell area (um2)      866,245          847,891          841,314
clk_mac skew (ns)    0.522            0.503            0.536
clk_sys skew (ns)    0.491            0.491            0.547
Worst setup (ns)     1.187            1.244            1.242
===================  ===============  ===============  ===============

100 um was taken, since 150 um spent more of the skew limit for 6,600
um2 less.

4 Pin order
===========

Runs 51 to 58 let the pin placer choose the order of the pins in their
channels, and it reordered 284 of the 286 north pins against release 1.0.
The floorplan now places every pin in the order and on the layer of
release 1.0, from ``flow/pin_order.txt``, which ``scripts/pin_order``
wrote from the release 1.0 DEF. The slots of each edge are spread
evenly over the narrower channels of the new outline: the 286 north pins
over 1,465.9 to 1,807.7 um at 1.92 um, the 68 south pins over 1,265.3 to
1,640.6 um. The floorplan check compares the order with the file, and it
fails on run 47 at north position 77 and south position 3. Runs 59 to
62 repeat the flow with the kept order.

5 SRAM clock pins
=================

The routed clk_mac skew of run 62 was 0.761 ns, over the 0.7 ns limit.
The registers arrived between 1.679 and 1.987 ns at the slow corner,
and the SRAM clock pins between 1.227 and 1.416 ns: the tree builder
clocks the SRAMs about 0.45 ns ahead of the registers, which helps their
reads and input hold. The latest registers were those of the tracker's
settle record, a gated bank of 15 bits spread over 1,831 um.

The clock stage now gives an SRAM clock pin delay cells (sg13g2_buf_4)
until it lies within 0.5 ns of the latest register of its domain at the
slow corner, on placement estimates. In run 63 five clk_mac SRAM pins
took one cell each. The skew of the stages is compared below.

=================  ===========  ===========  ===========  ===========
Run                clk_mac      clk_sys      Worst        SRAM input
                   skew (ns)    skew (ns)    setup (ns)   hold cells
=================  ===========  ===========  ===========  ===========
62, routed         0.761        0.564        1.163        not counted
63, clock stage    0.447        0.494        1.204
65, routed         0.637        0.548        1.297        534
=================  ===========  ===========  ===========  ===========

The clock-stage figures use placement estimates (``make
clock-skew-early``), and the routed ones the parasitics of the sign-off
run. The first clock stage with gates, run 48 with 116 of them, read
0.569, 0.388 and 0.280 ns on clk_mac and 0.468, 0.310 and 0.222 ns on
clk_sys at the slow, typical and fast corners; run 63 read 0.447, 0.307
and 0.217 ns and 0.494, 0.323 and 0.237 ns. The estimates read the routed clk_mac skew 0.19 ns low, so the
0.5 ns allowance leaves 0.06 ns of the limit.

6 Results
=========

Run 65 is the release 1.1 layout. Its power on the workload is compared
with release 1.0 below, from ``make power-breakdown`` with the activity
and parasitics of each layout's sign-off run (whole report
``clock_gating/power_release_1_1.rpt``).

====================  ===========  ===========  ========
Group (mW)            Release 1.0  Release 1.1  Change
====================  ===========  ===========  ========
Clock tree            15.697       8.204        -47.7%
Flip-flop clock pins  31.843       13.293       -58.3%
Other logic           1.617        1.837        +13.6%
SRAMs                 2.010        2.010        0.0%
Leakage               0.013        0.013        0.0%
Total                 51.180       25.357       -50.5%
====================  ===========  ===========  ========

By clock domain the power moved as listed below.

=========  ===========  ===========  ========
Domain     Release 1.0  Release 1.1  Change
=========  ===========  ===========  ========
clk_mac    38.847       18.427       -52.6%
clk_cfg    2.424        0.729        -69.9%
clk_bb     2.850        1.588        -44.3%
clk_sys    7.028        4.582        -34.8%
=========  ===========  ===========  ========

The cells of the final netlists are counted by kind below, with the
sizes of the cell LEF (``scripts/area_by_kind``, whole table
``clock_gating/area_by_kind.txt``).

================  ========  ===========  ========  ===========
Kind              1.0       1.0 (um2)    1.1       1.1 (um2)
================  ========  ===========  ========  ===========
Logic             30,730    286,414      24,795    238,287
Flip-flops        7,888     501,028      7,888     501,850
Buffers           6,310     48,702       6,524     53,846
Clock tree        1,641     30,897       1,968     36,914
Clock gates       16        494          132       4,072
Hold buffers      615       5,637        1,861     14,744
Tie cells         1,846     13,398       1,861     13,506
Lockup latches    2         58           2         58
Antenna cells     12        65           8         44
Total             49,060    886,694      45,039    863,321
================  ========  ===========  ========  ===========

The hold multiplexers that the gates replaced took 48,127 um2 of logic
with them. The gates, their subtrees, the data slew limit and the hold
buffers gave back 24,750 um2, so the standard-cell area fell by 2.6%.
The hold buffers grew from 615 to 1,861, mostly on scan shift paths (52
to 985), where a chain stitched by location joins registers of gated and
free branches. They take 1.71% of the cell area against the 8% budget.

The gating checks of run 65, with the sign-off parasitics (``make
own-gating-checks``), are listed below. No path into an enable comes from
a clock of another group.

=====  ===============  ==========  =========
Mode   Corner           Setup (ns)  Hold (ns)
=====  ===============  ==========  =========
func   slow_1p08V_125C  2.433       0.920
func   typ_1p20V_25C    4.868       0.544
func   fast_1p32V_m40C  6.197       0.332
shift  slow_1p08V_125C  34.755      0.920
shift  typ_1p20V_25C    36.207      0.544
shift  fast_1p32V_m40C  37.032      0.332
=====  ===============  ==========  =========

Every gated net has a subtree of its own: the gate drives one buffer,
the worst clock-pin slew of a gated branch at the typical corner is
64.8 ps against 150, and the mean arrival of every gated branch lies
within 0.047 ns of its domain's free sinks at the clock stage. The
gates sit at the median of their banks. The longest distance from a
gate to one of its registers is 1,120 um, for the TX builder's tracker
record, whose 22 registers spread over 1,836 um, as the registers of
the tracker's settle record do.

7 Not done
==========

The chains are stitched by location without regard to the gated
branches, which costs the scan-shift hold buffers above. Sign-off's
clocks item reads only routed wires, so skew before routing was judged
by the own check on placement estimates alone.

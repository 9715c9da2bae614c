.. =====================================================================
.. README.rst
.. Layout runs of lmac and their results
.. =====================================================================

===========
Layout runs
===========

1 Runs
======

Runs 1 to 8 were made on the flat netlist of the first synthesis of the
full RTL (40,389 cells, 7,649 flip-flops, ``TRACKER_ENTRIES`` of 32) with
the kit's own LEF and Liberty views. Runs 9 to 12 were made on the netlist
of the next synthesis (39,360 cells, 7,664 flip-flops) with the views that
the sign-off command reads. Timing is taken at the slow corner with the
functional constraints and their 5% derates. Parasitics are estimated from
placement up to the clock stage and extracted from the routes after it.
WNS and TNS are over all clocks. Hold is the worst hold slack at the fast
corner once the clocks are propagated. Overflow counts the global-route
edges over their full capacity, and DRC counts the detailed router's
violations. Area is the standard-cell area without fill. Every SRAM view
is a characterized view from the kit or the platform, so no figure rests
on an estimated SRAM model.

The runs are listed below in the order in which they were made.

===  ========================================  =========  ========  =========  =========  ========  ====  ==========
Run  Change                                    Stage      WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC   Area (um2)
===  ========================================  =========  ========  =========  =========  ========  ====  ==========
1    Metal5 band straps in the core grid       grid       stopped
2    Band straps on rails of their own net     place      -2.650    -214.771                               846,949
3    Own clk_mac trunk with eight taps         clock      -1.291    -2.388     0.076                       not kept
4    One tree per clock from its port          clock      -1.325    -2.567     0.100                       883,569
5    Own tie cells, synthesis buffers removed  place      -1.197    -193.212                               840,477
6    Run 5 through the clock stage             clock      -1.339    -2.440     0.051                       885,542
7    Routing                                   route      -1.332    -2.370     0.028      0         0     890,591
8    Timing repair round on the routes         eco        -1.332    -2.370     0.034      0         0     894,848
9    Views of the sign-off command             place      -1.520    -146.920                               829,487
10   Run 9 through the clock stage             clock      -1.394    -2.531     0.095                       874,532
11   Routing                                   route      -1.409    -2.497     -0.067     0         0     879,030
12   Timing repair round on the routes         eco        -1.409    -2.497     0.083      0         0     884,631
===  ========================================  =========  ========  =========  =========  ========  ====  ==========

Empty cells are figures that the stage does not give. Hold before the
clock stage is left out, because the clocks are still ideal there.

In every run from the clock stage on, the only failing setup endpoints
are two scan inputs behind lockup latches, which the functional
constraints time between asynchronous clocks (record "First layout",
section 3). Without these two endpoints, the worst setup slack after
run 12 is +0.799 ns on clk_mac, and the crossing bounds keep +2.690 ns.
The hold misses of run 11 (-0.067 ns) show only on the extracted wires.
The repair round of run 12 closed them with 724 hold buffers and routed
1,347 nets again, so the final layout is taken from the repair round.

2 Records
=========

The runs that decided something have records of their own, which are
listed below.

=====================================  ==========  ==================================================
Record                                 Runs        Decision
=====================================  ==========  ==================================================
Metal5 straps beside the rails         1, 2        Band straps centred on rails of their own net
clk_mac trunk                          3, 4        One tree per clock, upper levels on Metal4 and Metal5
First layout                           2, 5 to 8   Tie cells per pin, no synthesis buffers, open items
Views of the sign-off command          9 to 12     Platform views where the platform has them
=====================================  ==========  ==================================================

3 Reproduction
==============

Each stage writes its database, DEF and reports to its own folder under
``build/lmac``. ``make place`` repeats run 9, ``make route`` runs 10 and
11, and ``make final`` run 12 and the GDS. The tool of each step is named
in "Pelotas-LMAC tools", section 1.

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
the sign-off command reads. Runs 13 to 17 were made on the RTL with the
fixes from the testbench and ``TRACKER_ENTRIES`` of 16 (39,356 cells and
7,677 flip-flops after synthesis). Setup is taken at the slow corner
with the functional constraints and their 5% derates. Parasitics are
estimated from placement up to the clock stage and extracted from the
routes after it. WNS and TNS are over all clocks. Hold is the worst hold
slack once the clocks are propagated, at the fast corner with the
functional constraints up to run 12, and over both modes at the slow,
typical and fast corners from run 13 on. Overflow counts the global-route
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
13   Port buffers, both modes, three corners   place      -2.417    -425.977                               829,112
14   Run 13 through the clock stage            clock      0.945     0.000      0.100                       867,212
15   Routing                                   route      1.050     0.000      0.115      0         0     869,468
16   Timing repair round on the routes         eco        1.050     0.000      0.142      0         0     873,684
17   Scenes before parasitics, as run 13       eco        0.947     0.000      0.126      0         0     865,242
18   RTL with later fixes                      place      -1.056    -23.677                                837,400
19   Run 18 through the clock stage            clock      1.051     0.000      0.100                       867,633
20   Routing                                   route      1.082     0.000      0.086      0         0     869,377
21   Timing repair round on the routes         eco        1.082     0.000      0.115      0         0     873,274
22   RTL with the next fixes                   place      -0.687    -11.857                                844,168
23   Run 22 through the clock stage            clock      0.984     0.000      0.100                       879,574
24   Routing                                   route      1.145     0.000      0.063      0         0     900,104
25   Timing repair round on the routes         eco        1.145     0.000      0.130      0         0     903,490
26   SRAM output limit in pF, current RTL      place      -0.096    -0.178                                 844,623
27   Run 26 through the clock stage            clock      1.222     0.000      0.100                       875,976
28   Routing                                   route      1.183     0.000      0.062      0         0     878,467
29   Timing repair round on the routes         eco        1.164     0.000      0.128      0         0     883,059
30   Outline at 4:1, capacitance margin        place      -0.309    -1.981                                 845,452
31   Run 30 through the clock stage            clock      1.168     0.000      0.100                       881,615
32   Routing and repair round of run 31        eco        1.223     0.000      0.118      0         0     886,928
33   Run 30 with the clk_cfg balance           clock      1.158     0.000      0.100                       879,048
34   Routing and repair round of run 33        eco        1.217     0.000      0.119      0         0     882,577
35   RTL with response bit and template lock   place      -0.534    -6.021                                 848,847
36   Run 35 through the clock stage            clock      1.072     0.000      0.100                       881,203
37   Routing                                   route      1.157     0.000      0.075      0         0     881,896
38   Timing repair round on the routes         eco        1.157     0.000      0.112      0         0     884,279
39   RTL with the scoreboard fixes             place      -1.030    -9.711                                 849,152
40   Run 39 through the clock stage            clock      1.012     0.000      0.100                       883,647
41   Routing                                   route      1.135     0.000      0.074      0         0     884,495
42   Timing repair round on the routes         eco        1.135     0.000      0.104      0         0     886,694
43   Release RTL, data slew 0.85 ns            place      -0.155    -0.264                                 856,930
44   Run 43 through the clock stage            clock      1.065     0.000      0.100                       892,287
45   Routing                                   route      1.166     0.000      0.073      0         0     898,324
46   Timing repair round on the routes         eco        1.164     0.000      0.101      0         0     900,616
47   Gates of three of the four unit groups    place      0.152     0.000                                  809,676
48   Run 47 through the clock stage            clock      1.001     0.000      0.100                       865,325
49   Routing                                   route      0.919     0.000      0.064      0         0     878,184
50   Timing repair round on the routes         eco        0.917     0.000      0.102      0         0     884,210
51   All 132 gates                             place      -0.351    -2.574                                 797,456
52   Run 51 through the clock stage            clock      1.187     0.000      0.100                       866,245
53   Routing                                   route      1.270     0.000      0.063      0         0     872,480
54   Timing repair round on the routes         eco        1.270     0.000      0.124      0         0     881,751
55   Run 51, leaf clusters of 100 um           clock      1.244     0.000      0.100                       847,891
56   Run 51, leaf clusters of 150 um           clock      1.242     0.000      0.100                       841,314
57   Run 55 routed                             route      1.132     0.000      0.065      0         0     861,250
58   Timing repair round on the routes         eco        1.124     0.000      0.110      0         0     872,177
59   Pins in the order of release 1.0          place      -0.457    -1.486                                 797,592
60   Run 59 through the clock stage            clock      1.204     0.000      0.100                       847,163
61   Routing                                   route      1.164     0.000      0.092      0         0     851,786
62   Timing repair round on the routes         eco        1.163     0.000      0.113      0         0     862,508
63   Run 59, SRAM clock pins aligned           clock      1.204     0.000      0.100                       847,902
64   Routing                                   route      1.298     0.000      0.079      0         0     852,597
65   Timing repair round on the routes         eco        1.297     0.000      0.116      0         0     863,321
66   Clones, chains by branch, SRAM 0.40       eco        0.921     0.000      0.106                0     878,754
67   Estimate correction 0.05 ns               eco        1.035     0.000      0.103                0     868,446
68   Spare cells                               eco        1.110     0.000      0.105                0     874,858
69   Lockup latch beside its launching flop    eco        1.168     0.000      0.111                0     874,069
70   Wider spacing above the clock leaves      eco        1.117     0.000      0.106                0     874,426
71   Clones of at least 4, buf_2 in the tree   eco        1.073     0.000      0.101                0     877,720
72   Clones of at least 8                      eco        1.170     0.000      0.112                0     873,084
73   Clones of at least 8, no buf_16           eco        1.192     0.000      0.107                0     874,615
74   Clones of at least 4, no buf_16           eco        1.168     0.000      0.102                0     871,567
75   Every clock leaf a buf_4                  eco        1.133     0.000      0.100                0     871,451
76   Leaf clusters up to 150 um (release 1.2)  eco        1.083     0.000      0.102                0     873,204
77   As 76, SRAM clock allowance 0.45 ns       eco        1.139     0.000      0.102                0     879,316
78   rx_restart ECO on run 76, first patch     metal ECO  -0.272    -0.359     0.088                0     873,204
79   Hold from registers, named spares         metal ECO  0.392     0.000      0.088                0     873,204
80   Run 79 on Metal1 to Metal4, nets held     metal ECO  -0.141    -0.141     0.088                0     873,204
81   sb_load at its inv_2 (release 1.3)        metal ECO  0.493     0.000      0.088                0     873,204
82   135 MHz survey: release 1.3 function      place      -0.587    -22.645                                811,977
     at 7.407 ns in the release 1.2 floorplan
83   Run 82 through the clock stage            clock      stopped
84   Release 1.3 function, crossing bound      place      -0.485    -6.618                                 810,565
     from the clocks, floorplan of run 82
85   Run 84 through the clock stage            clock      0.028     0.000      0.100                       855,809
86   Run 82 through the clock stage, clk_cfg   clock      -0.048    -0.090     0.100                       861,713
     balance on four first-level buffers
87   Regions for all eight SRAM wrappers       place      -0.273    -13.902                                not kept
88   Regions for the TX staging wrappers       place      -0.282    -5.133                                 810,826
89   Run 88 through the clock stage            clock      0.021     0.000      0.100                       855,633
90   Counters in halves, clk_bb reset request  place      -0.189    -5.372                                 814,702
     registered again, release 1.2 floorplan
90   Run 90 to GDS at 4decc38, sign-off        sign-off   0.045     0.000      0.094                0     876,606
91   Scoreboard over two register stages       place      -0.623    -7.162                                 810,511
91   Run 91 to GDS, sign-off timing only       sign-off   0.026     0.000      0.088                0
92   Floorplan from the footprint, TX regions  place      -0.467    -9.504                                 810,679
93   Parser fields and table decode            place      -0.167    -4.812                                 812,924
     registered (RTL freeze)
93   Run 93 to GDS, SRAM pins moved up         sign-off   0.239     0.000      0.096                0     866,951
94   SRAM window 0.55 to 0.65 ns, smallest     sign-off   0.041     0.000      0.102                0     873,844
     buffer as delay
95   Least offset on the TX read pins only,    sign-off   0.243     0.000      0.104                0     868,519
     allowance 0.62 ns (release 2.0)
96   Function faults mended, TX staging        place      -0.220    -6.142                                 832,002
     crossings not yet
96   Run 96 to GDS, sign-off                   sign-off   0.275     0.000      0.095                0     885,680
97   TX staging crossings mended (RTL of       place      -0.194    -5.378                                 832,118
     release 2.1)
97   Clock stage stopped: u_txs0 read clock    clock      stopped
     0.522 ns early after one delay cell
97   Delay cell under the least offset taken   sign-off   0.121     0.000      0.100                0     884,816
     out again (release 2.1)
98   Function faults of release 2.1 mended     place      -0.157    -5.136                                 839,205
     (RTL of release 2.2)
98   Run 98 to GDS, sign-off; clk_mac skew     sign-off   0.284     0.000      0.091                0     893,122
     0.726 ns
99   SRAM clock estimate raised by 0.12 ns,    sign-off   0.143     0.000      0.086                0     896,595
     from the clock stage (release 2.2)
100  Host access waits for two template        place      -0.188    -5.333                                 840,619
     reads in a short beacon (RTL of release
     2.3)
100  Run 100 to GDS, sign-off (release 2.3)    sign-off   0.063     0.000      0.115                0     893,757
===  ========================================  =========  ========  =========  =========  ========  ====  ==========

Empty cells are figures that the stage does not give. Hold before the
clock stage is left out, because the clocks are still ideal there.

In runs 3 to 12 from the clock stage on, the only failing setup
endpoints are two scan inputs behind lockup latches, which the functional
constraints time between asynchronous clocks (record "First layout",
section 3). Without these two endpoints, the worst setup slack after
run 12 is +0.799 ns on clk_mac, and the crossing bounds keep +2.690 ns.
The hold misses of run 11 (-0.067 ns) show only on the extracted wires.
The repair round of run 12 closed them with 724 hold buffers and routed
1,347 nets again, so the final layout is taken from the repair round.

From run 13 on, the functional constraints bound the lockup latch paths
as crossings, and no endpoint fails setup. Run 17 repeats runs 13 to 16
on the same netlist with the scenes of both modes defined before any
parasitics, which took the hold cells from 1,572 to 892. Runs 18 to 21
were made on the RTL with the later receive and transmit fixes, with
39,645 cells and 7,791 flip-flops after synthesis, and runs 22 to 25 on
the RTL after the next fixes (39,908 cells, 7,882 flip-flops). In both,
the repair round repairs hold again on the extracted wires of the route
stage (0.086 ns in run 20, 0.063 ns in run 24). In run 24 the setup
repair before detailed routing found no failing endpoint, yet sized
1,005 cells and added 2,272 buffers (1% of the area) on paths that met,
which is the router's own sizing pass before detailed routing. Runs 26
to 29 read the 256x64 SRAM views with their output limit in pF (record
"Capacitance limit of the 256x64 outputs"), on the RTL after further
fixes (39,998 cells, 7,882 flip-flops). Run 29 was the final layout of
the first full pass.

Runs 30 to 34 were made on the netlist of run 26 with the outline
derived from area at 4:1 (3,331.68 by 835.38 um) and a capacitance
margin after the clock tree (record "Outline at 4:1"). Runs 31 and 32
build one tree per clock as before, and runs 33 and 34 delay the clk_cfg
tree at its root to the mean arrival of the clk_mac registers that
exchange paths with it, which took the hold cells between the two
domains from 270 to 7 (record "clk_cfg balance"). Runs 35 to 38 were made
on the RTL with the response bit, the template lock and the refused
descriptor writes (40,133 cells, 7,887 flip-flops), and the whole
sign-off passed on run 38. Runs 39 to 42 were made on the RTL with the
two scoreboard fixes of the model checking (40,124 cells, 7,888
flip-flops), on a die of 3,335.52 by 835.38 um. Run 42 is the release
layout. Placement now misses clk_mac by up to 1.03 ns before any setup
repair with ideal clocks, and the clock stage closes it, as in runs 26
and 27.

Runs 43 to 46 were made on the release RTL with ``scan_en`` brought to
every unit (40,124 cells after synthesis), the data slew limit of
0.85 ns in the constraints and the gated-clock steps in the flow. They
show the flow's changes alone: the limit took the worst placement slack
from -1.03 to -0.16 ns for 855 more buffers. Runs 47 to 50 were made on
the RTL with the gates of the queue manager, tracker, channel access,
TX builder, FIFOs and register file (116 gates, 34,358 cells), and runs
51 to 54 on the RTL with all 132 gates (33,040 cells, 7,888
flip-flops, 4,776 of them gated). In run 52 the tree builder gave the
gated branches about 1,900 buffers in leaf clusters of at most 60 um,
which the banks exceed. Runs 55 and 56 repeat the clock stage of run 51
with clusters of 100 and 150 um. The 100 um clusters cut the area of the
stage by 18,354 um2 at the same skew, and 150 um cut 24,931 um2 but took
clk_sys to 0.547 ns of skew before routing. In runs 51 to 58 the pin
placer chose the order of the pins, which differed from release 1.0.
Runs 59 to 62 place the pins in the order of release 1.0, and the
routed clk_mac skew of run 62 was 0.761 ns, over the 0.7 ns limit, with
the SRAM clock pins 0.45 ns before the latest register. Runs 63 to 65
delay the SRAM clock pins that lie more than 0.5 ns before the latest
register of their domain, which took the skew to 0.637 ns. Run 65 is the
release 1.1 layout. Global routing of runs 53 to 64 left 28 to 37 gcell
edges over their adjusted capacity by 36 to 51 tracks, none over its
full capacity, and detailed routing ended without violations.

Runs 96 and 97 were made on the RTL with the function faults of release
2.0 mended (34,026 and 34,253 cells, 8,076 flip-flops at synthesis),
with the flow of release 2.0. At placement only the TX staging reads
and, in run 96, nine paths of 7.9 mm from the clk_sys reset request into
RX staging failed, all of which the clock stage and repair closed. The
clock stage of run 97 stopped once, because one delay cell took the read
clock of ``u_txs0`` from above the allowance to 0.522 ns, under the
least offset, and the stage now takes such a cell out again (record
"Release 2.1").

Runs 98 and 99 were made on the RTL with the function faults of release
2.1 mended (34,557 cells, 8,125 flip-flops at synthesis). At placement
only the TX staging reads failed, as in release 2.1. Run 98 routed with
0.726 ns of clk_mac skew, its TX read clock ahead of late fetch FIFO
branches, and run 99 repeats it from the clock stage with the SRAM
clock estimate raised by 0.12 ns (record "Release 2.2").

Run 100 was made on the RTL of release 2.3 (34,566 cells, 8,127
flip-flops at synthesis), whose only change holds a host table access
for two template reads while a beacon is short of entries. The flow was
that of release 2.2. At placement the TX staging reads failed, as
before, and with them one queue manager register (``bar_searched``,
-0.19 ns with ideal clocks), which the repairs from the clock stage on
closed. The run routed clean and signed off at its first attempt
(record "Release 2.3"). The routed tree led the latest clk_mac register
by less than the clock stage's raised estimate, so the TX read clocks
ended 0.515 and 0.508 ns early, where the reads keep 0.122 and 0.129 ns.

2 Records
=========

The runs that decided something have records of their own, which are
listed below.

=========================================  ==========  ======================================================
Record                                     Runs        Decision
=========================================  ==========  ======================================================
Metal5 straps beside the rails             1, 2        Band straps centred on rails of their own net
clk_mac trunk                              3, 4        One tree per clock, upper levels on Metal4 and Metal5
First layout                               2, 5 to 8   Tie cells per pin, no synthesis buffers, open items
Views of the sign-off command              9 to 12     Platform views where the platform has them
Hold in both modes and port buffers        12 to 25    Hold repaired in both modes at three corners
Capacitance limit of the 256x64 outputs    25 to 29    SRAM views read with the limit in pF
Whole sign-off of the block                29          SIGNOFF PASS, own checks 7 of 7
Outline at 4:1                             30 to 34    Die from area at 4:1, spare width to the channels
clk_cfg balance                            30 to 34    clk_cfg delayed at its root, capacitance margin
Release 1.0                                39 to 42    SIGNOFF PASS from a clean checkout, release run
Clock gating                               42 to 65    132 gates, data slew 0.85 ns, leaf clusters of 100 um,
                                                       pins in the order of 1.0, SRAM clock pins aligned
Release 1.1                                59 to 65    SIGNOFF PASS from a clean checkout, release run
ECO-ready base                             66 to 77    Spare cells, chains by branch, gate clones, SRAM
                                                       allowance 0.40 ns, lighter free clock tree
Metal-only ECO trial                       76          Inverter pair on two spares, frozen base layers
Release 1.2                                76          SIGNOFF PASS from a clean checkout, release run
Metal-only ECO routed with every other     76          Changed nets routed alone on Metal1 to Metal4, upper
net held                                               masks held
rx_restart metal-only ECO                  78 to 81    Quick-restart fix on seven spares, routed on Metal1 to
                                                       Metal4, 7 masks changed
Release 1.3                                81          SIGNOFF PASS of base and ECO from a clean checkout
135 MHz survey                             82, 83      Order of the RTL work of the grade: TX staging reads,
                                                       scoreboard depth, the clk_bb reset request's wire
135 MHz floorplan                          84 to 89    Die and pins from the footprint, TX staging capture
                                                       registers in regions beside their pins
135 MHz grade: testbench of case 6.3       bench runs  Case 6.3 timed from the clk_mac period, a companion
                                                       case after the time-out, two time-out mutants
135 MHz floorplan                          84 to 89    Floorplan from the footprint, TX capture regions,
                                                       clk_cfg balance on the tree as built
135 MHz trial to freeze                    90 to 93    Failing endpoints by cause from 140 to 64, RTL
                                                       freeze at 92ed7c8
Release 2.0                                93 to 95    SIGNOFF PASS of lmac135 from a clean checkout,
                                                       release run
Release 2.1                                96, 97      Function faults of release 2.0 mended, SIGNOFF
                                                       PASS of lmac135
Release 2.2                                98, 99      Function faults of release 2.1 mended, SRAM clock
                                                       estimate raised by 0.12 ns, added cases as benches
                                                       of the sign-off, SIGNOFF PASS of lmac135
Release 2.3                                100         Host access held for two template reads in a short
                                                       beacon, SIGNOFF PASS of lmac135, mutant bar of the
                                                       locked bench met
=========================================  ==========  ======================================================

3 Reproduction
==============

Each stage writes its database, DEF and reports to its own folder under
``build/lmac``. ``make final`` repeats run 100, release 2.3, and its GDS
at the 7 threads that ``flow/config.mk`` pins, and ``make
picture-routed`` draws it (kept as ``lmac135_routed.png``). ``make
survey`` repeats the survey on the placement of run 100, and the survey
of run 93 is kept as ``lmac135_trial.png``. Release 2.2 (run 99) is
built from commit f896124, release 2.1 (run 97) from commit 7268c5d and
release 2.0 (run 95) from commit b9841ed. Releases 1.3 (runs 76 and 81, commit ab4724c),
1.2, 1.1 (runs 59 to 65) and 1.0 (runs 39 to 42) are built the same way
from their commits, where ``make eco-layout`` repeats run 81 and ``make
survey`` run 82. ``lmac_routed.png``, ``lmac_spares.png`` and
``lmac_eco.png`` show runs 76 and 81, and ``lmac_placed.png`` the
placement of run 59. The tool of each step is named
in "Pelotas-LMAC tools", section 1.

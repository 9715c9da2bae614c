.. =====================================================================
.. first_layout.rst
.. First layout of the full netlist through routing
.. =====================================================================

============
First layout
============

1 Floorplan and scan
====================

The netlist of the first synthesis has 40,389 cells and 7,649 flip-flops:
5,745 on clk_mac, 842 on clk_sys, 569 on clk_cfg and 493 on clk_bb. The
floorplan stage sizes the core from it, and its results are given below.

===================================  =========================
Figure                               Value
===================================  =========================
Die                                  3,156.48 x 876.96 um
Core                                 3,116.16 x 831.60 um
Aspect ratio of the die              3.60
Standard-cell area after scan        797,280 um2
Core less macros and keep-outs       1,534,385 um2
Utilization at placement start       52.0 %
===================================  =========================

The north row is 3,111.96 um wide with the host channel, so it sets the
width, and the utilization target sets the height. The die is therefore
3.6:1 rather than 4:1. The macros lie as follows (lower left corner, in
um).

=========  ========  ========  ===========
Macro      x         y         Orientation
=========  ========  ========  ===========
u_rxs0     22.56     631.26    R0
u_rxs1     718.08    631.26    R0
u_txs0     1753.44   631.26    R0
u_txs1     2448.96   631.26    R0
u_window   45.60     24.86     MX
u_bitmap   472.32    24.86     MX
u_peer     1556.64   24.86     MX
u_desc     2351.52   24.86     MX
=========  ========  ========  ===========

The host channel spans x = 1,403.24 to 1,753.24 um and the PHY channel
x = 1,256.40 to 1,556.40 um. clk_mac got six chains of 957 or 958
flip-flops. Chain 6 holds clk_sys and clk_cfg flip-flops (952) and chain 7
clk_cfg and clk_bb flip-flops (952), each with one lockup latch. No chain
ends on the first stage of a synchronizer, and the floorplan check passed
all nine of its checks.

2 Placement
===========

In run 2, repair after placement added 1,825 buffers behind the two tie
cells that synthesis shares among all constant pins (mostly the SRAM test
and mask inputs), and 2,505 buffers from synthesis were placed without
regard to their nets' lengths. Run 5 gives each constant pin its own tie
cell and removes the synthesis buffers before placement, so that repair
buffers the nets by their placed lengths. The figures after placement are
given below.

================================  ===========  ===========
Figure                            Run 2        Run 5
================================  ===========  ===========
Standard cells                    46,921       46,499
Standard-cell area (um2)          846,949      840,477
clk_mac WNS (ns)                  -2.650       -1.197
clk_mac TNS (ns)                  -209.626     -191.049
clk_sys WNS (ns)                  -0.402       0.482
================================  ===========  ===========

The worst clk_mac paths at placement run from the CRC register of the RX
parser (``crc_state``) to the BlockAck duration (``ba_duration``), 1.2 ns
over, and from the RX FIFO words into the parser. Timing repair at the
clock stage closed them, and after routing clk_mac has +1.026 ns.

3 Lockup latch paths
====================

Two endpoints fail in every run from the clock stage on, one in clk_bb
(-1.04 ns after routing) and one in clk_cfg (-1.33 ns). Both are scan
inputs (SCD) of the first flip-flop after a lockup latch, where a chain
changes domain. The library's setup check on SCD has no condition on the
scan enable, so holding scan_en at 0 does not remove it, and the
functional constraints time the latch of one clock against the flip-flop
of an asynchronous one. These paths carry data only in shift mode, where
all clocks run in one phase. The functional constraints need an exception
from the lockup latches (``scan_lockup_*``), which must use ``-quiet``
because the latches exist only after stitching.

4 Not run
=========

The sign-off command was not run on this layout, neither its early
checks nor a whole run, because the design description for it did not
exist yet. Static IR drop, the DRC and LVS decks, equivalence of the
placed netlist and the shift mode timing were not checked. The GDS was
streamed from the routed DEF of run 7 and was not checked further.

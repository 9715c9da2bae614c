.. =====================================================================
.. own_checks.rst
.. Project checks beside the sign-off command
.. =====================================================================

=================================
Pelotas-LMAC own checks
=================================

1 Checks
========

The sign-off command judges timing, layout, crossings and the testbench
of ``lmac``, but several targets of the Pelotas-LMAC specification are not
among its checks. Nine short scripts measure those targets on the
layout databases and netlists of the flow. Each prints a table and one
result line that begins with its name and ``PASS`` or ``FAIL``, and exits
with a non-zero status on a miss. A check that cannot measure, because an
input is missing, a report cannot be read or the tool stops, prints
``FAIL, not measured`` and fails as well.

The checks are listed below with the limit that each one holds.

==================  ===========================================  ===========================  ==================
Script              Measures                                     Limit                        Specification
==================  ===========================================  ===========================  ==================
``scan_shift_sim``  Pattern through every scan chain             Returned after exactly the   section 9
                                                                 chain's length, no unknown
``reset_xcheck``    Control outputs after each reset             Never unknown                section 11
``clock_skew``      Insertion delay and skew per domain          2.7 ns and 0.7 ns            section 7
``utilization``     Utilization at the start of placement        52%, within 2 points         section 6.1
``hold_buffers``    Hold-buffer area by cause                    Under 8% of cell area        section 10.2
``typical_hold``    Hold slack at the typical corner             No negative slack            section 10.1
``gray_skew``       Gray pointer skew at the synchronizers       Under one destination        section 5.2
                                                                 period
``gating_checks``   Clock-gating setup and hold at every gate    No negative slack, no        section 7.2
                    enable, and enables fed from another clock   unbounded enable
                    group
``spare_cells``     Spare groups: mix, tie connections and       Full mix, tie fanout 8,      section 6.4
                    fanout, area, and the largest distance       150 um
                    from a site to a group
==================  ===========================================  ===========================  ==================

The simulations are written in Python and run the simulator, and the
other checks are Tcl scripts for the router, which reads the flow's
databases. The Tcl checks share ``scripts/timing_session.tcl``, which
loads the kit views, the layout, the constraints of a mode and the
parasitics.

2 Running
=========

``make own-checks`` runs every check after the sign-off command, and fails
if any check fails. Each check also has a target of its own, as listed
below. The full output of each run is kept in ``build/own_checks`` as a
log, and its table and result line as a report of the same name.

==========================  ==================================================================
Target                      Runs
==========================  ==================================================================
own-scan-shift-sim          ``scan_shift_sim`` on the final netlist
own-reset-xcheck            ``reset_xcheck`` on the RTL, the synthesized and the final netlist
own-clock-skew              ``clock_skew`` at the slow, typical and fast corners
own-utilization             ``utilization`` at the start and at the end of placement
own-hold-buffers            ``hold_buffers`` on the final layout
own-typical-hold            ``typical_hold`` in ``func`` and in ``shift``
own-gating-checks           ``gating_checks`` in ``func`` and in ``shift`` at three corners
own-gray-skew               ``gray_skew`` at the slow, typical and fast corners
own-spare-cells             ``spare_cells`` on the final layout
own-faults                  Every check on its fault case (section 4)
==========================  ==================================================================

The inputs are make variables with the defaults below. Any of them can
be set on the command line.

====================  =====================================  ===========================================
Variable              Default                                Content
====================  =====================================  ===========================================
CHECK_LAYOUT          ``build/lmac/final/lmac.odb``          Final layout database
CHECK_DEF             ``build/lmac/final/lmac.def``          Final DEF, which the parasitics must match
CHECK_PARASITICS      ``build/signoff/lmac135/parasitics``   SPEF folder, or ``extract``
CHECK_NETLIST         ``build/lmac/final/lmac.v``            Netlist for the simulations
CHECK_SYNTH_NETLIST   ``build/lmac/synth/lmac.v``            Synthesized netlist for the X-check
CHECK_CHAINS          ``build/lmac/place/scan_chains.txt``   Scan chain order written by the stitching
CHECK_START           ``build/lmac/grid/lmac.odb``           Layout at the start of placement
CHECK_PLACED          ``build/lmac/place/lmac.odb``          Layout at the end of placement
====================  =====================================  ===========================================

The netlist defaults to the placed one (``build/lmac/place/lmac.v``) until
a final netlist exists. For the ECO layout of release 1.3, ``make
eco-own-checks`` at the commit of that release (ab4724c) set these
variables to the ECO layout, its sign-off parasitics, its patched
synthesis and design description, and the base's placement and chains,
which the ECO keeps. It also set ``CHECK_SPARES_USED`` and
``CHECK_SPARES_DELAY`` to the lists that the ECO stage wrote.

The timing checks read one SPEF for each corner from the sign-off run's
parasitics folder. That folder outlives the layout, so it is used only
when the run's own copy of the DEF, or the DEF listed in the run's
report, has the same SHA-256 digest as the current final DEF. After
reading, every driver of a net with loads must carry parasitics in full,
or the check fails. With ``CHECK_PARASITICS=extract`` the router extracts
the layout itself with the flow's rules file, one extraction for all
corners, and the result line names that source. Such a figure serves
while the layout changes, not for sign-off. A layout that was routed again
after the sign-off run makes the timing checks fail as not measured, as
was seen when the final DEF was rewritten after a sign-off run.

The simulator is called through the make function ``sim_run`` of the tool
layer, which takes a file list and the top module.

3 Measurements
==============

3.1 Scan shift
--------------

The testbench ``tb/scan/lmac_scan_tb.sv`` drives the netlist with the
kit's cell and SRAM models in shift mode (``scan_en`` and ``test_mode`` at
1, resets inactive) and runs all four clock pins from one 20 MHz tester
clock. Each chain gets its own pseudo-random sequence on ``scan_in``. The
chain length is the number of flip-flops that the chain file lists for
the chain, because a lockup latch adds no shift cycle. After rising edge
N, ``scan_out`` of a chain of length L must give the bit that entered at
edge N - L + 1, for at least 200 edges. Any wrong or unknown bit fails the
chain. The chain lengths reach the testbench as a generated package, so
that the netlist and the chain file are checked against each other.

3.2 Reset X-check
-----------------

The testbench ``tb/xcheck/lmac_xcheck_tb.sv`` runs the four clocks at their
functional periods, with clk_cfg divided from clk_mac, and drives every
input to a known idle value (readies high, valids low, test inputs low).
All resets are applied together and released, and then each reset is
applied alone and released, in the order ``rst_mac_n``, ``rst_cfg_n``,
``rst_bb_n`` and ``rst_sys_n``. Each reset is held for 40 clk_mac cycles
and followed by 400, which is longer than the 256-cycle table clear. From
20 clk_mac cycles after the first release to the end, the outputs below
are sampled on the falling edge of every clock.

=========================  =====================================================
Group                      Outputs
=========================  =====================================================
PHY                        ``phy_tx_start``, ``phy_tx_valid``, ``phy_tx_abort``
AXI4-Stream                ``m_axis_rx_tvalid``, ``m_axis_rx_tlast``,
                           ``s_axis_tx_tready``
AXI4-Lite and interrupt    ``s_axil_awready``, ``s_axil_wready``,
                           ``s_axil_bvalid``, ``s_axil_arready``,
                           ``s_axil_rvalid``, ``irq``
=========================  =====================================================

Data outputs are checked only while their qualifier is asserted:
``phy_tx_data`` with ``phy_tx_valid``, ``phy_tx_vector`` with
``phy_tx_start``, the other ``m_axis_rx_`` fields with ``m_axis_rx_tvalid``,
``s_axil_bresp`` with ``s_axil_bvalid``, and ``s_axil_rresp`` and
``s_axil_rdata`` with ``s_axil_rvalid``. One unknown sample fails the check.
The same testbench runs on the RTL, on the synthesized netlist and on the
final netlist. The netlists start from unknown register values.

3.3 Clock skew and insertion delay
----------------------------------

The sinks of a domain are the clock pins of its flip-flops, lockup
latches and SRAM ports, in ``func`` mode. At each corner the late arrival
of the rising clock edge is read at every sink, with the 5% derates and
the parasitics of that corner. The insertion delay is the latest arrival,
and the skew is the latest less the earliest. Both are taken on the late
side, so that the derate scales the spread but does not add to it.

3.4 Utilization
---------------

Utilization is the standard-cell area over the core area less the macros
and their keep-outs, the full placement blockages of the floorplan.
Fill cells do not count, and the channel blockages, which only cap the
density, stay in the free area. Rows snap the core to whole sites, so the
start of placement (the layout after the power grid) passes within 2
points of 52%. The end of placement is reported without a limit.

3.5 Hold buffers
----------------

A hold buffer is a cell that the hold repair inserted, which it names
``hold`` with a number, or any delay cell (``sg13g2_dlygate*``), since delay
cells serve no other purpose. The standard-cell area excludes fill and the
macros. Each hold buffer is traced through combinational cells to the
endpoints of its fan-out and back to the registers that start its paths,
and is given to the first cause in the list below that one of its
endpoints shows.

==================  ====================================================================
Cause               Endpoint
==================  ====================================================================
SRAM input pins     An input pin of an SRAM macro
scan shift          An SCD or SCE pin, a lockup latch or a ``scan_out`` port
clk_mac to clk_cfg  A register of one of the two domains, with a start in the other
other               Any other endpoint
==================  ====================================================================

A register's domain is the clock port reached back through its clock
buffers and gates. The table also states how many of the other buffers
lie on paths from input ports. From release 1.2 it gives each share also
against the standard-cell area without the spare cells, and reports the
two release targets, all hold buffers under 1.3% of that area and at most
150 scan-shift hold buffers, as met or missed. Spares that an ECO uses as
a hold delay, which ``CHECK_SPARES_DELAY`` lists, are counted in a row
of their own whatever their endpoints. Only the 8% budget fails the
check.

3.6 Typical hold
----------------

Hold, removal and output hold are timed at the typical corner
(1.20 V, 25 C) with the SDC of the mode, which sets the 5% derates and
50 ps of hold uncertainty, and with extracted parasitics. The check
passes when no endpoint has negative slack. The worst paths and all
negative ones are written to ``build/own_checks/typical_hold``.

3.7 Gray pointer skew
---------------------

Every Gray pointer is synchronized bit by bit in generate loops named
``g_bit``, so the first stages of one pointer differ only in that index.
Each group of two or more first stages is one bus. Single-bit
synchronizers have no skew and are left out. For each bus and corner the
skew is the spread of the data arrivals at the D pins (latest late less
earliest early) plus the spread of the clock arrivals at the CLK pins,
and it must stay under the period of the destination clock.

3.8 Clock-gating checks
-----------------------

Each gate's enable pin is timed at the slow, typical and fast corners in
the mode given, with the parasitics of the sign-off run. The check
passes when the worst setup and hold slack into the enables are not
negative and no path into an enable comes from a clock of another group
without a crossing bound (clk_mac and clk_cfg form one group).

3.9 Spare cells
---------------

The check finds the spare cells by their ``spare_`` prefix and groups them
by number. Every group must hold the whole mix of the specification, each
spare input must sit on a tie net of its own group, no output may drive
a cell, no tie cell may drive more than eight pins, and no spare
flip-flop may be a clock sink. The reach is the largest distance from a
standard-cell site in the rows, outside the macros, their keep-outs and
the channel blockages, to the middle of the nearest group, and must not
exceed 150 um. The check also reports the spare area against the
standard-cell area without fill and spares, which the plan puts at 1% to
2%.

On an ECO layout, ``CHECK_SPARES_USED`` lists the spares that the patch
took. Those are exempt from the tie and open-output rules but must be in
use (an input off the tie nets and a loaded output), any other connected
spare still fails, and a patch over 30 gates or 4 flip-flops fails. The
check then gives, for each master of the mix, the spares used and free
and the reach of the free ones.

3.10 Paths through ECO spares
-----------------------------

``scripts/spare_paths`` times the worst setup and hold path through the
output of each spare that an ECO uses, at the slow, typical and fast
corners in the mode given, with the parasitics of the ECO's sign-off run.
It fails when a path has negative slack or when no timed path passes
through a listed spare, which a free spare in the list showed (``make
eco-spare-paths-fault`` at the commit of release 1.3).

3.11 Measurements for the clock gating
--------------------------------------

Three more scripts measure rather than judge, and are run by hand. Each
still fails when it cannot measure.

==========================  ==================================================================
Target                      Measures
==========================  ==================================================================
``gate-activity``           Share of the workload test's cycles in which each gate's enable is
                            true, from a probe bound into the clock-gate wrapper in the
                            simulator (``scripts/gate_activity``)
``power-breakdown``         Workload power of the final layout by group (clock tree,
                            flip-flop clock pins, other logic, SRAMs, leakage) and by clock
                            domain, from the sign-off run's parasitics and activity, in
                            OpenROAD's timer; its total must lie within 1% of the sign-off
                            run's instance table (``scripts/power_breakdown``)
``clock-skew-early``        ``clock_skew`` on the clock stage with wires estimated from the
                            placement, before routing
``gating-crossing``         A gate added to the PHY TX output bank with a TX FIFO bit as its
                            enable must be under the crossing bound (``scripts/gating_crossing``)
==========================  ==================================================================

The flip-flop clock-pin share of the power breakdown is taken from a
second evaluation in which every register pin other than the clock has
no transitions, with the same duty. A logic cell belongs to the domains
of the registers and SRAM ports that start paths into it, shared
equally, and one reached from input ports alone to the row ``ports``.

4 Fault cases
=============

Each check was seen to fail on a bad input, kept in ``tests/cases``. A
fault target passes only when its check fails on the figure itself, with
a ``FAIL`` line that is not ``not measured``. The timing cases change the
loaded layout through a script named by ``CHECK_EDIT`` and extract their
own parasitics. The cases and the failures seen on the release 1.2
layout (``make own-faults`` on layout run 76) are listed below, except
the last two. The power breakdown case was run on the release 1.0
layout (run 42), and the crossing case by CI on the placement of run
59.

======================================  ==========================================  ==================================================
Case                                    Bad input                                   Failure seen
======================================  ==========================================  ==================================================
``scan_short_chain``                    Chain file without the last cell of         Chain 3 gave 110 wrong and 1 unknown bits
                                        chain 3
``xcheck_unknown_output``               ``irq`` forced unknown after the first      ``irq`` unknown
                                        release
``late_clock_leaf`` (clock skew)        One clk_mac register clocked 2 ns late      Skew 2.352 ns, insertion delay 3.620 ns
``utilization_large_cells``             Single-drive inverters and buffers          60.5% at the start of placement
                                        swapped for 16-drive ones
``hold_delay_cells``                    Single-drive buffers swapped for delay      11.07% of standard-cell area
                                        cells
``late_clock_leaf`` (typical hold)      As above, in ``func``                       Worst hold slack -1.805 ns
``gray_bit_detour``                     One Gray bit delayed by 13 ns               Skew 13.986 ns against 8.695 ns
``gating_late_enable``                  One gate enable delayed by 9 ns             Worst gating setup -2.693 ns
``spare_faults``                        The spare group farthest from its           Largest distance 299.7 um against 150 um
                                        neighbours removed
``power_breakdown_sparse_activity``     One activity entry in ten kept              89.82% of pins without activity, total 55.14%
                                                                                    above the sign-off table
``gated_crossing``                      Constraints without the rule that           Gating check of clk_bb at -1.023 ns, 1 enable
                                        captures gate enables                       path across groups without a bound
======================================  ==========================================  ==================================================

The reset X-check also found its own fault on its first run: the list of
output names was in the reverse order of the sampled bits, so an unknown
``irq`` was reported as ``phy_tx_start``. The bit order was corrected
before the results above.

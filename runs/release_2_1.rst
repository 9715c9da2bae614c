.. =====================================================================
.. release_2_1.rst
.. Release 2.1 of lmac: function faults of 2.0 mended
.. =====================================================================

==============
Release 2.1
==============

1 Faults and mends
==================

Release 2.0 showed nine faults at its ports, each with a legal input of
the interface. Each was mended at its cause, and each has a bench case
in ``tests/cases/function_faults`` that fails on the release 2.0 RTL
with the message of ``runs.txt`` and passes on the mended RTL at 7.407
and 8.695 ns. The faults, their causes and the mends are listed below.

==========================  ====================================  ====================================
Fault                       Cause in release 2.0                  Mend
==========================  ====================================  ====================================
Zeros sent under a good     After a clk_sys reset the TX builder  An MPDU with a substituted word gets
FCS after a clk_sys reset   fed zeros for the missing staging     the inverse of its FCS, and the PPDU
                            words and computed the FCS over them  is settled as lost
Bit error in the first      One peer search per PPDU, whose       The search is repeated with the next
subframe loses the          result held when its MPDU failed the  MPDU once the MPDU of the last search
A-MPDU's marks and          FCS                                   fails its FCS
BlockAck
Unanswered BlockAckReq      ``bar_due`` cleared only by an        At most seven sends for one failure,
hangs its AC                answer                                then given up
Second failure replaces     One BlockAckReq state per AC,         While one is due, the AC sends no
the BlockAckReq still due   overwritten at each failure           A-MPDU, and the BlockAckReq names the
                                                                  oldest unsettled MPDU of its own peer
                                                                  and TID
No response while a cut     The builder stayed in its phases      The builder ends the PPDU at once,
PPDU is still fetched       until every byte had passed staging   the queue manager stops its fetch,
                                                                  and staging drops late answers
Stale FIFO entries at the   The reading side ran for 8 cycles of  Every reading side is blocked by its
ports after a clk_bb or     its own reset and took the pointer    own domain's early reset request;
clk_sys reset               that the neighbour had cleared        TX staging pointers and
                                                                  ``s_axis_tx_tready`` as well
TBTTs off the TSF grid      The TBTT count restarted at the       A count of TUs, loaded from the TSF
                            write of ``BEACON_EN``                by a division at each new interval
ACK for ack policy 2 or 3   ``ack_now`` left out policy 1 alone   Only Normal Ack is acknowledged
CW high after the retry     ``cw_stage`` cleared only on success  The tracker's retry-limit flag clears
limit                                                             it too
BVALID and RVALID fall in   The valids were gated by the clk_mac  They are gated by the clk_cfg reset
a clk_mac reset             reset                                 request alone
==========================  ====================================  ====================================

The locked bench came with the release: its ``edca_template`` asks for
the first beacon within 200 us after a TBTT of the TSF grid, and it
failed on the release 2.0 RTL ("first beacon at TSF 7428, 1284 us past
a TBTT"). On the mended RTL its twelve runs pass at both periods.

The cases were first run on each mend alone and then together. The
surviving mutant of the sign-off's draw in the new logic, the give-up
count of VO with one bit inverted, passes the locked bench, which never
leaves a BlockAckReq unanswered. ``blockackreq_limit`` was made to ask
for exactly seven BlockAckReqs, and it fails that mutant with "5
BlockAckReqs to peer 0 for one failure before it was given up, not 7"
(``make bench-faults-mutant``).

2 Runs
======

Run 96 laid out the RTL with every mend but that of the TX staging
crossings (commit fd6564a). The survey of its placement found 64 TX
staging reads failing as in release 2.0 and nine paths from the clk_sys
reset request into RX staging (worst -0.220 ns, 18 stages over 2,273 um),
which the clock stage and repair closed. It routed clean with 0.275 ns
of setup at the slow corner, and the sign-off passed every check but
``record``, whose figures were those of release 2.0.

Run 97 laid out the RTL of release 2.1 (last RTL change a4ac74b). Its
clock stage stopped at first:

.. code-block:: text

   SRAM clock u_txs0.u_mem/A_CLK of clk_mac: 1 levels up, 1 delay cells, 0.522 ns before the latest register
   Error: clock.tcl, 52 u_txs0.u_mem/A_CLK ends 0.522 ns early, under the least offset of 0.550 ns

One level up the tree put the pin above the allowance of 0.62 ns, and
the smallest buffer then took it under the least offset of 0.55 ns. The
stage now takes out a delay cell that would end under the least offset
(commit fdca735), and the run went on:

.. code-block:: text

   SRAM clock u_txs0.u_mem/A_CLK: a delay cell would end 0.522 ns early, under 0.550 ns, and was taken out
   SRAM clock u_txs0.u_mem/A_CLK of clk_mac: 1 levels up, 0 delay cells, 0.625 ns before the latest register
   SRAM clock u_txs1.u_mem/A_CLK of clk_mac: 1 levels up, 1 delay cells, 0.554 ns before the latest register

The results of the runs are listed below.

=====================================  ===========  ===========  ===========
Figure                                 Release 2.0  Run 96       Run 97
=====================================  ===========  ===========  ===========
Cells at synthesis                     32,981       34,026       34,253
Placement WNS, ideal clocks (ns)       -0.167       -0.220       -0.194
Setup, func, slow (ns)                 0.243        0.275        0.121
Hold, fast (ns)                        0.104        0.095        0.100
Power on the workload (mW)             28.24        29.34        29.05
Placed cells                           45,359       46,433       46,601
=====================================  ===========  ===========  ===========

3 Sign-off
==========

``signoff run signoff/lmac135.toml --record`` on run 97 gave SIGNOFF
PASS with 30 checks and wrote its figures to ``runs/signoff.csv``. Its
verdict lines are in ``release_2_1/signoff.txt``:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 45 s
   PASS  slack        42 of 42 items passed
   PASS  crossings    11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed, 378 s
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed, 457 s
   SIGNOFF PASS lmac135: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks passed 9 of 9 on the same layout with the sign-off run's
parasitics: clk_mac skew 0.693 ns against 0.7 (insertion 1.919 ns), hold
buffers 0.87%, typical hold 0.183 ns, Gray skew 0.577 ns, gating setup
1.163 ns and hold 0.310 ns, chains of 988 to 1,017 flip-flops flushed,
and 49 spare groups within 135.7 um of every site. The power breakdown
gave 29.045 mW, equal to the sign-off's, of which the clock tree draws
8.968 mW and the flip-flop clock pins 16.113 mW. The metal-only ECO trial
passed with the masks from Metal5 up held, and its seven fault cases
failed as expected, on the nets of the new netlist. ``signoff run
signoff/lmac_eco_trial.toml --record`` on that trial gave SIGNOFF PASS
for ``lmac135-eco-trial`` (30 checks, frozen 12 of 12, setup 0.121 ns,
hold 0.100 ns),
with its figures written to ``runs/signoff.csv``.

4 Views
=======

``make views`` passed seven of its eight checks, and the abstract equals
``signoff/footprint_1_1.def`` (``release_2_1/views.txt``). The timing
models of mode ``shift`` fail on one arc at each corner:

.. code-block:: text

   setup of rst_bb_n (clk_bb rise, fall): model 3.506 ns, block 3.556 ns, -50.8 ps against 20.0 ps allowed
   setup of rst_bb_n (clk_bb rise, fall): model 2.155 ns, block 2.188 ns, -33.2 ps against 20.0 ps allowed
   setup of rst_bb_n (clk_bb rise, fall): model 1.402 ns, block 1.423 ns, -20.6 ps against 20.0 ps allowed

In test mode the early reset request equals the reset input, so the
mend of the stale FIFO entries gives ``rst_bb_n`` a path through the TX
FIFO's read gate to the PHY TX registers (``shift_data`` and
``phy_tx_data``, 4.19 ns of data path at the slow corner, 35.4 ns of
slack at 20 MHz). The model writer gives that arc about 1.4% less than
the block's timing at every corner. The path was timed in both sessions
on the same netlist, SPEF and constraints. They differ at one gate,
``_28867_`` (sg13g2_o21ai_1), whose input A1 is held constant by the
case analysis of ``shift``:

.. code-block:: text

   layout session (writes the models)     timer of the checks
   _28867_/A1 ^ 0.00:0.00                 _28867_/A1 ^ 0.29:0.29
   _28867_/Y  ^ 0.06:0.07                 _28867_/Y  ^ 0.06:0.16
   load_slew5151/X  0.33 ns               load_slew5151/X  0.38 ns

The timer of the checks takes the slew of the constant input into the
output slew, which the layout session leaves out, and the buffer behind
the gate is 0.05 ns slower there. The same holds with each of the four
delay calculators of both sessions. The models were then written in the
timer of the checks from the netlist and SPEF, as a trial: their
Liberty gives the cell area without its semicolon, which the model check
refuses to parse, so that trial was dropped and the layout session still
writes the models. The item stays open. A rising ``rst_bb_n`` gives 7.3 ps of difference,
within the allowance.

5 Fresh clone and release run
=============================

A fresh clone of commit f75b456 with an empty build folder and HOME in
a scratch folder ran ``make signoff`` (14 min 43 s, status 0), then
``signoff run signoff/lmac135.toml --release`` (11 min 37 s, status 0)
and ``make views`` (8 min 27 s, status 2). The later commits change
tests, documents and records only. The verdict lines are given below.

.. code-block:: text

   make signoff (fresh clone of f75b456, 14 min 43 s, status 0)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        18 of 18 items passed, 86 s
   PASS  slack        42 of 42 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 440 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmac135: 31 passed; not applicable: rebuilt, levels, faults
   9 passed, 0 failed                                   (own checks)
   ECO cells used: 2 of 588 free spares                 (metal-only ECO trial)
   Held masks unchanged: Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2
   base_checksums: all three equal runs/release_2_1/checksums.txt
   release-rtl-patch-check: tests/cases/function_faults/release_2_0_rtl.patch equals the patch written from git

   signoff run signoff/lmac135.toml --release (11 min 37 s, status 0)
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS lmac135: 31 passed; not applicable: rebuilt, levels, faults

   make views (8 min 27 s, status 2)
   View checks failed: model_timing_shift
   7 passed, 1 failed
   lef_footprint: PASS, outline and 356 pins equal, layer and rectangle

The netlist, DEF and GDS of the clone equal those of run 97 in the
working tree, and its ``shift`` model of the slow corner equals the
working tree's byte for byte. ``.ci/run`` on a fresh clone of commit
03086d3 passed its 19 steps in 11 min 17 s. A first CI run on f75b456
failed one step, ``bench-cases-fault``, because its fixture named the
RX staging lines of release 2.0, which the crossing mend moved by five.
The fixture was taken again from the sign-off of run 97.

The added cases run on copies of the bench, so the sign-off's coverage
and mutant figures remain those of the locked bench.

.. =====================================================================
.. speed_grade_bench.rst
.. Testbench case 6.3 at the 135 MHz grade
.. =====================================================================

=======================================
135 MHz grade: testbench of case 6.3
=======================================

1 Cause
=======

With the release 1.3 function and clk_mac at 7.407 ns, the release 1.3
testbench failed one run of twelve (``make grade-bench-unfixed``):

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 46 s
           fail run/test=protocol_cases: BENCH FAIL protocol_cases: PPDU MPDU 0 is slot 29, the oldest unsettled is slot -1 at 278021.850 ns

The same copy at 8.695 ns passed every run, so that target failed there
as intended (``make grade-bench-unfixed UNFIXED_CLOCKS=
UNFIXED_CONFIG=signoff/lmac_rx_restart.toml``).

The trace was taken in that failing run by ``make grade-timeout-trace``,
which adds a probe module (``tests/cases/speed_grade/timeout_probe.sv``)
bound into ``lmac`` to the bench's files in a copy of the design
description and runs ``protocol_cases`` through the sign-off command, so
that the build and the seed are those of the bench check. The failing
line and its time were the same as above. Each probe line gives the
value that the logic sees at that clk_mac edge, so a register appears
one edge after it is written. The lines of case 6.3 are shown below.

.. code-block:: text

   PROBE 270496.850 tx last byte taken at 270484.350
   PROBE 270514.751 track_wait 1 wait_left 20
   PROBE 271077.683 wait_left 1
   PROBE 271096.850 phy_rx_start sampled
   PROBE 271107.311 wait_left 0
   PROBE 271114.718 resp_timeout reception_heard 0 rx_busy 0
   PROBE 271122.125 track_wait 0 wait_left 0
   PROBE 271144.346 rx_busy 1 track_wait 0 wait_left 20 timeout_fired 0
   PROBE 271544.324 rx_busy 0 track_wait 0 wait_left 20 timeout_fired 0

The last byte of the PPDU was taken at 270484.350 ns. The time-out of
20 ticks was armed 30.4 ns later and fell due at the edge of
271107.311 ns, 623.0 ns after the last byte, where it saw ``wait_left``
at 0 and ``rx_busy`` low and fired. The peer's ``phy_rx_start`` had been
sampled 10.5 ns before that edge, 612.5 ns (49 clk_bb cycles) after the
last byte. The time-out logic saw ``rx_busy`` at 271144.346 ns, 47.5 ns
after the sample (1 clk_bb plus 4.7 clk_mac cycles) and 37.0 ns after
the time-out had fired, and ``reception_heard`` was never set. The
tracker left its wait, the BlockAck was discarded, and the block sent
slot 29 again, which the bench had settled when its peer answered.

The order confirms the review's cause. The block acts on the reception
only once the start word has crossed the RX FIFO, which the release 1.3
interface did not state, and the bench's time-out of 20 ticks fell inside
that delay at 7.407 ns. The bench is at fault, and no RTL was changed.

2 Fix
=====

``tests/cases/speed_grade/tb.patch``, applied after the rx_restart bench
patch, takes the time-out of case 6.3 from ``mac_period`` so that it
falls due at least one tick after the latest hold, and adds a companion
case whose time-out falls due at least one tick before the earliest
hold and which expects the retry. The margins are derived from the delay
that the interface now states (Pelotas-LMAC interface, section 10) in
the note beside the patch. Case 6.3 writes 24 ticks at 7.407 ns and 20
at 8.695 ns, the companion 19 and 16.

The trace of the fixed bench at 7.407 ns (``make grade-timeout-trace
TRACE_SOURCE=build/lmac135/src TRACE_DIR=build/lmac135/trace_fixed
TRACE_OUT=build/signoff/lmac135-trace-fixed``) shows both cases.

.. code-block:: text

   PROBE 270514.751 track_wait 1 wait_left 24
   PROBE 271096.850 phy_rx_start sampled
   PROBE 271144.346 rx_busy 1 track_wait 1 wait_left 3 timeout_fired 0
   PROBE 271151.753 reception_heard 1
   PROBE 271551.731 rx_ppdu_end while waiting
   PROBE 271559.138 resp_timeout reception_heard 1 rx_busy 0
   ...
   PROBE 281477.111 track_wait 1 wait_left 19
   PROBE 282040.043 wait_left 0
   PROBE 282047.450 resp_timeout reception_heard 0 rx_busy 0
   PROBE 282059.350 phy_rx_start sampled
   PROBE 282106.706 rx_busy 1 track_wait 0 wait_left 19 timeout_fired 0

In case 6.3 the hold came 81.5 ns before the time-out would have fallen
due, with the tick phase of this run, and the time-out then fired at the
BlockAck's end with the BlockAck taken. In the companion the time-out
fell due 66.7 ns before the hold, and the retry followed. At 8.695 ns
(the same target with ``TRACE_SOURCE=build/lmac135/src_115``,
``TRACE_CONFIG=signoff/lmac_rx_restart.toml`` and folders of their own)
the two gaps were 52.2 ns and 95.6 ns. The least gaps that the
derivation allows are 56.4 and 42.2 ns at 7.407 ns, and 35.8 and 47.3 ns
at 8.695 ns.

3 Runs
======

The runs are listed below. Every copy holds the release 1.3 function
(the rx_restart RTL, model and bench patches), and "fix" means
``tb.patch`` of this folder on top.

==========================  =========  =====  ====================================  ===========  ========================================
Copy                        clk_mac    Fix    Command                               Result       Failing line
==========================  =========  =====  ====================================  ===========  ========================================
build/lmac135/unfixed/src   7.407 ns   no     make grade-bench-unfixed              11 of 12     protocol_cases: PPDU MPDU 0 is slot 29,
                                                                                                 the oldest unsettled is slot -1 at
                                                                                                 278021.850 ns
build/lmac135/unfixed/src   8.695 ns   no     make grade-bench-unfixed              12 of 12     none
                                              UNFIXED_CLOCKS= UNFIXED_CONFIG=...
build/lmac135/src           7.407 ns   yes    make grade-bench                      12 of 12     none
build/lmac135/src_115       8.695 ns   yes    make grade-bench                      12 of 12     none
build/lmac135/src           7.407 ns   yes    make grade-timeout-cases              2 of 2       none
build/lmac135/src_115       8.695 ns   yes    make grade-timeout-cases              2 of 2       none
                                              CASES_SOURCE=... CASES_CONFIG=...
build/lmac135/sweep/*       7.4, 7.7,  yes    make grade-timeout-sweep              2 of 2 each  none
                            8.0, 8.3,
                            8.7 ns
==========================  =========  =====  ====================================  ===========  ========================================

The simulation time of the twelve runs, as the bench check reports it
(``rtl_simulation_s``), was 25.1 s at 7.407 ns and 23.8 s at 8.695 ns
with the fix, against 21.8 s for the unfixed bench at 7.407 ns, which
stops early. An earlier run of the unfixed bench, by hand with the
target's sign-off command line, gave 23.9 s, so the figure moves by about
2 s with the machine's load. The bench check took 56 s and 48 s with its
build.

4 Mutants
=========

Each mutant is an RTL patch in ``tests/cases/speed_grade`` on a copy of
the grade's sources with the fix, and ``make grade-mutants`` runs case
6.3 (variant 1) and the companion (variant 2) one run each at both
periods. The outcomes are listed below.

===========================  =========  ===========================================  ============
Mutant                       clk_mac    Case 6.3                                     Companion
===========================  =========  ===========================================  ============
timeout_ignores_reception    7.407 ns   fails: PPDU MPDU 0 is slot 0, the oldest     passes
                                        unsettled is slot -1 at 18309.350 ns
timeout_ignores_reception    8.695 ns   fails, the same line at 19896.850 ns         passes
timeout_late                 7.407 ns   passes                                       fails (1)
timeout_late                 8.695 ns   passes                                       fails (1)
===========================  =========  ===========================================  ============

(1) "the MPDU whose BlockAck started after the time-out was not sent
again", at 207973.635 ns and 208873.247 ns.

The companion cannot catch a time-out that ignores a reception in
progress, because no reception has started when its time-out falls
due. It catches ``timeout_late``, whose time-out of four extra ticks
falls due after the hold, so that the late BlockAck is taken and the
retry never comes. The mutant target passes only on the failing line of
``mutants.txt`` at both periods, and ``make grade-mutants-fault``, which
expects the late mutant to fail case 6.3, sees it fail.

5 Coverage and mutants
======================

The sign-off command's coverage and mutant checks were run on the fixed
bench at both periods (``signoff run signoff/lmac135.toml --only
design,bench,coverage,mutants`` on ``build/lmac135/src``, and ``signoff
run signoff/lmac_rx_restart.toml -D source=build/lmac135/src_115`` with
the same checks). Their results are listed below with those of release
1.3.

==========================  ==================  ==================  ==================
Figure                      Release 1.3,        Fix, 8.695 ns       Fix, 7.407 ns
                            8.695 ns
==========================  ==================  ==================  ==================
Lines                       2,782 of 2,840      2,782 of 2,840      2,776 of 2,840
Branches                    1,003 of 1,045      1,003 of 1,045      1,001 of 1,045
Mutants, all                27 of 30            27 of 30            27 of 30
Mutants, control            19 of 20            19 of 20            18 of 20
Survivors                   8, 10, 12, 107      8, 10, 12, 107      8, 10, 12, 101, 107
==========================  ==================  ==================  ==================

At 8.695 ns the fix loses nothing. At 7.407 ns mutant 101 survives: it
sets the contention window stage of an access category to 4 instead of
0 after a successful transmission (``lmac_chan_access.sv``, line 274),
which the ``edca_template`` run catches at 8.695 ns and misses at
7.407 ns. The two lines and two branches no longer reached at 7.407 ns
are the clk_mac reset that meets a spare word of RX staging
(``lmac_staging_rx.sv``, lines 599 and 639), whose phase the
``reset_mac`` run hits at 8.695 ns only. Both bars hold, but the bench of
the grade needs a better test for mutant 101, and the phase of that
reset, before it is locked.

6 Not run and open points
=========================

The fixed bench was run in RTL simulation through the bench, coverage
and mutant checks. Gate simulation and the lock check were not run on
it. The verification plan describes the fix and its
companion in section 7.8, while its section 5 keeps case 6.3 of the
locked bench, with its time-out of 20 ticks.

``grade-bench`` makes both runs before it fails, and CI calls it. It
calls no mutant or unfixed target, which run outside CI.

The bench's ``finish_tx`` leaves ``peer_pending`` clear for an A-MPDU
whose first delimiter byte equals the beacon's frame control (0x80), as
for MPDU 311 of the companion. The companion therefore waits on its own
count of late answers. Other cases that wait on ``peer_pending`` after
such a PPDU may go on before the peer has answered.

The companion clears the wait for its PPDU's settlement at once, so the
check that no fetch comes before the time-out does not cover that PPDU.

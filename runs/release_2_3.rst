.. =====================================================================
.. release_2_3.rst
.. Release 2.3 of lmac: beacon fault of 2.2 mended
.. =====================================================================

==============
Release 2.3
==============

1 Fault and mend
================

At clk_mac 115 MHz a beacon of release 2.2 ran dry after 8 bytes when a
host descriptor access came between its first template reads. After
each template response the builder loads the entry into its spare
register, moves it to the word register in the next cycle and only then
asks for the next entry, so for two to three cycles the queue manager
sees no template request. Release 2.2 held the queue manager's own jobs
while the beacon was short of entries, but its sequencer still served a
host table access in those cycles, and a host read holds it for five.
At the beacon's start nothing is buffered ahead of the pins, so entry 1
returned 12 cycles (104 ns) after entry 0 for 8 bytes that the PHY takes
in 100 ns.

The mend (commit ca1e7da) holds a host table access while the beacon is
short of entries and its next read follows without waiting for room in
the FIFOs, until two template reads have been served since the beacon
became short or since the previous host access. A host access then
delays a template read by at most 4 cycles once in every two reads, and
entry k returns at most 8k + 4 floor(k/2) cycles after entry 0 until
the FIFOs fill (Pelotas-LMAC specification, section 3.2). No hold
applies once the last entry has been asked for, so a template write
made before the lock was granted is still refused. A descriptor access
can now wait for two template reads during a beacon, at most 16 clk_mac
cycles (Pelotas-LMAC interface, section 6).

The case ``beacon_host_access`` in ``tests/cases/function_faults_2_2``
sweeps the start of back-to-back descriptor reads over the beacon's
grant. On the release 2.2 RTL it fails at 8.695 ns:

.. code-block:: text

   BENCH FAIL beacon_host_access: phy_tx_start with vector 0x00301cc, 8 bytes, then phy_tx_valid low inside beacon 21, whose host reads started 3 clk_mac cycles before its grant

On the release 2.3 RTL it passes at 7.407 and 8.695 ns, and the largest
extra wait of a descriptor read during a beacon is 12 clk_mac cycles at
both periods, against 4 on the release 2.2 RTL and the bound of 16 plus
one for the clk_cfg crossing that the case judges. With its sweep
shifted by 1, 4, 7 and -6 cycles, which find the fault on the release
2.2 RTL, it passes too, with extra waits of up to 14 cycles. The locked bench,
the cases of the grade, of releases 2.0 and 2.1 and of the surviving
mutants pass at both periods on the new RTL, and the fault cases of
releases 2.0 and 2.1 still fail with their messages on the RTL of those
releases.

2 Run
=====

Run 100 laid out the RTL of commit ca1e7da with the flow of release 2.2
(34,566 cells and 8,127 flip-flops at synthesis, two flip-flops more than
release 2.2 for the count of template reads). At placement the TX
staging reads failed with ideal clocks, as before, and one queue manager
register (``bar_searched``) at -0.19 ns, which the repairs from the clock stage on
closed. The run routed with no violation and signed off at the first
attempt. Its figures are listed below beside those of release 2.2.

=====================================  =============  =============
Figure                                 Release 2.2    Run 100
=====================================  =============  =============
Cells at synthesis                     34,557         34,566
Placement WNS, ideal clocks (ns)       -0.157         -0.188
Setup, func, slow (ns)                 0.143          0.063
Hold, fast (ns)                        0.086          0.115
clk_mac skew, SRAM offset in (ns)      0.671          0.583
TX read clocks early (ns)              0.561, 0.583   0.515, 0.508
Power on the workload (mW)             29.75          29.81
Placed cells                           47,295         47,114
=====================================  =============  =============

The worst setup path runs from ``u_rx_parser.peer_clear_done`` to
``u_rx_parser.tbl_rdata_peer[50]``. The routed clk_mac tree ended
earlier than the clock stage's estimate, which raises the latest register
by 0.12 ns, so the TX read clocks lead by 0.515 and 0.508 ns, under the
0.55 ns at which the stage placed them. The reads keep 0.122 and
0.129 ns at the slow corner (own timing session with the sign-off's
parasitics), so they need about 0.39 ns of lead, not the 0.524 ns that
the estimate from release 1.2 gave.

3 Sign-off
==========

``signoff run signoff/lmac135.toml --record`` on run 100, with the four
added benches, gave SIGNOFF PASS with 30 checks and wrote its figures to
``runs/signoff.csv``. Its verdict lines are in
``release_2_3/signoff.txt``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 249 s
   PASS  mutants      2 of 2 items passed, 1790 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 1696 s
   SIGNOFF PASS lmac135: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off caught 28 of 30 mutants and 19 of 20 in control logic, 26
of 30 by the locked bench alone, and its coverage is 98.2% of lines and
96.4% of branches (96.8% and 94.6% by the locked bench alone). Mutants 7
and 13 and control mutant 103 survive, as in release 2.2. The own checks
passed 9 of 9 on the same layout with the sign-off run's parasitics:
clk_mac skew 0.583 ns against 0.7 (insertion 1.777 ns), hold buffers
0.82%, typical hold 0.193 ns, Gray skew 0.514 ns, gating setup 1.191 ns
and hold 0.314 ns, chains of 988 to 1,025 flip-flops flushed, and 52
spare groups within 135.7 um of every site. The power breakdown gave
29.811 mW, equal to the sign-off's.

The metal-only ECO trial failed at first on run 100 with a Metal2 short
between the output of the nearest spare inverter, ``spare_028_inv_1``,
and a pin of a neighbouring gate. The trial's patch now names both
spares of the pair, ``spare_029_inv_0`` and ``spare_029_inv_1``, and
the trial passes with the masks from Via4 up held, using 2 of 624 free
spares. Its seven fault cases fail as expected on the nets of the new
netlist. ``signoff run signoff/lmac_eco_trial.toml --record`` gave
SIGNOFF PASS for ``lmac135-eco-trial`` (30 checks, frozen 12 of 12),
with its figures written to ``runs/signoff.csv``.

A rebuild of the clock stage onwards after a comment of the clock
settings changed gave the same netlist, DEF and GDS, whose checksums
are in ``release_2_3/checksums.txt``.

4 Views
=======

``make views`` passed all eight of its checks, and the abstract equals
``signoff/footprint_1_1.def`` (``release_2_3/views.txt``). The largest
differences between the models and the block's own timing are 57.5 ps
on the ``shift`` hold of ``phy_tx_ready`` at the slow corner, on the safe
side and 2.5 ps inside the allowance of 60 ps, and -3.2 ps on a setup.

5 Fresh clone and CI
====================

A fresh clone of commit 10007e0 with an empty build folder and a
scratch home folder ran ``make signoff`` in 27 minutes: SIGNOFF PASS for
``lmac135`` with 31 checks, the record included, the own checks 9 of 9,
the ECO trial with 2 of 624 spares and the masks from Via4 up held, the
netlist, DEF and GDS equal to ``release_2_3/checksums.txt``, and the
three patches back to the RTL of releases 2.0, 2.1 and 2.2 equal to
the ones git gives. On the same clone ``signoff run
signoff/lmac135.toml --release`` gave SIGNOFF PASS with 31 checks, the
locked bench alone catching 26 of 30 mutants and 19 of 20 in control
logic, with 96.8% of lines and 94.6% of branches covered. ``make views`` on
the clone passed its eight checks and the footprint comparison, and its
LEF, SPEF, SDC, netlist and six timing models equal those of the working
tree byte for byte. Its GDS copy differs only in the dates of its
header, which the checksum leaves out.

CI (``.ci/run`` on a fresh clone of commit 10007e0 with an empty home
folder) passed 25 of 25 steps in 30 minutes 28 seconds, of which the
sign-off's lock, design, bench, mutant and coverage checks took 12
minutes 39 seconds.

6 Unchecked
===========

* The bench case finds the fault at one of its ten host-access starts
  and in two of six clk_bb phases there. It times descriptor reads only.
* The template read budget of the specification was derived by reading
  the RTL. No proof was run, and the bench measures it only through the
  beacons of its cases.

.. =====================================================================
.. eco_trial.rst
.. Metal-only ECO trial on the release 1.2 layout
.. =====================================================================

======================
Metal-only ECO trial
======================

1 Trial
=======

The metal-only ECO stage (``flow/eco_metal.tcl``, Pelotas-LMAC metal-only
ECO stage) was tried once on the release 1.2 layout (run 76), with a
patch that keeps the function: an inverter pair from two spare inverters
put into the data input of ``u_csr.hash0_q[0]`` in clk_cfg
(``tests/cases/eco_trial/inverter_pair.patch``). The input was chosen by
``tests/cases/eco_trial/trial_net_candidates.tcl`` on the release layout,
among 54 register data inputs of clk_cfg and clk_sys with more than 2 ns
of setup and 0.3 ns of hold slack in every scene: it has 15.176 ns of
setup and 0.369 ns of hold slack and one load. The trial is not the
release; the release is the base.

::

    make eco-trial
    signoff run signoff/lmac_eco_trial.toml --only frozen,equiv,routing,antenna,lvs,timing \
      --out build/so-eco-trial

2 Result
========

The stage mapped the two gates onto the two inverters of spare group 29,
110.4 and 49.3 um from the pins that they join, out of 600 free spares.
It routed four nets again (the old input net ``_07220_``, the two new
nets and the tie net that the inverters left), and the router moved no
other net. No repair, legalization, antenna diode or fill ran, and the
stage's own checks found every base cell in its place with its master.
The figures are listed below.

===============================================  ==========================
Figure                                           Trial
===============================================  ==========================
Cells added, removed, resized, moved (frozen)    0, 0, 0, 0
Nets routed again (frozen ``nets_rerouted``)     4
Spares used                                      2 of 600 free
Stage run time                                   109.6 s (with the GDS
                                                 merge), beside a sign-off
                                                 run
Patched input, setup at the slow corner          15.176 to 14.785 ns
Patched input, hold at the fast corner           0.369 to 0.490 ns
Block setup and hold after the trial             +0.902 ns, +0.088 ns
===============================================  ==========================

The trial configuration (``signoff/lmac_eco_trial.toml``) holds base
layers, placement, pins, pin order, outline and ports against the DEF of
the release layout. Sign-off gave the lines below in 16 min 48 s.

::

    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  frozen       6 of 6 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       28 of 28 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          25 of 25 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PARTIAL lmac-eco-trial (not signed off): 13 passed

3 Faults met and mended
=======================

The first try of the stage on a spare-carrying layout stopped with
ODB-0370: the flow keeps the spares and their tie nets from repair with
dont_touch, and the stage could not disconnect them. The stage now
releases the spares that the patch takes, and their tie nets, before it
reconnects them. ``make eco-trial-faults`` runs five fault cases on the
release layout (a stale load, two drivers on a net, a gate of a master
that no group holds, a moved cell and a 500 um Metal2 stub on the patched
pin), and the stage failed on each with the expected message. The case
of a master without spares first named the XOR2, which the groups hold,
and now names an AND2.

4 Not run and open
==================

The trial ran no DRC deck, power or drop check, since the cells are
those of the base. No rerouted net broke an antenna rule, so the repair
by jumpers has not been seen to act. The tie net that the two inverters
left drives nothing, which routing and LVS accept.

.. =====================================================================
.. eco_held_route.rst
.. Metal-only ECO routed with every other net held
.. =====================================================================

===============================================
Metal-only ECO routed with every other net held
===============================================

1 Cause
=======

Release 1.3 may remake only the masks of Metal1 to Metal4 and Via1 to
Via3 (Pelotas-LMAC architecture plan, section 15). The metal-only ECO
stage routed the changed nets up to Metal5 on the routed database, where
the router may also move neighbouring nets. A routed database cannot
take a lower top layer, so a long patch net could put shapes
on Metal5 and Via4.

2 Fix
=====

The stage now writes the patched layout as DEF and routes the touched
nets in a second session of the router, in which every other signal net
is a special net whose wire shapes are special boxes. Global and
detailed routing run on Metal1 to ``ECO_TOP_LAYER`` (Metal4). The routed
wires are copied step by step into the main session's database. Reading
the wiring back with an incremental DEF read was tried first, on the
release 1.2 database, and left the nets without wires, so the copy is
made by the stage. The stage then fails on a changed wire of any other
net, on a changed shape of a touched net on Via4 or above, and on a
change of the supplies' special wiring.

The special-net hold worked at the first try. The rule check of the
spliced database found no violation, so the router kept clear of the
held shapes.

3 Result
========

The trial patch (an inverter pair into ``u_csr.hash0_q[0]``) was run on
the release 1.2 layout with ``make eco-trial``. The figures before and
after the change are listed below.

====================================  ===================  ==================
Figure                                Routed up to Metal5  Held, up to Metal4
====================================  ===================  ==================
Nets routed                           4                    4
Other nets moved                      0 (reported only)    0 (checked)
Shapes of the nets on Metal5 or Via4  0 (not checked)      0 (checked)
Masks changed                         7                    7
Rule violations, antenna violations   0, 0                 0, 0
Stage run time                        109.6 s              59 s alone, 88 s beside
                                                           the fault cases
====================================  ===================  ==================

The routing session held 45,906 nets as 858,305 special boxes and took
about 10 s in all. The masks changed were Metal1 to Metal4 and Via1 to
Via3. ``scripts/mask_changes`` gave the lines below for the new trial.

::

     8/0    Metal1.drawing             10            0.347
    10/0    Metal2.drawing             39            7.254
    19/0    Via1.drawing                6            0.146
    29/0    Via2.drawing               11            0.397
    30/0    Metal3.drawing             41           16.160
    49/0    Via3.drawing               13            0.469
    50/0    Metal4.drawing             24           36.408

    Masks changed: 7 (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3)
    Held masks unchanged: Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2

Sign-off's frozen check, with the upper layers in its ``layers`` list,
passed 12 of 12 items (``nets_rerouted`` 4, no cell added, removed,
resized or moved). Its routing and antenna checks passed (6 of 6 and
1 of 1).

4 Not run and open
==================

Equivalence, LVS, timing and DRC were not run on the new trial. The
router reroutes every touched net from scratch, so the tie net of the
spares moved to Metal4 where the base had it on Metal2 and Metal3, and a
touched net that runs on Metal5 in the base cannot be patched at all.
The stage does not look for opens on the touched nets; sign-off's
routing check does.

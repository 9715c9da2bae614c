.. =====================================================================
.. eco_metal.rst
.. Metal-only ECO stage of lmac
.. =====================================================================

=====================================
Pelotas-LMAC metal-only ECO stage
=====================================

1 Stage
=======

The metal-only ECO stage (``flow/eco_metal.tcl``) changes the function
of a routed ``lmac`` layout in the metal and via layers alone. It reads
a routed base that holds spare cells, takes a patch written by hand, and
places each new gate of the patch on a free spare of the same master.
The spare's pins are taken off their tie nets and joined to the nets of
the patch, the load pins named in the patch are moved, and only the
nets whose pins changed are routed again. They are routed alone, on
Metal1 to Metal4, while every other net and the supplies are held as
they are. Every cell of the base keeps its master, place and
orientation, fill included, so the base layers of the mask set are
those of the base, and Metal5, Via4 and the top layers keep their masks
as well. Only the masks of Metal1 to Metal4 and Via1 to Via3 can change.

The stage writes a flow variant of its own, with the same file names as
the final stage of the flow, so that the sign-off command can judge it
with a configuration that differs only in its results folder.

2 Running the stage
===================

``make eco-trial`` runs the stage with the settings below, which are
kept in the ECO section of ``flow/config.mk``. The base is never
rebuilt by this target, and it stops if the base layout is missing.

====================  =============================================  ========================================
Setting               Default                                        Meaning
====================  =============================================  ========================================
``ECO_BASE``          ``build/lmac/final/lmac.odb``                  Routed base database with spare cells
``ECO_PATCH``         ``tests/cases/eco_trial/inverter_pair.patch``  Patch file
``ECO_RESULTS``       ``build/eco_trial``                            Results folder of the variant
``ECO_SPARE_PREFIX``  ``spare_``                                     Name prefix of spare and spare tie cells
``ECO_TOP_LAYER``     ``Metal4``                                     Top routing layer of the changed nets
``ECO_HELD_MASKS``    ``Metal5 Via4 TopVia1 TopMetal1 TopVia2        Masks that must equal the base's
                      TopMetal2``
``ECO_BASE_GDS``      GDS beside ``ECO_BASE``                        Base GDS for the mask comparison
====================  =============================================  ========================================

The target copies the base's synthesized netlist to ``synth/lmac.v`` of
the results folder and runs the stage. The stage writes the files
below to ``final/`` of that folder, and deletes the old layout files
there before it starts.

========================  ===========================================================
File                      Content
========================  ===========================================================
``lmac.odb``, ``.def``    Patched layout, written before extraction
``lmac.v``, ``lmac.gds``  Routed netlist, and the GDS from ``scripts/gds_merge``
``eco.rpt``               Spare chosen for each gate, loads moved, nets routed again
                          and other nets whose wires the router moved
``eco_timing.rpt``        Setup and hold slack at each moved load at three corners
``timing.rpt``            Slack of every clock group on the extracted routes
``antennas.rpt``          Antenna check of the final routes
``drc_check.rpt``         Rule check of the final routes
``mask_changes.rpt``      Layers whose shapes differ from the base GDS, and the count
                          of masks changed
``eco.log``               Log of the run
``../eco_route/``         Patched DEF, the routing session's log and rule report, and
                          the wires that it routed
========================  ===========================================================

3 Patch format
==============

A patch is a text file with one statement a line. A ``#`` starts a
comment. Names are written as in the netlist of the base, without the
backslash of escaped Verilog names (``u_csr.hash0_q[0]$_DFF_PP0_/D``).

=========  ======================================  ============================================
Line       Fields                                  Meaning
=========  ======================================  ============================================
``net``    ``NAME``                                A new net, which must not be in the base
``gate``   ``LABEL MASTER PIN=NET ...``            A new gate, placed on a free spare of
                                                   ``MASTER``, with its pins on the nets given
``load``   ``INSTANCE/PIN FROM TO``                A pin of the base, now on ``FROM``, moved
                                                   to ``TO``
=========  ======================================  ============================================

A gate line may end with ``spare=NAME``, which places the gate on that
free spare of its master, as a repeater on a long net must be placed,
and with the word ``delay`` for a gate that serves as a hold delay. The
stage lists the spares that the patch used in ``spares_used.txt`` and
those used as delay in ``spares_delay.txt``, which the own spare-cell
and hold-buffer checks read.

A gate must name at least one output pin. Input pins that a gate does
not name stay on their tie nets, so a NAND2 with one input left tied
high serves as an inverter. The stage stops before any edit if a name is
unknown, a load pin is not on ``FROM``, a pin is moved twice, a net is a
supply net, or no free spare of a master is left. After the edit every
net of the patch must have exactly one driver and at least one load.

The trial patch puts an inverter pair into the data input of
``u_csr.hash0_q[0]`` in the clk_cfg domain.

.. code-block:: text

   net   eco_trial_inverted
   net   eco_trial_restored
   gate  eco_trial_inverter_a  sg13g2_inv_1  A=_07220_             Y=eco_trial_inverted
   gate  eco_trial_inverter_b  sg13g2_inv_1  A=eco_trial_inverted  Y=eco_trial_restored
   load  u_csr.hash0_q[0]$_DFF_PP0_/D  _07220_  eco_trial_restored

The input was chosen by ``tests/cases/eco_trial/trial_net_candidates.tcl``
among register data inputs of clk_cfg and clk_sys whose worst paths
start at one flip-flop, which are fed by a net named by synthesis and
have more than 2 ns of setup slack and more than 0.3 ns of hold slack
in every scene of both modes. On release 1.1 it has 15.20 ns of setup
slack and 0.361 ns of hold slack at the worst corner, with one load on
its net. Net names such as ``_07220_`` come from synthesis, so the
candidates must be listed again on the layout that the patch is meant
for.

4 Steps and limits
==================

A spare is free while every input is on a net driven by a spare tie
cell and every output is open. Gates are taken in patch order, each as
soon as one of its nets has a placed pin. A gate goes to the spare that
its line names, or else to the free spare of its master nearest, by
Manhattan distance, to the centroid of the pins that its nets will hold.
The distance in the report is the one to that centroid in both cases. Spares and pins are taken at their cell
centres.

The wires of every touched net are destroyed: the nets that the patch
names, the nets that lost a moved load and the tie nets that lost spare
pins. A routed database cannot take a lower top layer, because the
router then routes again every net with wire above it. The touched
nets are therefore routed in a second session of the router
(``flow/eco_route.tcl``), which reads the patched layout as DEF. In that
session every other signal net is made a special net, with each shape
of its wire (segment, patch or via) copied as a special box, so that the
router treats it as fixed and routes only the touched nets. The DEF is
read because the same conversion on a routed database has been seen to
crash the router elsewhere, which was not tried on this layout. Global and detailed routing run on ``MIN_ROUTING_LAYER``
to ``ECO_TOP_LAYER``. Antenna violations are repaired by jumpers alone,
and the detailed route takes the router options of the tool settings in
``tools/``, so that its own antenna cure keeps to metal bridges. The
session writes each routed wire step by step, and the main session
encodes it again on its own database, which is never read back from
DEF. On the release 1.2 layout the second session read, held (45,906
nets as 858,305 boxes) and routed the trial in about 10 s.

No cell can be added, so a diode or a repeater is never a cure. A new
net must meet its antenna rule by its layer changes within Metal1 to
Metal4. A net that cannot is named by the stage, and the patch must then
drive it through a spare buffer near its loads.

The stage fails, naming each fault, if any of the following is found
after routing:

* an antenna violation, with the rerouted net named,
* a violation in the rule check of the final routes,
* a touched net left without wires,
* a change of the wires of any net that the patch did not touch,
* a change of the special wiring of the supplies,
* a shape of a touched net on ``Via4`` or a layer above it that differs
  from the base, new or removed, with the net and layer named,
* a cell of the base added, removed, resized, moved or turned,
* a pin connection changed other than on a used spare or a moved load.

A touched net whose base wire runs on Metal5 therefore fails, since its
Metal5 shapes would be lost. A patch that touches such a net cannot be
applied by this stage, and must take its signal from a net or load that
runs below Metal5.

On success the stage prints the count of nets routed alone and confirms
that no other net moved, as on the trial:

.. code-block:: text

   ECO nets routed alone on Metal1 to Metal4: 4
   ECO other nets moved: 0, every other net and the supplies held
   ECO layers held as in the base: Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2

The stage runs no repair of timing, slew or load, no legalization, no
antenna diode insertion and no new fill. It does not compute a patch
from changed RTL, and it does not judge timing. A spare flip-flop keeps
its clock tied low and its reset inactive unless the patch names those
pins.

5 Judging the result
====================

The trial is judged by the sign-off configuration
``signoff/lmac_eco_trial.toml``, which takes the results from
``build/eco_trial`` and holds base layers, placement, pins, pin order,
outline and ports against the DEF of the base, by default the final
layout of the flow (``build/lmac/final/lmac.def``). A trial on another base
is judged with ``-D base=FOLDER`` (the folder holding ``final/lmac.def``).

.. code-block:: text

   signoff run signoff/lmac_eco_trial.toml --only frozen,equiv,routing,antenna,lvs,timing

The frozen check also holds the wiring of Metal5, Via4, TopVia1,
TopMetal1, TopVia2 and TopMetal2 through its ``layers`` list. A
metal-only result shows ``cells_added``, ``cells_moved`` and
``cells_resized`` of 0 in the frozen check's figures, and
``nets_rerouted`` equal to the nets routed alone in ``eco.rpt``. The
equivalence check compares with the base's synthesized netlist, which
holds only for a patch that keeps the function. After a functional
change ``files.synth`` must be the netlist of the new RTL.

``make eco-trial`` ends with ``make eco-masks``, which compares the
base GDS with the variant's by ``scripts/mask_changes`` and fails if a
mask of ``ECO_HELD_MASKS`` changed. The script names each GDS layer and
datatype by the kit's layer table, and counts a mask as changed when any
of its datatypes differs (text labels are not compared). The two
layouts share every library and via cell, so it compares only the top
cell's own shapes and instances, layer by layer. Where they differ, the
merged shapes of both layouts are compared by XOR inside the boxes of
the differing items, which gives the exact area of the whole layer's
XOR, because outside those boxes both layouts hold the same shapes.
Where a cell below the top differs, every layer is compared by a flat
XOR. On the trial the areas equal those of a flat XOR of the whole
layouts, and the run took 39 s against 165 s for the flat XOR. The
record of an ECO gives the masks changed from ``mask_changes.rpt``.

The trial changed the masks below.

==========  ======  ===============
Mask        Items   XOR area (um2)
==========  ======  ===============
Metal1      10      0.347
Via1        6       0.146
Metal2      39      7.254
Via2        11      0.397
Metal3      41      16.160
Via3        13      0.469
Metal4      24      36.408
==========  ======  ===============

6 Fault cases
=============

``make eco-trial-faults`` runs the stage on the cases of
``tests/cases/eco_trial/faults.txt`` and passes only when each run fails
with every line expected of it. The cases are listed below.

===================  =====================================================  ============================================
Case                 Fault                                                  Expected failure
===================  =====================================================  ============================================
``stale_load``       Load line names a net that the pin is not on           Patch refused before any edit
``two_drivers``      Spare output joined to a net that has a driver         Net with two drivers named
``no_spare``         Gate of a master that no free spare has                Gate and master named
``moved_cell``       Moved load's cell shifted one site, its SCD pin freed  Cell, pin and routing faults
``antenna_stub``     500 um Metal2 stub drawn onto the moved load's pin     Antenna violation on the net, routing faults
``metal5_wire``      20 um Metal5 wire added to the moved load's net        Net and Metal5 named
``moved_neighbour``  Wires of a net outside the patch removed               Net named as changed outside the patch
===================  =====================================================  ============================================

``make mask-changes-fault`` adds a 2 um Metal5 box to a copy of the base
GDS (``tests/cases/mask_changes/metal5_box.py``) and passes only when
the mask comparison exits with 1 and names Metal5 as a held mask that
changed.

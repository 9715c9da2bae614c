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
nets whose pins changed are routed again. Every cell of the base keeps
its master, place and orientation, fill included, so the base layers
of the mask set are those of the base.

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
``eco.log``               Log of the run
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
soon as one of its nets has a placed pin. A gate goes to the free spare
of its master nearest, by Manhattan distance, to the centroid of the
pins that its nets will hold. Spares and pins are taken at their cell
centres.

An incremental global route is opened before the first edit, the wires
of every touched net are destroyed (the nets that the patch names, the
nets that lost a moved load and the tie nets that lost spare pins), and
the global route is closed. Antenna violations on the new global routes
are repaired by jumpers to another layer alone. The detailed route runs
on Metal1 to Metal5, as in the route stage, with the router options that
the tool settings in ``tools/`` give it, so that its own antenna cure
also keeps to metal bridges. While the stage was written, on a trial
base with only three spare groups, a patch net of about 600 um met the
rules by the router's choice of layers, with the long runs on Metal5,
and no jumper was needed, so the jumper repair has not yet been seen to
act. The router may
move the wires of neighbouring nets. ``eco.rpt`` lists them, and the
frozen check counts them in ``nets_rerouted``.

The stage fails, naming each fault, if any of the following is found
after routing:

* an antenna violation, with the rerouted net named,
* a violation in the rule check of the final routes,
* a cell of the base added, removed, resized, moved or turned,
* a pin connection changed other than on a used spare or a moved load.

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

A metal-only result shows ``cells_added``, ``cells_moved`` and
``cells_resized`` of 0 in the frozen check's figures, and
``nets_rerouted`` equal to the nets routed again plus the other moved
nets of ``eco.rpt``. The equivalence check compares with the base's
synthesized netlist, which holds only for a patch that keeps the
function. After a functional change ``files.synth`` must be the netlist
of the new RTL.

6 Fault cases
=============

``make eco-trial-faults`` runs the stage on the cases of
``tests/cases/eco_trial/faults.txt`` and passes only when each run fails
with every line expected of it. The cases are listed below.

================  =====================================================  ============================================
Case              Fault                                                  Expected failure
================  =====================================================  ============================================
``stale_load``    Load line names a net that the pin is not on           Patch refused before any edit
``two_drivers``   Spare output joined to a net that has a driver         Net with two drivers named
``no_spare``      Gate of a master that no free spare has                Gate and master named
``moved_cell``    Moved load's cell shifted one site, its SCD pin freed  Cell, pin and routing faults
``antenna_stub``  500 um Metal2 stub drawn onto the moved load's pin     Antenna violation on the net, routing faults
================  =====================================================  ============================================

.. =====================================================================
.. grid_metal5_straps.rst
.. Metal5 band straps and the rails below them
.. =====================================================================

==============================
Metal5 straps beside the rails
==============================

1 Cause
=======

The grid has Metal1 rails and Metal5 straps running east-west, and
TopMetal1 straps running north-south. The rails reach TopMetal1 through
via stacks at each crossing, and the Metal5 straps reach it through their
own vias. In the first run the Metal5 straps were part of the core grid at
a pitch of 30.24 um with their first strap half a pitch up. A strap that
lies over a rail of the other net blocks every via stack of that rail,
because the stack would pass through the strap. The grid generator found
rails of VSS between y = 30 um and y = 605 um with no connection and
stopped without a grid.

2 Fix
=====

The rails and the band straps are now built in two passes. The first pass
builds the rails, the TopMetal1 straps and the SRAM grid. The second pass
adds the band straps over the finished grid, each centred on a rail of its
own net (VSS rails on even row boundaries, VDD rails on odd ones). A via
stack under a strap then lands on a shape of its own net, and no rail is
cut off.

3 Results
=========

The floorplan of run 2 was used for both runs. The outcome of each is
given below.

========================  ================  ===================================
Grid                      Outcome           Unconnected shapes on VDD and VSS
========================  ================  ===================================
One pass (run 1)          stopped           not built
Two passes (run 2)        built             none
========================  ================  ===================================

The SRAM supply pins (VDD!, VDDARRAY!, VSS!) are all connected in run 2,
which the grid stage checks pin by pin before it saves the database. The
static drop of this grid has not been computed yet.

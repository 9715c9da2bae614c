.. =====================================================================
.. signoff_views.rst
.. Technology and cell views shared with the sign-off command
.. =====================================================================

=============================
Views of the sign-off command
=============================

1 Cause
=======

The early sign-off run on the first placement of the netlist of run 9
stopped before any check, because the DEF named a via rule of the power grid that the
sign-off command's technology file does not define. The flow read the
technology, cell and SRAM views from the kit, while the sign-off command
reads those of the platform where the platform has them: the technology
file, the cell LEF and Liberty, and the 256x64 SRAM. The two technology
files name their generated via rules differently and differ in the
TopMetal1 pitch and in one Metal spacing table.

2 Fix
=====

Every view is now chosen as the sign-off command chooses it: the
platform's where it has one, else the kit's. The picture and GDS scripts
take the same views from the flow settings.

3 Results
=========

The outcome of the early sign-off run on the placed DEF is given below.

=========================  =======================  ==========================
Views                      Early sign-off           Failing item
=========================  =======================  ==========================
Kit views                  no check ran             the DEF could not be read
Sign-off views (run 9)     3 passed, 1 failed       exceptions
=========================  =======================  ==========================

The checks that passed are lock, sdc and constrained. The failing item
lies in the constraints, where two of the twelve exceptions of the
crossing bounds match no path in either mode. Placement timing moved
with the new views and the new netlist together (run 9 against run 5), so
the two effects were not separated.

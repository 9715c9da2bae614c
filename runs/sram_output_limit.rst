.. =====================================================================
.. sram_output_limit.rst
.. Capacitance limit of the 256x64 SRAM outputs
.. =====================================================================

=======================================
Capacitance limit of the 256x64 outputs
=======================================

1 Cause
=======

The sign-off run on run 25 failed the electrical check at every corner
of both modes, with 16 to 22 SRAM outputs over their limit of 64 fF.
The worst lines at the slow corner read as follows.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 22 pins over; worst
   u_desc.u_mem/A_DOUT[57] 154.6 fF (at most 64), u_desc.u_mem/A_DOUT[63]
   151.9 fF (at most 64)

Every failing pin is an output of ``u_desc`` or ``u_peer``, two of the
three instances of the 256x64 SRAM. The platform's Liberty views of that
SRAM give the limit as the string ``"6.4e-14"``, a value in farads,
while the library unit is pF. The router reads it as 6.4e-14 pF. A
repair session on the routed database of run 24 left all 192 outputs of
the three SRAMs as they were, with the message that the limit was still
not met, so no stage of the flow had buffered them. The flip-flop that
takes
``u_desc.u_mem/A_DOUT[57]`` stood about 400 um from the SRAM, and no
buffer was placed between them. The views of the other two SRAMs give
0.064 pF, and the kit's own view of the 256x64 SRAM does too. Earlier
runs passed only because their read flip-flops happened to lie closer
to the SRAMs.

2 Fix
=====

The flow reads every Liberty view through a check for a capacitance
limit that is quoted and below 1e-6. Such a view is read from a copy in
the build folder with the limit in pF (``0.064``), and no other line
changes. Sign-off reads the platform's own view, which it already holds
to 64 fF.

3 Results
=========

The electrical check of the two final layouts is given below.

==================================  ==============  ==============
Figure                              Run 25          Run 29
==================================  ==============  ==============
SRAM outputs over 64 fF, slow       22              0
SRAM outputs over 64 fF, typical    18              0
SRAM outputs over 64 fF, fast       16              0
Electrical items passed             13 of 19        19 of 19
==================================  ==============  ==============

Runs 25 and 29 differ in their RTL too, so their placements differ
beyond the repair of these outputs.

.. =====================================================================
.. eco_rx_restart.rst
.. Layout runs of the rx_restart metal-only ECO
.. =====================================================================

=========================
rx_restart metal-only ECO
=========================

1 Runs
======

The quick-restart fix (Pelotas-LMAC specification, section 3.1) was put
into the release 1.2 layout (run 76) four times. Each run below applied
a gate patch of ``eco/rx_restart`` to the routed base with the metal-only
ECO stage and was judged by ``signoff run signoff/lmac_rx_restart.toml
--only slack,electrical`` on its own extraction. The figures are the
worst setup slack at the slow corner in the functional mode, the total
of the missing endpoints, the worst hold slack over both modes and three
corners, and the worst data slew. No run added, moved or resized a base
cell, so the standard-cell area stays 873,204 um2.

===  ==================================================  ==========  ==========  =========  =========  ==========
Run  Change                                              Top layer   WNS (ns)    TNS (ns)   Hold (ns)  Slew (ns)
===  ==================================================  ==========  ==========  =========  =========  ==========
78   Hold from the next state of check_due and           Metal5      -0.272      -0.359     +0.088     1.233
     sb_requested, two gates on the nearest spares
79   Hold from registers and sb_load, seven gates on     Metal5      +0.392      0.000      +0.088     under 0.85
     named spares, two repeaters
80   Run 79 routed alone with every other net held       Metal4      -0.141      -0.141     +0.088     1.031
81   sb_load read at its inv_2 (release 1.3)             Metal4      +0.493      0.000      +0.088     under 0.85
===  ==================================================  ==========  ==========  =========  =========  ==========

2 Run 78
========

The first RTL patch took the hold from the next states of ``check_due``
and ``sb_requested``, so that the FIFO held only when a check could wait
in the next cycle. The cone comparison found a patch of two gates (an
a21oi and an inverter on the D nets of the two flip-flops, two loads
moved), and the stage placed them on the spares nearest to their pins,
at x = 300 um and x = 128 um. The parser's flip-flops lie near
x = 930 um, so the a21oi that drives the next state of ``sb_requested``
gained about 650 um of wire:

.. code-block:: text

   2   94.6279    1.2305    0.9819    5.1655 ^ _50239_/Y (sg13g2_a21oi_1)
   1   39.0470    0.6115    0.9161    6.0816 v spare_021_a21oi_0/Y (sg13g2_a21oi_1)
                                      -0.2717   slack (VIOLATED)

Six FIFO pointer endpoints missed, and the slew at the spare's input was
1.233 ns against 0.85 ns. The end-word logic of the parser, which feeds
those next states, and the FIFO's pointer logic behind the hold leave no
room for an 800 um crossing.

3 Runs 79 and 80
================

The hold was written again from registers and the load request, so that
it no longer waits for the end-word logic. The three gates of the hold
were named on spare group 24 beside the parser, two buf_2 repeaters on
groups 24 and 22, and the two gates of the read enable on group 20
beside the FIFO. With the stage of release 1.2, which could use Metal5,
the setup slack was +0.392 ns (run 79). Routed alone on Metal1 to Metal4
with every other net held, as a metal-only ECO must be, the same patch
missed by 0.141 ns (run 80): the longer wires on the lower layers loaded
the weak a221oi that drives ``sb_load`` with 49.7 fF.

.. code-block:: text

   2   49.7215    1.0306    0.9438    4.7136 ^ _26276_/Y (sg13g2_a221oi_1)
   1   98.0922    0.2630    0.3455    5.5704 v spare_024_buf_0/X (sg13g2_buf_2)
   1   77.0655    0.2105    0.3924    5.9627 v spare_022_buf_0/X (sg13g2_buf_2)
                                      -0.1415   slack (VIOLATED)

4 Run 81
========

The patch now reads ``sb_load`` through the inv_2 that the base has
beside the a221oi, which leaves the a221oi with its one load, and forms
``sb_requested or sb_load`` with a spare inverter and NAND2. The a221oi
then switches in 0.298 ns and the inverter in 0.231 ns, and the worst
path through the spares met the slow corner by 0.493 ns. It is still the
worst path of the block, against +0.902 ns in release 1.2, because the
FIFO's own pointer logic follows the hold.

.. code-block:: text

   1    5.9465    0.2192    0.2984    4.0680 ^ _26276_/Y (sg13g2_a221oi_1)
   3   46.6748    0.1599    0.2310    4.2990 v _26278_/Y (sg13g2_inv_2)
   1    4.7368    0.0734    0.1209    4.4199 ^ spare_024_nand2_0/Y (sg13g2_nand2_1)
   1    4.2739    0.1660    0.1205    4.5404 v spare_024_a21oi_0/Y (sg13g2_a21oi_1)
   1   98.5937    0.2644    0.3637    4.9041 v spare_024_buf_0/X (sg13g2_buf_2)
   1   77.0655    0.2105    0.3930    5.2971 v spare_022_buf_0/X (sg13g2_buf_2)
                                       0.4925   slack (MET)

The stage routed 17 nets alone on Metal1 to Metal4, moved no other net,
and left Metal5, Via4 and every layer above unchanged. The mask
comparison with the base GDS found 7 masks changed: Metal1 to Metal4 and
Via1 to Via3. Run 81 is the layout of release 1.3 (record "Release
1.3").

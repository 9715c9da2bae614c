===============================
rx_restart: quick-restart ECO
===============================

1 Change
========

A short MPDU under a block-ack agreement is checked only once the held
copy of its peer and TID is loaded. In release 1.2 the next RX word ended
that wait, because it clears the header flags that the check reads, so a
``phy_rx_start`` 1 to 4 clk_bb cycles after ``phy_rx_end`` left the MPDU
delivered but unmarked (Pelotas-LMAC interface, section 9.1). The change
holds the RX words in the PHY RX FIFO while a check can wait:

.. code-block:: systemverilog

   assign rxw_hold = (rxw_valid && !rxw_start && (sb_requested || sb_load)) || check_wait;

The RX parser drives ``rxw_hold``, and the PHY interface takes it into
the FIFO's ``read_ready`` and the valid of the word that it registers.
No register is added or renamed, and no clock gate, synchronizer or
macro wrapper changes. The hold and the FIFO bound are derived in the
Pelotas-LMAC specification, section 3.1.

Release 2.0 carries the change in rtl/, model/ and tb/, so its RTL,
model and bench patches are no longer kept here. Release 1.3, the ECO on
the release 1.2 layout, is built from commit ab4724c, where the patches
stand in this folder and ``make signoff`` applies them to a copy of the
sources. The files kept for the record are listed below.

======================  ================================================================
File                    Content
======================  ================================================================
gates.eco               Gate patch on the release 1.2 layout, read by the ECO stage
changed_registers.txt   Registers whose next state the change moves
======================  ================================================================

2 Finding the patch
===================

No tool computes a functional patch, so it was found by comparing
netlists. The patched copy was synthesized with the base's script
(``make eco-synth``), and ``scripts/eco_cones`` simulated it beside the
release 1.2 layout's netlist on 65,536 random register states and
inputs, with ``scan_en`` and ``test_mode`` at 0 (``make eco-cones``).
Exactly 32 registers differ in their next state, all on the read side of
the PHY RX FIFO: ``rx_open``, the RX word register (``rxw_valid``,
``rxw_start``, ``rxw_last``, ``rxw_error``, ``rxw_bytes``), and the
FIFO's read, head, select and published pointers. ``rxw_data`` keeps its
next state, because it loads the head entry in every cycle.

The script then walked the cone of each of these registers in the
patched netlist back to nets that the base already has, found by equal
simulated values. Every cone cut at the same five base nets.

=============================  ============================================
Base net                       Function
=============================  ============================================
``_01502_``                    ``rxw_valid`` and not ``rxw_start``
``u_rx_parser.sb_requested``   ``sb_requested``
``_01275_``                    ``sb_load``
``_01303_``                    ``check_wait``
``_04470_``                    FIFO not empty (pointer compare)
=============================  ============================================

In the base, ``_29472_`` forms the inverted ``read_valid`` from
``_04470_`` and the crossed reset request, and ``_29557_`` the term that
keeps the read pointers. Both take the new net ``rx_restart_take``
(not empty and not ``rxw_hold``) in place of ``_04470_``. The patch reads
``sb_load`` through ``_01277_``, the output of the inv_2 that the base
has beside its a221oi. The new logic has seven gates on spare cells,
listed below with the spares that the patch names.

===============  =========  ===================  ==========================================
Gate             Master     Spare                Output
===============  =========  ===================  ==========================================
requested_n      inv_1      spare_024_inv_0      not ``sb_requested``
load             nand2_1    spare_024_nand2_0    ``sb_requested`` or ``sb_load``
hold_open        a21oi_1    spare_024_a21oi_0    not ``rxw_hold``
relay_east       buf_2      spare_024_buf_0      repeater
relay_west       buf_2      spare_022_buf_0      repeater
take_n           nand2_1    spare_020_nand2_0    not (not empty and not ``rxw_hold``)
take             inv_1      spare_020_inv_0      ``rx_restart_take``
===============  =========  ===================  ==========================================

``scripts/eco_cones --try gates.eco`` applies the patch to the base
netlist in its simulation and finds every next state equal to the
patched synthesis. The proof is the equivalence check of the ECO's
sign-off configuration and ``make eco-equiv``.

3 Choices
=========

The parser's cells lie near x = 950 um and the FIFO's read side near
x = 100 um, so the hold crosses about 800 um. The three gates of the hold
sit in spare group 24 beside the parser, two buf_2 repeaters drive the
crossing in hops of about 380 um, and the two gates of the read enable
sit in group 20 beside the FIFO. The ECO stage places a gate on the
spare that its line names.

A first version took the hold from the next state of ``check_due`` and
``sb_requested``. On a trial layout the hold then followed the parser's
end-word logic, and the a21oi that drives the next state of
``sb_requested`` gained about 650 um of wire, so the slow-corner setup
slack of the FIFO pointers was -0.272 ns. The hold was written again
from registers and the load request, at the price of one held cycle
after each word of an MPDU that requested its entry. Its first gate
patch read ``sb_load`` at its a221oi, which then drove 180 um of wire to
the spares with a slew of 1.03 ns (limit 0.85 ns), and the slack was
-0.141 ns once the patch was routed on Metal1 to Metal4 alone. The patch
now reads the inverted ``sb_load`` at the inv_2 beside it.

Only nets without wiring on Metal5 or Via4 in the base are touched,
because the ECO routes on Metal1 to Metal4 and a net that it routes
again loses its upper wiring. The mpdu_word nets (``_02284_``,
``_02247_``), ``u_rx_parser.mpdu_open``, ``u_phy_if.rxw_valid`` and the
request net ``net2600`` all run on Metal5, so the patch reads
``_01502_`` and moves the loads of ``_04470_`` instead.

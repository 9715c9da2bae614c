.. =====================================================================
.. views.rst
.. Hand-off views of lmac and their checks
.. =====================================================================

=================================
Pelotas-LMAC hand-off views
=================================

1 Views
=======

The block is handed to chip integration as a hard macro. Every view is
made from the final layout by ``make views``, which writes them to
``build/lmac/views`` and then checks them. The views are listed below.

=================================  ========================  ==================================================
File                               Corner and mode           Content
=================================  ========================  ==================================================
``lmac.gds``                       all                       Copy of the final GDS, SRAM macros merged
``lmac.v``                         all                       Copy of the routed netlist, with scan chains
``lmac.lef``                       all                       Abstract with pins, supply pins and obstructions
``lmac_MODE_CORNER.lib``           each corner and mode      Timing model of the block as one cell
``lmac_CORNER.spef``               each corner               Parasitics of the routed netlist
``lmac_MODE.sdc``                  each mode                 Constraints of the mode, written out flat
=================================  ========================  ==================================================

The corners are listed below. The kit has no fast SRAM view at -40 C,
so the SRAM view at -55 C stands in for it, as in the layout flow.

===================  ========  ===========  ================  ===============
Corner               Supply    Temperature  Standard cells    SRAM macros
===================  ========  ===========  ================  ===============
slow_1p08V_125C      1.08 V    125 C        slow, 1.08 V      slow, 125 C
typ_1p20V_25C        1.20 V    25 C         typical, 1.20 V   typical, 25 C
fast_1p32V_m40C      1.32 V    -40 C        fast, 1.32 V      fast, -55 C
===================  ========  ===========  ================  ===============

The modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and
``shift`` (both at 1, every clock at 20 MHz), as the constraints of the
block define them.

2 Making the views
==================

The router writes each view in a session of its own, from the final
layout database. The abstract blocks every layer from Metal1 up to
TopMetal1 over the whole outline, and the chip may route over the block
on TopMetal2 only. The signal pins keep the shapes and layers of the
layout (Metal2 and Metal4), and the supply pins VDD and VSS are the
TopMetal1 straps of the block.

The parasitics are extracted once with the kit's extraction rules for
the router. These rules hold a single RC model, so the three SPEF files
hold the same extraction and the corners differ only in their Liberty
views.

Each timing model is written in a session that holds only its own
corner, with the parasitics read before the constraints, so that the
port budgets count from the mean clock arrival at the registers as in
sign-off. With several corners loaded, every model would take the slow
corner's clock-to-output. The models read a copy of the mode's
constraints without ``set_driving_cell``, because the model writer adds
the driver of the clock port into every arc.

The SDC of each mode is written out flat from a session at the slow
corner with the full constraints. It therefore names the crossing
exceptions pin by pin and gives each port budget its reference
register, and needs none of the queries or sourced scripts of the source
constraints. The writer leaves out the driving cells, so the
``set_driving_cell`` lines of the source constraints are appended to it
unchanged.

3 Checks
========

``make views-check`` runs the checks below on the views, and
``make views-check-fault`` runs each check on a damaged copy, which it
must fail. The checks of the models, the parasitics and the constraints
run in OpenSTA, and the check of the abstract in the router. A check
that cannot run fails.

==============  ========================================================================
Check           Rule
==============  ========================================================================
abstract        Every port bit of ``rtl/lmac.sv`` is a pin with the RTL direction, and
                there are no other signal pins. VDD and VSS are present. The macro
                size equals the die and its origin is 0 0. Each pin has exactly the
                shapes of the layout, signal pins on Metal2 or Metal4 and on the
                outline. Every routing layer up to TopMetal1 is blocked over the
                outline, and no layer above it.
models          Each Liberty file of the mode reads in OpenSTA into a corner of its
                own, with every RTL port and direction. The clock pins are those of
                the mode's ``create_clock`` lines. Each input that the layout times
                has a setup and a hold arc where the layout has that check, and each
                output that the layout times has its clock-to-output arc. The models
                are then timed as one instance on ideal clocks, and every output's
                clock-to-output must fall from slow to typical to fast.
parasitics      Each SPEF file reads on the routed netlist alone, and every driver of
                a net with loads is annotated in full.
constraints     The flat SDC reads on the routed netlist with its SPEF without a
                message, gives the same clocks, and times the slow corner as the
                source constraints do: the same endpoints for setup and hold, each
                with the same slack within 2 ps.
==============  ========================================================================

Each fault case is listed below with the check that must fail on it.

===============  ===============================================================
Check            Fault case
===============  ===============================================================
abstract         Pin ``irq`` and the obstruction on Metal3 removed, and ``phy_cca``
                 turned into an output
models           The slow model of ``func`` given as its fast model
parasitics       The first net removed from the fast corner's SPEF
constraints      The case analysis of ``scan_en`` removed from the flat SDC of
                 ``func``
===============  ===============================================================

4 Results
=========

The results on the current final layout are given below.

==============  ======  ===================================================================
Check           Result  Figures
==============  ======  ===================================================================
abstract        PASS    353 signal pins for 353 port bits, 541 pin shapes, outline
                        3156.48 by 880.74 um, blocked on Metal1 to TopMetal1
models func     PASS    All 1,497 arcs that the layout times found, 160 outputs compared,
                        worst clock-to-output 2.413, 1.208 and 0.545 ns (slow, typical,
                        fast)
models shift    PASS    All 1,509 arcs found, 160 outputs compared, same clock-to-output
parasitics      PASS    49,775 nets, 128 drivers without loads in each file passed over
constraints     PASS    func: 23,910 setup and 23,771 hold endpoints, none failing, worst
                        slacks 1.166 and 0.289 ns; shift: 23,901 and 23,789 endpoints,
                        none failing
==============  ======  ===================================================================

The insertion delay of each clock in the ``func`` models is given below
as the late and the early tree path, for a rising edge with no
transition time at the port.

=========  ==================  ==================  ==================
Clock      Slow (ns)           Typical (ns)        Fast (ns)
=========  ==================  ==================  ==================
clk_mac    1.442 / 0.977       0.927 / 0.635       0.640 / 0.434
clk_cfg    0.657 / 0.624       0.432 / 0.407       0.303 / 0.278
clk_bb     0.877 / 0.836       0.587 / 0.549       0.423 / 0.387
clk_sys    1.102 / 0.597       0.708 / 0.394       0.486 / 0.272
=========  ==================  ==================  ==================

All four fault cases failed their checks as expected.

5 Limits
========

The points below were not checked, or hold only with a caveat.

* The model writer leaves out path exceptions given with ``-through``
  or ``-to``, so the crossing bounds are not in the models, which may be
  pessimistic on those paths.
* The outputs ``s_axil_awready`` and ``s_axil_wready`` are one net
  inside the block. LEF cannot state this, so an antenna check on the
  abstract can miss a violation on them. The antenna figures of the
  abstract were not checked.
* The GDS is a copy and was not compared with the abstract. Its DRC and
  LVS are those of the sign-off run.
* The SPEF was not compared with the sign-off run's own extraction, which
  uses another extractor. The models were checked for their arcs and
  their order across corners, but their setup, hold and delay values
  were not compared with flat timing of the block.
* The port budgets of the flat SDC refer to the registers that were
  nearest the mean clock arrival at the slow corner.

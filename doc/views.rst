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
``build/lmac/views``, checks them and compares the abstract with the
footprint of release 1.1. The views are listed below.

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
block define them. The file, corner and mode names are those of releases
1.x, so a chip set up for them takes the release 2.3 views as they are.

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

Each model holds a setup and a hold table for every input against each
clock that captures it, and a late and an early clock-to-output table
for every output. The early table is the timing group that carries an
``sdf_cond``. Each clock pin holds its insertion delay as a
``max_clock_tree_path`` and a ``min_clock_tree_path`` arc, beside its
minimum pulse width and minimum period. In ``shift`` mode the reset
inputs also reach outputs through combinational arcs, because
``test_mode`` makes each registered reset request equal to its reset
input. ``rst_sys_n`` reaches 77 outputs, ``rst_bb_n`` 36 and
``rst_cfg_n`` six. The ``func`` models hold no such arc. The setup and
hold values include the block's derating (0.95 early, 1.05 late), and
the delays include none, since the chip derates the model's delay arcs
but not its checks. No value includes clock uncertainty. The capacitance
of an output pin holds the block's own wire and pins, so that each delay
table starts at that capacitance and the chip's load is added to it.

The model writer times every input from an arrival at time 0 against
the clocks of the registers that it reaches. It leaves out the delay
bounds on input ports, so ``phy_cca`` and the reset ports get the setup
of their first register. It keeps the false hold paths of the
constraints, so ``phy_cca`` and, in ``func``, the reset ports have no
hold arc.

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
must fail. The checks of the models, the model timing, the parasitics
and the constraints run in OpenSTA, and the check of the abstract in the
router. A check that cannot run fails.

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
model timing    Each model is compared at the ports with the routed block, timed
                flat in a session of its own with the netlist, the SPEF and Liberty
                of the model's corner and the constraints that the model was written
                from (section 3.1). Every setup, hold, clock-to-output, feedthrough
                and insertion value of either side must be on the other side and
                within the tolerance. The file must be in ns and pF, and a
                statement that the check cannot read stops it, as does an unknown
                attribute in a timing group or table.
parasitics      Each SPEF file reads on the routed netlist alone, and every driver of
                a net with loads is annotated in full.
constraints     The flat SDC reads on the routed netlist with its SPEF without a
                message, gives the same clocks, and times the slow corner as the
                source constraints do: the same endpoints for setup and hold, each
                with the same slack within 2 ps.
==============  ========================================================================

After the checks ``make views`` compares the abstract with the frozen
footprint (``scripts/lef_footprint`` on ``signoff/footprint_1_1.def``).
The size of the abstract must equal the footprint's die, and every pin
must have the same layer and rectangle in both files. A difference, a
pin in only one file or a file without pins fails the target.

Each fault case is listed below with the check that must fail on it.

===============  ===============================================================
Check            Fault case
===============  ===============================================================
abstract         Pin ``irq`` and the obstruction on Metal3 removed, and ``phy_cca``
                 turned into an output
models           The slow model of ``func`` given as its fast model
model timing     The typical model of ``func`` with the late clock-to-output of
                 ``irq`` moved by 100 ps and the hold arc of
                 ``s_axil_awaddr[3]`` removed. The report must name both.
parasitics       The first net removed from the fast corner's SPEF
constraints      The case analysis of ``scan_en`` removed from the flat SDC of
                 ``func``
===============  ===============================================================

3.1 Model timing
----------------

The block is timed as the model writer times it, so that each value
compares with its counterpart in the model. Clock uncertainty is set to
0. The delay bounds from input ports are lifted, and an input without an
input delay arrives at time 0. The setup of an input is the latest data
delay from the port to a register, less that register's clock latency,
plus its setup time. The hold is the clock latency less the earliest data
delay, plus the hold time. Both are taken over all registers of a clock,
for each transition at the port, with the mode's derating. The delays are
then timed with the derating removed. The clock-to-output is the arrival
at the output from the clock's edge at its port, counted only over paths
from registers. The feedthrough is the delay from an input to an output.
The insertion delay is the earliest and latest arrival of the clock at
the clock pins of its registers and macros.

The model is read at the conditions that the constraints apply. The
ports have no transition time, since the copy of the constraints has no
driving cell, and each output drives 10 fF beside the capacitance of its
model pin. The tables are read by linear interpolation.

A model value may differ from the block's by 20 ps, or by 60 ps where
the model errs on the safe side. The safe side is a larger setup, hold
or late delay and a smaller early delay. Insertion delay has no safe
side, because the chip balances its own clock tree against it. The
router's timer, which writes the models, gives some early paths less
delay than OpenSTA, so the models ask for more hold on a few inputs,
the most at the slow corner. On the release 1.2 layout, for example,
one ``sg13g2_a22oi_1`` on the hold path of ``s_axil_awvalid`` took
0.063 ns in the router's timer and 0.096 ns in OpenSTA at that corner.
No share of the value is allowed, because 3% of
a clock-to-output at the slow corner would let a value moved by 100 ps
pass. Each run writes every compared value to a table beside its report
in the work folder.

4 Results
=========

The views of release 2.3 were made from layout run 100 by ``make views``.
All eight checks passed, and the outline and all 356 pins of the
abstract were equal to the release 1.1 footprint, layer and rectangle.
Their results are listed below.

==================  ======  ===============================================================
Check               Result  Figures
==================  ======  ===============================================================
abstract            PASS    354 signal pins for 354 port bits, 546 pin shapes, outline
                            3,273.60 by 816.48 um, blocked on Metal1 to TopMetal1
models func         PASS    All 1,500 arcs that the layout times found, 161 outputs
                            compared, worst clock-to-output 4.209, 2.239 and 1.081 ns
                            (slow, typical, fast)
models shift        PASS    All 1,512 arcs found, 161 outputs compared, worst
                            clock-to-output 1.869, 0.761 and 0.120 ns
model timing func   PASS    340 setup, 334 hold, 644 clock-to-output and 16 insertion
                            values compared at each corner
model timing shift  PASS    356 setup, 354 hold, 644 clock-to-output, 476 feedthrough
                            and 16 insertion values compared at each corner
parasitics          PASS    47,150 nets, 2,256 drivers without loads in each file passed
                            over, the spare cells' open outputs among them
constraints         PASS    func: 24,823 setup and 24,684 hold endpoints, none failing,
                            worst slacks 0.118 and 0.328 ns; shift: 24,814 and 24,702
                            endpoints, none failing, worst slacks 3.250 and 0.328 ns
footprint           PASS    Outline 3,273.60 by 816.48 um and 356 pins equal to the
                            footprint, layer and rectangle
==================  ======  ===============================================================

The setup of a falling ``rst_bb_n`` at clk_bb in ``shift``, which failed
the model timing check of release 2.1 by up to 50.8 ps, now differs from
the block's own timing by at most 0.5 ps at every corner.

The insertion delay of each clock is given below as the late and the
early value for a rising edge with no transition time at the port. The
models of both modes hold the same values, and the block's own timing
gives each of them within 1 ps. Every value is below the limit of
2.7 ns. The early values of clk_mac and clk_sys are those of SRAM clock
pins, which the clock stage places early on purpose (Pelotas-LMAC
integration notes, section 4).

=========  ==================  ==================  ==================
Clock      Slow (ns)           Typical (ns)        Fast (ns)
=========  ==================  ==================  ==================
clk_mac    1.418 / 0.892       0.912 / 0.577       0.615 / 0.398
clk_cfg    1.262 / 1.182       0.805 / 0.752       0.545 / 0.512
clk_bb     1.101 / 1.031       0.705 / 0.655       0.479 / 0.443
clk_sys    1.189 / 0.679       0.766 / 0.453       0.518 / 0.314
=========  ==================  ==================  ==================

The largest difference of the model from the block is given below for
each kind of value, in ps, with the port where it occurs. A positive
difference is a larger value in the model. The figures are those of
``func``, except the feedthrough, which only ``shift`` has.

=======================  =============================  =============================  =============================
Kind                     Slow                           Typical                        Fast
=======================  =============================  =============================  =============================
Setup                    +0.7 (s_axis_tx_tdata[18])     -0.5 (scan_in[6])              -0.4 (rst_sys_n)
Hold                     +29.7 (s_axil_wvalid)          +18.3 (s_axil_wvalid)          +12.9 (s_axil_wvalid)
Clock-to-output, late    +5.7 (phy_tx_start)            +4.0 (m_axis_rx_tdata[31])     +2.1 (s_axil_wready)
Clock-to-output, early   -2.7 (phy_tx_valid)            -1.9 (phy_tx_valid)            -1.1 (phy_tx_vector[15])
Feedthrough, late        +3.4 (phy_tx_start)            -2.1 (phy_tx_vector[0])        +0.8 (s_axil_arready)
Feedthrough, early       +4.6 (m_axis_rx_tdata[31])     +2.8 (phy_tx_data[7])          +1.5 (phy_tx_data[7])
Insertion, late          -0.2 (clk_sys)                 +0.5 (clk_sys)                 +0.3 (clk_sys)
Insertion, early         +0.2 (clk_bb)                  +0.4 (clk_sys)                 +0.2 (clk_bb)
=======================  =============================  =============================  =============================

In ``shift`` the largest hold differences are those of ``phy_tx_ready``
at clk_bb, which are +57.5, +24.7 and +22.0 ps at the slow, typical and
fast corners, on the safe side. The one at the slow corner is within
2.5 ps of the 60 ps allowed. Its largest setup differences are +1.0 ps
(``rst_mac_n``), -3.2 ps (``rst_mac_n``) and -0.9 ps (``rst_bb_n``).
Its late clock-to-output differs by at most +3.3 ps
(``m_axis_rx_tdata[18]``), +2.8 ps (``s_axil_arready``) and +2.1 ps
(``s_axil_wready``), and its early clock-to-output by -2.7 ps
(``phy_tx_valid``), -1.9 ps (``phy_tx_valid``) and -1.1 ps
(``phy_tx_vector[15]``), in the same order of corners.

The fault cases were last run on the release 1.2 views (``make
views-check-fault``), where all five failed their checks as expected,
and the model timing check named the moved clock-to-output of ``irq``
(+101.7 ps against 60 ps allowed, both edges) and the missing hold arcs
of ``s_axil_awaddr[3]``. They were not run on the views of the later
releases, release 2.3 included.

5 Limits
========

The points below were not checked, or hold only with a caveat.

* The model writer leaves out path exceptions given with ``-through``
  or ``-to``, so the crossing bounds are not in the models, which may be
  pessimistic on those paths. It also leaves out the delay bounds on
  ``phy_cca`` and the reset ports, so the chip must bound these inputs
  itself. The model timing check lifts these bounds in the block to
  compare the rest.
* The model timing is compared at one point of each table, with no
  transition time at the ports and 10 fF on each output. The other table
  points, the output transition tables, the minimum pulse widths and the
  minimum periods were not compared.
* The models hold no clock uncertainty, and their delays hold no
  derating. The chip must apply both to the model.
* The models ask for up to 57.5 ps more hold than OpenSTA gives the
  block, the most on ``phy_tx_ready`` at the slow corner in ``shift``
  and 29.7 ps on ``s_axil_wvalid`` in ``func``. The chip's own timer
  may agree with either.
* The outputs ``s_axil_awready`` and ``s_axil_wready`` are one net
  inside the block. LEF cannot state this, so an antenna check on the
  abstract can miss a violation on them. The antenna figures of the
  abstract were not checked.
* The comparison of the abstract with the footprint has no fault case
  in ``make views-check-fault``.
* The GDS is a copy and was not compared with the abstract. Its DRC and
  LVS are those of the sign-off run.
* The SPEF was not compared with the sign-off run's own extraction, which
  uses another extractor.
* The port budgets of the flat SDC refer to the registers that were
  nearest the mean clock arrival at the slow corner.

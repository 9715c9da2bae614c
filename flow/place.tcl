# ====================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ====================================================================

source flow/setup.tcl
load_design grid
file mkdir $results/place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------

# Synthesis shares one tie cell among all constant pins, most of them on
# the SRAMs' test and mask inputs. Each pin gets its own tie cell, which
# spares the buffer trees that repair would otherwise build behind them.
foreach tie $::env(TIE_CELLS) {
  repair_tie_fanout $tie
}

# The buffers from synthesis were chosen before the cells had places.
# They are removed, and repair after global placement buffers the nets
# again by their real lengths.
remove_buffers

global_placement -density $::env(PLACE_DENSITY) -routability_driven

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

source flow/scan_stitch.tcl

# The scan ports take the clock of the flip-flop at their end of the
# chain, which the constraints can find only once the chains exist.
read_constraints

# --------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------

# Repair also builds the buffer tree of scan_en and of the other nets
# whose fanout exceeds the library limit.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------
# Constraint checks
# --------------------------------------------------------------------

# Unclocked registers and unconstrained endpoints stop the flow
report_timing_setup $results/place/check_setup.rpt

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

write_verilog $results/place/$::env(DESIGN).v
save_stage place
report_stage_timing place

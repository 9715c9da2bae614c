# ====================================================================
# route.tcl
# Global and detailed routing on Metal1 to Metal5
# ====================================================================

source flow/setup.tcl
source flow/gated_clocks.tcl
source flow/spare_cells.tcl
load_design clock {func}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# --------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------

# Metal2 is crowded by pin access, so its capacity is reduced most
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/route/congestion.rpt
repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)

estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup
repair_hold route
detailed_placement
global_route -start_incremental
global_route -end_incremental

# --------------------------------------------------------------------
# Fill and detailed routing
# --------------------------------------------------------------------

# Fill cells only: decap cells beside some cells break Metal1 spacing
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $results/route/drc.rpt

check_antennas -report_file $results/route/antennas.rpt

check_spare_cells $results/place/spare_cells.txt

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches
write_verilog $results/route/$::env(DESIGN).v
save_stage route
report_stage_timing route extracted

# Gating checks of both modes on the extracted routes
if {"shift" ni $::modes} {
  add_mode shift
}
report_gating_checks $results/route/gating.rpt $::env(CLOCK_GROUPS)

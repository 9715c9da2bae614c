# ====================================================================
# eco.tcl
# Timing repair round on the routed database
# ====================================================================

source flow/setup.tcl
source flow/gated_clocks.tcl
source flow/spare_cells.tcl
load_design route {func}
set_propagated_clock [all_clocks]

file mkdir $results/eco
set block [ord::get_db_block]
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_TRUNK_LAYERS)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Cells that stand are locked, so that legalization moves only the new
# and resized ones
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup
repair_hold eco
detailed_placement

# Nets at new or resized cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $touched} {
      lappend touched [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "ECO: [llength $touched] nets routed again"
global_route -end_incremental

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $results/eco/drc.rpt
check_antennas -report_file $results/eco/antennas.rpt

check_spare_cells $results/place/spare_cells.txt

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

write_verilog $results/eco/$::env(DESIGN).v
save_stage eco
report_stage_timing eco extracted

# Gating checks of both modes on the extracted routes
if {"shift" ni $::modes} {
  add_mode shift
}
report_gating_checks $results/eco/gating.rpt $::env(CLOCK_GROUPS)

# ====================================================================
# power_grid.tcl
# Rails, Metal5 and TopMetal1 straps, SRAM supply grid
# ====================================================================

source flow/setup.tcl
load_design scan {func}

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins. TopMetal2 stays empty for
# the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TOP_WIDTH) -pitch $::env(STRAP_TOP_PITCH) \
  -offset [expr {$::env(STRAP_TOP_PITCH) / 2.0}] -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------

# The SRAM supply pins run north-south on Metal4, so Metal5 straps cross
# them and carry the supply up to TopMetal1.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTERS) -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width $::env(SRAM_STRAP_WIDTH) -pitch $::env(SRAM_STRAP_PITCH) \
  -offset [expr {$::env(SRAM_STRAP_PITCH) / 2.0}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------
# Band straps
# --------------------------------------------------------------------

# The Metal5 straps over the band are added in a second pass over the
# finished grid, because in the core grid they stopped the generator's
# channel repair. They run parallel to the rails, so each one is centred
# on a rail of its own net. A strap over a rail of the other net would
# block every via stack of that rail. VSS rails lie on even row
# boundaries and VDD rails on odd ones.
set row_height  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron]}]
set strap_width $::env(STRAP_METAL5_WIDTH)

pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name band -voltage_domains CORE

add_pdn_stripe -grid band -layer Metal5 -width $strap_width -pitch $::env(STRAP_METAL5_PITCH) \
  -offset  [expr {2 * $row_height - $strap_width / 2.0}] \
  -spacing [expr {3 * $row_height - $strap_width}] -starts_with GROUND

add_pdn_connect -grid band -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

# A supply pin left off its net stops the stage
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins are unconnected, first [lindex $floating 0]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage grid

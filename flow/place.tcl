# ====================================================================
# place.tcl
# Global placement, scan stitching, repair and legalization
# ====================================================================

source flow/setup.tcl
source flow/gated_clocks.tcl
source flow/spare_cells.tcl
source flow/sram_regions.tcl
load_design grid {func shift}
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

# SRAM wrapper regions
build_sram_regions $results/place/sram_regions.rpt

global_placement -density $::env(PLACE_DENSITY) -routability_driven

# --------------------------------------------------------------------
# Clones of spread gates
# --------------------------------------------------------------------

# One gate for a bank spread over the core gives a long branch whose
# registers are the latest sinks of the clock. Such a gate is cloned for
# each cluster of its registers before the chains are ordered by branch.
clone_spread_gates $::env(GATE_CLONE_SPREAD) $::env(GATE_CLONE_LEAST)

# --------------------------------------------------------------------
# Clock gates beside their banks
# --------------------------------------------------------------------

# The placer weighs a gate's enable logic as much as its bank, so a gate
# can land hundreds of microns from the registers that it clocks. Each
# gate is moved to the median of its registers, which keeps its branch
# short, and legalization follows with the rest.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach gate [clock_gates] {
  set xs {}
  set ys {}
  foreach iterm [[[gate_pin $gate GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "[$gate getName] clocks nothing"
  }
  set middle [expr {[llength $xs] / 2}]
  set x [lindex [lsort -real $xs] $middle]
  set y [lindex [lsort -real $ys] $middle]
  $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $gate setPlacementStatus PLACED
}

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

source flow/scan_stitch.tcl

# The scan ports take the clock of the flip-flop at their end of the
# chain, which the constraints can find only once the chains exist.
reread_constraints

# --------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------

# Every port that switches gets a buffer of its own. They come after the
# removal of the synthesis buffers, which would take them out too.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# The command above may leave out an input that a mode holds by case
# analysis (scan_en, test_mode). Such an input gets its buffer by hand,
# kept from later repairs.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $::env(CLOCK_PORTS)} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0 || ([llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq $port_buffer)} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
    -buffer_name port_buffer_$name -net_name ${name}_buffered]
  set_dont_touch $buffer
  puts "Port buffer inserted by hand on [$bterm getName]"
}

# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

insert_spare_cells

# --------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------

# Repair also builds the buffer tree of scan_en and of the other nets
# whose fanout exceeds the library limit.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
firm_spare_cells
record_spare_cells $results/place/spare_cells.txt
check_placement -verbose

# --------------------------------------------------------------------
# Constraint checks
# --------------------------------------------------------------------

# Unclocked registers and unconstrained endpoints stop the flow, in
# either mode
foreach mode $::modes {
  set_mode $mode
  report_timing_setup $results/place/check_setup_$mode.rpt
}
set_mode func

check_spare_cells $results/place/spare_cells.txt

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

write_verilog $results/place/$::env(DESIGN).v
save_stage place
report_stage_timing place

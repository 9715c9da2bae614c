# ====================================================================
# clock.tcl
# Clock trees and timing repair
# ====================================================================

source flow/setup.tcl
source flow/gated_clocks.tcl
source flow/spare_cells.tcl
load_design place {func}

# The upper levels of every tree reach no register or SRAM pin and form
# the east-west trunks. They are kept on Metal4 and Metal5, and the
# tree builder gives them wider spacing.
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_TRUNK_LAYERS)

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

# A trunk of own buffers with taps left the gated branches unbalanced,
# so each clock gets one tree from its port. The library limits fanout
# to 8, which also binds the leaves.
clock_tree_synthesis \
  -buf_list                     $::env(CLOCK_BUFFERS) \
  -sink_clustering_buffer       $::env(CLOCK_LEAF_BUFFER) \
  -sink_clustering_size         $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -max_skew                     $::env(CLOCK_MAX_SKEW) \
  -apply_ndr                    $::env(CLOCK_NDR)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------
# Gated branches
# --------------------------------------------------------------------

# Every gated net gets a tree, and gated branches that came out early
# are delayed at the gate to the mean of their domain's free sinks.
# The clk_cfg balance below then moves clk_cfg as a whole, gated
# branches included.
build_bare_gated_trees
estimate_parasitics -placement
foreach clock $::env(CLOCK_PORTS) {
  balance_gated_branches $clock func_slow $::env(GATED_ALLOWANCE)
}
estimate_parasitics -placement
foreach clock $::env(CLOCK_PORTS) {
  align_sram_clocks $clock func_slow $::env(SRAM_CLOCK_ALLOWANCE) $::env(SRAM_CLOCK_CORRECTION) \
    $::env(SRAM_CLOCK_LEAST) $::env(SRAM_CLOCK_EARLY)
}
estimate_parasitics -placement

# --------------------------------------------------------------------
# clk_cfg balance
# --------------------------------------------------------------------

# The tree builder balances each clock on its own. The clk_cfg tree is
# therefore delayed at its root until the mean arrival at its flip-flops
# matches that of the clk_mac flip-flops that exchange paths with it,
# which keeps the hold cells on those paths few.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc late_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene func_slow -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    error "$clock has no arrival at [get_full_name $pin]"
  }
  return $late
}

# Count, mean, earliest and latest arrival at the slow corner
proc arrivals {pins clock} {
  set sum 0.0
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [late_arrival $pin $clock]
    set sum [expr {$sum + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list [llength $pins] [expr {$sum / [llength $pins]}] $earliest $latest]
}

proc flip_flops {clock} {
  set names {}
  foreach cell [all_registers -edge_triggered -clock $clock -cells] {
    set name [get_full_name $cell]
    if {![[[$::block findInst $name] getMaster] isBlock]} {
      lappend names $name
    }
  }
  return $names
}

# clk_mac flip-flops that a clk_cfg flip-flop drives or is driven by,
# through logic. Scan paths are left out by the case analysis of the
# functional mode.
set cfg_flops [flip_flops clk_cfg]
set mac_flops [dict create]
foreach name [flip_flops clk_mac] {
  dict set mac_flops $name 1
}
set cfg_outputs {}
set cfg_inputs  {}
foreach name $cfg_flops {
  lappend cfg_outputs {*}[get_pins $name/Q]
  lappend cfg_inputs  {*}[get_pins $name/D]
}
set related [dict create]
foreach pin [get_fanout -from $cfg_outputs -endpoints_only] {
  if {[regexp {^(.*)/D$} [get_full_name $pin] -> name] && [dict exists $mac_flops $name]} {
    dict set related $name 1
  }
}
foreach pin [get_fanin -to $cfg_inputs -startpoints_only] {
  if {[regexp {^(.*)/CLK$} [get_full_name $pin] -> name] && [dict exists $mac_flops $name]} {
    dict set related $name 1
  }
}
if {[dict size $related] == 0} {
  error "No clk_mac flip-flop exchanges paths with clk_cfg"
}
set cfg_clock_pins [lmap name $cfg_flops {get_pins $name/CLK}]
set mac_clock_pins [lmap name [dict keys $related] {get_pins $name/CLK}]
set mac_before [arrivals $mac_clock_pins clk_mac]
set cfg_before [arrivals $cfg_clock_pins clk_cfg]
set target     [lindex $mac_before 1]

# A fault case edits the layout here, to prove the refusals below
if {[info exists ::env(CLOCK_EDIT)]} {
  source $::env(CLOCK_EDIT)
}

# The tree builder may start the clk_cfg tree with one root buffer or
# with several first-level buffers on the port net. Every pin on the
# port net must belong to the tree, because the delay cells below move
# all of them together.
set port_net    [get_full_name [get_nets -of_objects [get_ports clk_cfg]]]
set first_level [get_pins -of_objects [get_nets $port_net] -filter "direction == input"]
if {![llength $first_level]} {
  error "clk_cfg balance refused: the clk_cfg port drives no pin"
}
foreach pin $first_level {
  set master [get_property [lindex [get_cells -of_objects $pin] 0] ref_name]
  set library_cell [lindex [get_lib_cells $master] 0]
  set library_pin  [lindex [get_lib_pins $master/[get_property $pin lib_pin_name]] 0]
  if {![get_property $library_pin is_clock] && ![get_property $library_cell is_buffer] &&
      ![get_property $library_cell is_inverter]} {
    error "clk_cfg balance refused: the clk_cfg port drives [get_full_name $pin] ($master), which is not in its tree"
  }
}

# The delay cells go at the root of the clk_cfg tree, one at a time on
# the port net, until one more would overshoot the target by more than
# it is short. Buffers are used rather than delay cells, which count as
# hold cells. The first one drives every first-level pin, so the tree
# then has one root. With one root buffer they sit beside it. With
# several they sit at the port, whose driving cell is the same buffer,
# so that each first-level wire keeps the length that the tree builder
# balanced.
if {[llength $first_level] == 1} {
  set root [$block findInst [get_full_name [get_cells -of_objects $first_level]]]
  lassign [$root getLocation] root_x root_y
} else {
  set port_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
}
set root_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
puts [format "clk_cfg balance: %d first-level pins on the port net, delay cells at (%.1f, %.1f)" \
  [llength $first_level] {*}$root_location]

set cfg_mean    [lindex $cfg_before 1]
set step        0.0
set delay_cells {}
while {$target - $cfg_mean > $step / 2.0} {
  if {[llength $delay_cells] >= $::env(CLOCK_DELAY_LIMIT)} {
    error [format "clk_cfg balance refused: clk_cfg is still %.3f ns early after %d delay cells" [expr {$target - $cfg_mean}] [llength $delay_cells]]
  }
  set cell [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net $port_net -location $root_location \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delayed]
  set_dont_touch $cell
  set name clk_cfg_delay_[llength $delay_cells]
  [$block findInst [get_full_name $cell]] rename $name
  lappend delay_cells $name
  estimate_parasitics -placement
  set mean [lindex [arrivals $cfg_clock_pins clk_cfg] 1]
  set step [expr {$mean - $cfg_mean}]
  if {$step <= 0.0} {
    error "clk_cfg balance refused: a delay cell on the clk_cfg root adds no delay"
  }
  set cfg_mean $mean
}
set cfg_balanced [arrivals $cfg_clock_pins clk_cfg]
puts [format "clk_cfg balance: %d delay cells, mean arrival %.3f to %.3f ns against %.3f ns" \
  [llength $delay_cells] [lindex $cfg_before 1] [lindex $cfg_balanced 1] $target]

# The delay cells must not spread the tree beyond the builder's bound
set spread_before   [expr {[lindex $cfg_before 3] - [lindex $cfg_before 2]}]
set spread_balanced [expr {[lindex $cfg_balanced 3] - [lindex $cfg_balanced 2]}]
puts [format "clk_cfg balance: spread %.3f ns after the trees, %.3f ns balanced" $spread_before $spread_balanced]
if {$spread_balanced > $::env(CLOCK_MAX_SKEW)} {
  error [format "clk_cfg balance refused: the clk_cfg flip-flops spread %.3f ns after it, over %.3f ns" \
    $spread_balanced $::env(CLOCK_MAX_SKEW)]
}

# Port budgets count from the mean arrival of the new tree
set ::clock_tree_built 1
reread_constraints

# --------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------

# No later stage repairs capacitance, and the placement estimate read a
# 284 um SRAM output net at 51.5 fF that sign-off extracted at 71.3 fF,
# over its 64 fF limit. The margin covers that ratio.
estimate_parasitics -placement
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup
repair_hold clock
detailed_placement
check_placement -verbose

check_spare_cells $results/place/spare_cells.txt

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

save_stage clock
report_stage_timing clock
report_clock_skew -scene func_slow > $results/clock/skew.rpt
report_clock_skew -scene func_fast -hold >> $results/clock/skew.rpt
report_clock_latency -scene func_slow > $results/clock/latency.rpt
report_gated_nets $results/clock/gated_nets.rpt func_slow func_typical
report_gating_checks $results/clock/gating.rpt $::env(CLOCK_GROUPS)

# Arrivals of the balance at the slow corner, after repair
estimate_parasitics -placement
set report [open $results/clock/balance.rpt w]
puts $report [format "%-36s %6s %10s %10s %10s" "Registers (arrival in ns)" count mean earliest latest]
foreach {label summary} [list \
    "clk_mac, paths with clk_cfg" [arrivals $mac_clock_pins clk_mac] \
    "clk_cfg, after the trees"    $cfg_before \
    "clk_cfg, balanced"           $cfg_balanced \
    "clk_cfg, end of stage"       [arrivals $cfg_clock_pins clk_cfg]] {
  lassign $summary count mean earliest latest
  puts $report [format "%-36s %6d %10.3f %10.3f %10.3f" $label $count $mean $earliest $latest]
}
puts $report "\nDelay cells at the clk_cfg root: [llength $delay_cells] ($::env(CLOCK_DELAY_CELL))"
foreach name $delay_cells {
  puts $report "  $name"
}
close $report

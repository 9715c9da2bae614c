# ====================================================================
# clock.tcl
# Clock trees and timing repair
# ====================================================================

source flow/setup.tcl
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
  -sink_clustering_size         $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -max_skew                     $::env(CLOCK_MAX_SKEW) \
  -apply_ndr                    half
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival of the new tree
set ::clock_tree_built 1
reread_constraints

# --------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_hold clock
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

save_stage clock
report_stage_timing clock
report_clock_skew -scene func_slow > $results/clock/skew.rpt
report_clock_skew -scene func_fast -hold >> $results/clock/skew.rpt
report_clock_latency -scene func_slow > $results/clock/latency.rpt

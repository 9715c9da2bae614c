# ====================================================================
# synth.tcl
# Synthesis of lmac with gatesyn
# ====================================================================

# gatesyn tools/synth.tcl OUTPUT_DIR SDC_FILE MODE [+incdir+DIR..] RTL_FILES..
# MODE is "flat" for the netlist or "units" for the count by unit.
# TOOL_LIBERTY and TOOL_LEF come from tools/tools.mk.
lassign $argv output_dir sdc_file mode
set includes  {}
set rtl_files {}
foreach word [lrange $argv 3 end] {
  if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
    lappend includes -include $folder
  } else {
    lappend rtl_files $word
  }
}
if {$mode ni {flat units} || ![llength $rtl_files]} {
  error "usage: gatesyn tools/synth.tcl OUTPUT_DIR SDC_FILE flat|units RTL_FILES.."
}

# --------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------

# The first library sets the units, so the cells come before the macros
foreach library $::env(TOOL_LIBERTY) {
  read_liberty $library
}

# Without the technology LEF the wire load model doubles the area
foreach lef $::env(TOOL_LEF) {
  read_lef $lef
}

# --------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------

# Clock gates come only from the RTL. Scan flip-flops, lockup latches
# and delay cells are left to scan insertion and hold repair, so that
# the layout can count them by cause.
set_dont_use {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dllrq_1 sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_*
}

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

# Registers stay as written and uninverted, so that sign-off pairs
# them with the RTL and equivalence compares the stored values.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

if {$mode eq "units"} {
  set_keep_hierarchy {lmac_phy_if lmac_rx_parser lmac_ba_scoreboard lmac_tracker
                      lmac_chan_access lmac_tx_builder lmac_queue_mgr
                      lmac_staging_rx lmac_staging_tx lmac_csr}
}

read_rtl -top lmac {*}$includes $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Before synthesis the queries of the constraints do not see through
# array reads, so FIFO words would be timed as edge-to-edge paths
# between unrelated clocks. Here every such pair of clocks gets the
# crossing bound as a whole, the smallest period of the constraints,
# as the constraints bound each crossing. Sign-off reads the exact
# bounds.
set crossing_bound {}
foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {![string is double -strict $period] || $period <= 0} { continue }
  if {$crossing_bound eq {} || $period < $crossing_bound} { set crossing_bound $period }
}
if {$crossing_bound eq {}} {
  error "synthesis: no clock period in $sdc_file for the crossing bound"
}
set crossing_bound [format %.3f $crossing_bound]
puts "Crossing bound between clock groups: $crossing_bound ns"

set clock_groups {{clk_mac clk_cfg} {clk_bb} {clk_sys}}
foreach launch_group $clock_groups {
  foreach capture_group $clock_groups {
    if {$launch_group eq $capture_group} { continue }
    foreach launch $launch_group {
      foreach capture $capture_group {
        set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
  }
}

# Clock gates that the RTL places are kept, even when always enabled
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
  set_dont_touch $gates
}

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

set_thread_count 4
if {$mode eq "flat"} {
  synthesize -stages $output_dir/stages
} else {
  synthesize
}

# --------------------------------------------------------------------
# Results
# --------------------------------------------------------------------

if {$mode eq "units"} {
  report_cell_usage > $output_dir/units_cells.txt
  report_results    > $output_dir/units_results.txt

  # Cells, flip-flops and standard-cell area of each kept module
  set channel [open $output_dir/units_cells.txt r]
  set usage [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
      if {$module eq "design hierarchy"} { set module total }
      dict set usage $module {0 0 0.0}
    } elseif {[regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell]} {
      if {![string match sg13g2_* $cell]} { continue }
      lassign [dict get $usage $module] cells flops total
      incr cells $count
      if {[string match sg13g2_df* $cell]} { incr flops $count }
      dict set usage $module [list $cells $flops [expr {$total + $area}]]
    }
  }
  close $channel
  set summary [open $output_dir/units_summary.txt w]
  puts $summary [format "%-20s %8s %10s %12s" module cells flip_flops area_um2]
  dict for {module figures} $usage {
    puts $summary [format "%-20s %8d %10d %12.1f" $module {*}$figures]
  }
  close $summary
} else {
  write_netlist $output_dir/lmac.v
  write_register_record $output_dir/registers.tsv
  report_results    > $output_dir/results.txt
  report_cell_usage > $output_dir/cells.txt
  report_estimate   > $output_dir/estimate.txt
  report_checks -path_count 20 -format end > $output_dir/worst_paths.txt
  report_checks -path_count 5              > $output_dir/worst_paths_full.txt

  # Flip-flops, worst setup slack and worst paths by clock, macros aside
  set summary [open $output_dir/clocks.txt w]
  puts $summary [format "%-10s %10s %12s" clock flip_flops slack_ns]
  file delete $output_dir/worst_paths_by_clock.txt
  foreach clock {clk_mac clk_cfg clk_bb clk_sys} {
    set flops 0
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} { incr flops }
    }
    set slack 1e30
    set ends {}
    foreach pin [all_registers -clock $clock -data_pins] {
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
      set slack [expr {min($slack, [get_property $pin slack_max])}]
      lappend ends $pin
    }
    puts $summary [format "%-10s %10d %12.3f" $clock $flops $slack]
    report_checks -path_count 5 -format end -to $ends >> $output_dir/worst_paths_by_clock.txt
  }
  close $summary
}

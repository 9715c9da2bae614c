# ====================================================================
# setup.tcl
# Kit views, constraints and wire models for every stage
# ====================================================================

set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# --------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEF) {
  read_lef $lef
}

# The SRAMs have no fast view at -40 C, so their -55 C view stands in
define_corners slow fast
foreach lib $::env(SLOW_LIB) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB) {
  read_liberty -corner fast $lib
}

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

# An empty stage name starts from the synthesized netlist
proc load_design {stage} {
  if {$stage eq ""} {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN)
  } else {
    read_db $::env(RESULTS)/$stage/$::env(DESIGN).odb
  }
  read_constraints
  source $::env(RC_SETTINGS)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Every query in the SDC is counted while it is read, and a query that
# finds nothing stops the stage, because a constraint on a renamed or
# removed object would otherwise vanish with only a warning.
proc read_constraints {} {
  set ::unmatched_queries {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command ::sdc_query_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::sdc_query_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "COMMAND $args"
      }
      return $found
    }]
  }
  read_sdc $::env(SDC_FILE)
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::sdc_query_$command ::$command
  }
  if {[llength $::unmatched_queries] > 0} {
    foreach query $::unmatched_queries {
      puts "Constraint matches nothing: $query"
    }
    error "[llength $::unmatched_queries] constraint queries match nothing in $::env(SDC_FILE)"
  }
}

# --------------------------------------------------------------------
# Stage outputs
# --------------------------------------------------------------------

proc save_stage {stage} {
  set folder $::env(RESULTS)/$stage
  file mkdir $folder
  write_db  $folder/$::env(DESIGN).odb
  write_def $folder/$::env(DESIGN).def
}

# --------------------------------------------------------------------
# Timing reports
# --------------------------------------------------------------------

# Writes the constraint gaps to a file and stops on any of them. An
# endpoint that the timer lists as unconstrained but that a path delay
# exception bounds (an asynchronous input into its synchronizer) counts
# as constrained.
proc report_timing_setup {file} {
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $file
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream

  set gaps {}
  set heading ""
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      set heading $line
      if {![string match "*unconstrained endpoint*" $line]} {
        lappend gaps $line
      }
      continue
    }
    set name [string trim $line]
    if {![string match "*unconstrained endpoint*" $heading]} {
      lappend gaps "  $name"
      continue
    }
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    set paths [expr {[llength $object] ? [find_timing_paths -to $object -path_delay max] : {}}]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      lappend gaps "  unconstrained endpoint $name"
    }
  }
  if {[llength $gaps] > 0} {
    puts [join [lrange $gaps 0 20] "\n"]
    error "Constraint gaps, see $file"
  }
}

# Slack and total negative slack of each clock at the slow corner, on
# parasitics estimated from placement or extracted from the routes
proc report_stage_timing {stage {parasitics placement}} {
  if {$parasitics eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  set folder $::env(RESULTS)/$stage
  set summary [open $folder/timing.rpt w]
  puts $summary [format "%-12s %10s %12s %12s %12s" group "WNS (ns)" "TNS (ns)" "slow hold" "fast hold"]

  # A group without paths reads "none", never a slack of 0
  # Crossing bounds and reset recovery form path groups of their own
  set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
  lappend groups "path delay" asynchronous
  foreach group $groups {
    set failing [find_timing_paths -corner slow -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set slacks {}
    foreach {corner delay} {slow max slow min fast min} {
      set worst [find_timing_paths -corner $corner -path_group [list $group] -path_delay $delay -group_path_count 1]
      if {[llength $worst] > 0} {
        lappend slacks [format %.3f [get_property [lindex $worst 0] slack]]
      } else {
        lappend slacks none
      }
    }
    puts $summary [format "%-12s %10s %12.3f %12s %12s" $group [lindex $slacks 0] $tns [lindex $slacks 1] [lindex $slacks 2]]
  }

  # Standard-cell area without fill
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
  }
  puts $summary [format "\n%-26s %10d" "Standard cells" $cells]
  puts $summary [format "%-26s %10.0f um2" "Standard-cell area" $area]
  close $summary
  report_checks -corner slow -path_delay max -group_path_count 5 -format end > $folder/worst_endpoints.rpt
  report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $folder/worst_paths.rpt
  report_checks -corner fast -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 > $folder/worst_hold_paths.rpt
}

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

# The platform's views of the 256x64 SRAM state the capacitance limit
# of its outputs as "6.4e-14", in farads, where the library unit is pF.
# The router reads that as 0 pF and then gives up repairing every
# output, while sign-off holds them to 64 fF. Such a view is read from a
# copy in the build folder with the limit in pF.
proc read_liberty_view {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set mapping {}
  foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*"([0-9.eE+-]+)"} $text] {
    if {$value < 1e-6} {
      lappend mapping $match "max_capacitance : [format %g [expr {$value * 1e12}]]"
    }
  }
  if {[llength $mapping] > 0} {
    file mkdir $::env(RESULTS)/liberty
    set path $::env(RESULTS)/liberty/[file tail $path]
    set stream [open $path w]
    puts -nonewline $stream [string map $mapping $text]
    close $stream
  }
  read_liberty $path
  return $path
}

# The SRAMs have no fast view at -40 C, so their -55 C view stands in
set corner_libraries [dict create]
foreach {corner variable} {slow SLOW_LIB typical TYPICAL_LIB fast FAST_LIB} {
  foreach lib $::env($variable) {
    dict lappend corner_libraries $corner [read_liberty_view $lib]
  }
}

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

# Both modes get their scenes, named MODE_CORNER, before any parasitics
# are estimated, because a scene defined later has no wire loads. A
# mode is timed only once its constraints are read.
proc define_scenes {} {
  foreach mode {func shift} {
    set_mode $mode
    dict for {corner libraries} $::corner_libraries {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }
  set_mode func
}

proc add_mode {mode} {
  lappend ::modes $mode
  read_constraints $mode
}

# An empty stage name starts from the synthesized netlist. Port budgets
# follow the clock tree once it exists, so a stage that loads a
# database with a tree reads the constraints with the tree flag set.
proc load_design {stage modes} {
  if {$stage eq ""} {
    read_verilog $::env(SYNTH_NETLIST)
    link_design $::env(DESIGN)
  } else {
    read_db $::env(RESULTS)/$stage/$::env(DESIGN).odb
  }
  set ::clock_tree_built [expr {$stage in {clock route eco}}]
  define_scenes
  set ::modes {}
  foreach mode $modes {
    add_mode $mode
  }
  source $::env(RC_SETTINGS)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Reads the constraints of every loaded mode again, as when the tree has
# just been built or the scan ports have found their clocks
proc reread_constraints {} {
  foreach mode $::modes {
    read_constraints $mode
  }
}

# Every query in the SDC is counted while it is read, and a query that
# finds nothing stops the stage, because a constraint on a renamed or
# removed object would otherwise vanish with only a warning.
proc read_constraints {mode} {
  set file [dict get [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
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
  set_mode $mode
  set status [catch {read_sdc -mode $mode $file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename ::$command {}
    rename ::sdc_query_$command ::$command
  }
  if {$status} {
    error "$file: $message"
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::modes 0]
  if {[llength $::unmatched_queries] > 0} {
    foreach query $::unmatched_queries {
      puts "Constraint matches nothing: $query"
    }
    error "[llength $::unmatched_queries] constraint queries match nothing in $file"
  }
}

# --------------------------------------------------------------------
# Hold repair
# --------------------------------------------------------------------

# Hold is repaired one mode at a time, at all three corners of the mode
# and of the modes before it, and the new buffers are renamed
# hold_STAGE_MODE_N so that the final netlist tells who inserted them.
proc repair_hold {stage} {
  set block [ord::get_db_block]
  foreach mode {func shift} {
    if {$mode ni $::modes} {
      add_mode $mode
    }
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set count 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] || ![regexp {^hold[0-9]+$} $name]} {
        continue
      }
      incr count
      $inst rename hold_${stage}_${mode}_$count
    }
    puts "Hold repair in $stage, mode $mode: $count buffers"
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

  # Findings by heading
  set findings {}
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    if {![string match " *" $line]} {
      lappend findings $line {}
    } elseif {[llength $findings] > 0} {
      lset findings end [concat [lindex $findings end] [list [string trim $line]]]
    } else {
      lappend findings "" [list [string trim $line]]
    }
  }

  # The spare flip-flops have their clock pins tied, so they are passed
  # over by name, and so is a heading that lists nothing else
  set gaps {}
  foreach {heading names} $findings {
    set kept [lsearch -all -inline -not -glob $names spare_*]
    if {[llength $names] > 0 && [llength $kept] == 0} {
      continue
    }
    if {![string match "*unconstrained endpoint*" $heading]} {
      lappend gaps $heading {*}[lmap name $kept {string cat "  " $name}]
      continue
    }
    foreach name $kept {
      set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
      set paths [expr {[llength $object] ? [find_timing_paths -to $object -path_delay max] : {}}]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend gaps "  unconstrained endpoint $name"
      }
    }
  }
  if {[llength $gaps] > 0} {
    puts [join [lrange $gaps 0 20] "\n"]
    error "Constraint gaps, see $file"
  }
}

# A group without paths reads "none", never a slack of 0
proc worst_slack {scene group delay} {
  set worst [find_timing_paths -scene $scene -path_group [list $group] -path_delay $delay -group_path_count 1]
  if {[llength $worst] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $worst 0] slack]]
}

# Setup slack and total negative slack of each clock in the functional
# mode at the slow corner, and the worst hold slack in every scene, on
# parasitics estimated from placement or extracted from the routes
proc report_stage_timing {stage {parasitics placement}} {
  if {$parasitics eq "extracted"} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }
  set folder $::env(RESULTS)/$stage
  set summary [open $folder/timing.rpt w]
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  puts $summary [format "%-12s %10s %10s %s" group "WNS (ns)" "TNS (ns)" \
    [join [lmap scene $scenes {format %12s $scene}] " "]]

  # Crossing bounds and reset recovery form path groups of their own
  set groups [lsort [lmap clock [all_clocks] {get_name $clock}]]
  lappend groups "path delay" asynchronous
  foreach group $groups {
    set failing [find_timing_paths -scene func_slow -path_group [list $group] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set setup [worst_slack func_slow $group max]
    set holds {}
    foreach scene $scenes {
      lappend holds [format %12s [worst_slack $scene $group min]]
    }
    puts $summary [format "%-12s %10s %10.3f %s" $group $setup $tns [join $holds " "]]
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
  report_checks -scene func_slow -path_delay max -group_path_count 5 -format end > $folder/worst_endpoints.rpt
  report_checks -scene func_slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $folder/worst_paths.rpt
  file delete $folder/worst_hold_paths.rpt
  foreach scene $scenes {
    report_checks -scene $scene -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $folder/worst_hold_paths.rpt
  }
}

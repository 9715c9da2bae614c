# ====================================================================
# views.tcl
# Hand-off views of lmac and their checks
# ====================================================================

# --------------------------------------------------------------------
# Settings and results
# --------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is empty"
  }
  return [string trim $::env($name)]
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

# Result lines go to the report that make reads and, unless they are
# only for the report, to the console
proc say {line {console 1}} {
  if {$console} {
    puts $line
  }
  if {[info exists ::env(VIEW_REPORT)] && $::env(VIEW_REPORT) ne ""} {
    set stream [open $::env(VIEW_REPORT) a]
    puts $stream $line
    close $stream
  }
}

# Anything that stops a check ends it with a failing line
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    say "$name: FAIL, not checked: $message"
    exit 1
  }
}

# The timer's own capture command swallows errors, so this one runs
# the script in the caller's scope and raises them again
proc capture {variable script} {
  upvar 1 $variable text
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $result
}

# Warnings and errors of the timer, each a fault
proc messages {prefix text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend found "$prefix$line"
    }
  }
  return $found
}

proc value_of {table key default} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}

# Faults are listed one a line and counted in the result line. The
# console shows the first 50 of them, the report every one.
proc conclude {name faults summary} {
  set index 0
  foreach fault $faults {
    say "  $fault" [expr {$index < 50}]
    incr index
  }
  if {[llength $faults] > 50} {
    puts "  and [expr {[llength $faults] - 50}] more in the report"
  }
  if {[llength $faults]} {
    say "$name: FAIL, [llength $faults] faults, $summary"
    exit 1
  }
  say "$name: PASS, $summary"
}

# --------------------------------------------------------------------
# Ports of the RTL
# --------------------------------------------------------------------

# One {name direction} pair for each bit of the top module's ports.
# The header is read line by line, and a line that is neither a port,
# a parameter nor a comment stops the check.
proc rtl_ports {file top} {
  set stream [open [require_file $file]]
  set lines [split [read $stream] "\n"]
  close $stream

  set ports {}
  set inside 0
  set number 0
  foreach line $lines {
    incr number
    set text [string trim [regsub {//.*$} $line ""]]
    if {!$inside} {
      if {[regexp "^module\\s+$top\\M" $text]} {
        set inside 1
      }
      continue
    }
    if {$text eq "" || [regexp {^(#\(|\)\s*\(|parameter\s)} $text]} {
      continue
    }
    if {$text eq ");"} {
      break
    }
    if {![regexp {^(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$} $text -> direction msb lsb name]} {
      error "$file line $number is not a port declaration: $text"
    }
    if {$msb eq ""} {
      lappend ports [list $name $direction]
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
  if {$text ne ");" || ![llength $ports]} {
    error "no port list of module $top was found in $file"
  }
  return $ports
}

# Clock ports of a mode, from the create_clock lines of its constraints
proc sdc_clock_ports {file} {
  set stream [open [require_file $file]]
  set text [read $stream]
  close $stream
  set clocks [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} $text]
  set ports [lsort -unique [lmap {line port} $clocks {set port}]]
  if {![llength $ports]} {
    error "$file creates no clock on a port"
  }
  return $ports
}

# --------------------------------------------------------------------
# Layout session
# --------------------------------------------------------------------

proc read_corner_liberty {} {
  foreach lib [setting VIEW_CELL_LIBERTY] {
    read_liberty [require_file $lib]
  }
}

# The clock tree is flagged as built before the constraints are read,
# so that the port budgets count from the mean clock arrival at the
# registers as in sign-off. The parasitics are read first for the same
# reason.
proc open_layout {sdc} {
  set_thread_count [setting THREADS]
  read_corner_liberty
  read_db [require_file [setting VIEW_LAYOUT]]
  read_spef [require_file [setting VIEW_SPEF]]
  set ::clock_tree_built 1
  read_sdc [require_file $sdc]
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------
# Abstract and parasitics
# --------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline,
# so the chip routes across it only above the supply pins
proc write_abstract {} {
  set_thread_count [setting THREADS]
  read_db [require_file [setting VIEW_LAYOUT]]
  write_abstract_lef -bloat_occupied_layers [setting VIEW_LEF]

  # The kit gives one set of extraction rules, so each corner's file
  # holds the same extraction and the corners differ in Liberty only
  extract_parasitics -ext_model_file [require_file [setting VIEW_EXTRACTION_RULES]]
  foreach file [setting VIEW_SPEF_FILES] {
    write_spef $file
  }
}

# --------------------------------------------------------------------
# Constraints of one mode
# --------------------------------------------------------------------

# The mode's constraints are written out flat on the final layout, so
# that the copy needs neither the crossing queries nor the sign-off
# script that places the port budgets
proc write_constraints {} {
  open_layout [setting VIEW_SDC]
  set output [setting VIEW_OUTPUT]
  write_sdc -digits 4 $output

  # The writer leaves the driving cells out, so the source lines are
  # appended as they stand
  set stream [open [setting VIEW_SDC]]
  set drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} [read $stream]]
  close $stream
  if {![llength $drivers]} {
    error "[setting VIEW_SDC] sets no driving cell"
  }
  set stream [open $output a]
  puts $stream "\n# Port drivers"
  foreach line $drivers {
    puts $stream [string trim $line]
  }
  close $stream
}

# --------------------------------------------------------------------
# Timing model of one corner and mode
# --------------------------------------------------------------------

# Each model is written in a session that holds only its own corner.
# With several corners loaded, every model takes the slow corner's
# clock-to-output. The constraints lack set_driving_cell, because the
# model writer adds the clock port's driver into every arc.
proc write_model {} {
  open_layout [setting VIEW_SDC]
  write_timing_model \
    -library_name [file rootname [file tail [setting VIEW_OUTPUT]]] \
    -cell_name    [setting DESIGN] \
    [setting VIEW_OUTPUT]

  # Ports that the timer times against a clock must have an arc of the
  # same kind in the model, so they are listed for the Liberty check
  set stream [open [setting VIEW_ARCS] w]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      foreach {delay kind} {max setup min hold} {
        set path [timed_path [find_timing_paths -from $port -path_delay $delay -group_path_count 1]]
        if {$path ne "" && [llength [get_property $path endpoint_clock]]} {
          puts $stream "$name $kind"
        }
      }
    } else {
      set path [timed_path [find_timing_paths -to $port -path_delay max -group_path_count 1]]
      if {$path eq ""} {
        continue
      }
      if {[get_property [get_property $path startpoint] direction] eq "input"} {
        puts $stream "$name feedthrough"
      } else {
        puts $stream "$name output"
      }
    }
  }
  close $stream
}

# The first path of a list whose slack is a finite number, else empty
proc timed_path {paths} {
  foreach path $paths {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      return $path
    }
  }
  return ""
}

# --------------------------------------------------------------------
# Check of the abstract
# --------------------------------------------------------------------

proc box_text {box} {
  return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc check_abstract {} {
  set faults {}
  read_db [require_file [setting VIEW_LAYOUT]]
  read_lef -library [require_file [setting VIEW_LEF]]
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set design [setting DESIGN]
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "[setting VIEW_LEF] has no macro $design"
  }

  # Outline
  set die [$block getDieArea]
  set width  [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  if {[$master getType] ne "BLOCK"} {
    lappend faults "class is [$master getType], not BLOCK"
  }
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    lappend faults "size [$master getWidth] x [$master getHeight] differs from the die [$width] x [$height]"
  }
  lassign [$master getOrigin] origin_x origin_y
  if {$origin_x != 0 || $origin_y != 0} {
    lappend faults "origin $origin_x $origin_y is not 0 0"
  }

  # Signal pins against the RTL
  set expected [dict create]
  foreach port [rtl_ports [setting VIEW_RTL] $design] {
    lassign $port name direction
    dict set expected $name [string toupper $direction]
  }
  set signals 0
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      lappend supplies $type
      continue
    }
    incr signals
    if {![dict exists $expected $name]} {
      lappend faults "pin $name is not a port of the RTL"
      continue
    }
    if {[$mterm getIoType] ne [dict get $expected $name]} {
      lappend faults "direction of $name is [$mterm getIoType], the RTL has [dict get $expected $name]"
    }
  }
  dict for {name direction} $expected {
    if {[$master findMTerm $name] eq "NULL"} {
      lappend faults "missing pin $name"
    }
  }
  foreach type {POWER GROUND} {
    if {$type ni $supplies} {
      lappend faults "no $type pin"
    }
  }

  # Pin shapes where the floorplan put them, on the outline
  set pin_layers [setting PIN_LAYERS]
  set shapes 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend faults "pin $name has no port in the layout"
      continue
    }
    set drawn {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend drawn [box_text $box]
      }
    }
    set written {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend written [box_text $box]
        incr shapes
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $pin_layers} {
          lappend faults "pin $name is on $layer, not on [join $pin_layers { or }]"
        }
        if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
          lappend faults "pin $name at [box_text $box] is off the outline"
        }
      }
    }
    if {[lsort -unique $written] ne [lsort -unique $drawn]} {
      lappend faults "pin $name shapes differ from the layout ([llength $written] against [llength $drawn])"
    }
  }

  # Obstructions: every routing layer up to the supply pins' layer is
  # blocked over the outline, and none above it
  set top_level [[$tech findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
      lappend faults "obstruction on [$layer getName], above the block's own layers"
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend blocked [$layer getName]
    }
  }
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $top_level && [$layer getName] ni $blocked} {
      lappend faults "[$layer getName] is not blocked over the whole outline"
    }
  }
  set blocked [lsort -unique $blocked]

  conclude abstract $faults [format "%d signal pins of %d RTL port bits, %d pin shapes, outline %.2f x %.2f um, blocked on %s" \
    $signals [dict size $expected] $shapes [expr {$width / 1000.0}] [expr {$height / 1000.0}] [join $blocked ", "]]
}

# --------------------------------------------------------------------
# Check of the timing models of one mode
# --------------------------------------------------------------------

# A top level for the block alone, so that the models are timed by the
# timer as integration will use them
proc write_wrapper {file design ports} {
  set directions [dict create]
  set bits [dict create]
  foreach port $ports {
    lassign $port name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict set directions $base $direction
      dict lappend bits $base $bit
    } else {
      dict set directions $name $direction
    }
  }
  set stream [open $file w]
  puts $stream "module ${design}_view_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set indices [dict get $bits $name]
      set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    puts $stream "  $direction $range$name;"
  }
  set connections [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}]
  puts $stream "  $design u_block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
}

proc check_models {} {
  set faults {}
  set design [setting DESIGN]
  set mode [setting VIEW_MODE]
  set ports [rtl_ports [setting VIEW_RTL] $design]
  set clocks [sdc_clock_ports [setting VIEW_SDC]]

  # Every model reads into a corner of its own
  set models [setting VIEW_MODELS]
  set corners [dict keys $models]
  define_corners {*}$corners
  dict for {corner file} $models {
    capture text {read_liberty -corner $corner [require_file $file]}
    lappend faults {*}[messages "$corner: " $text]
  }

  # Ports, clocks and arcs of each model
  set arcs_checked 0
  dict for {corner file} $models {
    set library [file rootname [file tail $file]]
    set cell [get_lib_cells -quiet $library/$design]
    if {![llength $cell]} {
      lappend faults "$corner: $file has no cell $design in library $library"
      continue
    }
    foreach port $ports {
      lassign $port name direction
      set pin [get_lib_pins -quiet $library/$design/$name]
      if {![llength $pin]} {
        lappend faults "$corner: missing pin $name"
      } elseif {[get_property $pin direction] ne $direction} {
        lappend faults "$corner: direction of $name is [get_property $pin direction], the RTL has $direction"
      } elseif {[get_property $pin is_register_clock] && $name ni $clocks} {
        lappend faults "$corner: $name is a clock pin, but the constraints create no clock on it"
      }
    }
    foreach name $clocks {
      set pin [get_lib_pins -quiet $library/$design/$name]
      if {[llength $pin] && ![get_property $pin is_register_clock]} {
        lappend faults "$corner: $name is not a clock pin"
      }
    }

    # Arcs by port: checks into inputs, clock-to-output on outputs
    set found [dict create]
    foreach arc [$cell timing_arc_sets] {
      set from [$arc from]
      set to [$arc to]
      if {$from eq "NULL" || $to eq "NULL"} {
        continue
      }
      set role [$arc role]
      if {$role in {setup hold}} {
        dict lappend found [$to name] $role
      } elseif {$role eq "Reg Clk to Q"} {
        dict lappend found [$to name] output
      } elseif {$role eq "combinational"} {
        dict lappend found [$to name] feedthrough
      }
    }
    set stream [open [require_file [dict get [setting VIEW_ARCS] $corner]]]
    set timed [split [string trim [read $stream]] "\n"]
    close $stream
    foreach line $timed {
      lassign $line name kind
      set have [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]
      if {$kind ni $have} {
        lappend faults "$corner: no $kind arc at $name, which the layout times"
      }
      incr arcs_checked
    }
  }

  # Clock-to-output through the models on an ideal clock, 10 fF and a
  # 50 ps clock edge at every corner
  set folder [file dirname [setting VIEW_REPORT]]
  set wrapper [file join $folder ${design}_view_top.v]
  write_wrapper $wrapper $design $ports
  capture text {
    read_verilog $wrapper
    link_design ${design}_view_top
  }
  lappend faults {*}[messages "wrapper: " $text]
  foreach name $clocks {
    create_clock -name $name -period 10.0 [get_ports $name]
  }
  set_input_transition 0.05 [get_ports $clocks]
  set_load 0.010 [all_outputs]
  foreach name $clocks {
    set_output_delay 0.0 -clock $name -add_delay [all_outputs]
  }

  set delays [dict create]
  set compared 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set arrival {}
    foreach corner $corners {
      set paths [find_timing_paths -to $port -corner $corner -path_delay max -group_path_count 1 -endpoint_path_count 1]
      set value ""
      if {[llength $paths]} {
        set value [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
      }
      lappend arrival $value
    }
    if {"" in $arrival} {
      continue
    }
    incr compared
    foreach corner $corners value $arrival {
      if {![dict exists $delays $corner] || $value > [dict get $delays $corner]} {
        dict set delays $corner $value
      }
    }
    for {set index 1} {$index < [llength $corners]} {incr index} {
      set faster [lindex $arrival $index]
      set slower [lindex $arrival $index-1]
      if {$faster >= $slower} {
        lappend faults [format "%s: clock-to-output %.3f ns at %s is not below %.3f ns at %s" \
          $name $faster [lindex $corners $index] $slower [lindex $corners $index-1]]
      }
    }
  }
  if {!$compared} {
    lappend faults "no output has a clock-to-output path in every model"
  }

  set widest [join [lmap corner $corners {format "%s %.3f ns" $corner [value_of $delays $corner 0.0]}] ", "]
  conclude "models ($mode)" $faults \
    "[llength $corners] models, [llength $ports] pins each, $arcs_checked timed arcs found, $compared outputs compared, worst clock-to-output $widest"
}

# --------------------------------------------------------------------
# Check of the parasitics
# --------------------------------------------------------------------

# Every driver of a net with loads must be annotated in full by each
# corner's file. Each file is read on a fresh netlist, because a net
# that one file lacks keeps what another gave it. Unused SRAM outputs
# have no net and are passed over.
proc check_parasitics {} {
  set faults {}
  foreach lib [setting VIEW_CELL_LIBERTY] {
    read_liberty [require_file $lib]
  }

  set skipped 0
  set nets 0
  dict for {corner file} [setting VIEW_SPEF_BY_CORNER] {
    read_verilog [require_file [setting VIEW_NETLIST]]
    link_design [setting DESIGN]
    capture text {read_spef [require_file $file]}
    lappend faults {*}[messages "$corner: " $text]
    capture text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count] ||
        ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
      error "the annotation report of $corner could not be read"
    }
    if {$partial > 0} {
      lappend faults "$corner: $partial drivers are annotated only in part"
    }
    foreach line [split $text "\n"] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        error "unannotated driver $name is not in the netlist"
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend faults "$corner: net [get_full_name $net] driven by $name has no parasitics"
      } else {
        incr skipped
      }
    }
    set nets [llength [get_nets *]]
    sta::clear_sta
  }
  conclude parasitics $faults \
    "[dict size [setting VIEW_SPEF_BY_CORNER]] corners on $nets nets, $skipped unloaded drivers passed over"
}

# --------------------------------------------------------------------
# Check of the written constraints
# --------------------------------------------------------------------

proc load_netlist {} {
  read_verilog [require_file [setting VIEW_NETLIST]]
  link_design [setting DESIGN]
  read_spef [require_file [setting VIEW_SPEF]]
}

# Slack of every timed endpoint, late and early
proc endpoint_slacks {} {
  set slacks {}
  foreach delay {max min} {
    set table [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      set name [get_full_name [get_property $path endpoint]]
      if {![dict exists $table $name] || $slack < [dict get $table $name]} {
        dict set table $name $slack
      }
    }
    lappend slacks $delay $table
  }
  return $slacks
}

# The flat constraints must read on the final netlist without a
# message and time it as the mode's own constraints do, endpoint by
# endpoint. A port budget may move by the choice of its reference
# register, which this timer makes anew, hence the tolerance of 2 ps.
proc check_constraints {} {
  set faults {}
  foreach lib [setting VIEW_CELL_LIBERTY] {
    read_liberty [require_file $lib]
  }

  load_netlist
  capture text {read_sdc [require_file [setting VIEW_OUTPUT]]}
  lappend faults {*}[messages "written: " $text]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set written [endpoint_slacks]

  sta::clear_sta
  load_netlist
  set ::clock_tree_built 1
  read_sdc [require_file [setting VIEW_SDC]]
  set_propagated_clock [all_clocks]
  set expected [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set source [endpoint_slacks]

  if {$clocks ne $expected} {
    lappend faults "clocks $clocks differ from $expected"
  }
  set table {}
  foreach delay {max min} check {setup hold} {
    set ours   [dict get $written $delay]
    set theirs [dict get $source $delay]
    if {![dict size $ours] || ![dict size $theirs]} {
      lappend faults "$check: no timed endpoint"
      continue
    }
    set missing 0
    set moved 0
    set largest 0.0
    set example ""
    dict for {name slack} $theirs {
      if {![dict exists $ours $name]} {
        incr missing
        continue
      }
      set difference [expr {abs([dict get $ours $name] - $slack)}]
      if {$difference > 0.002} {
        incr moved
        if {$difference > $largest} {
          set largest $difference
          set example $name
        }
      }
    }
    set extra [expr {[dict size $ours] - ([dict size $theirs] - $missing)}]
    if {$missing || $extra} {
      lappend faults "$check: $missing endpoints untimed and $extra more timed than by the source constraints"
    }
    if {$moved} {
      lappend faults [format "%s: %d endpoints differ by more than 2 ps, up to %.3f ns at %s" $check $moved $largest $example]
    }
    set worst [tcl::mathfunc::min {*}[dict values $ours]]
    set failing [llength [lmap slack [dict values $ours] {expr {$slack < 0 ? 1 : [continue]}}]]
    lappend table [format "%s %.3f ns with %d failing of %d endpoints" $check $worst $failing [dict size $ours]]
  }
  conclude "constraints ([setting VIEW_MODE])" $faults "[llength $clocks] clocks, [join $table {, }], at the slow corner"
}

# --------------------------------------------------------------------
# Task
# --------------------------------------------------------------------

set task [setting VIEW_TASK]
switch -- $task {
  abstract          { write_abstract }
  constraints       { write_constraints }
  model             { write_model }
  check-abstract    { run_check abstract   check_abstract }
  check-models      { run_check "models ([setting VIEW_MODE])" check_models }
  check-parasitics  { run_check parasitics check_parasitics }
  check-constraints { run_check "constraints ([setting VIEW_MODE])" check_constraints }
  default           { error "unknown view task $task" }
}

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
# Liberty of a timing model
# --------------------------------------------------------------------

# The values of one table statement, a row to each quoted string
proc table_rows {text} {
  set rows {}
  foreach {match row} [regexp -all -inline {"([^"]*)"} $text] {
    set numbers [split [string map {" " ""} $row] ","]
    foreach number $numbers {
      if {![string is double -strict $number]} {
        error "table value $number is not a number"
      }
    }
    lappend rows $numbers
  }
  if {![llength $rows]} {
    error "table has no values: $text"
  }
  return $rows
}

# The reader knows the statements that the model writer emits, one to a
# line with tables continued by a backslash, and stops on any other.
# Each pin keeps its direction, capacitance and timing groups.
proc read_model_liberty {file design} {
  set stream [open [require_file $file]]
  set lines [split [read $stream] "\n"]
  close $stream

  set templates [dict create scalar {variables {} indices {}}]
  set pins [dict create]
  set units {}
  set cells {}
  set groups {}
  set statement ""
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub -all {/\*.*?\*/} $line ""]]
    if {[string index $line end] eq "\\"} {
      append statement [string range $line 0 end-1]
      continue
    }
    set text [string trim "$statement$line"]
    set statement ""
    if {$text eq ""} {
      continue
    }
    set inside [lindex $groups end 0]

    # Group openings
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$} $text -> type name]} {
      switch -- $type {
        library - type - pg_pin - bus {}
        lu_table_template {
          dict set templates $name {variables {} indices {}}
        }
        cell {
          lappend cells $name
        }
        pin {
          set pin $name
          dict set pins $pin [dict create direction "" capacitance {} arcs {}]
        }
        timing {
          set arc [dict create related "" type "" sense "" early 0 tables {}]
        }
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          if {$inside ne "timing"} {
            error "$file line $number: $type outside a timing group"
          }
          if {![dict exists $templates $name]} {
            error "$file line $number: unknown template $name"
          }
          set table [dict merge [dict get $templates $name] {values {}}]
        }
        default {
          error "$file line $number is not parsed: group $type"
        }
      }
      lappend groups [list $type $name]
      continue
    }

    # Group ends
    if {$text eq "\}"} {
      if {![llength $groups]} {
        error "$file line $number closes a group that was not opened"
      }
      lassign [lindex $groups end] type name
      set groups [lrange $groups 0 end-1]
      switch -- $type {
        timing {
          dict set pins $pin arcs [linsert [dict get $pins $pin arcs] end $arc]
        }
        cell_rise - cell_fall - rise_transition - fall_transition - rise_constraint - fall_constraint {
          if {![llength [dict get $table values]]} {
            error "$file line $number: $type of pin $pin has no values"
          }
          dict set arc tables $type $table
        }
      }
      continue
    }

    # Simple and complex attributes
    if {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;$} $text -> key value]} {
      switch -- $inside/$key {
        library/time_unit {
          lappend units $key $value
        }
        lu_table_template/variable_1 -
        lu_table_template/variable_2 {
          set template [lindex $groups end 1]
          dict set templates $template variables [linsert [dict get $templates $template variables] end $value]
        }
        pin/direction {
          dict set pins $pin direction $value
        }
        pin/capacitance -
        pin/rise_capacitance -
        pin/fall_capacitance {
          dict set pins $pin $key $value
        }
        timing/related_pin {
          dict set arc related $value
        }
        timing/timing_type {
          dict set arc type $value
        }
        timing/timing_sense {
          dict set arc sense $value
        }
        timing/sdf_cond {
          dict set arc early 1
        }
        default {
          if {$inside ni {library lu_table_template type pg_pin bus cell pin}} {
            error "$file line $number is not parsed: $key in $inside"
          }
        }
      }
      continue
    }
    if {[regexp {^(\w+)\s*\((.*)\)\s*;$} $text -> key value]} {
      if {[regexp {^(index_\d|values)$} $key] && [catch {table_rows $value} rows]} {
        error "$file line $number: $rows"
      }
      switch -- $inside/$key {
        library/capacitive_load_unit {
          lappend units $key [string map {" " ""} $value]
        }
        lu_table_template/index_1 -
        lu_table_template/index_2 {
          set template [lindex $groups end 1]
          dict set templates $template indices [linsert [dict get $templates $template indices] end [lindex $rows 0]]
        }
        cell_rise/values - cell_fall/values - rise_transition/values - fall_transition/values -
        rise_constraint/values - fall_constraint/values {
          dict set table values $rows
        }
        cell_rise/index_1 - cell_fall/index_1 - rise_constraint/index_1 - fall_constraint/index_1 -
        cell_rise/index_2 - cell_fall/index_2 - rise_constraint/index_2 - fall_constraint/index_2 {
          set indices [dict get $table indices]
          lset indices [string index $key end]-1 [lindex $rows 0]
          dict set table indices $indices
        }
        default {
          if {$inside ni {library lu_table_template type pg_pin bus cell pin rise_transition fall_transition}} {
            error "$file line $number is not parsed: $key in $inside"
          }
        }
      }
      continue
    }
    error "$file line $number is not parsed: $text"
  }

  if {[llength $groups]} {
    error "$file ends inside group [lindex $groups end 0]"
  }
  if {$cells ne [list $design]} {
    error "$file holds the cells {$cells}, not $design alone"
  }
  if {[value_of $units time_unit ""] ne "1ns" || [value_of $units capacitive_load_unit ""] ne "1,pF"} {
    error "$file is not in ns and pF"
  }
  return $pins
}

# Linear interpolation between the two nearest points of an axis, and
# extrapolation beyond its ends, as timers read a table
proc axis_weights {axis value} {
  set last [expr {[llength $axis] - 1}]
  if {$last <= 0} {
    return {0 0 0.0}
  }
  set index 0
  while {$index < $last - 1 && $value > [lindex $axis $index+1]} {
    incr index
  }
  set low [lindex $axis $index]
  set high [lindex $axis $index+1]
  return [list $index [expr {$index + 1}] [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {table point} {
  set rows [dict get $table values]
  set variables [dict get $table variables]
  set indices [dict get $table indices]
  if {![llength $variables]} {
    set values [concat {*}$rows]
    if {[llength $values] != 1} {
      error "scalar table holds [llength $values] values"
    }
    return [lindex $values 0]
  }
  if {[llength $variables] == 1} {
    set rows [list [concat {*}$rows]]
    set indices [linsert $indices 0 {0}]
    set variables [linsert $variables 0 none]
    dict set point none 0
  }
  set sizes [lmap axis $indices {llength $axis}]
  if {[llength $variables] != 2 || [llength $sizes] != 2 || [llength $rows] != [lindex $sizes 0] ||
      [lsort -unique [lmap row $rows {llength $row}]] ne [lindex $sizes 1]} {
    error "table of [llength $rows] rows does not fit its template"
  }
  foreach variable $variables {
    if {![dict exists $point $variable]} {
      error "table variable $variable has no value here"
    }
  }

  lassign [axis_weights [lindex $indices 0] [dict get $point [lindex $variables 0]]] row_low row_high row_weight
  lassign [axis_weights [lindex $indices 1] [dict get $point [lindex $variables 1]]] column_low column_high column_weight
  set value 0.0
  foreach row [list $row_low $row_high] row_share [list [expr {1 - $row_weight}] $row_weight] {
    foreach column [list $column_low $column_high] column_share [list [expr {1 - $column_weight}] $column_weight] {
      set value [expr {$value + $row_share * $column_share * [lindex $rows $row $column]}]
    }
  }
  return $value
}

# --------------------------------------------------------------------
# Check of the model timing against the block
# --------------------------------------------------------------------

# Port conditions as the constraints apply them, in ns and pF
proc port_slew {name transition delay} {
  return [get_property [get_ports $name] slew_${delay}_$transition]
}

proc port_load {name delay} {
  return [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] $delay]]
}

# Values of the model, one for each kind, port, related port, edge of
# the related port and transition. The model writer puts the early
# delays into the groups with an sdf_cond. An output's load is the
# model pin's own capacitance, which holds the block's wire, and the
# external load.
proc model_values {pins} {
  set values [dict create]
  set skipped 0
  dict for {pin data} $pins {
    foreach arc [dict get $data arcs] {
      set type [dict get $arc type]
      set related [dict get $arc related]
      set bound [expr {[dict get $arc early] ? "early" : "late"}]
      switch -regexp -matchvar match -- $type {
        {^(setup|hold)_(rising|falling)$} {
          lassign $match - kind edge
          set tables {rise_constraint rise fall_constraint fall}
        }
        {^(rising|falling)_edge$} {
          lassign $match - edge
          set kind "clock-to-output $bound"
          set tables {cell_rise rise cell_fall fall}
        }
        {^combinational$} {
          set kind "feedthrough $bound"
          set edge any
          set tables {cell_rise rise cell_fall fall}
        }
        {^(min|max)_clock_tree_path$} {
          set kind [expr {[lindex $match 1] eq "max" ? "insertion late" : "insertion early"}]
          set related $pin
          set tables {cell_rise rise cell_fall fall}
        }
        {^(min_pulse_width|minimum_period)$} {
          incr skipped
          continue
        }
        default {
          error "timing type $type of pin $pin is not compared"
        }
      }
      set delay [expr {$kind in {hold "clock-to-output early" "feedthrough early" "insertion early"} ? "min" : "max"}]

      foreach {table transition} $tables {
        if {![dict exists $arc tables $table]} {
          continue
        }
        switch -glob -- $kind {
          insertion* {
            set edge $transition
            set slew [port_slew $pin $transition $delay]
          }
          feedthrough* {
            set slew [tcl::mathfunc::$delay [port_slew $related rise $delay] [port_slew $related fall $delay]]
          }
          default {
            set edge [string map {rising rise falling fall} $edge]
            set slew [port_slew $related $edge $delay]
          }
        }
        set point [dict create related_pin_transition $slew input_net_transition $slew]
        if {[dict get $data direction] eq "input"} {
          dict set point constrained_pin_transition [port_slew $pin $transition $delay]
        } else {
          set capacitance [value_of $data ${transition}_capacitance [dict get $data capacitance]]
          dict set point total_output_net_capacitance [expr {$capacitance + [port_load $pin $delay]}]
        }
        set key [list $kind $pin $related $edge $transition]
        if {[dict exists $values $key]} {
          error "the model has two values for $key"
        }
        if {[catch {table_value [dict get $arc tables $table] $point} value]} {
          error "$table of $type at pin $pin: $value"
        }
        dict set values $key $value
      }
    }
  }
  return [list $values $skipped]
}

# Time of a clock edge at its source, in ns
proc edge_time {clock edge} {
  set waveform [[get_clocks $clock] waveform]
  return [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
}

# Arrivals at a pin, a {clock edge transition} key with {early late}
# for each. Arrivals that no clock launches are left out.
proc pin_arrivals {pin} {
  capture text {report_arrival -digits 6 $pin}
  set arrivals [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      set edge [string map {^ rise v fall} $edge]
      foreach transition {rise fall} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
          dict set arrivals [list $clock $edge $transition] [list $early $late]
        }
      }
      continue
    }
    if {[regexp {^r \S+:\S+ f \S+:\S+$} $line]} {
      continue
    }
    error "arrival line of $pin is not parsed: $line"
  }
  return $arrivals
}

# Every endpoint that one transition at an input reaches, each with
# its data delay from the port
proc input_paths {port transition delay args} {
  set name [get_full_name $port]
  set found {}
  foreach end [find_timing_paths -${transition}_from $port {*}$args -path_delay $delay \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set start [lindex [get_property $end points] 0]
    if {[get_full_name [get_property $start pin]] ne $name} {
      error "path from $name starts at another pin"
    }
    lappend found $end [expr {[sta::time_sta_ui [$end data_arrival_time]] - [get_property $start arrival]}]
  }
  return $found
}

proc data_inputs {clock_ports} {
  return [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
}

# Setup and hold of every data input with the model writer's formula,
# the worst over the registers of each clock: data delay less capture
# latency plus setup, and latency less data delay plus hold. Paths to
# outputs are compared later without derating.
proc block_checks {clock_ports values} {
  upvar 1 $values found
  set faults {}
  foreach port [data_inputs $clock_ports] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach delay {max min} {
        foreach {end data} [input_paths $port $transition $delay] {
          if {[$end is_output_delay]} {
            continue
          }
          if {![$end is_check] || [$end is_path_delay]} {
            lappend faults "$name: path to [get_full_name [$end pin]] is not a register check"
            continue
          }
          set latency [sta::time_sta_ui [$end target_clk_delay]]
          set margin [sta::time_sta_ui [$end margin]]
          set clock [get_name [$end target_clk]]
          set edge [string map {^ rise v fall} [[$end target_clk_edge] transition]]
          if {$delay eq "max"} {
            set key [list setup $name $clock $edge $transition]
            set value [expr {$data - $latency + $margin}]
          } else {
            set key [list hold $name $clock $edge $transition]
            set value [expr {$latency - $data + $margin}]
          }
          if {![dict exists $found $key] || $value > [dict get $found $key]} {
            dict set found $key $value
          }
        }
      }
    }
  }
  return $faults
}

# Delay from each input to each output it reaches, the latest and the
# earliest over both transitions at the input
proc block_feedthroughs {clock_ports values} {
  upvar 1 $values found
  set outputs [all_outputs]
  foreach port [data_inputs $clock_ports] {
    set name [get_full_name $port]
    if {![llength [find_timing_paths -from $port -to $outputs -path_delay max -group_path_count 1 -endpoint_path_count 1]]} {
      continue
    }
    foreach transition {rise fall} {
      foreach delay {max min} bound {late early} {
        foreach {end data} [input_paths $port $transition $delay -to $outputs] {
          set output [get_full_name [$end pin]]
          set key [list "feedthrough $bound" $output $name any [string map {^ rise v fall} [$end end_transition]]]
          if {![dict exists $found $key] ||
              ($bound eq "late" && $data > [dict get $found $key]) || ($bound eq "early" && $data < [dict get $found $key])} {
            dict set found $key $data
          }
        }
      }
    }
  }
}

# Clock-to-output at every output and the insertion delay of every
# clock, as the earliest and latest arrival at the register clock pins
proc block_delays {clock_ports values} {
  upvar 1 $values found
  foreach port [all_outputs] {
    set name [get_full_name $port]
    dict for {key arrival} [pin_arrivals $port] {
      lassign $key clock edge transition
      set start [edge_time $clock $edge]
      foreach kind {"clock-to-output early" "clock-to-output late"} time $arrival {
        dict set found [list $kind $name $clock $edge $transition] [expr {$time - $start}]
      }
    }
  }

  foreach clock $clock_ports {
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
      error "clock $clock reaches no register"
    }
    foreach pin $sinks {
      dict for {key arrival} [pin_arrivals $pin] {
        lassign $key source edge transition
        if {$source ne $clock || $transition ne $edge} {
          continue
        }
        lassign $arrival early late
        set start [edge_time $clock $edge]
        set early [expr {$early - $start}]
        set late  [expr {$late - $start}]
        set key [list "insertion early" $clock $clock $edge $edge]
        if {![dict exists $found $key] || $early < [dict get $found $key]} {
          dict set found $key $early
        }
        set key [list "insertion late" $clock $clock $edge $edge]
        if {![dict exists $found $key] || $late > [dict get $found $key]} {
          dict set found $key $late
        }
      }
    }
  }
}

# A model value may differ from the block's by 20 ps, or by 60 ps where
# the model errs on the safe side. The router's timer, which writes the
# models, gives some early paths less delay than the open timer, so the
# models ask for up to 45 ps more hold on a few inputs at the slow
# corner. No share of the value is allowed, since 3% of a clock-to-output
# at the slow corner would pass a value moved by 100 ps. Insertion delay
# has no safe side, because the chip balances its own tree against it.
proc allowed_difference {kind difference} {
  set safe [dict create setup 1 hold 1 "clock-to-output late" 1 "feedthrough late" 1 \
    "clock-to-output early" -1 "feedthrough early" -1 "insertion late" 0 "insertion early" 0]
  if {[dict get $safe $kind] * $difference > 0} {
    return 0.060
  }
  return 0.020
}

# Every value on either side is compared and written to a table beside
# the report
proc compare_timing {model block file} {
  set faults {}
  set counts [dict create]
  set worst [dict create]
  set table [open $file w]
  puts $table [format "%-22s %-24s %-10s %-5s %-10s %10s %10s %13s" \
    kind port related edge transition model_ns block_ns difference_ps]
  foreach key [lsort -unique [concat [dict keys $model] [dict keys $block]]] {
    lassign $key kind port related edge transition
    set label "$kind of $port ($related $edge, $transition)"
    if {![dict exists $block $key]} {
      lappend faults "$label: in the model, not timed in the block"
      continue
    }
    if {![dict exists $model $key]} {
      lappend faults "$label: timed in the block, missing in the model"
      continue
    }
    set ours [dict get $model $key]
    set theirs [dict get $block $key]
    set difference [expr {$ours - $theirs}]
    puts $table [format "%-22s %-24s %-10s %-5s %-10s %10.4f %10.4f %13.1f" \
      $kind $port $related $edge $transition $ours $theirs [expr {1000 * $difference}]]
    dict incr counts $kind
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $port]
    }
    set limit [allowed_difference $kind $difference]
    if {abs($difference) > $limit} {
      lappend faults [format "%s: model %.3f ns, block %.3f ns, %+.1f ps against %.1f ps allowed" \
        $label $ours $theirs [expr {1000 * $difference}] [expr {1000 * $limit}]]
    }
  }
  close $table
  return [list $faults $counts $worst]
}

# The block is timed flat at the model's corner with the constraints
# that the model was written from, less the clock uncertainty, which
# the model leaves out too. The models hold setup and hold with the
# block's derating and delays without it, because the chip derates the
# model's delay arcs but not its checks, so the delays are timed with
# the derating removed. The delay bounds from input ports are lifted,
# and inputs without an input delay (phy_cca, and the resets in func)
# arrive at time 0, because the model writer times them so.
proc check_model_timing {} {
  set design [setting DESIGN]
  set pins [read_model_liberty [setting VIEW_MODEL] $design]

  read_corner_liberty
  capture text {
    read_verilog [require_file [setting VIEW_NETLIST]]
    link_design $design
    read_spef [require_file [setting VIEW_SPEF]]
  }
  set faults [messages "block: " $text]
  set ::clock_tree_built 1
  read_sdc [require_file [setting VIEW_SDC]]
  set_propagated_clock [all_clocks]
  set clock_ports [lsort [lmap clock [all_clocks] {get_name $clock}]]
  foreach clock $clock_ports {
    if {![llength [get_ports -quiet $clock]]} {
      error "clock $clock is not named after its port"
    }
  }

  # Checks with derating
  set_clock_uncertainty 0 [all_clocks]
  unset_path_exceptions -setup -from [all_inputs]
  sta::set_use_default_arrival_clock 1
  set block [dict create]
  lappend faults {*}[block_checks $clock_ports block]

  # Delays without derating. The clock-to-output counts only paths
  # from registers, since some inputs reach outputs in shift mode.
  sta::set_use_default_arrival_clock 0
  unset_timing_derate
  set_false_path -from [data_inputs $clock_ports]
  block_delays $clock_ports block
  unset_path_exceptions -from [all_inputs]
  sta::set_use_default_arrival_clock 1
  block_feedthroughs $clock_ports block

  lassign [model_values $pins] model skipped
  lassign [compare_timing $model $block [file rootname [setting VIEW_REPORT]].values] found counts worst
  lappend faults {*}$found
  foreach kind {setup hold "clock-to-output late" "clock-to-output early" "insertion late" "insertion early"} {
    if {![dict exists $counts $kind]} {
      lappend faults "no $kind value was compared"
    }
  }

  # Summary
  foreach clock $clock_ports {
    set late  [list "insertion late" $clock $clock rise rise]
    set early [list "insertion early" $clock $clock rise rise]
    say [format "insertion delay of %s at a rising edge: late %.3f ns (block %.3f), early %.3f ns (block %.3f)" $clock \
      [value_of $model $late NaN] [value_of $block $late NaN] [value_of $model $early NaN] [value_of $block $early NaN]]
  }
  set compared [lmap {kind count} $counts {format "%d %s" $count $kind}]
  set differences [lmap {kind largest} $worst {format "%s %+.1f ps (%s)" $kind [expr {1000 * [lindex $largest 0]}] [lindex $largest 1]}]
  conclude "model timing ([setting VIEW_MODE], [setting VIEW_CORNER])" $faults \
    "[join $compared {, }] values compared within 20 ps (60 ps on the safe side), $skipped pulse width and period arcs\
 not compared, largest differences [join $differences {, }]"
}

# --------------------------------------------------------------------
# Task
# --------------------------------------------------------------------

set task [setting VIEW_TASK]
switch -- $task {
  abstract           { write_abstract }
  constraints        { write_constraints }
  model              { write_model }
  check-abstract     { run_check abstract   check_abstract }
  check-models       { run_check "models ([setting VIEW_MODE])" check_models }
  check-model-timing { run_check "model timing ([setting VIEW_MODE], [setting VIEW_CORNER])" check_model_timing }
  check-parasitics   { run_check parasitics check_parasitics }
  check-constraints  { run_check "constraints ([setting VIEW_MODE])" check_constraints }
  default            { error "unknown view task $task" }
}

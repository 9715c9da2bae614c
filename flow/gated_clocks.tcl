# ====================================================================
# gated_clocks.tcl
# Trees, balance and reports of the gated clock branches
# ====================================================================

# --------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)}]
}

# A tree cell has one input and one output and passes the clock on:
# the tree builder's buffers and the flow's own delay cells
proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[lsearch -exact $::env(CLOCK_BUFFERS) $master] >= 0 || $master eq $::env(CLOCK_DELAY_CELL)
                || [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Sinks and tree cells below a net, down to the register and SRAM clock
# pins. A gate below a gate ends the walk, and is listed as a sink.
proc branch_below {net} {
  set sinks {}
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![is_clock_gate $inst] && [is_tree_cell $inst]} {
        lappend cells $inst
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $cells]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc gate_pin {gate name} {
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  error "[$gate getName] has no pin $name"
}

# The clock that reaches a gate's clock pin, by its source port
proc gate_clock {gate} {
  set pin [get_pins [$gate getName]/CLK]
  foreach start [get_fanin -to $pin -startpoints_only] {
    set name [get_full_name $start]
    if {[lsearch -exact $::env(CLOCK_PORTS) $name] >= 0} {
      return $name
    }
  }
  error "no clock port reaches [$gate getName]/CLK"
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# --------------------------------------------------------------------
# Clones of spread gates
# --------------------------------------------------------------------

# Splits located items {x y item} at the median of the longer side of
# their bounding box until no piece is wider than the limit, or a piece
# would hold fewer items than the least
proc split_by_location {located limit least} {
  set xs [lmap item $located {lindex $item 0}]
  set ys [lmap item $located {lindex $item 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $limit || [llength $located] < 2 * $least} {
    return [list $located]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $located]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $middle-1] $limit $least] \
                 [split_by_location [lrange $sorted $middle end] $limit $least]]
}

# A gate whose registers spread wider than the limit gets one copy for
# each cluster of them. The copies share the gate's clock, enable and
# test enable, and each drives its cluster on a net of its own.
proc clone_spread_gates {limit least} {
  set block [ord::get_db_block]
  set cloned 0
  foreach gate [clock_gates] {
    set net [[gate_pin $gate GCLK] getNet]
    set located {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend located [concat [iterm_location $iterm] [list $iterm]]
      }
    }
    if {[llength $located] == 0} {
      error "[$gate getName] clocks nothing"
    }
    set clusters [split_by_location $located $limit $least]
    if {[llength $clusters] == 1} {
      continue
    }
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set name [$gate getName]_clone_$index
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set clone_net [odb::dbNet_create $block [$net getName]_clone_$index]
      [gate_pin $clone GCLK] connect $clone_net
      foreach item $cluster {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation {*}[$gate getLocation]
      $clone setPlacementStatus PLACED
      incr cloned
    }
    puts [format "Gate %s: %d registers in %d clusters of at most %.0f um" [$gate getName] [llength $located] [llength $clusters] $limit]
  }
  puts "Gate clones: $cloned"
  return $cloned
}

# --------------------------------------------------------------------
# Trees under the gates
# --------------------------------------------------------------------

# The gate is a single-drive cell and the library's fanout limit binds
# clocks, so a gated net that drives register clock pins itself gets
# buffers, each of them for at most a cluster of sinks near each other.
# The tree builder leaves small gated nets bare.
proc build_bare_gated_trees {} {
  set block [ord::get_db_block]
  set mended 0
  foreach gate [clock_gates] {
    set net [[gate_pin $gate GCLK] getNet]
    if {$net eq "NULL"} {
      error "[$gate getName] drives nothing"
    }
    set direct {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
        lappend direct $iterm
      }
    }
    if {[llength $direct] == 0} {
      continue
    }

    # Clusters along the longer side of the sinks' bounding box
    set located [lmap iterm $direct {concat [iterm_location $iterm] [list $iterm]}]
    set xs [lmap item $located {lindex $item 0}]
    set ys [lmap item $located {lindex $item 1}]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set located [lsort -real -index $index $located]
    set groups [expr {int(ceil([llength $located] / double($::env(CLOCK_CLUSTER_SIZE))))}]
    set size [expr {int(ceil([llength $located] / double($groups)))}]
    for {set first 0} {$first < [llength $located]} {incr first $size} {
      set pins {}
      foreach item [lrange $located $first [expr {$first + $size - 1}]] {
        set iterm [lindex $item 2]
        lappend pins [get_pins [iterm_name $iterm]]
      }
      insert_buffer -buffer_cell $::env(GATED_BUFFER) -load_pins $pins \
        -buffer_name gated_tree -net_name [$net getName]_tree
      incr mended
    }
    puts "Gated net [$net getName] of [$gate getName]: [llength $direct] sinks driven bare, $groups buffers added"
  }
  return $mended
}

# --------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------

proc pin_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    error "$clock has no arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Arrivals at the sinks of every gated branch of a clock and at its free
# sinks, at one scene. Returns a dict: free -> arrivals, and for each
# gate name -> arrivals of its sinks.
proc domain_arrivals {clock scene} {
  set gated [dict create]
  set in_branch [dict create]
  foreach gate [clock_gates] {
    if {[gate_clock $gate] ne $clock} {
      continue
    }
    lassign [branch_below [[gate_pin $gate GCLK] getNet]] sinks cells
    set arrivals {}
    foreach iterm $sinks {
      set name [iterm_name $iterm]
      dict set in_branch $name 1
      lappend arrivals [pin_arrival [get_pins $name] $clock $scene]
    }
    dict set gated [$gate getName] $arrivals
  }
  set free {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $in_branch $name]} {
      continue
    }
    if {[catch {pin_arrival $pin $clock $scene} arrival]} {
      # A two-port SRAM is listed under both clocks with both pins
      continue
    }
    lappend free $arrival
  }
  return [dict create free $free gated $gated]
}

# --------------------------------------------------------------------
# Balance of the gated branches
# --------------------------------------------------------------------

# The tree builder balances gated against free branches only coarsely.
# A gated branch whose mean arrival lies more than the allowance before
# the mean of its domain's free sinks gets delay cells at the gate's
# clock pin, which also gives its enable more time. A late branch is
# reported, since only a new tap would make it earlier.
proc balance_gated_branches {clock scene allowance} {
  set block [ord::get_db_block]
  set arrivals [domain_arrivals $clock $scene]
  set target [mean [dict get $arrivals free]]
  set added 0
  set late {}
  dict for {name values} [dict get $arrivals gated] {
    set branch_mean [mean $values]
    if {$branch_mean - $target > $allowance} {
      lappend late [format "%s %.3f" $name [expr {$branch_mean - $target}]]
      continue
    }
    set count 0
    while {$target - $branch_mean > $allowance} {
      if {$count >= $::env(CLOCK_DELAY_LIMIT)} {
        error [format "%s is still %.3f ns early after %d delay cells" $name [expr {$target - $branch_mean}] $count]
      }
      set gate [$block findInst $name]
      set cell [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $name/CLK] \
        -location [iterm_location [gate_pin $gate CLK]] -buffer_name gated_delay -net_name gated_delayed]
      incr count
      incr added
      estimate_parasitics -placement
      lassign [branch_below [[gate_pin $gate GCLK] getNet]] sinks cells
      set new_mean [mean [lmap iterm $sinks {pin_arrival [get_pins [iterm_name $iterm]] $clock $scene}]]
      if {$new_mean <= $branch_mean} {
        error "a delay cell at $name/CLK adds no delay"
      }
      set branch_mean $new_mean
    }
  }
  puts [format "Gated balance of %s: free mean %.3f ns, %d delay cells, %d late branches" $clock $target $added [llength $late]]
  foreach line $late {
    puts "  late: $line ns"
  }
  return $added
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

proc typical_slew {pin scene} {
  with_output_to_variable text [list report_slews -digits 4 -scene $scene $pin]
  if {![regexp {\^ [0-9.e-]+:([0-9.e-]+) v [0-9.e-]+:([0-9.e-]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin] in $scene"
  }
  return [expr {max($rise, $fall)}]
}

# One row a gate: its clock, the sinks of its branch, the gate's own
# fanout, the tree cells under it, the worst clock-pin slew of the
# branch at the typical corner, the mean arrival of the branch against
# the free sinks of its domain at the slow corner, and the longest
# distance from the gate to a sink
proc report_gated_nets {file slow_scene typical_scene} {
  set stream [open $file w]
  puts $stream [format "%-56s %-8s %6s %7s %6s %10s %10s %9s %11s" gate clock sinks fanout cells "slew (ps)" "offset" "dist (um)" "extent (um)"]
  set worst_slew {0.0 none}
  set worst_distance {0.0 none}
  set worst_offset {0.0 none}
  set free_means [dict create]
  foreach clock $::env(CLOCK_PORTS) {
    dict set free_means $clock [mean [dict get [domain_arrivals $clock $slow_scene] free]]
  }
  set count 0
  foreach gate [clock_gates] {
    set name [$gate getName]
    set clock [gate_clock $gate]
    set net [[gate_pin $gate GCLK] getNet]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr fanout }
    }
    lassign [branch_below $net] sinks cells
    lassign [iterm_location [gate_pin $gate CLK]] gate_x gate_y
    set slew 0.0
    set distance 0.0
    set arrivals {}
    set xs {}
    set ys {}
    foreach iterm $sinks {
      set pin [get_pins [iterm_name $iterm]]
      set slew [expr {max($slew, [typical_slew $pin $typical_scene])}]
      lassign [iterm_location $iterm] x y
      lappend xs $x
      lappend ys $y
      set distance [expr {max($distance, abs($x - $gate_x) + abs($y - $gate_y))}]
      lappend arrivals [pin_arrival $pin $clock $slow_scene]
    }
    set offset [expr {[mean $arrivals] - [dict get $free_means $clock]}]
    set extent [expr {[llength $xs] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0.0}]
    puts $stream [format "%-56s %-8s %6d %7d %6d %10.1f %+10.3f %9.1f %11.1f" $name $clock [llength $sinks] $fanout [llength $cells] \
      [expr {$slew * 1000.0}] $offset $distance $extent]
    if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $name] }
    if {$distance > [lindex $worst_distance 0]} { set worst_distance [list $distance $name] }
    if {abs($offset) > abs([lindex $worst_offset 0])} { set worst_offset [list $offset $name] }
    incr count
  }
  puts $stream [format "\n%d gates; worst typical clock-pin slew %.1f ps (%s); longest gate-to-sink distance %.1f um (%s); largest branch offset %+.3f ns (%s)" \
    $count [expr {[lindex $worst_slew 0] * 1000.0}] [lindex $worst_slew 1] \
    [lindex $worst_distance 0] [lindex $worst_distance 1] [lindex $worst_offset 0] [lindex $worst_offset 1]]
  close $stream
}

# --------------------------------------------------------------------
# Gating checks
# --------------------------------------------------------------------

# The path group of the worst path between two pins, as the timer
# reports it: a crossing bound puts the path in "path delay"
proc path_group_of {from to} {
  with_output_to_variable text [list report_checks -from $from -to $to -path_delay max]
  if {![regexp {Path Group: ([^\n]+)} $text -> group]} {
    error "no path group in the report from [get_full_name $from] to [get_full_name $to]"
  }
  return [string trim $group]
}

# The least slack of the worst paths of each group, and its endpoint
proc worst_path {paths} {
  set worst none
  set end ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if {$worst ne "none"} {
    set worst [format %.3f $worst]
  }
  return [list $worst $end]
}

# Worst setup and hold slack of the clock-gating checks in every scene,
# and every path into an enable from a clock of another group that no
# crossing bound covers
proc report_gating_checks {file groups} {
  set gate_pins [lmap gate [clock_gates] {get_pins [$gate getName]/GATE}]
  set stream [open $file w]
  if {[llength $gate_pins] == 0} {
    puts $stream "No clock gates"
    close $stream
    return
  }
  puts $stream [format "%-14s %12s %12s  %s" scene "setup (ns)" "hold (ns)" "worst setup end"]
  foreach scene [lmap scene [get_scenes] {get_name $scene}] {
    lassign [worst_path [find_timing_paths -scene $scene -to $gate_pins -path_delay max -group_path_count 1]] setup_slack end
    lassign [worst_path [find_timing_paths -scene $scene -to $gate_pins -path_delay min -group_path_count 1]] hold_slack
    puts $stream [format "%-14s %12s %12s  %s" $scene $setup_slack $hold_slack $end]
  }

  set unbounded 0
  foreach pin $gate_pins {
    set capture [gate_clock [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]]
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set launch [get_name [get_property $path startpoint_clock]]
      set same 0
      foreach group $groups {
        if {$launch in $group && $capture in $group} { set same 1 }
      }
      if {!$same && [path_group_of [get_property $path startpoint] $pin] ne "path delay"} {
        puts $stream "Unbounded crossing into [get_full_name $pin]: $launch to $capture"
        incr unbounded
      }
    }
  }
  puts $stream "\nPaths into enables from another clock group without a crossing bound: $unbounded"
  close $stream
  if {$unbounded > 0} {
    error "$unbounded paths into clock-gate enables cross clock groups without a bound, see $file"
  }
}

# --------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------

# The tree builder clocks the SRAMs 0.3 to 0.55 ns before the registers
# of their domain, which helps their read and input hold but spends the
# skew limit, SRAM clock pins included. A read clock pin that needs an
# early clock and comes later than the latest register of its domain less
# the least offset is moved up its tree, one buffer at a time, to the net
# that drives that buffer. One
# earlier than the latest register less the allowance gets delay cells
# at the pin, one at a time, until it is within it, unless a cell would
# take an early pin under its least offset. The placement
# estimate reads the latest registers early against the routed wires,
# so the correction is added to the latest arrival first.
proc advance_sram_clock {name clock scene latest least} {
  set block [ord::get_db_block]
  set arrival [pin_arrival [get_pins $name] $clock $scene]
  set moves 0
  while {$latest - $arrival < $least} {
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
      findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CLOCK_BUFFERS)} {
      error [format "%s is only %.3f ns early and no tree buffer drives it" $name [expr {$latest - $arrival}]]
    }
    set upper [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upper
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr moves
    estimate_parasitics -placement
    set earlier [pin_arrival [get_pins $name] $clock $scene]
    if {$earlier >= $arrival} {
      error "moving $name above [$driver getName] makes it no earlier"
    }
    set arrival $earlier
  }
  return $moves
}

proc undo_sram_delay {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] \
    findITerm [string range $name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  set delay ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set delay [$other getInst] }
  }
  if {$delay eq "" || [[$delay getMaster] getName] ne $::env(SRAM_DELAY_CELL)} {
    error "$name is not driven by a delay cell"
  }
  set upper [[$delay findITerm A] getNet]
  $iterm disconnect
  $iterm connect $upper
  $delay setDoNotTouch 0
  $net setDoNotTouch 0
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

proc align_sram_clocks {clock scene allowance {correction 0.0} {least_offset 0.0} {early_pins {}}} {
  set block [ord::get_db_block]
  set latest ""
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[catch {pin_arrival $pin $clock $scene} arrival]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend srams [get_full_name $pin]
    } elseif {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "$clock reaches no register"
  }
  set latest [expr {$latest + $correction}]
  set added 0
  foreach name $srams {
    set least 0.0
    foreach pattern $early_pins {
      if {[string match $pattern $name]} { set least $least_offset }
    }
    set moves [advance_sram_clock $name $clock $scene $latest $least]
    set arrival [pin_arrival [get_pins $name] $clock $scene]
    set count 0
    while {$latest - $arrival > $allowance} {
      if {$count >= $::env(CLOCK_DELAY_LIMIT)} {
        error [format "%s is still %.3f ns early after %d delay cells" $name [expr {$latest - $arrival}] $count]
      }
      set inst [$block findInst [lindex [split $name /] 0]]
      set cell [insert_buffer -buffer_cell $::env(SRAM_DELAY_CELL) -load_pins [get_pins $name] \
        -buffer_name sram_clock_delay -net_name sram_clock_delayed]
      set_dont_touch $cell
      incr count
      incr added
      estimate_parasitics -placement
      set later [pin_arrival [get_pins $name] $clock $scene]
      if {$later <= $arrival} {
        error "a delay cell at $name adds no delay"
      }

      # A cell that takes an early pin under its least offset comes out
      # again, and the pin stays ahead of the allowance
      if {$latest - $later < $least} {
        undo_sram_delay $name
        incr count -1
        incr added -1
        estimate_parasitics -placement
        puts [format "SRAM clock %s: a delay cell would end %.3f ns early, under %.3f ns, and was taken out" \
          $name [expr {$latest - $later}] $least]
        break
      }
      set arrival $later
    }
    set arrival [pin_arrival [get_pins $name] $clock $scene]
    puts [format "SRAM clock %s of %s: %d levels up, %d delay cells, %.3f ns before the latest register" \
      $name $clock $moves $count [expr {$latest - $arrival}]]
    if {$latest - $arrival < $least} {
      error [format "%s ends %.3f ns early, under the least offset of %.3f ns" $name [expr {$latest - $arrival}] $least]
    }
  }
  return $added
}

# ====================================================================
# spare_cells.tcl
# Spare cell groups, their record and checks
# ====================================================================

# --------------------------------------------------------------------
# Names
# --------------------------------------------------------------------

# Cells are named spare_GGG_LABEL_N and tie nets spare_GGG_tie_low_N
# or spare_GGG_tie_high_N
proc spare_label {master} {
  regsub {^sg13g2_} $master "" label
  regsub {_[0-9]+$} $label "" label
  return $label
}

proc spare_group_of {name} {
  if {![regexp {^spare_([0-9]+)_} $name -> group]} {
    error "$name is not a spare cell name"
  }
  return $group
}

proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_tie_spec {variable} {
  lassign [split $::env($variable) /] master pin
  return [list $master $pin]
}

proc is_spare_tie {inst} {
  set master [[$inst getMaster] getName]
  return [expr {$master eq [lindex [spare_tie_spec SPARE_TIE_LOW] 0] || $master eq [lindex [spare_tie_spec SPARE_TIE_HIGH] 0]}]
}

proc is_spare_flop {inst} {
  return [expr {[[$inst getMaster] getName] eq $::env(SCAN_FLOP)}]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# --------------------------------------------------------------------
# Row regions
# --------------------------------------------------------------------

# Free stretches of each row, less the macros and every placement
# blockage but soft ones, joined into rectangles of rows with the same
# extent. The partial blockages over the channels count as blocked:
# the legalizer places no cell under them and moved groups put there up
# to 170 um away, and check_placement rejects a FIRM cell there.
proc spare_regions {} {
  set block [ord::get_db_block]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach cut $blocked {
      lassign $cut cx1 cy1 cx2 cy2
      if {$cy2 <= $y1 || $cy1 >= $y2} {
        continue
      }
      set kept {}
      foreach stretch $free {
        lassign $stretch x1 x2
        if {$cx1 > $x1} { lappend kept [list $x1 [expr {min($x2, $cx1)}]] }
        if {$cx2 < $x2} { lappend kept [list [expr {max($x1, $cx2)}] $x2] }
      }
      set free {}
      foreach stretch $kept {
        if {[lindex $stretch 1] > [lindex $stretch 0]} {
          lappend free $stretch
        }
      }
    }
    foreach stretch $free {
      lappend stretches [list [lindex $stretch 0] $y1 [lindex $stretch 1] $y2 $row]
    }
  }

  # Regions as {x1 y1 x2 y2 rows}, rows from the bottom up
  set regions {}
  foreach stretch [lsort -integer -index 1 $stretches] {
    lassign $stretch x1 y1 x2 y2 row
    set joined 0
    for {set index 0} {$index < [llength $regions]} {incr index} {
      lassign [lindex $regions $index] rx1 ry1 rx2 ry2 rows
      if {$rx1 == $x1 && $rx2 == $x2 && $ry2 == $y1} {
        lset regions $index [list $rx1 $ry1 $rx2 $y2 [concat $rows [list $row]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend regions [list $x1 $y1 $x2 $y2 [list $row]]
    }
  }
  return $regions
}

# --------------------------------------------------------------------
# Group sites
# --------------------------------------------------------------------

# Each region is cut into equal cells no larger than the pitch, and a
# group sits at the middle of every cell. Half the diagonal of a cell is
# then the farthest any site lies from its group.
proc spare_grid {regions} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {double($::env(SPARE_PITCH)) * $dbu}]
  set cells {}
  foreach region $regions {
    lassign $region x1 y1 x2 y2
    set columns [expr {max(1, int(ceil(($x2 - $x1) / $pitch)))}]
    set lines   [expr {max(1, int(ceil(($y2 - $y1) / $pitch)))}]
    set width   [expr {double($x2 - $x1) / $columns}]
    set height  [expr {double($y2 - $y1) / $lines}]
    if {hypot($width, $height) / 2.0 > $::env(SPARE_REACH) * $dbu} {
      error [format "Spare grid cells of %.1f x %.1f um leave sites beyond the reach of %s um" \
        [expr {$width / $dbu}] [expr {$height / $dbu}] $::env(SPARE_REACH)]
    }
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set cx1 [expr {$x1 + $column * $width}]
        set cy1 [expr {$y1 + $line * $height}]
        lappend cells [list $region $cx1 $cy1 [expr {$cx1 + $width}] [expr {$cy1 + $height}]]
      }
    }
  }
  return $cells
}

# The grid alone spreads the groups by area. A grid cell in which the
# placed cells of the busiest units (RX parser, TX builder, queue
# manager) cover at least SPARE_DENSE_SHARE percent of the largest grid
# cell gets a second group at the centroid of those cells, where a
# later change of those units will most likely need gates. The largest
# cell is the measure, so that the narrow strips beside the channels
# do not qualify on a few cells.
proc spare_dense_points {cells} {
  set block [ord::get_db_block]
  set units $::env(SPARE_DENSE_UNITS)
  set share [expr {$::env(SPARE_DENSE_SHARE) / 100.0}]
  set weights [lrepeat [llength $cells] 0.0]
  set sum_x   [lrepeat [llength $cells] 0.0]
  set sum_y   [lrepeat [llength $cells] 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set name [$inst getName]
    set member 0
    foreach unit $units {
      if {[string match "$unit.*" $name] || [string match "$unit/*" $name]} {
        set member 1
        break
      }
    }
    if {!$member} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    for {set index 0} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells $index] region cx1 cy1 cx2 cy2
      if {$x >= $cx1 && $x < $cx2 && $y >= $cy1 && $y < $cy2} {
        lset weights $index [expr {[lindex $weights $index] + $area}]
        lset sum_x $index [expr {[lindex $sum_x $index] + $area * $x}]
        lset sum_y $index [expr {[lindex $sum_y $index] + $area * $y}]
        break
      }
    }
  }
  set largest 0.0
  foreach cell $cells {
    lassign $cell region cx1 cy1 cx2 cy2
    set largest [expr {max($largest, ($cx2 - $cx1) * ($cy2 - $cy1))}]
  }
  set points {}
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] region cx1 cy1 cx2 cy2
    set weight [lindex $weights $index]
    if {$weight > 0.0 && $weight >= $share * $largest} {
      lappend points [list $region [expr {[lindex $sum_x $index] / $weight}] [expr {[lindex $sum_y $index] / $weight}]]
    }
  }
  return $points
}

# --------------------------------------------------------------------
# Insertion
# --------------------------------------------------------------------

# The cells of a group are packed side by side on the two rows nearest
# its point, on whole sites and in the rows' orientation, and pushed
# east past any group already on those rows, so that legalization moves
# them little
proc place_spare_group {insts region x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $region x1 y1 x2 y2 rows
  set nearest ""
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set box [[lindex $rows $index] getBBox]
    set offset [expr {$y - ([$box yMin] + [$box yMax]) / 2.0}]
    if {$nearest eq "" || abs($offset) < abs($side)} {
      set nearest $index
      set side $offset
    }
  }
  set other [expr {$side >= 0 ? $nearest + 1 : $nearest - 1}]
  if {$other < 0 || $other >= [llength $rows]} {
    set other [expr {2 * $nearest - $other}]
  }
  set pair [expr {$other >= 0 && $other < [llength $rows] ? [list $nearest $other] : [list $nearest]}]

  set loads [lrepeat [llength $pair] {}]
  set widths [lrepeat [llength $pair] 0]
  foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
    set lighter [expr {[llength $pair] > 1 && [lindex $widths 1] < [lindex $widths 0] ? 1 : 0}]
    lset loads $lighter [concat [lindex $loads $lighter] [list $inst]]
    lset widths $lighter [expr {[lindex $widths $lighter] + [[$inst getMaster] getWidth]}]
  }

  foreach index $pair cells $loads width $widths {
    set row   [lindex $rows $index]
    set box   [$row getBBox]
    set key   [$box yMin]
    set step  [$row getSpacing]
    set start [expr {max($x1, min(int($x - $width / 2.0), $x2 - $width))}]
    set start [expr {[$box xMin] + (($start - [$box xMin]) / $step) * $step}]
    set taken [expr {[dict exists $::spare_rows $key] ? [dict get $::spare_rows $key] : {}}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span taken_start taken_end
      if {$start < $taken_end && $taken_start < $start + $width} {
        set start [expr {[$box xMin] + (($taken_end - [$box xMin] + $step - 1) / $step) * $step}]
      }
    }
    if {$start < $x1 || $start + $width > $x2} {
      error [format "No room for a spare group at %.1f %.1f um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    dict lappend ::spare_rows $key [list $start [expr {$start + $width}]]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $start [$box yMin]
      $inst setPlacementStatus PLACED
      incr start [[$inst getMaster] getWidth]
    }
  }
}

# Creates one group: the cells of the mix, and tie cells for all their
# inputs, each tie cell driving at most SPARE_TIE_FANOUT pins
proc create_spare_group {group} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set prefix [format "spare_%03d" $group]

  set insts {}
  foreach {master count} $::env(SPARE_MIX) {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
      error "Spare master $master is not in the libraries"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend insts [odb::dbInst_create $block $found ${prefix}_[spare_label $master]_$index]
    }
  }

  set pins [dict create low {} high {}]
  foreach inst $insts {
    foreach iterm [signal_iterms $inst input] {
      set level [expr {[[$iterm getMTerm] getName] in $::env(SPARE_HIGH_PINS) ? "high" : "low"}]
      dict lappend pins $level $iterm
    }
  }

  set ties {}
  foreach {level variable} {low SPARE_TIE_LOW high SPARE_TIE_HIGH} {
    set loads [dict get $pins $level]
    if {[llength $loads] == 0} {
      continue
    }
    lassign [spare_tie_spec $variable] master output
    set tie_master [$db findMaster $master]
    if {$tie_master eq "NULL"} {
      error "Tie cell $master is not in the libraries"
    }
    set count [expr {int(ceil([llength $loads] / double($::env(SPARE_TIE_FANOUT))))}]
    set size  [expr {int(ceil([llength $loads] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_[spare_label $master]_$index]
      set net [odb::dbNet_create $block ${prefix}_tie_${level}_$index]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
      lappend ::spare_tie_nets [$net getName]
    }
  }
  return [concat $insts $ties]
}

# Groups on the grid, then the extra groups in dense logic, numbered
# in that order. Every spare but the flip-flops is kept from repair,
# and so is every tie net. The tree builder rewires register clock
# pins and stops on a dont_touch flip-flop, so the spare flip-flops
# stay free: with the clock pin tied they start and end no timing path,
# and their only nets are the dont_touch tie nets, so no repair has
# cause to size or buffer them.
proc insert_spare_cells {} {
  set block [ord::get_db_block]
  if {[llength [spare_insts]] > 0} {
    error "The layout already holds spare cells"
  }
  set regions [spare_regions]
  if {[llength $regions] == 0} {
    error "No free rows for spare cells"
  }
  set cells [spare_grid $regions]
  set points {}
  foreach cell $cells {
    lassign $cell region cx1 cy1 cx2 cy2
    lappend points [list $region [expr {($cx1 + $cx2) / 2.0}] [expr {($cy1 + $cy2) / 2.0}]]
  }
  set grid_count [llength $points]
  lappend points {*}[spare_dense_points $cells]

  set ::spare_tie_nets {}
  set ::spare_rows [dict create]
  set kept {}
  set group 0
  foreach point $points {
    lassign $point region x y
    set insts [create_spare_group $group]
    place_spare_group $insts $region $x $y
    foreach inst $insts {
      if {![is_spare_flop $inst]} {
        lappend kept [$inst getName]
      }
    }
    incr group
  }
  set_dont_touch $kept
  set_dont_touch $::spare_tie_nets

  puts [format "Spare cells inserted: %d groups (%d on the %s um grid over %d row regions, %d in dense logic)" \
    $group $grid_count $::env(SPARE_PITCH) [llength $regions] [expr {$group - $grid_count}]]
  spare_summary "after insertion"
}

# Legalized spares become FIRM, which the legalizer holds fixed, so the
# detailed placements of later stages move other cells around them.
# They stay movable through the first legalization: FIRM from insertion,
# they pushed the register file's counters aside and cost 0.2 ns of
# setup slack at placement.
proc firm_spare_cells {} {
  foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
  }
}

# --------------------------------------------------------------------
# Record and checks
# --------------------------------------------------------------------

proc spare_summary {when} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  set area 0.0
  set insts [spare_insts]
  foreach inst $insts {
    dict set groups [spare_group_of [$inst getName]] 1
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "Spare cells %s: %d groups, %d cells, %.0f um2" $when [dict size $groups] [llength $insts] $area]
}

# Every group must hold the whole mix, each input on a tie net of its
# own group at the level it needs, and no output may drive a net.
# Returns the faults found.
proc spare_connection_faults {} {
  set faults {}
  set groups [dict create]
  foreach inst [spare_insts] {
    set name [$inst getName]
    set group [spare_group_of $name]
    dict lappend groups $group [[$inst getMaster] getName]
    if {[is_spare_tie $inst]} {
      foreach iterm [signal_iterms $inst output] {
        set net [$iterm getNet]
        set loads {}
        if {$net ne "NULL"} {
          foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} {
              lappend loads $load
            }
          }
        }
        if {[llength $loads] > $::env(SPARE_TIE_FANOUT)} {
          lappend faults "$name drives [llength $loads] pins"
        }
        foreach load $loads {
          if {![string match spare_${group}_* [[$load getInst] getName]]} {
            lappend faults "$name drives [[$load getInst] getName]"
          }
        }
      }
      continue
    }
    foreach iterm [signal_iterms $inst input] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set level [expr {$pin in $::env(SPARE_HIGH_PINS) ? "high" : "low"}]
      if {$net eq "NULL" || ![string match spare_${group}_tie_${level}_* [$net getName]]} {
        lappend faults "$name/$pin is not on a $level tie net of its group"
      }
    }
    foreach iterm [signal_iterms $inst output] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }

  set mix [dict create]
  foreach {master count} $::env(SPARE_MIX) {
    dict set mix $master $count
  }
  dict for {group masters} $groups {
    foreach master [dict keys $mix] {
      if {[llength [lsearch -all -exact $masters $master]] != [dict get $mix $master]} {
        lappend faults "group $group holds [llength [lsearch -all -exact $masters $master]] $master, not [dict get $mix $master]"
      }
    }
  }
  return $faults
}

proc spare_placement_line {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [format "%-28s %-18s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}

# Name, master, place and orientation of every spare after
# legalization, sorted by name
proc record_spare_cells {file} {
  set faults [spare_connection_faults]
  if {[llength $faults] > 0} {
    error "Spare cells are not complete: [join [lrange $faults 0 4] {; }]"
  }
  set lines [lsort [lmap inst [spare_insts] {spare_placement_line $inst}]]
  if {[llength $lines] == 0} {
    error "No spare cells to record"
  }
  set stream [open $file w]
  puts $stream [format "%-28s %-18s %10s %10s %s" "# cell" master "x (um)" "y (um)" orient]
  puts $stream [join $lines "\n"]
  close $stream
  spare_summary recorded
}

# Every recorded spare must stand with its master, place and
# orientation, and keep its ties. A spare that is not recorded is a
# fault too.
proc check_spare_cells {file} {
  set stream [open $file]
  set recorded [dict create]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[string match "#*" $line]} {
      continue
    }
    dict set recorded [lindex $line 0] $line
  }
  close $stream
  if {[dict size $recorded] == 0} {
    error "$file records no spare cells"
  }

  set faults {}
  set present [dict create]
  foreach inst [spare_insts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $recorded $name]} {
      lappend faults "$name is not in the record"
      continue
    }
    set line [spare_placement_line $inst]
    if {[lrange $line 1 end] ne [lrange [dict get $recorded $name] 1 end]} {
      lappend faults "$name is now [join [lrange $line 1 end]], recorded [join [lrange [dict get $recorded $name] 1 end]]"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not FIRM"
    }
  }
  foreach name [dict keys $recorded] {
    if {![dict exists $present $name]} {
      lappend faults "$name is missing"
    }
  }
  lappend faults {*}[spare_connection_faults]

  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 9] {
      puts "Spare cell fault: $fault"
    }
    error "[llength $faults] spare cell faults, first: [lindex $faults 0]"
  }
  spare_summary "checked against the record"
}

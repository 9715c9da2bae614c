# ====================================================================
# development_base.tcl
# Spare cells added to a routed layout, for ECO development
# ====================================================================

# This edit is not metal-only: it takes fill out, places spares and
# routes their tie nets. It stands in for the spare cells of release 1.2
# until that layout exists. Run it with make tcl TCL= and its path; it reads
# RESULTS/final and writes DEVELOPMENT_BASE/final.

source flow/setup.tcl

set output [expr {[info exists ::env(DEVELOPMENT_BASE)] ? $::env(DEVELOPMENT_BASE) : "build/eco_dev"}]
file mkdir $output/final

read_db $results/final/$::env(DESIGN).odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set_routing_layers \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock  $::env(CLOCK_TRUNK_LAYERS)

# --------------------------------------------------------------------
# Groups
# --------------------------------------------------------------------

# Group number, wanted place in um. Group 000 lies next to the data input
# of u_csr.hash0_q[0], the others farther off, so that the stage has to
# choose.
set groups {
  000 1795 360
  001 1995 375
  002 1400 400
}

# Cell, master, tie net of its inputs
set members {
  inv_0   sg13g2_inv_1   lo
  inv_1   sg13g2_inv_1   lo
  nand2_0 sg13g2_nand2_1 hi
  nand2_1 sg13g2_nand2_1 hi
  tielo_0 sg13g2_tielo   -
  tiehi_0 sg13g2_tiehi   -
}

set group_width 0
foreach {cell master tie} $members {
  incr group_width [[$db findMaster $master] getWidth]
}

# --------------------------------------------------------------------
# Runs of fill
# --------------------------------------------------------------------

# Abutting fill cells of each row, as runs of {x width {cells}}
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [[$inst getMaster] getWidth] $inst]
}

proc fill_runs {cells} {
  set runs {}
  set run {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x width inst
    if {[llength $run] > 0 && $x == [lindex $run 0] + [lindex $run 1]} {
      lset run 1 [expr {[lindex $run 1] + $width}]
      lset run 2 [concat [lindex $run 2] [list $inst]]
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run [list $x $width [list $inst]]
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# The run nearest the wanted place that holds the whole group
proc nearest_run {x y width} {
  set best {}
  set best_distance {}
  dict for {row_y cells} $::fill_by_row {
    foreach run [fill_runs $cells] {
      lassign $run run_x run_width insts
      if {$run_width < $width} {
        continue
      }
      set distance [expr {abs($run_x + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $run_x $row_y $insts]
        set best_distance $distance
      }
    }
  }
  return $best
}

# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

global_route -start_incremental

set fill_count 0
foreach {group x_um y_um} $groups {
  lassign [nearest_run [expr {round($x_um * $dbu)}] [expr {round($y_um * $dbu)}] $group_width] x y insts
  if {$x eq ""} {
    error "no run of fill holds group $group"
  }
  set orient [[lindex $insts 0] getOrient]
  set run_end $x
  set removed 0
  foreach inst $insts {
    if {$removed >= $group_width} {
      break
    }
    set width [[$inst getMaster] getWidth]
    odb::dbInst_destroy $inst
    incr removed $width
    incr run_end $width
  }

  set nets [dict create]
  foreach tie {lo hi} {
    dict set nets $tie [odb::dbNet_create $block spare_${group}_${tie}_0]
  }
  set cursor $x
  foreach {cell master tie} $members {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$cell]
    $inst setOrient $orient
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM
    incr cursor [[$inst getMaster] getWidth]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$master eq "sg13g2_tielo"} {
          $iterm connect [dict get $nets lo]
        } elseif {$master eq "sg13g2_tiehi"} {
          $iterm connect [dict get $nets hi]
        }
      } elseif {$tie ne "-"} {
        $iterm connect [dict get $nets $tie]
      }
    }
  }

  # What the group leaves of the removed fill is filled again
  set gap [expr {($run_end - $cursor) / $site}]
  foreach {master sites} {sg13g2_fill_8 8 sg13g2_fill_4 4 sg13g2_fill_2 2 sg13g2_fill_1 1} {
    while {$gap >= $sites} {
      set inst [odb::dbInst_create $block [$db findMaster $master] FILLER_spare_${group}_[incr fill_count]]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      incr cursor [expr {$sites * $site}]
      incr gap -$sites
    }
  }
  puts [format "Group %s at (%.2f, %.2f) um, %s" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

global_connect
global_route -end_incremental

# --------------------------------------------------------------------
# Routing and outputs
# --------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
  -output_drc           $output/final/drc.rpt
check_placement -report_file_name $output/final/placement.rpt
check_antennas -report_file $output/final/antennas.rpt

write_db      $output/final/$::env(DESIGN).odb
write_def     $output/final/$::env(DESIGN).def
write_verilog $output/final/$::env(DESIGN).v

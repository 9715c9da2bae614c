# ====================================================================
# floorplan_reuse.tcl
# Floorplan of an earlier layout on a new netlist
# ====================================================================

source flow/setup.tcl
load_design "" {func}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

# --------------------------------------------------------------------
# Die, rows, tracks, macros, pins and keep-outs
# --------------------------------------------------------------------

# The earlier floorplan's DEF gives everything that floorplan.tcl
# builds. Its standard cells and nets are left out of the copy that is
# read, since the new netlist gives other cells the same names. The
# SRAMs and ports are matched by name.
set stream [open $::env(FLOORPLAN_DEF)]
set lines [split [read $stream] "\n"]
close $stream

set kept {}
set macros {}
set section ""
set statement ""
foreach line $lines {
  if {[regexp {^COMPONENTS } $line]} {
    set section components
    continue
  }
  if {[regexp {^NETS |^SPECIALNETS } $line]} {
    set section nets
    continue
  }
  if {$line eq "END COMPONENTS"} {
    lappend kept "COMPONENTS [llength $macros] ;" {*}$macros $line
    set section ""
    continue
  }
  if {[regexp {^END (SPECIAL)?NETS$} $line]} {
    set section ""
    continue
  }
  if {$section eq "nets"} {
    continue
  }
  if {$section eq "components"} {
    append statement $line "\n"
    if {[string match "*;" [string trimright $line]]} {
      if {[lindex $statement 2] in $::env(SRAM_MASTERS)} {
        lappend macros [string trimright $statement "\n"]
      }
      set statement ""
    }
    continue
  }
  lappend kept $line
}
if {![llength $macros]} {
  error "$::env(FLOORPLAN_DEF) places no SRAM"
}

file mkdir $results/floorplan
set floorplan_copy $results/floorplan/reused_floorplan.def
set stream [open $floorplan_copy w]
puts -nonewline $stream [join $kept "\n"]
close $stream
read_def -floorplan_initialize $floorplan_copy

# --------------------------------------------------------------------
# Footprint checks
# --------------------------------------------------------------------

set stream [open $::env(FOOTPRINT_DEF)]
set footprint [read $stream]
close $stream
if {![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $footprint -> x1 y1 x2 y2]} {
  error "$::env(FOOTPRINT_DEF) has no DIEAREA"
}
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $x1 $y1 $x2 $y2]} {
  error "The die differs from the footprint's outline"
}

# The SRAMs stay FIRM, as the base floorplan leaves them
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
    error "Macro [$inst getName] has no place in $::env(FLOORPLAN_DEF)"
  }
  $inst setPlacementStatus FIRM
}

foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      incr placed
    }
  }
  if {$placed != 1} {
    error "Port [$bterm getName] has $placed placed pins"
  }
}

if {[llength [$block getRows]] == 0 || [llength [$block getBlockages]] == 0} {
  error "$::env(FLOORPLAN_DEF) gave no rows or no keep-outs"
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

# The utilization is measured by the own check at the start of
# placement, once the flip-flops are scan flip-flops
set report [open $results/floorplan/floorplan.rpt w]
puts $report [format "%-28s %10.2f x %.2f um" "Die" [to_um [$die dx]] [to_um [$die dy]]]
puts $report [format "%-28s %s" "Floorplan from" $::env(FLOORPLAN_DEF)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-28s %10.2f %.2f %s" [$inst getName] [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
  }
}
close $report

save_stage floorplan

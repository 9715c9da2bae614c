# ====================================================================
# sram_regions.tcl
# Regions of the SRAM wrappers' registers beside their pins
# ====================================================================

# Each listed SRAM wrapper's cells go to a strip of the given rows beyond
# the keep-out on its macro's pin side, the width of the macro, so that
# the read data is captured beside the pins. The
# placer closes a region that holds cells to all other cells, whatever
# its type, so a strip is sized to its own cells and the clock leaves
# and repair buffers of its registers sit just outside it.
proc build_sram_regions {report} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set keepout $::env(MACRO_KEEPOUT)
  set site    [lindex [$block getRows] 0]
  set depth   [expr {$::env(SRAM_REGION_ROWS) * double([[$site getSite] getHeight]) / $dbu}]

  set stream [open $report w]
  puts $stream [format "%-12s %6s %10s %8s %8s %8s %8s %8s" region cells area_um2 x1_um y1_um x2_um y2_um fill_pct]
  foreach wrapper $::env(SRAM_REGION_WRAPPERS) {
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match "${wrapper}.*" [$inst getName]]} {
        set macro $inst
      }
    }
    if {$macro eq ""} {
      error "No SRAM under $wrapper"
    }

    # Strip on the pin side
    set box [$macro getBBox]
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x2 [expr {double([$box xMax]) / $dbu}]
    if {[$macro getOrient] eq "R0"} {
      set y2 [expr {double([$box yMin]) / $dbu - $keepout}]
      set y1 [expr {$y2 - $depth}]
    } else {
      set y1 [expr {double([$box yMax]) / $dbu + $keepout}]
      set y2 [expr {$y1 + $depth}]
    }
    set name ${wrapper}_pins
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]

    # Members
    set count 0
    set area  0.0
    foreach inst [$block getInsts] {
      if {$inst ne $macro && [string match "${wrapper}.*" [$inst getName]]} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      }
    }
    if {$count == 0} {
      error "Region $name holds no cell"
    }
    set fill [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
    if {$fill > 100.0 * $::env(PLACE_DENSITY)} {
      error [format "Region %s is %.1f%% full, over the placement density" $name $fill]
    }
    puts $stream [format "%-12s %6d %10.0f %8.2f %8.2f %8.2f %8.2f %8.1f" $name $count $area $x1 $y1 $x2 $y2 $fill]
  }
  close $stream
}

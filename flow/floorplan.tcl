# ====================================================================
# floorplan.tcl
# Die, rows, SRAM rows, keep-outs and pins of lmac
# ====================================================================

source flow/setup.tcl
load_design "" {func}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# --------------------------------------------------------------------
# Site and macros by query
# --------------------------------------------------------------------

foreach lib [$db getLibs] {
  set found [$lib findSite CoreSite]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width  [to_um [$site getWidth]]
set row_height  [to_um [$site getHeight]]

# The wrapper name is the handle, the SRAM inside it is the macro
set macro_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  set wrapper [lindex [split [$inst getName] "./"] 0]
  if {[dict exists $macro_of $wrapper]} {
    error "Two SRAMs under $wrapper"
  }
  dict set macro_of $wrapper $inst
}

set row_names {NORTH_WEST_MACROS NORTH_EAST_MACROS SOUTH_WEST_MACROS SOUTH_EAST_MACROS}
set placed_names {}
foreach row $row_names {
  foreach name $::env($row) {
    if {![dict exists $macro_of $name]} {
      error "No SRAM found under $name"
    }
    lappend placed_names $name
  }
}
foreach name [dict keys $macro_of] {
  if {$name ni $placed_names} {
    error "SRAM $name has no place in the floorplan"
  }
}

proc macro_width {name} {
  return [to_um [[[dict get $::macro_of $name] getMaster] getWidth]]
}

proc macro_height {name} {
  return [to_um [[[dict get $::macro_of $name] getMaster] getHeight]]
}

proc macro_row_width {names} {
  set width [expr {$::env(MACRO_GAP) * ([llength $names] - 1)}]
  foreach name $names {
    set width [expr {$width + [macro_width $name]}]
  }
  return $width
}

proc macro_row_height {names} {
  set height 0.0
  foreach name $names {
    set height [expr {max($height, [macro_height $name])}]
  }
  return $height
}

set gap     $::env(MACRO_GAP)
set keepout $::env(MACRO_KEEPOUT)

# Each macro blocks its own area, the keep-out on its pin side and half
# a gap on its west and east sides
set blocked_area 0.0
foreach name $placed_names {
  set blocked_area [expr {$blocked_area + ([macro_width $name] + $gap) * ([macro_height $name] + $keepout)}]
}

# --------------------------------------------------------------------
# Standard-cell area after scan
# --------------------------------------------------------------------

set scan_master [$db findMaster $::env(SCAN_FLOP)]
set scan_area   [expr {[to_um [$scan_master getWidth]] * [to_um [$scan_master getHeight]]}]
set cell_area   0.0
set flop_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[string match sg13g2_*df* [$master getName]]} {
    incr flop_count
    set area [expr {max($area, $scan_area)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# --------------------------------------------------------------------
# Die and core
# --------------------------------------------------------------------

# The outline and pins are those of the frozen footprint, whatever the
# cell area. Rows are aligned to the die origin, so the margins are
# rounded up to the row height and to the site width, which are also
# multiples of the track pitches.
set stream [open $::env(FOOTPRINT_DEF)]
set footprint [read $stream]
close $stream
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $footprint -> die_x die_y]} {
  error "$::env(FOOTPRINT_DEF) has no DIEAREA from the origin"
}
set die_width  [to_um $die_x]
set die_height [to_um $die_y]

set margin_x    [snap_up $::env(CORE_MARGIN) [expr {7 * $site_width}]]
set margin_y    [snap_up $::env(CORE_MARGIN) $row_height]
set core_width  [snap_down [expr {$die_width - 2 * $margin_x}] $site_width]
set core_height [snap_down [expr {$die_height - 2 * $margin_y}] $row_height]

# Macro fit
proc row_least_width {west_names east_names channel} {
  set names [concat $west_names $east_names]
  return [expr {[macro_row_width $west_names] + $channel + [macro_row_width $east_names] + [llength $names] * $::site_width}]
}

set north_least [row_least_width $::env(NORTH_WEST_MACROS) $::env(NORTH_EAST_MACROS) $::env(HOST_CHANNEL)]
set south_least [row_least_width $::env(SOUTH_WEST_MACROS) $::env(SOUTH_EAST_MACROS) $::env(PHY_CHANNEL)]
if {max($north_least, $south_least) > $core_width} {
  error [format "The macro rows need %.2f um, the core is %.2f um wide" [expr {max($north_least, $south_least)}] $core_width]
}

set north_height [expr {max([macro_row_height $::env(NORTH_WEST_MACROS)], [macro_row_height $::env(NORTH_EAST_MACROS)])}]
set south_height [expr {max([macro_row_height $::env(SOUTH_WEST_MACROS)], [macro_row_height $::env(SOUTH_EAST_MACROS)])}]
set band_floor   [expr {$north_height + $south_height + 2 * $keepout + 10 * $row_height}]
if {$band_floor > $core_height} {
  error [format "The macro rows and a band of ten rows need %.2f um, the core is %.2f um high" $band_floor $core_height]
}

# The spare width of each row goes to its channel, which carries the
# row's pins and every north-south route past the row. A site per macro
# is kept for rounding the macro positions to the site grid.
set host_channel [snap_down [expr {$core_width - $north_least + $::env(HOST_CHANNEL)}] $site_width]
set phy_channel  [snap_down [expr {$core_width - $south_least + $::env(PHY_CHANNEL)}] $site_width]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# --------------------------------------------------------------------
# SRAM rows
# --------------------------------------------------------------------

set core_left   $margin_x
set core_right  [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top    [expr {$margin_y + $core_height}]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# A channel is centred on the core where its row allows, else the row is
# pushed against the nearer core edge.
proc channel_left {west_names east_names channel} {
  set west [macro_row_width $west_names]
  set east [expr {[macro_row_width $east_names] + [llength $east_names] * $::site_width}]
  set left [expr {$::core_middle - $channel / 2.0}]
  set left [expr {min($left, $::core_right - $east - $channel)}]
  set left [expr {max($left, $::core_left + $west)}]
  return $left
}

# The pins of every SRAM lie on its bottom edge in R0. The north row keeps
# R0 so that they face south, and the south row is mirrored (MX) so that
# they face north. Both rows put the pin edge on a row boundary, and every
# macro starts on the site grid.
proc place_row {names left_edge orient} {
  set x $left_edge
  foreach name $names {
    set width  [macro_width $name]
    set height [macro_height $name]
    set x [expr {$::core_left + [snap_up [expr {$x - $::core_left}] $::site_width]}]
    if {$orient eq "R0"} {
      set y [expr {$::core_bottom + [snap_down [expr {$::core_top - $height - $::core_bottom}] $::row_height]}]
    } else {
      set y [expr {$::core_bottom + [snap_up $height $::row_height] - $height}]
    }
    if {$x + $width > $::core_right + 1e-6} {
      error "Macro $name does not fit in the core"
    }
    set inst [dict get $::macro_of $name]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $::env(MACRO_GAP)}]
  }
}

set host_left  [channel_left $::env(NORTH_WEST_MACROS) $::env(NORTH_EAST_MACROS) $host_channel]
set host_right [expr {$host_left + $host_channel}]
place_row $::env(NORTH_WEST_MACROS) [expr {$host_left - [macro_row_width $::env(NORTH_WEST_MACROS)]}] R0
place_row $::env(NORTH_EAST_MACROS) $host_right R0

set phy_left  [channel_left $::env(SOUTH_WEST_MACROS) $::env(SOUTH_EAST_MACROS) $phy_channel]
set phy_right [expr {$phy_left + $phy_channel}]
place_row $::env(SOUTH_WEST_MACROS) [expr {$phy_left - [macro_row_width $::env(SOUTH_WEST_MACROS)]}] MX
place_row $::env(SOUTH_EAST_MACROS) $phy_right MX

# --------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------

# Rows are cut under the macros and their half gaps. The pin-side
# keep-out is a placement blockage over the full width of the macro.
cut_rows -halo_width_x [expr {$gap / 2.0}] -halo_width_y $keepout

dict for {name inst} $macro_of {
  set box [$inst getBBox]
  set x1 [expr {[to_um [$box xMin]] - $gap / 2.0}]
  set x2 [expr {[to_um [$box xMax]] + $gap / 2.0}]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[to_um [$box yMin]] - $keepout}]
    set y2 [to_um [$box yMax]]
  } else {
    set y1 [to_um [$box yMin]]
    set y2 [expr {[to_um [$box yMax]] + $keepout}]
  }
  odb::dbBlockage_create $block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
}

# The channels between the macros carry every north-south wire over the
# band, so their cell density is capped to leave room for the routes.
foreach {left right row_bottom row_top} [list \
    $host_left $host_right [expr {$core_top - $north_height}] $core_top \
    $phy_left  $phy_right  $core_bottom [expr {$core_bottom + $south_height}]] {
  set channel [odb::dbBlockage_create $block [to_dbu $left] [to_dbu $row_bottom] [to_dbu $right] [to_dbu $row_top]]
  $channel setMaxDensity $::env(CHANNEL_MAX_DENSITY)
}

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

proc ports_by_prefix {prefixes} {
  set names {}
  foreach prefix $prefixes {
    set ports [get_ports -quiet "${prefix}*"]
    if {[llength $ports] == 0} {
      error "No port with prefix $prefix"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

set north_pins [ports_by_prefix $::env(NORTH_PIN_PREFIXES)]
set south_pins [ports_by_prefix $::env(SOUTH_PIN_PREFIXES)]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $north_pins && $name ni $south_pins} {
    error "Port $name has no edge"
  }
}

# Every pin keeps the place, layer and shape of the frozen footprint,
# which holds the order and layers of release 1.0. The pins of each edge
# must lie in its channel, clear of the macro keep-outs.
set footprint_pins [dict create]
foreach {statement name layer x1 y1 x2 y2 x y} [regexp -all -inline \
    {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ FIXED \( (\d+) (\d+) \) N ;} \
    $footprint] {
  dict set footprint_pins $name [list $layer $x1 $y1 $x2 $y2 $x $y]
}
set ports [lmap port [get_ports *] {get_full_name $port}]
foreach name $ports {
  if {![dict exists $footprint_pins $name]} {
    error "Port $name has no pin in $::env(FOOTPRINT_DEF)"
  }
}
dict for {name pin} $footprint_pins {
  if {$name ni $ports} {
    error "Footprint pin $name is not a port of the netlist"
  }
}

dict for {name pin} $footprint_pins {
  lassign $pin layer x1 y1 x2 y2 x y
  if {$layer ni $::env(PIN_LAYERS)} {
    error "Pin $name is on $layer, not on a pin layer"
  }
  set pin_x [to_um $x]
  if {$name in $north_pins} {
    lassign [list $host_left $host_right north] left right pin_edge
  } else {
    lassign [list $phy_left $phy_right south] left right pin_edge
  }
  if {$pin_x < $left + $keepout || $pin_x > $right - $keepout} {
    error [format "Pin %s at %.2f um lies outside the %s channel of %.2f to %.2f um" $name $pin_x $pin_edge $left $right]
  }
  place_pin -pin_name $name -layer $layer -location [list $pin_x [to_um $y]] \
    -pin_size [list [to_um [expr {$x2 - $x1}]] [to_um [expr {$y2 - $y1}]]]
}

# The placed shapes must be exactly those of the footprint
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $footprint_pins $name]} {
    continue
  }
  lassign [dict get $footprint_pins $name] layer x1 y1 x2 y2 x y
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "Port $name has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set expected [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  if {$placed ne $expected} {
    error "Pin $name is placed at $placed, the footprint has $expected"
  }
}

# --------------------------------------------------------------------
# Macro legality
# --------------------------------------------------------------------

set grid [[$db getTech] getManufacturingGrid]
set die  [$block getDieArea]
set boxes {}
dict for {name inst} $macro_of {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "Macro $name lies outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "Macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "Macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

set free_area [expr {$core_width * $core_height - $blocked_area}]
set report [open $results/floorplan/floorplan.rpt w]
puts $report [format "%-28s %10.2f x %.2f um" "Die" $die_width $die_height]
puts $report [format "%-28s %10.2f x %.2f um" "Core" $core_width $core_height]
puts $report [format "%-28s %10.0f um2" "Die area" [expr {$die_width * $die_height}]]
puts $report [format "%-28s %10.2f" "Aspect ratio" [expr {$die_width / $die_height}]]
puts $report [format "%-28s %10.2f um" "Host channel" $host_channel]
puts $report [format "%-28s %10.2f um" "PHY channel" $phy_channel]
puts $report [format "%-28s %10.0f um2" "Cell area after scan" $cell_area]
puts $report [format "%-28s %10d" "Flip-flops" $flop_count]
puts $report [format "%-28s %10.0f um2" "Core less macros, keep-outs" $free_area]
puts $report [format "%-28s %10.1f %%" "Utilization" [expr {100.0 * $cell_area / $free_area}]]
dict for {name inst} $macro_of {
  set box [$inst getBBox]
  puts $report [format "%-28s %10.2f %.2f %s" $name [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
}
close $report

save_stage floorplan

# ====================================================================
# eco_metal.tcl
# Metal-only ECO of a patch onto spare cells
# ====================================================================

set started [clock milliseconds]
source flow/setup.tcl

set folder $results/final
file mkdir $folder
foreach extension {odb def v gds} {
  file delete $folder/$::env(DESIGN).$extension
}

# --------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------

# A patch that cannot be applied stops the stage before anything is
# routed or written
proc refuse {message} {
  puts "ECO patch refused: $message"
  error $message
}

# Lines of the patch, with # comments:
#   net   NAME                      a new net
#   gate  LABEL MASTER PIN=NET ...  a new gate, placed on a spare
#   load  INSTANCE/PIN FROM TO      a pin of the base moved between nets
# A gate line may name its spare (spare=NAME), as a repeater on a long
# net must; otherwise it takes the free spare nearest to its pins. The
# word delay marks a gate that serves as a hold delay, which the hold
# table counts in a row of its own.
proc read_patch {path} {
  set patch [dict create nets {} gates {} loads {}]
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $fields] == 0} {
      continue
    }
    set where "$path:$number"
    switch -- [lindex $fields 0] {
      net {
        if {[llength $fields] != 2} {
          refuse "$where: a net line names one net"
        }
        dict lappend patch nets [lindex $fields 1]
      }
      gate {
        if {[llength $fields] < 4} {
          refuse "$where: a gate line needs a label, a master and its pins"
        }
        set pins [dict create]
        set chosen ""
        set delay 0
        foreach pair [lrange $fields 3 end] {
          if {$pair eq "delay"} {
            set delay 1
            continue
          }
          if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
            refuse "$where: '$pair' is not PIN=NET"
          }
          if {$pin eq "spare"} {
            set chosen $net
          } else {
            dict set pins $pin $net
          }
        }
        dict lappend patch gates [list [lindex $fields 1] [lindex $fields 2] $pins $where $chosen $delay]
      }
      load {
        if {[llength $fields] != 4} {
          refuse "$where: a load line gives a pin, its net and the new net"
        }
        dict lappend patch loads [list {*}[lrange $fields 1 3] $where]
      }
      default {
        refuse "$where: unknown line '[lindex $fields 0]'"
      }
    }
  }
  close $stream
  return $patch
}

# Names without the backslashes of escaped netlist names
proc plain {text} {
  return [string map {\\ ""} $text]
}

proc find_pin {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 0 || $inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------
# Snapshots of the base
# --------------------------------------------------------------------

proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc connection_snapshot {block} {
  set connections [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      dict set connections [$inst getName]/[[$iterm getMTerm] getName] \
        [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $connections
}

# A net's wire is summed over its whole encoding, so that a moved jog
# counts even where length and extent stay the same
proc wire_snapshot {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set sum 0
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      set sum [expr {($sum * 31 + [$wire getOpcode $index] * 65599 + [$wire getData $index]) & 0xffffffffffff}]
    }
    dict set wires [$net getName] "$length $sum"
  }
  return $wires
}

# The special wiring of the supplies, box by box
proc special_snapshot {block} {
  set supplies [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set boxes {}
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set kind [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
        } else {
          set kind [[$box getTechLayer] getName]
        }
        lappend boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set supplies [$net getName] $boxes
  }
  return $supplies
}

# Shapes of each named net on the layers above the top ECO layer, keyed
# by net and layer, with a via counted on each of its layers
proc held_shapes {block names} {
  set shapes [dict create]
  set shape    [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      set place [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
        set place [list [$via getName] {*}$place]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer [lsort -unique $layers] {
        if {$layer in $::held_layers} {
          dict lappend shapes "$name $layer" $place
        }
      }
    }
  }
  return $shapes
}

# --------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------

set prefix      $::env(ECO_SPARE_PREFIX)
set tie_masters [lmap cell $::env(TIE_CELLS) {lindex [split $cell /] 0}]

proc is_spare {inst} {
  return [string match $::prefix* [$inst getName]]
}

proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_spare $inst] && [[$inst getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

# A spare is free while every input is on a spare tie net and every
# output is open
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || ![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

# --------------------------------------------------------------------
# Base
# --------------------------------------------------------------------

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
define_scenes
set ::modes {}
add_mode func
add_mode shift
source $::env(RC_SETTINGS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# Every routing and cut layer above the top ECO layer keeps its masks
set top_number [[$tech findLayer $::env(ECO_TOP_LAYER)] getNumber]
set held_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] > $top_number} {
    lappend held_layers [$layer getName]
  }
}

set base_cells       [cell_snapshot $block]
set base_connections [connection_snapshot $block]
set base_wires       [wire_snapshot $block]
set base_supplies    [special_snapshot $block]

set spares [dict create]
set free_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_spare $inst] && $master ni $tie_masters && [is_free $inst]} {
    dict lappend spares $master $inst
    incr free_count
  }
}
puts "ECO base $::env(ECO_BASE): $free_count free spares"

# --------------------------------------------------------------------
# Checks of the patch against the base
# --------------------------------------------------------------------

set patch [read_patch $::env(ECO_PATCH)]
set new_nets [dict get $patch nets]
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    refuse "patch net $name is already in the base"
  }
}

proc patch_net {name where} {
  if {$name in $::new_nets} {
    return
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    refuse "$where: net $name is neither in the base nor a new net"
  }
  if {[$net isSpecial]} {
    refuse "$where: net $name is a supply net"
  }
}

# Pins and the net that each will be on, for the centroids
set moved [dict create]
foreach load [dict get $patch loads] {
  lassign $load name from to where
  set iterm [find_pin $block $name]
  if {$iterm eq "NULL"} {
    refuse "$where: no pin $name in the base"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [plain [$net getName]] ne $from} {
    refuse "$where: $name is on [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}], not on $from"
  }
  if {[dict exists $moved $name]} {
    refuse "$where: $name is moved twice"
  }
  patch_net $to $where
  dict set moved $name [list $iterm $to]
}

set db [ord::get_db]
foreach gate [dict get $patch gates] {
  lassign $gate label master pins where chosen
  if {$chosen ne ""} {
    set spare [$block findInst $chosen]
    if {$spare eq "NULL" || $spare ni [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}]} {
      refuse "$where: $chosen is not a free spare $master"
    }
  }
  set library_master [$db findMaster $master]
  if {$library_master eq "NULL"} {
    refuse "$where: no master $master"
  }
  set outputs 0
  dict for {pin net} $pins {
    set mterm [$library_master findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
      refuse "$where: $master has no signal pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
    patch_net $net $where
  }
  if {$outputs == 0} {
    refuse "$where: gate $label drives nothing"
  }
}

# --------------------------------------------------------------------
# Mapping onto spares
# --------------------------------------------------------------------

# The places of the pins that a net will hold once the patch is in:
# its pins in the base less those moved away, the pins moved onto it
# and the spares mapped to it so far
proc net_points {name mapped} {
  set points {}
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $::moved [plain $pin]]} {
        lappend points [center [[$iterm getInst] getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [center [$bterm getBBox]]
    }
  }
  dict for {pin entry} $::moved {
    lassign $entry iterm to
    if {$to eq $name} {
      lappend points [center [[$iterm getInst] getBBox]]
    }
  }
  dict for {label spare} $mapped {
    dict for {pin net} [dict get $::gate_pins $label] {
      if {$net eq $name} {
        lappend points [center [$spare getBBox]]
      }
    }
  }
  return $points
}

set gate_pins [dict create]
foreach gate [dict get $patch gates] {
  dict set gate_pins [lindex $gate 0] [lindex $gate 2]
}

# Gates are taken in patch order, each as soon as one of its nets has a
# placed pin, so that a gate between two new gates follows them
set mapped [dict create]
set mapping {}
set waiting [dict get $patch gates]
while {[llength $waiting] > 0} {
  set progress 0
  foreach gate $waiting {
    lassign $gate label master pins where chosen
    set points {}
    dict for {pin net} $pins {
      lappend points {*}[net_points $net $mapped]
    }
    if {[llength $points] == 0 && $chosen eq ""} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    if {[llength $points] > 0} {
      set x [expr {$x / [llength $points]}]
      set y [expr {$y / [llength $points]}]
    }

    set best NULL
    set best_distance 0
    if {$chosen ne ""} {
      set best [$block findInst $chosen]
      if {$best in [dict values $mapped]} {
        refuse "$where: $chosen is named by two gates"
      }
      lassign [center [$best getBBox]] spare_x spare_y
      if {[llength $points] > 0} {
        set best_distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      }
    }
    foreach spare [expr {$chosen eq "" && [dict exists $spares $master] ? [dict get $spares $master] : {}}] {
      if {$spare in [dict values $mapped]} {
        continue
      }
      lassign [center [$spare getBBox]] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      refuse "$where: no free spare $master is left for gate $label"
    }
    dict set mapped $label $best
    lappend mapping [list $label $master [$best getName] {*}[$best getLocation] \
      [expr {double($best_distance) / $dbu}]]
    set waiting [lsearch -all -inline -not -exact $waiting $gate]
    set progress 1
    break
  }
  if {!$progress} {
    refuse "gates [join [lmap gate $waiting {lindex $gate 0}] {, }] reach no placed pin"
  }
}

# --------------------------------------------------------------------
# Connections
# --------------------------------------------------------------------

foreach name $new_nets {
  odb::dbNet_create $block $name
}

# Touched are the nets that the patch names, the nets that lost a moved
# load and the tie nets that lost spare pins
set touched {}
set moved_pins {}
dict for {name entry} $moved {
  lassign $entry iterm to
  lappend touched [[$iterm getNet] getName] [[$block findNet $to] getName]
  lappend moved_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  $iterm disconnect
  $iterm connect [$block findNet $to]
}
set changed_pins $moved_pins

# The flow keeps spares and their tie nets from repair, so a spare that
# the patch takes is released first
dict for {label spare} $mapped {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
dict for {label spare} $mapped {
  dict for {pin name} [dict get $gate_pins $label] {
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
      $iterm disconnect
    }
    $iterm connect [$block findNet $name]
    lappend touched [[$block findNet $name] getName]
    lappend changed_pins [$spare getName]/$pin
  }
}
set touched [lsort -unique $touched]

# Every net of the patch has one driver and a load
foreach name $touched {
  set net [$block findNet $name]
  if {[is_tie_net $net]} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$drivers != 1 || $pins < 2} {
    refuse "net [plain $name] has $drivers drivers and $pins pins after the patch"
  }
}

set base_held [held_shapes $block $touched]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $touched] nets lose their wires"

# --------------------------------------------------------------------
# Routing with every other net held
# --------------------------------------------------------------------

# A routed database cannot take a lower top layer, so the touched nets
# are routed in a second session from the patched DEF, up to
# ECO_TOP_LAYER, and only their wires come back
set route_folder $results/eco_route
file delete -force $route_folder
file mkdir $route_folder
write_def $route_folder/patched.def
set stream [open $route_folder/touched.txt w]
puts $stream [join $touched "\n"]
close $stream

set ::env(ECO_ROUTE_DIR) $route_folder
set status [catch {exec {*}$::env(PNR_TOOL) flow/eco_route.tcl > $route_folder/eco_route.log 2>@1}]
set stream [open $route_folder/eco_route.log]
set route_log [split [read $stream] "\n"]
close $stream
foreach line $route_log {
  if {[string match "ECO route:*" $line]} {
    puts $line
  }
}
if {$status || ![file exists $route_folder/wires.tcl]} {
  puts [join [lrange $route_log end-30 end] "\n"]
  error "ECO route: the routing session failed, see $route_folder/eco_route.log"
}
file copy -force $route_folder/drc.rpt $folder/drc.rpt

# Each wire is encoded again step by step, with the junction numbers of
# the routing session mapped onto those of this one
set stream [open $route_folder/wires.tcl]
set routed_wires [split [string trim [read $stream]] "\n"]
close $stream
set unrouted {}
foreach entry $routed_wires {
  lassign $entry name steps
  if {[llength $steps] == 0} {
    lappend unrouted $name
    continue
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create [$block findNet $name]]
  set junctions [dict create]
  foreach step $steps {
    switch -- [lindex $step 0] {
      path {
        lassign $step - layer type rule
        set layer [$tech findLayer $layer]
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
        }
      }
      junction {
        lassign $step - from type
        $encoder newPath [dict get $junctions $from] $type
      }
      point {
        lassign $step - id x y extension
        if {$extension eq ""} {
          dict set junctions $id [$encoder addPoint $x $y]
        } else {
          dict set junctions $id [$encoder addPoint $x $y $extension 0]
        }
      }
      tech_via {
        dict set junctions [lindex $step 1] [$encoder addTechVia [$tech findVia [lindex $step 2]]]
      }
      block_via {
        dict set junctions [lindex $step 1] [$encoder addVia [$block findVia [lindex $step 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 end]
      }
      default {
        error "ECO: step '$step' of the wire of [plain $name] cannot be read"
      }
    }
  }
  $encoder end
}
puts "ECO: wires of [expr {[llength $routed_wires] - [llength $unrouted]}] nets taken from the routing session"

# A fault case edits the routed layout here, to prove the checks below
if {[info exists ::env(ECO_EDIT)]} {
  source $::env(ECO_EDIT)
}

# --------------------------------------------------------------------
# Checks of the result
# --------------------------------------------------------------------

set failures {}

set final_wires [wire_snapshot $block]
set neighbours {}
dict for {name signature} $final_wires {
  if {$name ni $touched && (![dict exists $base_wires $name] || [dict get $base_wires $name] ne $signature)} {
    lappend neighbours $name
  }
}
dict for {name signature} $base_wires {
  if {![dict exists $final_wires $name] && $name ni $touched} {
    lappend neighbours $name
  }
}
foreach name [lsort $neighbours] {
  lappend failures "net [plain $name] is not in the patch but its wires changed"
}
foreach name $unrouted {
  lappend failures "net [plain $name] was left without wires by the router"
}

# Shapes above the top ECO layer, on the touched nets and the supplies.
# A shape that the base had there and the route left out changes the
# mask as much as a new one.
set final_held [held_shapes $block $touched]
foreach name $touched {
  foreach layer $held_layers {
    set key "$name $layer"
    set old [lsort [expr {[dict exists $base_held $key] ? [dict get $base_held $key] : {}}]]
    set new [lsort [expr {[dict exists $final_held $key] ? [dict get $final_held $key] : {}}]]
    if {$old ne $new} {
      lappend failures "net [plain $name] changed shapes on $layer ([llength $old] in the base, [llength $new] now)"
    }
  }
}
dict for {name signature} [special_snapshot $block] {
  if {![dict exists $base_supplies $name] || [dict get $base_supplies $name] ne $signature} {
    lappend failures "special wiring of net [plain $name] changed"
  }
}

# A new net that breaks its antenna rule must be driven through a spare
# buffer near its loads, because no diode can be added
set antenna_count [check_antennas -report_file $folder/antennas.rpt]
if {$antenna_count > 0} {
  set named 0
  foreach name [concat $touched $neighbours] {
    if {[check_antennas -net $name] > 0} {
      lappend failures "antenna violation on rerouted net [plain $name], drive it through a spare buffer near its loads"
      incr named
    }
  }
  if {$named == 0} {
    lappend failures "$antenna_count antenna violations on nets that were not rerouted"
  }
}

# The rule check returns no count, so its report is read
file delete $folder/drc_check.rpt
drt::check_drc -output_file $folder/drc_check.rpt
if {![file exists $folder/drc_check.rpt]} {
  lappend failures "the router's check wrote no report"
} else {
  set stream [open $folder/drc_check.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  if {$drc_count > 0} {
    lappend failures "$drc_count routing violations, see $folder/drc_check.rpt"
  }
}

set final_cells [cell_snapshot $block]
dict for {name cell} $base_cells {
  if {![dict exists $final_cells $name]} {
    lappend failures "cell [plain $name] was removed"
  } elseif {[dict get $final_cells $name] ne $cell} {
    lappend failures "cell [plain $name] changed from {$cell} to {[dict get $final_cells $name]}"
  }
}
dict for {name cell} $final_cells {
  if {![dict exists $base_cells $name]} {
    lappend failures "cell [plain $name] ([lindex $cell 0]) was added"
  }
}

dict for {pin net} [connection_snapshot $block] {
  set before [expr {[dict exists $base_connections $pin] ? [dict get $base_connections $pin] : "(none)"}]
  if {$before eq $net || $pin in $changed_pins} {
    continue
  }
  lappend failures "pin [plain $pin] moved from net {$before} to {$net}"
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 40] {
    puts "ECO check failed: $failure"
  }
  error "[llength $failures] faults in the metal-only ECO"
}

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

# The database is written before extraction, which drops the router's
# patches
write_verilog $folder/$::env(DESIGN).v
write_db      $folder/$::env(DESIGN).odb
write_def     $folder/$::env(DESIGN).def
exec scripts/gds_merge $folder/$::env(DESIGN).def $folder/$::env(DESIGN).gds >@ stdout 2>@ stderr

set report [open $folder/eco.rpt w]
puts $report "Base   $::env(ECO_BASE)"
puts $report "Patch  $::env(ECO_PATCH)\n"
puts $report [format "%-24s %-16s %-24s %22s %14s" Gate Master Spare "Place (um)" "Distance (um)"]
foreach entry $mapping {
  lassign $entry label master spare x y distance
  puts $report [format "%-24s %-16s %-24s %22s %14.2f" $label $master $spare \
    [format "(%.2f, %.2f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] $distance]
}
puts $report "\nLoads moved"
foreach load [dict get $patch loads] {
  lassign $load name from to
  puts $report [format "  %-48s %s -> %s" $name $from $to]
}
puts $report "\nNets routed alone on $::env(MIN_ROUTING_LAYER) to $::env(ECO_TOP_LAYER) ([llength $touched])"
foreach name $touched {
  puts $report "  [plain $name]"
}
puts $report "\nOther nets whose wires changed: [llength $neighbours]"
puts $report "Layers held as in the base: [join $held_layers {, }]"
close $report

# Spares in use, and those used as delay, for the spare and hold checks
set used_list  [open $folder/spares_used.txt w]
set delay_list [open $folder/spares_delay.txt w]
puts $used_list  "# Spares that $::env(ECO_PATCH) uses"
puts $delay_list "# Spares that $::env(ECO_PATCH) uses as hold delay"
foreach gate [dict get $patch gates] {
  set spare [[dict get $mapped [lindex $gate 0]] getName]
  puts $used_list $spare
  if {[lindex $gate 5]} {
    puts $delay_list $spare
  }
}
close $used_list
close $delay_list

# --------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------

report_stage_timing final extracted
set timing [open $folder/eco_timing.rpt w]
foreach pin $moved_pins {
  foreach scene {func_slow func_typical func_fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -to [get_pins $pin] -scene $scene -path_delay $delay]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      puts $timing [format "%-48s %-14s %-6s %8s" [plain $pin] $scene $delay $slack]
    }
  }
}
close $timing

set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts "ECO cells used: [llength $mapping] of $free_count free spares"
puts "ECO nets routed alone on $::env(MIN_ROUTING_LAYER) to $::env(ECO_TOP_LAYER): [llength $touched]"
puts "ECO other nets moved: [llength $neighbours], every other net and the supplies held"
puts "ECO layers held as in the base: [join $held_layers {, }]"
puts [format "ECO run time: %.1f s" $seconds]

# ====================================================================
# eco_route.tcl
# Routing of the ECO nets with every other net held
# ====================================================================

set folder $::env(ECO_ROUTE_DIR)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEF) {
  read_lef $lef
}

# The session starts from the patched DEF, because turning the nets of
# the routed database into special nets crashed the router elsewhere
read_def $folder/patched.def

set block [ord::get_db_block]
set stream [open $folder/touched.txt]
set touched [split [string trim [read $stream]] "\n"]
close $stream
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} {
    error "ECO net $name is not in the patched layout"
  }
}

# --------------------------------------------------------------------
# Held nets
# --------------------------------------------------------------------

# Every other signal net becomes a special net whose wires are special
# boxes. The router then treats them as fixed shapes and routes only the
# nets of the patch.
set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_nets 0
set held_boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  $net setSpecial
  incr held_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $special_wire $via \
        [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_boxes
  }
  odb::dbWire_destroy $wire
}
puts "ECO route: $held_nets nets held as $held_boxes special boxes, [llength $touched] nets to route"

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

set bottom $::env(MIN_ROUTING_LAYER)
set top    $::env(ECO_TOP_LAYER)
set tech   [[ord::get_db] getTech]
set top_level [[$tech findLayer $top] getRoutingLevel]

set_routing_layers -signal $bottom-$top
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  if {[[$tech findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -critical_nets_percentage 0

# Antenna violations are cured by jumpers alone, because a diode or a
# repeater would be a new cell. The router's own options for that come
# from the tool settings.
repair_antennas -jumper_only
detailed_route \
  -bottom_routing_layer $bottom \
  -top_routing_layer    $top \
  -output_drc           $folder/drc.rpt \
  {*}$::env(ECO_ROUTE_OPTIONS)

# --------------------------------------------------------------------
# Wires of the routed nets
# --------------------------------------------------------------------

# Each wire is written as the list of its decoded steps, which the main
# session encodes again on its own database
set decoder [odb::dbWireDecoder]
set output  [open $folder/wires.tcl w]
foreach name $touched {
  set net  [$block findNet $name]
  set wire [$net getWire]
  set steps {}
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set id [$decoder getJunctionId]
      switch -- $code \
        $odb::dbWireDecoder_PATH {
          lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType] ""]
        } \
        $odb::dbWireDecoder_RULE {
          lset steps end 3 [[[$decoder getRule] getNonDefaultRule] getName]
        } \
        $odb::dbWireDecoder_JUNCTION {
          lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
        } \
        $odb::dbWireDecoder_POINT {
          lappend steps [list point $id {*}[$decoder getPoint]]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          lappend steps [list point $id {*}[$decoder getPoint_ext]]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
        } \
        $odb::dbWireDecoder_VIA {
          lappend steps [list block_via $id [[$decoder getVia] getName]]
        } \
        $odb::dbWireDecoder_RECT {
          lappend steps [list rect {*}[$decoder getRect]]
        } \
        $odb::dbWireDecoder_ITERM - \
        $odb::dbWireDecoder_BTERM {
        } \
        default {
          error "ECO route: wire step $code of net $name cannot be copied"
        }
    }
  }
  puts $output [list $name $steps]
}
close $output
puts "ECO route: wires of [llength $touched] nets written"

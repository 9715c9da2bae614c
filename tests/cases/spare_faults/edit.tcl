# ====================================================================
# edit.tcl
# The spare group farthest from its neighbours removed
# ====================================================================

set block [ord::get_db_block]

# Group middles
set middles [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend middles $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
if {[dict size $middles] < 2} {
  error "the layout holds [dict size $middles] spare groups, too few to remove one"
}
dict for {group points} $middles {
  set xs [lmap {x y} $points {set x}]
  set ys [lmap {x y} $points {set y}]
  dict set middles $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
                                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# The group whose nearest neighbour is farthest leaves the largest gap
set isolated ""
set gap -1.0
dict for {group middle} $middles {
  lassign $middle x y
  set closest 1e30
  dict for {other place} $middles {
    if {$other ne $group} {
      set closest [expr {min($closest, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
    }
  }
  if {$closest > $gap} {
    set gap $closest
    set isolated $group
  }
}

# Spares and their tie nets are dont_touch, which forbids removal
set insts {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match ${isolated}_* [$inst getName]]} {
    lappend insts $inst
  }
}
foreach net [$block getNets] {
  if {[string match ${isolated}_* [$net getName]]} {
    lappend nets $net
  }
}
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst $insts {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts [format "Spare group %s removed, %d cells, %.1f um from its nearest neighbour" $isolated [llength $insts] [expr {$gap / [$block getDbUnitsPerMicron]}]]

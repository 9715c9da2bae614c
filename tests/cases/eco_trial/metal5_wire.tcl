# ====================================================================
# metal5_wire.tcl
# Metal5 wire added to the moved load's net
# ====================================================================

set tech  [[ord::get_db] getTech]
set iterm [lindex [dict values $moved] 0 0]
set net   [$iterm getNet]
lassign [$iterm getAvgXY] found x y

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end
puts "Case edit: 20 um of Metal5 on [$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

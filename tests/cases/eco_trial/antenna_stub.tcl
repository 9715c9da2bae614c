# ====================================================================
# antenna_stub.tcl
# Long Metal2 stub on the moved load pin
# ====================================================================

# The router cures a long net by its choice of layers, so the fault is
# drawn by hand: 500 um of Metal2 that reaches the pin on its own
set tech  [[ord::get_db] getTech]
set iterm [lindex [dict values $moved] 0 0]
set net   [$iterm getNet]
lassign [$iterm getAvgXY] found x y

odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia Via1_YX]
$encoder addPoint [expr {$x + 500 * $dbu}] $y
$encoder end
puts "Case edit: 500 um Metal2 stub on [$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"

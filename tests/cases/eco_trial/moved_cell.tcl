# ====================================================================
# moved_cell.tcl
# Base cell shifted by one site and a base pin freed
# ====================================================================

set edited [[lindex [dict values $moved] 0 0] getInst]
lassign [$edited getLocation] x y
$edited setLocation [expr {$x + 480}] $y
[$edited findITerm SCD] disconnect
puts "Case edit: [$edited getName] shifted by one site, its SCD pin freed"

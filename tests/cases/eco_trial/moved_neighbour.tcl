# ====================================================================
# moved_neighbour.tcl
# Wires of a net outside the patch removed
# ====================================================================

set neighbour [$block findNet _05575_]
odb::dbWire_destroy [$neighbour getWire]
puts "Case edit: wires of [$neighbour getName] removed"

# ====================================================================
# edit.tcl
# Single-drive inverters and buffers swapped for 16-drive ones
# ====================================================================

# Adds about 30 um2 for each of several thousand cells, which moves the
# start of placement well past the band around its target
set larger [dict create sg13g2_inv_1 sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_16]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $larger $name]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $larger $name]]
    incr swapped
  }
}
if {$swapped == 0} {
  error "no inverter or buffer to swap"
}
puts "Case edit: $swapped cells swapped"

# ====================================================================
# edit.tcl
# Every single-drive buffer swapped for a delay cell
# ====================================================================

# Stands for a hold repair that padded every short path with delay
# cells, several times the area that the budget allows
set delay [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_1"} {
    $inst swapMaster $delay
    incr swapped
  }
}
if {$swapped == 0} {
  error "no buffer to swap"
}
puts "Case edit: $swapped buffers swapped"

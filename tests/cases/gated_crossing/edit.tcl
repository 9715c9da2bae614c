# ====================================================================
# edit.tcl
# Gate on the TX output bank, enabled by a FIFO word
# ====================================================================

# The PHY interface's shift register (clk_bb) is put behind a new clock
# gate whose enable is a bit of the TX FIFO storage, written in clk_mac.
# This is the gate that finding C1 warns about: its enable reads a word
# of another clock domain.
set block [ord::get_db_block]
set bank {}
set storage ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_phy_if.shift_data*} $name]} {
    lappend bank $inst
  } elseif {$storage eq "" && [string match {u_phy_if.u_tx_fifo.storage*} $name]} {
    set storage $inst
  }
}
if {[llength $bank] == 0 || $storage eq ""} {
  error "the case finds no shift_data bank or TX FIFO storage"
}

set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] case_gate]
$gate setLocation {*}[[lindex $bank 0] getLocation]
$gate setPlacementStatus PLACED
[$gate findITerm CLK] connect [[[lindex $bank 0] findITerm CLK] getNet]
[$gate findITerm GATE] connect [[$storage findITerm Q] getNet]
[$gate findITerm SCE] connect [[[lindex $bank 0] findITerm SCE] getNet]

set gated [odb::dbNet_create $block case_gated_clock]
[$gate findITerm GCLK] connect $gated
foreach inst $bank {
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $gated
}
puts "Case gate: [llength $bank] registers of u_phy_if.shift_data behind case_gate, enable from [$storage getName]/Q"

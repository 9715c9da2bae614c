# ====================================================================
# edit.tcl
# A logic gate on the clk_cfg port net
# ====================================================================

# The gate's input joins the first level of the clk_cfg tree, where a
# delay on the port would move it with the tree
set port_net [get_full_name [get_nets -of_objects [get_ports clk_cfg]]]
make_instance clk_cfg_probe sg13g2_nand2_1
if {![connect_pin $port_net clk_cfg_probe/A]} {
  error "case edit: clk_cfg_probe/A did not join $port_net"
}

# Placed beside the port, so that the timer sees a wire to it
set block    [ord::get_db_block]
set port_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set probe    [$block findInst clk_cfg_probe]
$probe setLocation [$port_box xMin] [expr {[$port_box yMin] - 40 * [$block getDbUnitsPerMicron]}]
$probe setPlacementStatus PLACED
puts "Case edit: clk_cfg_probe/A on $port_net"

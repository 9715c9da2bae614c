# ====================================================================
# edit.tcl
# One clk_mac register clocked 2 ns late
# ====================================================================

# The register is found by query, so that the case follows the layout
set late_pin ""
foreach pin [all_registers -clock clk_mac -clock_pins] {
  if {![is_macro_pin $pin]} {
    set late_pin $pin
    break
  }
}
if {$late_pin eq ""} {
  error "no clk_mac register to delay"
}

set leaf_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set_assigned_delay -net -scene $scene -from $leaf_driver -to $late_pin 2.0
}
puts "Case edit: 2 ns added at [get_full_name $late_pin]"

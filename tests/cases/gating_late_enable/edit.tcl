# ====================================================================
# edit.tcl
# One clock-gate enable made 9 ns late
# ====================================================================

# The gate is found by query, so that the case follows the layout
set late_pin ""
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set pin [get_pins [get_full_name $cell]/GATE]
  if {[llength [get_nets -quiet -of_objects $pin]]} {
    set late_pin $pin
    break
  }
}
if {$late_pin eq ""} {
  error "no clock gate with a connected enable"
}

set driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set_assigned_delay -net -scene $scene -from $driver -to $late_pin 9.0
}
puts "Case edit: 9 ns added at [get_full_name $late_pin]"

# ====================================================================
# edit.tcl
# One Gray pointer bit delayed by 13 ns
# ====================================================================

# 13 ns exceeds the longest destination period, that of clk_bb
set detour_pin ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_bit\\?\[0\\?\].*stage1} [$inst getName]]} {
    set detour_pin [get_pins [$inst getName]/D]
    break
  }
}
if {$detour_pin eq ""} {
  error "no Gray pointer synchronizer to delay"
}

set bit_driver [get_pins -of_objects [get_nets -of_objects $detour_pin] -filter "direction == output"]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  set_assigned_delay -net -scene $scene -from $bit_driver -to $detour_pin 13.0
}
puts "Case edit: 13 ns added at [get_full_name $detour_pin]"

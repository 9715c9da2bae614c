# Written once by scripts/grade_constraints from lmac_common.sdc of release 1.3
# (commit ab4724c) for clk_mac at 7.407 ns
# ====================================================================
# lmac_common.sdc
# Crossing bounds and scan port clocks for both modes
# ====================================================================

# --------------------------------------------------------------------
# Data slew
# --------------------------------------------------------------------

# Repair holds every net to this slew, derived in the specification
# from the clk_mac period and the library's slew tables. Clock pins are
# held tighter by the tree.
set_max_transition 0.85 [current_design]

# --------------------------------------------------------------------
# Register pins by clock
# --------------------------------------------------------------------

# Clocks that share a phase in functional mode
set lmac_clock_groups {{clk_mac clk_cfg} {clk_bb} {clk_sys}}

# Macros are left out. The timer counts a two-port macro as a register
# of both its clocks on every pin, and each macro port is captured in
# its own clock by the wrapper's register anyway.
set lmac_macros {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  lappend lmac_macros [get_full_name $cell]
}

proc lmac_register_pins {clock option macros} {
  set kept {}
  foreach pin [all_registers -clock $clock $option] {
    set name [get_full_name $pin]
    if {[string range $name 0 [string last / $name]-1] ni $macros} { lappend kept $pin }
  }
  return $kept
}

proc lmac_pin_clocks {options macros} {
  set found [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach option $options {
      foreach pin [lmac_register_pins $name $option $macros] {
        dict set found [get_full_name $pin] $name
      }
    }
  }
  return $found
}

proc lmac_pins_of {pins names clock} {
  set kept {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $names $name] && [dict get $names $name] eq $clock} { lappend kept $pin }
  }
  return $kept
}

set lmac_launch_pins  [lmac_pin_clocks -clock_pins $lmac_macros]
set lmac_capture_pins [lmac_pin_clocks {-data_pins -async_pins} $lmac_macros]

# A clock gate's enable is captured like a data pin, by the clock at its
# clock pin, so that an enable fed from another clock group gets the
# crossing bound below rather than a gating check between unrelated
# clocks
foreach cell [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [get_full_name $cell]
  foreach start [get_fanin -to [get_pins $name/CLK] -startpoints_only] {
    if {[llength [get_clocks -quiet [get_full_name $start]]]} {
      dict set lmac_capture_pins $name/GATE [get_full_name $start]
    }
  }
}

# --------------------------------------------------------------------
# Asynchronous crossings
# --------------------------------------------------------------------

# Every bit that crosses between clocks of different groups (FIFO
# words, Gray pointer bits, the held commit value and reset requests)
# is bounded by the smaller of its two periods, clk_mac being on one
# side of each crossing. Scan pins are left out. Shift mode keeps the
# same bounds on these data pins, which scan_en deselects there, so
# that no hold buffer is spent on them.
set lmac_crossing_bound 7.407
foreach launch_group $lmac_clock_groups {
  foreach launch $launch_group {
    set outputs [lmac_register_pins $launch -output_pins $lmac_macros]
    if {![llength $outputs]} { continue }
    set reached {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      if {![regexp {/(SCD|SCE)$} [get_full_name $pin]]} { lappend reached $pin }
    }

    foreach capture_group $lmac_clock_groups {
      if {$capture_group eq $launch_group} { continue }
      foreach capture $capture_group {
        set ends [lmac_pins_of $reached $lmac_capture_pins $capture]
        if {![llength $ends]} { continue }
        set starts [lmac_pins_of [get_fanin -to $ends -startpoints_only] $lmac_launch_pins $launch]

        # Asynchronous crossing: latency left out, as the edges are unrelated
        set_max_delay $lmac_crossing_bound -ignore_clock_latency -from $starts -to $ends
        # Asynchronous crossing: no hold check between unrelated edges
        set_false_path -hold -from $starts -to $ends
      }
    }
  }
}

# --------------------------------------------------------------------
# Scan port clocks
# --------------------------------------------------------------------

# A chain belongs to the clock of the flip-flop at its port. Until the
# chains are stitched the ports reach no register and count as clk_mac.
proc lmac_scan_clock {port launch_pins capture_pins} {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
    set table $capture_pins
  } else {
    set pins [get_fanin -to $port -startpoints_only]
    set table $launch_pins
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $table $name]} { return [dict get $table $name] }
  }
  return clk_mac
}

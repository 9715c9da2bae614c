# ====================================================================
# trial_net_candidates.tcl
# Register data inputs with room for an inverter pair
# ====================================================================

# Run as make tcl TCL=tests/cases/eco_trial/trial_net_candidates.tcl
# with CANDIDATE_BASE set to a routed database

source flow/setup.tcl

set base      $::env(CANDIDATE_BASE)
set clocks    {clk_cfg clk_sys}
set min_setup 2.0
set min_hold  0.3

# --------------------------------------------------------------------
# Design and timing
# --------------------------------------------------------------------

read_db $base
set ::clock_tree_built 1
define_scenes
set ::modes {}
add_mode func
add_mode shift
source $::env(RC_SETTINGS)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# --------------------------------------------------------------------
# Worst slack of every data input, over all scenes
# --------------------------------------------------------------------

set setup [dict create]
set hold  [dict create]
set start [dict create]
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  foreach clock $clocks {
    foreach {delay table} {max setup min hold} {
      set paths [find_timing_paths -scene $scene -path_group [list $clock] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_min -1e9 -slack_max 1e9]
      foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        if {![string match */D $pin]} {
          continue
        }
        set slack [get_property $path slack]
        if {![dict exists [set $table] $pin] || $slack < [dict get [set $table] $pin]} {
          dict set $table $pin $slack
        }
        if {$delay eq "max"} {
          dict lappend start $pin [get_full_name [get_property $path startpoint]]
        }
      }
    }
  }
}

# --------------------------------------------------------------------
# Candidates
# --------------------------------------------------------------------

# A candidate is timed in every scene that times it at all, starts at a
# flip-flop output and is fed by a net that synthesis named
set block [ord::get_db_block]
proc flop_output {block pin} {
  set iterm [$block findITerm $pin]
  return [expr {$iterm ne "NULL" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]}]
}
set count 0
puts [format "%-60s %8s %8s %6s  %s" "data input" "setup" "hold" "loads" "net (driver)"]
foreach pin [lsort [dict keys $setup]] {
  if {![dict exists $hold $pin]} {
    continue
  }
  set worst_setup [dict get $setup $pin]
  set worst_hold  [dict get $hold $pin]
  if {$worst_setup <= $min_setup || $worst_hold <= $min_hold} {
    continue
  }
  set starts [lsort -unique [dict get $start $pin]]
  if {[llength $starts] != 1 || ![flop_output $block [lindex $starts 0]]} {
    continue
  }
  set iterm [$block findITerm $pin]
  set net [$iterm getNet]
  set name [$net getName]
  if {[regexp {^(net[0-9]+|hold_|rebuffer|split|place[0-9]|clknet)} $name]} {
    continue
  }
  set driver "-"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]/[[$other getMTerm] getName]
    }
  }
  puts [format "%-60s %8.3f %8.3f %6d  %s (%s)" $pin $worst_setup $worst_hold \
    [expr {[llength [$net getITerms]] - 1}] $name $driver]
  incr count
}
puts "Candidates: $count"

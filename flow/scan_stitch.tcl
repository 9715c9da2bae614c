# ====================================================================
# scan_stitch.tcl
# Scan chains by clock domain, branch and location
# ====================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
if {$chain_count != $::env(SCAN_CHAINS)} {
  error "Expected $::env(SCAN_CHAINS) scan_in ports, found $chain_count"
}
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# --------------------------------------------------------------------
# Flip-flops by domain
# --------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The domain is the clock port reached back through clock gates and
# buffers.
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "No clock port reaches [$flop getName]"
}

# Names are matched without the escapes of the netlist
proc is_first_stage {flop} {
  set name [string map {\\ ""} [$flop getName]]
  foreach pattern $::env(SYNC_FIRST_STAGES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] > $chain_count * $chain_limit} {
  error "[llength $flops] flip-flops do not fit $chain_count chains of $chain_limit"
}

# A synchronizer's first stage travels with the flip-flop that it drives,
# so that no chain ends on it.
set follower [dict create]
foreach flop $flops {
  if {![is_first_stage $flop]} {
    continue
  }
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$load getMaster] getName]]} {
      dict set follower [$flop getName] $load
    }
  }
}
set followers [lmap load [dict values $follower] {$load getName}]

set units_of [dict create]
foreach flop $flops {
  if {[$flop getName] in $followers} {
    continue
  }
  set unit [list $flop]
  set current $flop
  while {[dict exists $follower [$current getName]] && [llength $unit] <= [llength $flops]} {
    set current [dict get $follower [$current getName]]
    lappend unit $current
  }
  dict lappend units_of [clock_domain $flop] $unit
}

set placed 0
dict for {domain units} $units_of {
  foreach unit $units {
    incr placed [llength $unit]
  }
}
if {$placed != [llength $flops]} {
  error "Scan units hold $placed of [llength $flops] flip-flops"
}

# --------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------

# The gate that clocks a flip-flop, through buffers, or "" for a
# flip-flop on the free tree of its clock
proc branch_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc unit_location {unit} {
  set location [[lindex $unit 0] getLocation]
  return [list [expr {double([lindex $location 0]) / $::dbu}] [expr {double([lindex $location 1]) / $::dbu}]]
}

# Units of one domain by branch: the flip-flops under one gate form a
# block, and free flip-flops form blocks of one location cluster each.
# Returns a dict: key -> units, with gated keys before free ones.
proc branch_blocks {units} {
  set gated [dict create]
  set free  [dict create]
  foreach unit $units {
    set gate [branch_gate [lindex $unit 0]]
    if {$gate ne ""} {
      dict lappend gated "gate $gate" $unit
    } else {
      lassign [unit_location $unit] x y
      set size $::env(SCAN_CLUSTER_SIZE)
      dict lappend free [format "free %d %d" [expr {int($x / $size)}] [expr {int($y / $size)}]] $unit
    }
  }
  return [list $gated $free]
}

proc block_center {units} {
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
}

# --------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------

# Items {x y value} run east-west in stripes of a height, alternating
# direction
proc serpentine_items {items height} {
  set keyed {}
  foreach item $items {
    lassign $item x y value
    set stripe [expr {int($y / $height)}]
    lappend keyed [list $stripe [expr {$stripe % 2 == 0 ? $x : -$x}] $value]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc serpentine {units} {
  return [serpentine_items [lmap unit $units {concat [unit_location $unit] [list $unit]}] $::stripe_height]
}

proc by_x {units} {
  set keyed {}
  foreach unit $units {
    lappend keyed [list [lindex [[lindex $unit 0] getLocation] 0] $unit]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Units in the order of their blocks' centers from west to east, so that
# a cut into chains keeps each block in one piece where it can
proc by_block_x {units} {
  set keyed {}
  foreach blocks [branch_blocks $units] {
    dict for {key members} $blocks {
      lappend keyed [list [lindex [block_center $members] 0] [by_x $members]]
    }
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend ordered {*}[lindex $item 1]
  }
  return $ordered
}

# The order of a chain within one domain. A gated branch sees the clock
# later than the free registers near it, so its blocks come first and
# every link runs from a later branch to an earlier one or stays in one
# branch. Gated blocks follow each other by location, then the free
# clusters.
set stripe_height 40.0
proc branch_order {units} {
  set ordered {}
  foreach blocks [branch_blocks $units] height [list $::env(SCAN_BLOCK_STRIPE) $::env(SCAN_CLUSTER_SIZE)] {
    set items {}
    dict for {key members} $blocks {
      lappend items [concat [block_center $members] [list $members]]
    }
    foreach members [serpentine_items $items $height] {
      lappend ordered {*}[serpentine $members]
    }
  }
  return $ordered
}

# Cuts a list of units into pieces of nearly equal flip-flop counts
proc cut_units {units pieces} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set result {}
  set piece {}
  set count 0
  set done 0
  foreach unit $units {
    lappend piece $unit
    incr count [llength $unit]
    set target [expr {round(double($total) * ([llength $result] + 1) / $pieces)}]
    if {$done + $count >= $target && [llength $result] < $pieces - 1} {
      lappend result $piece
      incr done $count
      set piece {}
      set count 0
    }
  }
  lappend result $piece
  return $result
}

# --------------------------------------------------------------------
# Chain split
# --------------------------------------------------------------------

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength $unit]
  }
  return $count
}

set domains [lsort -command {apply {{a b} {
  expr {[unit_count [dict get $::units_of $b]] - [unit_count [dict get $::units_of $a]]}
}}} [dict keys $units_of]]
set total [llength $flops]
set main_domain [lindex $domains 0]
set main_count [unit_count [dict get $units_of $main_domain]]
set rest_count [expr {$total - $main_count}]

# The largest domain gets chains of its own in proportion to its size,
# and the other domains share the rest, with lockup latches where a
# chain changes domain.
if {[llength $domains] == 1} {
  set main_chains $chain_count
} else {
  set main_chains [expr {max(1, min($chain_count - 1, round(double($chain_count) * $main_count / $total)))}]
  while {$main_chains > 1 && ($chain_count - $main_chains) * $chain_limit < $rest_count} {
    incr main_chains -1
  }
  while {$main_chains < $chain_count - 1 && $main_chains * $chain_limit < $main_count} {
    incr main_chains
  }
}

set chains {}
foreach slice [cut_units [by_block_x [dict get $units_of $main_domain]] $main_chains] {
  lappend chains [branch_order $slice]
}
if {[llength $domains] > 1} {
  set others {}
  foreach domain [lrange $domains 1 end] {
    lappend others {*}[branch_order [dict get $units_of $domain]]
  }
  lappend chains {*}[cut_units $others [expr {$chain_count - $main_chains}]]
}

foreach chain $chains {
  set length [unit_count $chain]
  if {$length > $chain_limit} {
    error "A scan chain of $length flip-flops is longer than $chain_limit"
  }
}

# --------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------

set latch_master  [$db findMaster $::env(LOCKUP_LATCH)]
set tie_master    [$db findMaster $::env(TIE_HIGH_CELL)]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "No port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# Cells that only drove the old constant on a scan output are removed
proc remove_dead_driver {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return
  }
  set inst [$driver getInst]
  $driver disconnect
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
      remove_dead_driver $input
    }
  }
}

set order [open $::env(RESULTS)/place/scan_chains.txt w]
puts $order [format "%-6s %-6s %-16s %-8s %s" chain place cell domain instance]
set latch_count 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net    [port_net "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_flop   ""
  set previous_branch ""
  set branch_changes  0
  set branch_links    0
  set place 0
  foreach unit [lindex $chains $chain] {
    foreach flop $unit {
      set domain [clock_domain $flop]
      # The latch is a sink of the launching clock, so it goes beside
      # the launching flip-flop rather than out in the other domain
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set name "scan_lockup_${chain}_${place}"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
        set tie_net   [odb::dbNet_create $block ${name}_reset_b]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        place_beside $latch $previous_flop
        place_beside $tie $previous_flop
        puts $order [format "%-6d %-6d %-16s %-8s %s" $chain $place $::env(LOCKUP_LATCH) $previous_domain $name]
        set previous_net $latch_net
        incr latch_count
        incr place
      }
      set branch [branch_gate $flop]
      if {$previous_flop ne "" && $branch ne $previous_branch} {
        incr branch_links [expr {$previous_branch eq "" ? 1 : 0}]
        incr branch_changes
      }
      set previous_branch $branch
      [$flop findITerm SCD] connect $previous_net
      set previous_net    [[$flop findITerm Q] getNet]
      set previous_domain $domain
      set previous_flop   $flop
      puts $order [format "%-6d %-6d %-16s %-8s %s" $chain $place [[$flop getMaster] getName] $domain [$flop getName]]
      incr place
    }
  }

  set output_net [port_net "scan_out\[$chain\]"]
  remove_dead_driver $output_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $output_net
  place_beside $buffer $previous_flop
  puts "Scan chain $chain: $place cells, domains [lsort -unique [lmap unit [lindex $chains $chain] {clock_domain [lindex $unit 0]}]],\
    $branch_changes branch changes, $branch_links of them from a free register into a gated branch"
}
close $order

puts "Scan stitch: $total flip-flops in $chain_count chains, $latch_count lockup latches"

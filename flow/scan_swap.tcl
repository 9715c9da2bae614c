# ====================================================================
# scan_swap.tcl
# Replaces every flip-flop by the scan flip-flop
# ====================================================================

# The swap is an odb edit between the floorplan and the power grid,
# because the built-in scan replacement crashes once the grid exists.

source flow/setup.tcl
load_design floorplan {func}

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_master     [$db findMaster $::env(SCAN_FLOP)]
set inverter_master [$db findMaster $::env(SCAN_INVERTER)]

# --------------------------------------------------------------------
# Scan enable net
# --------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "No scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# --------------------------------------------------------------------
# Flip-flop swap
# --------------------------------------------------------------------

# Pins kept by name; a used complement output gets an inverter on Q
set kept_pins {D CLK RESET_B Q}
set swapped   0
set inverters 0
set unknown   {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master_name] || [string match sg13g2_sdf* $master_name]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  foreach pin [dict keys $pins] {
    if {$pin ni $kept_pins && $pin ne "Q_N"} {
      lappend unknown "[$inst getName] ($master_name pin $pin)"
    }
  }

  set name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin $kept_pins {
    if {[dict exists $pins $pin]} {
      [$flop findITerm $pin] connect [dict get $pins $pin]
    }
  }
  [$flop findITerm SCE] connect $enable_net

  if {[dict exists $pins Q_N]} {
    if {![dict exists $pins Q]} {
      set q_net [odb::dbNet_create $block ${name}_q]
      [$flop findITerm Q] connect $q_net
      dict set pins Q $q_net
    }
    set inverter [odb::dbInst_create $block $inverter_master ${name}_qn]
    [$inverter findITerm A] connect [dict get $pins Q]
    [$inverter findITerm Y] connect [dict get $pins Q_N]
    incr inverters
  }
  incr swapped
}

if {[llength $unknown] > 0} {
  error "Flip-flops with pins that the scan flip-flop lacks: [join $unknown {, }]"
}

puts "Scan swap: $swapped flip-flops, $inverters complement inverters"
save_stage scan

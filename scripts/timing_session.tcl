# ====================================================================
# timing_session.tcl
# Layout, corners and parasitics for the own checks
# ====================================================================

# --------------------------------------------------------------------
# Result lines
# --------------------------------------------------------------------

# Tables and result lines also go to the report file that make names,
# apart from the messages of the session
proc say {line} {
  puts $line
  if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
    set stream [open $::env(CHECK_REPORT) a]
    puts $stream $line
    close $stream
  }
}

# Anything that stops a measurement ends the run with a failing line,
# never with a partial figure
proc run_check {name body} {
  set ::check_name $name
  if {[catch {uplevel #0 $body} message]} {
    say "$name: FAIL, not measured: $message"
    exit 1
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "setting $name is empty"
  }
  return [string trim $::env($name)]
}

proc optional_setting {name} {
  if {![info exists ::env($name)]} {
    return ""
  }
  return [string trim $::env($name)]
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
  return $path
}

# --------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------

# The SRAMs have no fast view at -40 C, so their -55 C view stands in,
# as in the flow
proc sram_corner {corner} {
  return [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
}

# A view is taken from the platform where it has one, else from the kit
proc liberty_view {folder file} {
  set platform [file join [setting PLATFORM_DIR] lib $file]
  if {[file isfile $platform]} {
    return $platform
  }
  return [require_file [file join [setting KIT_DIR] $folder lib $file]]
}

proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [liberty_view sg13g2_stdcell sg13g2_stdcell_$corner.lib]
    foreach master [setting SRAM_MASTERS] {
      read_liberty -corner $corner [liberty_view sg13g2_sram ${master}_[sram_corner $corner].lib]
    }
  }
}

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# A SPEF folder from the sign-off run is used only when that run read
# the same DEF as this check, because the folder outlives the layout.
# The run keeps its copy of the DEF beside the folder, and its report
# lists the digest of the DEF once the run has ended.
proc check_parasitics_match {folder} {
  set layout [setting CHECK_DEF]
  set hash [lindex [exec sha256sum [require_file $layout]] 0]
  set copy [file join $folder .. layout final.def]
  if {[file isfile $copy] && [lindex [exec sha256sum $copy] 0] eq $hash} {
    return
  }
  set report [file join $folder .. report.json]
  if {[file isfile $report]} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    if {[regexp "\"[string map {. \\.} $layout]\": \"$hash\"" $text]} {
      return
    }
  }
  error "parasitics in $folder were extracted from another $layout than the current one"
}

# Every driver of a net with loads must be annotated in full. Unused
# SRAM outputs have no net and are passed over.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count] ||
      ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    error "the parasitic annotation report could not be read"
  }
  if {$partial > 0} {
    error "$partial drivers are annotated only in part"
  }
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "unannotated driver $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, such as [lindex $missing 0]"
  }
}

proc read_parasitics {corners} {
  set source [setting CHECK_PARASITICS]

  # Before routing, the wires are estimated from the placement as in
  # the flow's own clock stage
  if {$source eq "placement"} {
    source [require_file [setting RC_SETTINGS]]
    estimate_parasitics -placement
    return "estimated from the placement"
  }
  if {$source eq "extract"} {
    extract_parasitics -for_timing -ext_model_file [require_file [file join [setting PLATFORM_DIR] IHP_rcx_patterns.rules]]
    check_annotation
    return "one extraction with the flow's rules"
  }
  check_parasitics_match $source
  foreach corner $corners {
    read_spef -corner $corner [require_file [file join $source $corner.spef]]
  }
  check_annotation
  return "SPEF per corner from $source"
}

# --------------------------------------------------------------------
# Session
# --------------------------------------------------------------------

# Loads the layout at the given corners in one mode. The clock tree is
# flagged as built before the constraints are read, so that port
# budgets count from the mean clock arrival as in sign-off.
proc open_session {corners mode} {
  set_thread_count [setting THREADS]
  read_corner_views $corners
  read_db [require_file [setting CHECK_LAYOUT]]

  # The parasitics are read before the constraints, so that the
  # reference register for the port budgets is chosen on real wires,
  # and again after them, because the port loads of the constraints
  # are timed wrongly until the parasitics are read anew.
  read_parasitics $corners
  set ::clock_tree_built 1
  read_sdc [require_file [file join constraints lmac_$mode.sdc]]
  set_propagated_clock [all_clocks]
  set ::parasitics_source [read_parasitics $corners]

  # A case edit changes the loaded layout to show that the check fails
  set edit [optional_setting CHECK_EDIT]
  if {$edit ne ""} {
    source [require_file $edit]
  }
}

# --------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------

# The timer's own macro flag is not set for the SRAMs, so the layout's
# master class decides
proc is_macro_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Early and late arrival of the rising edge of a clock at a pin, or an
# empty list where that clock does not arrive
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set pattern "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)"
  if {[regexp $pattern $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Early and late arrival of data at a pin over both edges, or an empty
# list where nothing arrives
proc data_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set early ""
  set late ""
  foreach {match value_early value_late} [regexp -all -inline {([-0-9.e]+):([-0-9.e]+)} $text] {
    if {$early eq "" || $value_early < $early} {
      set early $value_early
    }
    if {$late eq "" || $value_late > $late} {
      set late $value_late
    }
  }
  if {$early eq ""} {
    return {}
  }
  return [list $early $late]
}

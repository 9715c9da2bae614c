# ====================================================================
# equiv.tcl
# Equivalence job of a layout netlist with eqcheck
# ====================================================================

# tclsh tools/equiv.tcl NETLIST SYNTH_DIR WORK_DIR
# TOOL_LIBERTY comes from tools/tools.mk. Exits 0 only on a proof.
if {[llength $argv] != 3} {
  puts stderr "usage: tclsh tools/equiv.tcl NETLIST SYNTH_DIR WORK_DIR"
  exit 2
}
lassign $argv netlist synth_dir work_dir

set reference $synth_dir/reference/lmac_ref.v
set findings  $synth_dir/reference/findings.txt
set stages    $synth_dir/stages
foreach needed [list $netlist $reference $reference.boxes $findings $stages] {
  if {![file exists $needed]} {
    puts stderr "equivalence: $needed is missing"
    exit 2
  }
}

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the resolved folder with every input copied one level down.
file mkdir $work_dir
set work_dir [file normalize $work_dir]
while {[file type $work_dir] eq "link"} {
  set work_dir [file normalize [file join [file dirname $work_dir] [file readlink $work_dir]]]
}
set inputs $work_dir/inputs
file delete -force $inputs $work_dir/report.json $work_dir/eqcheck.log
file mkdir $inputs

file copy $reference       $inputs/lmac_ref.v
file copy $reference.boxes $inputs/lmac_ref.v.boxes
file copy $stages          $inputs/stages

# The scan outputs are taken off the netlist, as they are off the
# reference; the chains behind them stay, held by scan_en.
set channel [open $netlist r]
set text [read $channel]
close $channel

set header_end [string first ";" $text [string first "module lmac" $text]]
set header [string range $text 0 $header_end]
set ports_removed [regsub -all {\s*\mscan_out\s*,|,\s*\mscan_out(?=\s*\))} $header "" header]
set declarations_changed [regsub -all {\moutput\s+(\[7:0\]\s+)?scan_out\s*;} \
  [string range $text $header_end+1 end] {wire \1scan_out;} body]
if {$ports_removed != 1 || $declarations_changed != 1} {
  puts stderr "equivalence: scan_out not found exactly once in the port list and declarations of $netlist"
  exit 2
}
# --------------------------------------------------------------------
# Gate clones
# --------------------------------------------------------------------

# The layout clones the clock gates of banks spread over the core. Each
# clone is folded back into its gate for the proof: its clock, enable
# and test enable must reach it from the same nets as the gate's,
# through buffers and inverter pairs alone, and its branch is then hung
# on the gate's output. A clone that differs stops the job.
set instance_pattern {\s(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(((?:[^;])*?)\);}
set input_of  [dict create]
set gates     [dict create]
foreach {match master name pins} [regexp -all -inline $instance_pattern $body] {
  set connections [dict create]
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  if {[string match sg13g2_buf_* $master] && [dict exists $connections X] && [dict exists $connections A]} {
    dict set input_of [dict get $connections X] [list [dict get $connections A] 0]
  }
  if {[string match sg13g2_inv_* $master] && [dict exists $connections Y] && [dict exists $connections A]} {
    dict set input_of [dict get $connections Y] [list [dict get $connections A] 1]
  }
  if {$master eq "sg13g2_slgcp_1"} {
    dict set gates [string trim $name] [list $match $connections]
  }
}

# The net that drives a net through buffers and inverters, with the
# number of inversions on the way modulo two
proc buffer_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && [dict exists $::input_of $net]} {incr depth} {
    lassign [dict get $::input_of $net] net inversion
    set inverted [expr {$inverted ^ $inversion}]
  }
  return [list $net $inverted]
}

set folded 0
dict for {name entry} $gates {
  if {![regexp {^(.*)_clone_\d+$} $name -> original]} {
    continue
  }
  lassign $entry match clone
  if {![dict exists $gates $original]} {
    puts stderr "equivalence: clone $name has no gate $original"
    exit 2
  }
  set gate [lindex [dict get $gates $original] 1]
  foreach pin {GATE SCE CLK} {
    if {[buffer_source [dict get $clone $pin]] ne [buffer_source [dict get $gate $pin]]} {
      puts stderr "equivalence: clone $name takes $pin from [dict get $clone $pin], not from the source of $original"
      exit 2
    }
  }
  set branch [dict get $clone GCLK]
  set first [string first $match $body]
  set body [string replace $body $first [expr {$first + [string length $match] - 1}] ""]
  set escaped [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$} $branch]
  set declarations [regsub -all -line "^\\s*wire\\s+${escaped}\\s*;\\n" $body "" body]
  set uses [regsub -all "(\\(|\\s)${escaped}(?=\\s*\\)|\\s*;|\\s*,)" $body "\\1[dict get $gate GCLK]" body]
  if {$declarations != 1 || $uses < 1} {
    puts stderr "equivalence: branch $branch of clone $name was declared $declarations times and used $uses times"
    exit 2
  }
  incr folded
}
puts "Equivalence: $folded gate clones folded into their gates"

set channel [open $inputs/lmac.v w]
puts -nonewline $channel "$header$body"
close $channel

# --------------------------------------------------------------------
# Job
# --------------------------------------------------------------------

# An x that the RTL leaves open may take any value in the netlist
set golden_x free
set channel [open $findings r]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)} $line -> kind] && $kind in {x undriven full_case parallel_case}} {
    set golden_x dont_care
  }
}
close $channel

set libraries [join [lmap library $::env(TOOL_LIBERTY) { format '%s' $library }] ", "]

# Several clocks need the glitch rule off; crossings are signed off apart
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/lmac_ref.v', 'inputs/lmac_ref.v.boxes'\]"
puts $job "  - \['inputs/lmac.v', 'inputs/lmac_ref.v.boxes'\]"
puts $job "verilog_design1_top: 'lmac'"
puts $job "verilog_design2_top: 'lmac'"
puts $job "liberty_files: \[$libraries\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_mac, clk_cfg, clk_bb, clk_sys\]"
puts $job "control_rule: off"
if {[info exists ::env(EQUIV_RACE)] && $::env(EQUIV_RACE) ne ""} {
  puts $job "race: $::env(EQUIV_RACE)"
}
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['inputs/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# --------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------

cd $work_dir
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
set code 0
if {$status} {
  set code 1
  set error_code [dict get $options -errorcode]
  if {[lindex $error_code 0] eq "CHILDSTATUS"} { set code [lindex $error_code 2] }
}
if {$code == 0} {
  puts "Equivalence: proved, $netlist equals the RTL with scan_en held at 0"
} else {
  puts stderr "Equivalence: not proved (exit $code), see $work_dir/eqcheck.log and $work_dir/report.json"
}
exit $code

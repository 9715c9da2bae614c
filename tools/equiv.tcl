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

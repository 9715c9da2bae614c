# Written once by scripts/grade_constraints from lmac_shift.sdc of release 1.3
# (commit ab4724c) for clk_mac at 7.407 ns
# ====================================================================
# lmac_shift.sdc
# Scan shift mode constraints
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

# The tester drives every clock pin at 20 MHz with one phase, so all
# four clocks are timed together, chains across domains included.
create_clock -name clk_mac -period 50.0 [get_ports clk_mac]
create_clock -name clk_cfg -period 50.0 [get_ports clk_cfg]
create_clock -name clk_bb  -period 50.0 [get_ports clk_bb]
create_clock -name clk_sys -period 50.0 [get_ports clk_sys]

# Uncertainty
set_clock_uncertainty -setup 1.50 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Shift mode: flip-flops take their scan inputs, clock gates open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronizers bypassed by the reset ports
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------
# Port electrical
# --------------------------------------------------------------------

# Buffer drive and 10 fF on every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# --------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------

source [file join [file dirname [info script]] lmac_common.sdc]

# --------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------

# phy_cca only feeds the D pin of its synchronizer, which scan_en
# deselects here, so it stays an asynchronous input as in functional mode
set_max_delay 7.407 -ignore_clock_latency -from [get_ports phy_cca]
# phy_cca has no edge to hold against, and its value is not shifted
set_false_path -hold -from [get_ports phy_cca]

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

# Counted from the mean clock arrival at the registers once the tree exists
source /opt/signoff/sdc.tcl
foreach clock {clk_mac clk_cfg clk_bb clk_sys} {
  set edge($clock) [at_mean_arrival $clock]
}

set tester_budget 10.0

# PHY interface and its reset, clk_bb
set phy_inputs  [get_ports {phy_rx_* phy_tx_ready rst_bb_n}]
set phy_outputs [get_ports -filter "direction == output" phy_tx_*]
set_input_delay  {*}$edge(clk_bb) -max $tester_budget $phy_inputs
set_input_delay  {*}$edge(clk_bb) -min 0.0            $phy_inputs
set_output_delay {*}$edge(clk_bb) -max $tester_budget $phy_outputs
set_output_delay {*}$edge(clk_bb) -min 0.0            $phy_outputs

# AXI4-Stream and its reset, clk_sys
set stream_inputs  [get_ports -filter "direction == input"  {m_axis_rx_* s_axis_tx_* rst_sys_n}]
set stream_outputs [get_ports -filter "direction == output" {m_axis_rx_* s_axis_tx_*}]
set_input_delay  {*}$edge(clk_sys) -max $tester_budget $stream_inputs
set_input_delay  {*}$edge(clk_sys) -min 0.0            $stream_inputs
set_output_delay {*}$edge(clk_sys) -max $tester_budget $stream_outputs
set_output_delay {*}$edge(clk_sys) -min 0.0            $stream_outputs

# AXI4-Lite, interrupt and their reset, clk_cfg
set register_inputs  [get_ports -filter "direction == input"  {s_axil_* rst_cfg_n}]
set register_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay  {*}$edge(clk_cfg) -max $tester_budget $register_inputs
set_input_delay  {*}$edge(clk_cfg) -min 0.0            $register_inputs
set_output_delay {*}$edge(clk_cfg) -max $tester_budget $register_outputs
set_output_delay {*}$edge(clk_cfg) -min 0.0            $register_outputs

# Test controls and the main reset, clk_mac
set_input_delay {*}$edge(clk_mac) -max $tester_budget [get_ports {scan_en test_mode rst_mac_n}]
set_input_delay {*}$edge(clk_mac) -min 0.0            [get_ports {scan_en test_mode rst_mac_n}]

# Scan ports, on the clock of the chain's own flip-flop
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [lmac_scan_clock $port $lmac_launch_pins $lmac_capture_pins]
  if {[get_property $port direction] eq "input"} {
    set_input_delay  {*}$edge($clock) -max $tester_budget $port
    set_input_delay  {*}$edge($clock) -min 0.0            $port
  } else {
    set_output_delay {*}$edge($clock) -max $tester_budget $port
    set_output_delay {*}$edge($clock) -min 0.0            $port
  }
}

# Written once by scripts/grade_constraints from lmac_func.sdc of release 1.3
# (commit ab4724c) for clk_mac at 7.407 ns
# ====================================================================
# lmac_func.sdc
# Functional mode constraints
# ====================================================================

# --------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------

# clk_cfg is clk_mac divided by two with rising edges aligned at the
# pins, so the two are timed together both ways without exception.
create_clock -name clk_mac -period  7.407 [get_ports clk_mac]
create_clock -name clk_cfg -period 14.814 [get_ports clk_cfg]
create_clock -name clk_bb  -period 12.500 [get_ports clk_bb]
create_clock -name clk_sys -period 10.000 [get_ports clk_sys]

# Uncertainty
set_clock_uncertainty -setup 0.223 [get_clocks clk_mac]
set_clock_uncertainty -setup 0.445 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.375 [get_clocks clk_bb]
set_clock_uncertainty -setup 0.300 [get_clocks clk_sys]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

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

# A lockup latch joins two domains of one chain. The timer keeps the
# setup check on the scan input it feeds although scan_en deselects it
# here, so the path is bounded as a crossing like every other bit.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  # Scan path between unrelated clocks: latency left out
  set_max_delay 7.407 -ignore_clock_latency -from $lockups
  # Scan path between unrelated clocks: no hold between unrelated edges
  set_false_path -hold -from $lockups
}

# --------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------

# phy_cca changes at any time and only feeds its synchronizer
set_max_delay 7.407 -ignore_clock_latency -from [get_ports phy_cca]
# phy_cca has no edge to hold against
set_false_path -hold -from [get_ports phy_cca]

# Resets are asserted at any time. They reach the reset synchronizers,
# and through the clear of each early reset request the ready and valid
# outputs that fall with them.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_*]
# Reset assertion is asynchronous, so removal is not timed at the port
set_false_path -hold -from [get_ports rst_*]

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

# Counted from the mean clock arrival at the registers once the tree exists
source /opt/signoff/sdc.tcl
foreach clock {clk_mac clk_cfg clk_bb clk_sys} {
  set edge($clock) [at_mean_arrival $clock]
}

# PHY interface, clk_bb
set phy_inputs  [get_ports {phy_rx_* phy_tx_ready}]
set phy_outputs [get_ports -filter "direction == output" phy_tx_*]
set_input_delay  {*}$edge(clk_bb) -max 5.0 $phy_inputs
set_input_delay  {*}$edge(clk_bb) -min 0.0 $phy_inputs
set_output_delay {*}$edge(clk_bb) -max 5.0 $phy_outputs
set_output_delay {*}$edge(clk_bb) -min 0.0 $phy_outputs

# AXI4-Stream, clk_sys
set stream_inputs  [get_ports -filter "direction == input"  {m_axis_rx_* s_axis_tx_*}]
set stream_outputs [get_ports -filter "direction == output" {m_axis_rx_* s_axis_tx_*}]
set_input_delay  {*}$edge(clk_sys) -max 4.5 $stream_inputs
set_input_delay  {*}$edge(clk_sys) -min 0.0 $stream_inputs
set_output_delay {*}$edge(clk_sys) -max 4.5 $stream_outputs
set_output_delay {*}$edge(clk_sys) -min 0.0 $stream_outputs

# AXI4-Lite and interrupt, clk_cfg
set register_inputs  [get_ports -filter "direction == input"  s_axil_*]
set register_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay  {*}$edge(clk_cfg) -max 9.5 $register_inputs
set_input_delay  {*}$edge(clk_cfg) -min 0.0 $register_inputs
set_output_delay {*}$edge(clk_cfg) -max 9.5 $register_outputs
set_output_delay {*}$edge(clk_cfg) -min 0.0 $register_outputs

# Test controls, clk_mac
set_input_delay {*}$edge(clk_mac) -max 1.482 [get_ports {scan_en test_mode}]
set_input_delay {*}$edge(clk_mac) -min 0.0   [get_ports {scan_en test_mode}]

# Scan ports, 20% of the period of the chain's own clock
foreach port [get_ports {scan_in* scan_out*}] {
  set clock  [lmac_scan_clock $port $lmac_launch_pins $lmac_capture_pins]
  set budget [expr {0.2 * [get_property [get_clocks $clock] period]}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay  {*}$edge($clock) -max $budget $port
    set_input_delay  {*}$edge($clock) -min 0.0     $port
  } else {
    set_output_delay {*}$edge($clock) -max $budget $port
    set_output_delay {*}$edge($clock) -min 0.0     $port
  }
}

# ----------------------------------------------------------------
# pse_top.sdc: engine top constraints by mode
# ----------------------------------------------------------------
# Times in ps, capacitances in fF.

# ================================================================
# Mode
# ================================================================
# Sign-off names the mode in SIGNOFF_MODE, the flow in PSE_SDC_MODE.

if {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(PSE_SDC_MODE)]} {
  set top_mode $::env(PSE_SDC_MODE)
} else {
  error "pse_top.sdc: set SIGNOFF_MODE or PSE_SDC_MODE to func or shift"
}
if {$top_mode ni {func shift}} {
  error "pse_top.sdc: unknown mode '$top_mode'"
}

# ================================================================
# Clocks
# ================================================================

if {$top_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 941.176
}
set register_period 10000.0

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ================================================================
# Test mode
# ================================================================

# Functional operation holds both test inputs low, so every scan
# enable and clock-gate test enable is constant in this mode.
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Scan shift runs with test_mode and scan_en high, both clocks at 100 MHz.
if {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ================================================================
# On-chip variation
# ================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The counter and in-flight stores have typical views only, so they
# carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ================================================================
# Port drivers and loads
# ================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# Inputs and outputs of one interface
proc interface_ports { direction pattern } {
  return [get_ports -filter "direction == $direction" $pattern]
}

# ================================================================
# Host AXI4 master, west edge
# ================================================================

set_input_delay  {*}$core_clock -max 510 [interface_ports input host_*]
set_input_delay  {*}$core_clock -min 0   [interface_ports input host_*]
set_output_delay {*}$core_clock -max 510 [interface_ports output host_*]
set_output_delay {*}$core_clock -min 0   [interface_ports output host_*]

# ================================================================
# Local-memory AXI4 master, south-west corner
# ================================================================

set_input_delay  {*}$core_clock -max 380 [interface_ports input lmem_*]
set_input_delay  {*}$core_clock -min 0   [interface_ports input lmem_*]
set_output_delay {*}$core_clock -max 380 [interface_ports output lmem_*]
set_output_delay {*}$core_clock -min 0   [interface_ports output lmem_*]

# ================================================================
# Command and completion ports, north edge
# ================================================================

set_input_delay  {*}$core_clock -max 420 [interface_ports input {cmd_* cpl_*}]
set_input_delay  {*}$core_clock -min 0   [interface_ports input {cmd_* cpl_*}]
set_output_delay {*}$core_clock -max 420 [interface_ports output {cmd_* cpl_*}]
set_output_delay {*}$core_clock -min 0   [interface_ports output {cmd_* cpl_*}]

# ================================================================
# Key port, notch edges
# ================================================================

set_input_delay  {*}$core_clock -max 330 [interface_ports input key_*]
set_input_delay  {*}$core_clock -min 0   [interface_ports input key_*]
set_output_delay {*}$core_clock -max 330 [interface_ports output key_*]
set_output_delay {*}$core_clock -min 0   [interface_ports output key_*]

# ================================================================
# Register port, north edge, on reg_clk
# ================================================================

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_alarm}]

set_input_delay  {*}$register_clock -max 4000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# ================================================================
# Resets
# ================================================================

# Both resets assert asynchronously into two-flop synchronizers, so
# their recovery is bounded by one clk period of path delay instead of
# a clock edge, and removal does not apply. The bound counts from the
# pin: referred to the registers' mean arrival, it also took the tree's
# insertion (872.7 of its 941 ps at SS in top run 15, which left 58.5 ps
# for the 400 um from rst_n to the reset copy at lane 3).
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ================================================================
# Test ports and strap
# ================================================================
# The lanes' chain ends and engine_id pass through the top, so the
# tester or strap and the pins take a quarter of the period on each
# side and the route through the top another quarter. The last chain
# holds the reg_clk flops alone.

set register_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_test_inputs  [get_ports {scan_en test_mode engine_id[*]}]
set core_test_outputs {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_test_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set test_delay [expr {0.25 * $core_period}]

set_input_delay  {*}$core_clock -max $test_delay $core_test_inputs
set_input_delay  {*}$core_clock -min 0           $core_test_inputs
set_output_delay {*}$core_clock -max $test_delay $core_test_outputs
set_output_delay {*}$core_clock -min 0           $core_test_outputs

set register_test_delay [expr {0.25 * $register_period}]
set register_scan_in    [get_ports "scan_in\[$register_chain\]"]
set register_scan_out   [get_ports "scan_out\[$register_chain\]"]
set_input_delay  {*}$register_clock -max $register_test_delay $register_scan_in
set_input_delay  {*}$register_clock -min 0                    $register_scan_in
set_output_delay {*}$register_clock -max $register_test_delay $register_scan_out
set_output_delay {*}$register_clock -min 0                    $register_scan_out

# ================================================================
# Register-port crossing
# ================================================================

# Requests and acknowledges cross between clk and reg_clk through
# two-flop synchronizers, with address, data and read data held
# stable for the whole handshake. Each crossing path is bounded to
# one clk period of data delay instead of a clock relation, and hold
# has no meaning between the two unrelated clocks.
# In shift the tester drives both clocks from one 100 MHz source in
# phase (interface section 9), so their paths are ordinary one-period
# paths there, hold included.
if {$top_mode eq "func"} {
  # clk to reg_clk, one clk period of data delay
  set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
  # reg_clk to clk, one clk period of data delay
  set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
  # No hold between the unrelated clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  # No hold between the unrelated clocks
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
}

# The reg_clk chain's output passes the scan hold gate, whose enable
# (scan_unlock) is a clk-domain signal. It changes only during a test
# entry, which ends before the tester shifts, so that path is no
# crossing to time.
set_false_path -from [get_clocks clk] -to $register_scan_out

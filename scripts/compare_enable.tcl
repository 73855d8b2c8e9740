# ----------------------------------------------------------------
# compare_enable.tcl: compare-to-enable reserve of stepping A
# ----------------------------------------------------------------

set script_name compare_enable.tcl
source [file join [file dirname [info script]] sta_common.tcl]

set work    [setting COMPARE_WORK]
set top     [setting COMPARE_TOP]
set reserve [setting COMPARE_RESERVE_PS 94.1]
set pattern [setting COMPARE_PINS {u_counter_store.g_bank[*].u_bank.u_ram/ce_in}]

if { [catch {
  read_kit SS $work
  foreach view [glob -nocomplain [setting COMPARE_LANE_VIEWS]/pse_lane_slow.lib] {
    read_liberty $view
  }
  read_verilog [readable [setting COMPARE_NETLIST]]
  link_design $top
} message] } {
  fail "reading the design: $message"
}

set ::env(PSE_SDC_MODE) func
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
if { [catch { read_sdc [readable [setting COMPARE_SDC]] } message] } {
  fail "reading [setting COMPARE_SDC]: $message"
}
if { [catch { read_spef [readable [setting COMPARE_SPEF]] } message] } {
  fail "reading [setting COMPARE_SPEF]: $message"
}

# Enables
set pins [get_pins -quiet $pattern]
if { [llength $pins] == 0 } {
  fail "no pin matches $pattern"
}
set worst ""
foreach pin $pins {
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if { [llength $paths] == 0 } {
    fail "[get_full_name $pin] has no timed path"
  }
  set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
  puts [format "%-48s %8.1f ps" [get_full_name $pin] $slack]
  if { $worst eq "" || $slack < [lindex $worst 0] } {
    set worst [list $slack $pin [lindex $paths 0]]
  }
}
lassign $worst slack pin path
report_checks -to $pin -path_delay max -format full_clock_expanded -digits 1
if { $slack < $reserve } {
  fail [format "compare-to-enable slack %.1f ps at %s, reserve %.1f ps" $slack [get_full_name $pin] $reserve]
}
puts [format "compare_enable.tcl: PASS, worst slack %.1f ps at %s, reserve %.1f ps" $slack [get_full_name $pin] $reserve]

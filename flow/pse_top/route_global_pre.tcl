# ----------------------------------------------------------------
# route_global_pre.tcl: gated clock nets without the wide rule
# ----------------------------------------------------------------

# The tree builder gives the root net of every gated branch the double
# spacing rule. The 32 order table entries' gated branches meet west
# of the counter banks, where those rules overflowed the horizontal
# clock layer at global route. Gated branches are short, so only the
# clock ports' own trees keep the rule.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  if { [regexp {^clknet_[0-9_]*(leaf_)?(clk|clk_regs|reg_clk|reg_clk_regs)$} [$net getName]] } {
    continue
  }
  $net setNonDefaultRule NULL
  incr cleared
}
utl::info FLW 881 "route_global_pre.tcl: wide rule taken off $cleared gated clock nets"

# Delay cells on setup paths
# Hold repair after the tree left delay cells with up to 110 ps of spare
# hold slack on failing setup paths (top run 12), which shorter ones
# replace in place before routing.
source [file join [file dirname [info script]] route_global_hold_cells.tcl]
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set stepped [step_down_hold_cells $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)]
utl::info FLW 885 "route_global_pre.tcl: [dict size $stepped] delay cells stepped down"

# The swaps leave the placement estimate stale, and global routing then
# stops (EST-0104) until it is made again.
estimate_parasitics -placement

# Setup only at global route
# On top run 13, hold repair at this stage left the worst of its 2,459
# endpoints at -94 ps after 20 minutes and 330 rounds. On top run 19 it
# took hold from -78.1 to -30.8 ps with 750 delay cells in 46 minutes,
# but setup, -96.8 ps after its repair, read -465.9 ps at the stage's end,
# on an lmem_rdata input whose delay cells drove long wires (23.3 fF at
# 558 ps of slew) and which nothing repaired after the hold cells went
# in. Hold is repaired after the tree, and the routed database's ECO
# mends the rest.
source [file join [file dirname [info script]] route_global_clock.tcl]
set ::clock_balanced 0
proc repair_timing_helper { args } {
  # Delay cells stay as they are after the balance: stepped down on the
  # global route's parasitics, their moved pins stopped repair_timing
  # (EST-0104, top run 16).
  if { !$::clock_balanced } {
    balance_clock_on_routes
    balance_register_clock
    set ::clock_balanced 1
  }
  set margins [list -setup_margin $::env(SETUP_SLACK_MARGIN)]
  if { [env_var_exists_and_non_empty TNS_END_PERCENT] } {
    lappend margins -repair_tns $::env(TNS_END_PERCENT)
  }
  log_cmd repair_timing -setup {*}$margins {*}$args -verbose
}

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

# ----------------------------------------------------------------
# cts_pre_scan_enable.tcl: cts_pre, then the scan-enable fanout tree
# ----------------------------------------------------------------

source $::env(PSE_COMMON_CTS_PRE_TCL)

# The scan stage's repair_design drove the internal scan enable's
# 13,000 SE pins through one chain of 28 buffers (1.9 ns at SS). The
# chain is taken out here and the pins get a clustered tree, each
# buffer at its loads' centre. A leaf buffer drives at most
# SCAN_ENABLE_TREE_FANOUT pins, and a trunk buffer, whose loads lie
# further apart, SCAN_ENABLE_TRUNK_FANOUT buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $::env(SCAN_ENABLE_PIN) /] enable_name enable_pin
set enable_net [[[$block findInst $enable_name] findITerm $enable_pin] getNet]
set fanout $::env(SCAN_ENABLE_TREE_FANOUT)
set leaf_buffer [[ord::get_db] findMaster $::env(SCAN_ENABLE_LEAF_BUFFER)]
set trunk_buffer [[ord::get_db] findMaster $::env(SCAN_ENABLE_TRUNK_BUFFER)]

# Loads behind the old buffers
set loads {}
set old_buffers {}
set nets [list $enable_net]
while { [llength $nets] > 0 } {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        lappend old_buffers $inst
        lappend next [[$inst getFirstOutput] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set nets $next
}
foreach inst $old_buffers {
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
utl::info FLW 880 "cts_pre_scan_enable.tcl: [llength $old_buffers] buffers removed, [llength $loads] loads"

# Levels from the leaves up
set count 0
set level 0
set master $leaf_buffer
while { [llength $loads] > $fanout } {
  set inputs {}
  foreach group [split_sinks $loads $fanout] {
    incr count
    set buffer [odb::dbInst_create $block $master scan_enable_tree_$count]
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_tree_net_$count]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    lappend inputs [$buffer findITerm A]
  }
  set loads $inputs
  set master $trunk_buffer
  set fanout $::env(SCAN_ENABLE_TRUNK_FANOUT)
  incr level
}
utl::info FLW 881 "cts_pre_scan_enable.tcl: $count tree buffers in $level levels, [llength $loads] at the root"

# The trunk nets span the die, so their wires get repeaters. Case
# analysis holds the enable constant, which repair would skip, and
# cts_post.tcl reads the constraints again.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORTS)]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement


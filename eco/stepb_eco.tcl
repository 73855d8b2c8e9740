# ----------------------------------------------------------------
# stepb_eco.tcl: stepping-B functional ECO on the routed top
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STEPB_A_ODB)
read_sdc $::env(STEPB_A_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set route [expr { ![env_var_equals STEPB_SKIP_ROUTE 1] }]

# Constraints and parasitics
# As in the timing ECO, the extraction goes in before the SDC, which
# picks the port budgets' reference register by clock arrival.
# A placed database without extraction may be patched for a trial, with
# STEPB_A_SPEF left empty.
if { [env_var_exists_and_non_empty STEPB_A_SPEF] } {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(STEPB_A_SPEF)
  }
} else {
  utl::warn FLW 920 "stepb_eco.tcl: no extraction given, timing without wire parasitics"
}
set ::clock_tree_built 1
read_sdc $::env(PSE_SDC_FILE)

utl::info FLW 901 "stepb_eco.tcl: stepping A as loaded"
report_worst_slack -max
report_worst_slack -min
report_tns

# Placement before the change, to count moved cells
set start_location {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    dict set start_location [$inst getName] [$inst getLocation]
  }
}

remove_fillers
if { $route } {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# ================================================================
# Logic patch
# ================================================================
# eco/stepb_patch.py writes the edits as calls of the procs below.
# Names come as the netlist spells them, so brackets are escaped for
# the database.

proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if { $inst == "NULL" } {
    set inst [$::block findInst $name]
  }
  if { $inst == "NULL" } {
    utl::error FLW 902 "stepb_eco.tcl: no cell $name in the database"
  }
  return $inst
}

proc find_net { name } {
  set net [$::block findNet [db_name $name]]
  if { $net == "NULL" } {
    set net [$::block findNet $name]
  }
  if { $net == "NULL" } {
    utl::error FLW 903 "stepb_eco.tcl: no net $name in the database"
  }
  return $net
}

proc find_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 904 "stepb_eco.tcl: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc touch { net } {
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set ::touched [$net getName] 1
  }
}

set touched   {}
set new_cells {}
set new_flops {}
set dead_seed {}

proc eco_net { name } {
  odb::dbNet_create $::block $name
}

proc eco_cell { name master_name } {
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 905 "stepb_eco.tcl: no master $master_name"
  }
  odb::dbInst_create $::block $master [db_name $name]
  lappend ::new_cells [db_name $name]
}

proc eco_release { name pin } {
  set iterm [find_iterm [find_inst $name] $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_pin { name pin net_name } {
  set iterm [find_iterm [find_inst $name] $pin]
  set net [find_net $net_name]
  touch [$iterm getNet]
  touch $net
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_flop { name } {
  lappend ::new_flops [db_name $name]
}

proc eco_dead { name } {
  lappend ::dead_seed [db_name $name]
}

source $::env(STEPB_PATCH)
utl::info FLW 906 "stepb_eco.tcl: [llength $new_cells] cells and [llength $new_flops] flops from the patch"

# Dead logic
# A cell whose outputs drive nothing any more is removed, and so are
# the cells before it that only it read. Registers, macros, clock-tree
# cells and clock gates stay whatever they drive.
proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

set removed 0
set work $dead_seed
while { [llength $work] > 0 } {
  set work [lassign $work name]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
       || [string match clk* $name] } {
    continue
  }
  set alive 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] && [has_loads $net] } {
      set alive 1
    } elseif { [$iterm isInputSignal] } {
      lappend inputs $net
    }
  }
  if { $alive } {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if { $driver != "NULL" } {
      lappend work [[$driver getInst] getName]
    }
  }
}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset touched $net_name
  }
}
utl::info FLW 907 "stepb_eco.tcl: $removed cells of the old cones removed"

# Copies that the patch left without loads went with the dead logic.
set new_cells [lmap name $new_cells {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  set inst
}]
set new_flops [lmap name $new_flops { find_inst $name }]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc mean_point { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]
}

# Legalizes the given cells with every other placed cell locked
proc legalize_alone { movable } {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $movable } {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}

# ================================================================
# Placement at the connected cells
# ================================================================
# The logic that stepping B changes reads and writes the order table,
# which the placer put 60 to 90 um west of the ECO area. Placed inside
# the area, the new cells' nets crossed that distance unbuffered and
# setup missed by 4.4 ns (runs/stepb_01_eco.rst). Each new cell
# therefore starts at the mean of the pins that it connects to, new
# cells' positions found by repeated averaging, and every other cell
# is locked while the legalizer places them. A new cell without any
# old neighbour starts in the ECO area.

set eco_box ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box xMax] - [$box xMin] == 20 * $dbu
       && [$box yMax] - [$box yMin] == 20 * $dbu } {
    set eco_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { $eco_box eq "" } {
  utl::error FLW 908 "stepb_eco.tcl: no 20 x 20 um soft blockage for the ECO area"
}
lassign $eco_box eco_x0 eco_y0 eco_x1 eco_y1
utl::info FLW 909 [format "stepb_eco.tcl: ECO area %.3f %.3f %.3f %.3f um" \
  [expr { $eco_x0 / double($dbu) }] [expr { $eco_y0 / double($dbu) }] \
  [expr { $eco_x1 / double($dbu) }] [expr { $eco_y1 / double($dbu) }]]
set eco_center [list [expr { ($eco_x0 + $eco_x1) / 2 }] [expr { ($eco_y0 + $eco_y1) / 2 }]]

set fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

# Old pins and new neighbours of each new cell
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set anchors {}
set neighbours {}
foreach inst $new_cells {
  set name [$inst getName]
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if { $other_name eq $name } {
        continue
      }
      if { [dict exists $is_new $other_name] } {
        lappend others $other_name
      } else {
        lappend points [center [$other getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  dict set anchors $name $points
  dict set neighbours $name $others
}

set position {}
foreach inst $new_cells {
  set points [dict get $anchors [$inst getName]]
  if { [llength $points] == 0 } {
    dict set position [$inst getName] $eco_center
  } else {
    dict set position [$inst getName] [mean_point $points]
  }
}
for { set round 0 } { $round < 30 } { incr round } {
  set next {}
  foreach inst $new_cells {
    set name [$inst getName]
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $position $other]
    }
    if { [llength $points] == 0 } {
      dict set next $name [dict get $position $name]
    } else {
      dict set next $name [mean_point $points]
    }
  }
  set position $next
}

foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr { round($x - [$master getWidth] / 2) }] [expr { round($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
}
if { [llength $new_cells] > 0 } {
  set_placement_padding -instances [get_cells [lmap inst $new_cells { $inst getName }]] -left 1 -right 1
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ================================================================
# Clock
# ================================================================
# Each new flop takes the nearest leaf buffer of the clk tree that no
# clock gate feeds. The tree itself is not changed.

proc clock_root { net } {
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return ""
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set clock_port [expr { [env_var_exists_and_non_empty STEPB_CLOCK_PORT] ? $::env(STEPB_CLOCK_PORT) : "clk" }]
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf* [$inst getName]] } {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if { $out != "NULL" && [clock_root $out] eq $clock_port } {
    lappend leaves $inst
  }
}
# The leaf is chosen by clock arrival as well as distance: the nearest
# leaf put u_order_table.admit_borrow, a port register, 147 ps ahead of
# the mean (ECO route 1, runs/stepb_02_eco.rst). Each leaf within
# STEPB_LEAF_REACH um (30) is scored by its sinks' mean late arrival
# off the mean of all the clock's register sinks, plus 1 ps per um of
# distance, plus the amount by which its worst sink slew exceeds 70 ps.
# Without an extraction the nearest leaf is taken.
set reach [expr { ([env_var_exists_and_non_empty STEPB_LEAF_REACH] ? $::env(STEPB_LEAF_REACH) : 30) * $dbu }]
proc leaf_sinks { leaf } {
  set sinks {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst isBlock] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if { [llength $pin] == 1 } {
      lappend sinks $pin
    }
  }
  return $sinks
}
set leaf_arrival {}
set leaf_slew {}
set all_arrivals {}
if { [env_var_exists_and_non_empty STEPB_A_SPEF] } {
  foreach leaf $leaves {
    set arrivals {}
    set worst_slew 0.0
    foreach pin [leaf_sinks $leaf] {
      set arrival [get_property $pin arrival_max_rise]
      if { $arrival eq "" || $arrival eq "INF" } {
        continue
      }
      lappend arrivals $arrival
      catch {
        set slew [get_property $pin slew_max]
        if { $slew > $worst_slew } {
          set worst_slew $slew
        }
      }
    }
    if { [llength $arrivals] > 0 } {
      dict set leaf_arrival [$leaf getName] [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      dict set leaf_slew [$leaf getName] $worst_slew
      lappend all_arrivals {*}$arrivals
    }
  }
}
set target ""
if { [llength $all_arrivals] > 0 } {
  set target [expr { [tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals] }]
  utl::info FLW 924 [format "stepb_eco.tcl: %d clock sinks on %d leaves, mean late arrival %.1f ps" \
    [llength $all_arrivals] [dict size $leaf_arrival] $target]
}
foreach flop $new_flops {
  set best ""
  foreach leaf $leaves {
    set span [distance [center $leaf] [center $flop]]
    if { $target ne "" } {
      if { $span > $reach || ![dict exists $leaf_arrival [$leaf getName]] } {
        continue
      }
      set cost [expr { abs([dict get $leaf_arrival [$leaf getName]] - $target) + double($span) / $dbu \
        + max(0.0, [dict get $leaf_slew [$leaf getName]] - 70.0) }]
    } else {
      set cost $span
    }
    if { $best eq "" || $cost < [lindex $best 2] } {
      set best [list $span $leaf $cost]
    }
  }
  if { $best eq "" } {
    utl::error FLW 910 "stepb_eco.tcl: no leaf buffer of $clock_port"
  }
  set leaf_name [[lindex $best 1] getName]
  set leaf_net [[[lindex $best 1] findITerm Y] getNet]
  [$flop findITerm CLK] connect $leaf_net
  touch $leaf_net
  utl::info FLW 911 [format "stepb_eco.tcl: %s/CLK on %s, %.1f um away, %d loads, sinks at %s ps, worst slew %s ps" \
    [$flop getName] [$leaf_net getName] [expr { [lindex $best 0] / double($dbu) }] \
    [expr { [llength [$leaf_net getITerms]] - 1 }] \
    [expr { [dict exists $leaf_arrival $leaf_name] ? [format %.1f [dict get $leaf_arrival $leaf_name]] : "-" }] \
    [expr { [dict exists $leaf_slew $leaf_name] ? [format %.1f [dict get $leaf_slew $leaf_name]] : "-" }]]
}

# ================================================================
# Scan
# ================================================================
# A new flop goes into the chain right after a chain flop near it,
# preferably one on its own leaf buffer, so that both scan wires stay
# short and the new shift hop sees no skew. In ECO route 5 the new flops
# went last on their chains and drove the chains' hold gates near the
# scan ports through a BUFx2, 603.6 ps of slew at u_scan_hold_16/A.
# Chains of SCAN_OWN_CHAINS flops (key material) take no other flops.

# Flops of a chain from its tail, each with the pin on its output net
# that leads to the next flop or the tail
proc chain_links { tail_iterm } {
  set links {}
  set iterm $tail_iterm
  while { [llength $links] < 10000 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend links [list $inst $iterm]
      set iterm [$inst findITerm SI]
      continue
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" } {
      break
    }
  }
  return $links
}

set next_pin {}
set chain_of {}
set chain_size {}
for { set chain 0 } { $chain < $::env(SCAN_CHAINS) } { incr chain } {
  lassign [split [format $::env(SCAN_TAIL_PIN) $chain] /] tail_name tail_pin
  set tail [$block findInst $tail_name]
  if { $tail == "NULL" } {
    continue
  }
  set links [chain_links [$tail findITerm $tail_pin]]
  if { [llength $links] == 0 } {
    continue
  }
  set last [lindex $links 0 0]
  if { [clock_root [[$last findITerm CLK] getNet]] ne $clock_port } {
    continue
  }
  set own 0
  foreach pattern [env_var_or_empty SCAN_OWN_CHAINS] {
    if { [string match $pattern [string map {\\ {}} [$last getName]]] } {
      set own 1
    }
  }
  if { $own } {
    continue
  }
  dict set chain_size $chain [llength $links]
  foreach link $links {
    lassign $link flop iterm
    dict set next_pin $flop $iterm
    dict set chain_of $flop $chain
  }
}
if { [dict size $next_pin] == 0 } {
  utl::error FLW 912 "stepb_eco.tcl: no scan chain of $clock_port"
}

set chain_limit [expr { $::env(SCAN_CHAIN_MAX) + 3 }]
foreach flop $new_flops {
  set leaf_net [[$flop findITerm CLK] getNet]
  set best ""
  dict for {before iterm} $next_pin {
    set chain [dict get $chain_of $before]
    if { [dict get $chain_size $chain] >= $chain_limit } {
      continue
    }
    set other_leaf [expr { [[$before findITerm CLK] getNet] ne $leaf_net }]
    set span [distance [center $before] [center $flop]]
    set cost [expr { $other_leaf * 1e9 + $span }]
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $other_leaf $span $before $iterm $chain]
    }
  }
  if { $best eq "" } {
    utl::error FLW 913 "stepb_eco.tcl: every chain of $clock_port holds $chain_limit flops"
  }
  lassign $best cost other_leaf span before iterm chain
  set before_net [[$before findITerm QN] getNet]
  [$flop findITerm SI] connect $before_net
  [$flop findITerm SE] connect [[$before findITerm SE] getNet]
  $iterm disconnect
  $iterm connect [[$flop findITerm QN] getNet]
  touch $before_net
  touch [[$flop findITerm QN] getNet]
  touch [[$flop findITerm SE] getNet]
  dict set next_pin $before [$flop findITerm SI]
  dict set next_pin $flop $iterm
  dict set chain_of $flop $chain
  dict incr chain_size $chain
  utl::info FLW 914 [format "stepb_eco.tcl: %s on chain %d after %s (%.1f um, %s leaf), %d flops" \
    [$flop getName] $chain [$before getName] [expr { $span / double($dbu) }] \
    [expr { $other_leaf ? "another" : "the same" }] [dict get $chain_size $chain]]
}

# ================================================================
# Sizing of the new cells
# ================================================================
# Synthesis gave the patch its smallest RVT cells. Each new gate takes
# the LVT cell of its family whose drive is the first to reach one unit
# for every 5 fF of load, the load being the sinks' pin capacitance and
# the net's half perimeter at the platform's 0.173 fF/um, times
# STEPB_LOAD_MARGIN (1.25) for the routed wire's detours: in ECO route 5
# a new gate sized on the half perimeter drove 23.08 fF against its
# 23.04 fF limit. The timing repair of the flow could not be held to the
# new cells on this database: with every old cell under dont_touch it had
# not ended its first pass over 612 endpoints after 12 minutes.
set load_margin [expr { [env_var_exists_and_non_empty STEPB_LOAD_MARGIN] ? $::env(STEPB_LOAD_MARGIN) : 1.25 }]

proc drive_of { token } {
  if { [string index $token 0] eq "p" } {
    set token "0$token"
  }
  return [string map {p .} $token]
}

proc dont_use { name } {
  foreach pattern [env_var_or_empty DONT_USE_CELLS] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Input capacitance of a library pin in fF, 0.6 where none is found
proc pin_cap { master pin } {
  set key "[$master getName]/$pin"
  if { ![dict exists $::pin_caps $key] } {
    set cap 0.6
    catch {
      set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
      if { $lib_pin ne "" } {
        set cap [get_property $lib_pin capacitance]
      }
    }
    dict set ::pin_caps $key $cap
  }
  return [dict get $::pin_caps $key]
}
set pin_caps {}

proc pin_names { master } {
  lsort [lmap mterm [$master getMTerms] { $mterm getName }]
}

# Load of a net in fF: pin capacitance and the half perimeter
proc net_load { net } {
  set load 0.0
  set x0 ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    if { $x0 eq "" } {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr { min($x0, $x) }]
    set y0 [expr { min($y0, $y) }]
    set x1 [expr { max($x1, $x) }]
    set y1 [expr { max($y1, $y) }]
    if { [$iterm isInputSignal] } {
      set load [expr { $load + [pin_cap [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]] }]
    }
  }
  if { $x0 eq "" } {
    return 0.0
  }
  return [expr { $load + 0.173 * (($x1 - $x0) + ($y1 - $y0)) / double($::dbu) }]
}

# Load of the given input pins in fF, with the wire from the point given
proc iterms_load { iterms start } {
  set load 0.0
  set points [list $start]
  foreach iterm $iterms {
    lappend points [center [$iterm getInst]]
    set load [expr { $load + [pin_cap [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]] }]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                 + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  expr { $load + 0.173 * $span / double($::dbu) }
}

# A new buffer beside a cell, taking the given loads off a net
proc buffer_loads { net loads master name beside } {
  set buffer_net [odb::dbNet_create $::block "${name}_net"]
  set buffer [odb::dbInst_create $::block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffer_net
  }
  touch $net
  touch $buffer_net
  lassign [center $beside] x y
  $buffer setLocation [expr { round($x - [$master getWidth] / 2) }] [expr { round($y - [$master getHeight] / 2) }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# First option of a family whose drive covers the load, else the largest
proc pick_drive { options master load } {
  set choice ""
  foreach option [lsort -real -index 0 $options] {
    lassign $option drive candidate
    if { $master ne "" && [pin_names $candidate] ne [pin_names $master] } {
      continue
    }
    set choice $candidate
    if { $drive * 5.0 >= $load } {
      break
    }
  }
  return $choice
}

if { ![env_var_equals STEPB_SKIP_SIZING 1] } {
  set families {}
  set flop_families {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if { ![regexp {^(.+)x([0-9p]+)_ASAP7_75t_L$} [$master getName] -> base token] } {
        continue
      }
      if { ![dont_use [$master getName]] } {
        dict lappend families $base [list [drive_of $token] $master]
      }
      if { $base eq "SDFH" } {
        dict lappend flop_families $base [list [drive_of $token] $master]
      }
    }
  }
  set sized 0
  foreach inst $new_cells {
    set master [$inst getMaster]
    if { [$master isSequential]
         || ![regexp {^(.+)x([0-9p]+)_ASAP7_75t_[RLS]+$} [$master getName] -> base token]
         || ![dict exists $families $base] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set load [expr { $load_margin * [net_load [$output getNet]] }]
    set choice [pick_drive [dict get $families $base] $master $load]
    if { $choice ne "" && $choice ne $master } {
      $inst swapMaster $choice
      incr sized
    }
  }
  utl::info FLW 921 "stepb_eco.tcl: $sized new cells sized for their loads"

  # ================================================================
  # Buffers of the new flops
  # ================================================================
  # In ECO route 5 admit_borrow drove its 42 loads (38.0 fF) straight
  # from an SDFHx1 at 184 ps of slew and started 113 failing paths. Each
  # new flop therefore drives a buffer beside it, which takes every load
  # but the scan path, sized as above.
  set flop_buffers {}
  foreach flop $new_flops {
    set net [[$flop findITerm QN] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}
           && $iterm ne [dict get $next_pin $flop] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set buffer_master [pick_drive [dict get $families BUF] "" \
      [expr { $load_margin * [iterms_load $loads [center $flop]] }]]
    set buffer [buffer_loads $net $loads $buffer_master "eco_b_flop_buffer_[llength $flop_buffers]" $flop]
    lappend new_cells $buffer
    lappend flop_buffers $buffer
    utl::info FLW 929 [format "stepb_eco.tcl: %s drives %d loads through %s (%s)" \
      [$flop getName] [llength $loads] [$buffer getName] [$buffer_master getName]]
  }

  set new_set {}
  foreach inst $new_cells {
    dict set new_set $inst 1
  }
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_set $inst] } {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# ================================================================
# Setup: threshold swaps
# ================================================================
# Every ASAP7 cell has an SLVT twin on the same footprint and pins, so
# a swap moves nothing and counts as a resized cell, not an inserted or
# displaced one. Cells on paths under the margin take it, with the
# placement estimate on every net. Clock-tree cells and clock gates
# stay as they are, since the clock tree is frozen.

proc on_clock { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

# ================================================================
# Old drivers of the patch's loads
# ================================================================
# The patch hangs new loads on old nets. In ECO route 3 an INVx1 that
# took four new loads (71.7 um of half perimeter) and an AND4x1 that
# took two (127.5 um) lay on 327 and 197 of the 560 failing paths, and
# old hold cells (HB4xp67) drove 22.5 fF at 532 ps of slew
# (runs/stepb_03_eco.rst). Each old driver whose net the new loads
# take beyond both its old load and its drive at one unit for every
# 5 fF (pin capacitance plus the half perimeter at 0.173 fF/um) is
# handled, the largest such excess per unit of drive first. A
# combinational cell or a scan flop takes the first LVT drive of its
# family that covers the load where the wider cell fits on free sites to
# its right (resized in place, nothing moves). In ECO route 5 the
# blocked flops (SDFHx1) took two new loads each and blocked[10] drove
# 38.6 fF at 500 ps of slew into A's admission. Otherwise the new loads go
# behind a new LVT buffer beside the old driver, sized the same way for
# the wire from there, while STEPB_ECO_LIMIT less STEPB_SPARE (0) leaves
# room for new cells. A buffer at the new loads' centre (ECO route 4)
# left the long wire on the old driver: hold37422 (HB4xp67) drove
# 20.2 fF where stepping A's net had 0.5 fF.
# Scan pins (SI, SE) of the new flops are left out of the new loads.

# The load of a net without the new loads
proc old_net_load { net new_loads } {
  set kept [lmap iterm [$net getITerms] { expr { $iterm in $new_loads ? [continue] : $iterm } }]
  if { [llength $kept] < 2 } {
    return 0.0
  }
  set inputs [lmap iterm $kept { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set load 0.0
  foreach iterm $inputs {
    set load [expr { $load + [pin_cap [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]] }]
  }
  set xs [lmap iterm $kept { lindex [center [$iterm getInst]] 0 }]
  set ys [lmap iterm $kept { lindex [center [$iterm getInst]] 1 }]
  expr { $load + 0.173 * (([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                        + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu) }
}

if { ![env_var_equals STEPB_SKIP_SIZING 1] } {
  set cell_limit [expr { [env_var_exists_and_non_empty STEPB_ECO_LIMIT] ? $::env(STEPB_ECO_LIMIT) : 300 }]
  set spare [expr { [env_var_exists_and_non_empty STEPB_SPARE] ? $::env(STEPB_SPARE) : 0 }]
  set budget [expr { $cell_limit - [llength $new_cells] - $spare }]

  set new_names {}
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  foreach inst $new_flops {
    dict set new_names [$inst getName] 1
  }

  # Occupied spans of each row, and the rows' extents
  set occupied {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" } {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  proc fits_right { inst width } {
    set box [$inst getBBox]
    set y [$box yMin]
    set x0 [$box xMax]
    set x1 [expr { [$box xMin] + $width }]
    if { $x1 <= $x0 } {
      return 1
    }
    set inside 0
    if { [dict exists $::row_spans $y] } {
      foreach span [dict get $::row_spans $y] {
        if { [lindex $span 0] <= [$box xMin] && $x1 <= [lindex $span 1] } {
          set inside 1
        }
      }
    }
    if { !$inside } {
      return 0
    }
    foreach span [dict get $::occupied $y] {
      if { [lindex $span 0] < $x1 && [lindex $span 1] > $x0 } {
        return 0
      }
    }
    return 1
  }

  # Reset nets go first, and their new loads always go behind a buffer.
  # In shift mode the reset bypass times the reset root from the rst_n
  # port, which the functional timing here does not see: in ECO route 4
  # its new loads were left unbuffered and shift setup fell from -134.0
  # to -229.1 ps, and in route 5 the root's inverter took three new loads
  # that its drive seemed to cover, on 307 failing paths. A net counts as
  # a reset net if it is named in STEPB_FIRST_NETS or is driven from one
  # by an inverter or buffer.
  set first_nets [expr { [env_var_exists_and_non_empty STEPB_FIRST_NETS] ? $::env(STEPB_FIRST_NETS) : "core_rst_n" }]
  proc is_first_net { net } {
    if { [$net getName] in $::first_nets } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    expr { $input != "NULL" && [$input getNet] != "NULL" && [[$input getNet] getName] in $::first_nets }
  }

  set weak {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set driver_inst [$driver getInst]
    if { [dict exists $new_names [$driver_inst getName]] || [[$driver_inst getMaster] isBlock] } {
      continue
    }
    set new_loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]
           && [[$iterm getMTerm] getName] ni {SI SE} } {
        lappend new_loads $iterm
      }
    }
    if { [llength $new_loads] == 0
         || ![regexp {^(.+)x([0-9p]+)_ASAP7_75t_[RLS]+$} [[$driver_inst getMaster] getName] -> base token] } {
      continue
    }
    set drive [drive_of $token]
    set load [net_load $net]
    set old_load [old_net_load $net $new_loads]
    set added [expr { $load - max($old_load, $drive * 5.0) }]
    set first [is_first_net $net]
    if { $added > 0 || $first } {
      lappend weak [list [expr { max($added, 0.0) / $drive }] $net $driver_inst $base $load $new_loads $first]
    }
  }

  set upsized 0
  set drive_buffers {}
  set unmet {}
  # A resize in place must raise the drive or go from RVT to LVT, and an
  # SLVT cell stays SLVT: in ECO route 4 the reset root's OA21x2 went from
  # SLVT to LVT at the same drive.
  proc master_drive { master } {
    if { [regexp {x([0-9p]+)_ASAP7_75t_[RLS]+$} [$master getName] -> token] } {
      return [drive_of $token]
    }
    return 0
  }
  foreach entry [lsort -integer -decreasing -index 6 [lsort -real -decreasing -index 0 $weak]] {
    lassign $entry shortfall net driver_inst base load new_loads first
    set master [$driver_inst getMaster]
    set options [expr { [$master isSequential] ? $flop_families : $families }]
    if { !$first && ![on_clock $driver_inst] && [dict exists $options $base] } {
      set choice [pick_drive [dict get $options $base] $master $load]
      if { $choice ne "" && [string match *_ASAP7_75t_SL [$master getName]] } {
        set twin [$db findMaster [regsub {_ASAP7_75t_L$} [$choice getName] _ASAP7_75t_SL]]
        if { $twin != "NULL" } {
          set choice $twin
        }
      }
      set faster [expr { $choice ne "" && ([master_drive $choice] > [master_drive $master]
        || ([master_drive $choice] == [master_drive $master] && [string match *_ASAP7_75t_R [$master getName]])) }]
      if { $faster && [fits_right $driver_inst [$choice getWidth]] } {
        $driver_inst swapMaster $choice
        set box [$driver_inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
        touch $net
        incr upsized
        utl::info FLW 928 [format "stepb_eco.tcl: %s resized in place from %s to %s for %.1f fF" \
          [$driver_inst getName] [$master getName] [$choice getName] $load]
        continue
      }
    }
    if { $budget <= 0 } {
      lappend unmet [format "%s (%s, %.1f fF)" [$driver_inst getName] [$master getName] $load]
      continue
    }
    set new_load [expr { $load_margin * [iterms_load $new_loads [center $driver_inst]] }]
    set buffer_master [pick_drive [dict get $families BUF] "" $new_load]
    set buffer [buffer_loads $net $new_loads $buffer_master "eco_b_drive_[llength $drive_buffers]" $driver_inst]
    lappend new_cells $buffer
    lappend drive_buffers $buffer
    incr budget -1
    utl::info FLW 927 [format "stepb_eco.tcl: %s (%s, %.1f fF) drives %d new loads through %s (%s, %.1f fF)" \
      [$driver_inst getName] [$master getName] $load [llength $new_loads] [$buffer getName] \
      [$buffer_master getName] $new_load]
  }
  # The legalizer runs even without new buffers, since its view of the
  # rows must take the cells resized in place, or the fillers placed at
  # the end overlap them (a trial on a tree-stage database).
  if { [llength $drive_buffers] > 0 } {
    set_placement_padding -instances [get_cells [lmap inst $drive_buffers { $inst getName }]] -left 1 -right 1
  }
  legalize_alone $drive_buffers
  check_placement -verbose
  utl::info FLW 926 [format "stepb_eco.tcl: %d old drivers short of their new loads, %d resized in place, %d behind new buffers, %d left: %s" \
    [llength $weak] $upsized [llength $drive_buffers] [llength $unmet] [join [lrange $unmet 0 9] ", "]]
}

if { ![env_var_equals STEPB_SKIP_SIZING 1] } {
  set margin [expr { [env_var_exists_and_non_empty STEPB_SETUP_MARGIN] ? $::env(STEPB_SETUP_MARGIN) : 10 }]
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  set swapped {}
  for { set round 1 } { $round <= 10 } { incr round } {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin]
    set candidates {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [$pin is_top_level_port] } {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if { [on_clock $inst] } {
          continue
        }
        if { [regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base] } {
          set twin [$db findMaster ${base}_ASAP7_75t_SL]
          if { $twin != "NULL" } {
            dict set candidates $inst $twin
          }
        }
      }
    }
    if { [dict size $candidates] == 0 } {
      break
    }
    dict for {inst twin} $candidates {
      $inst swapMaster $twin
      dict set swapped $inst 1
    }
    utl::info FLW 922 [format "stepb_eco.tcl: setup round %d, %d paths under %.1f ps, %d cells to SLVT" \
      $round [llength $paths] $margin [dict size $candidates]]
  }
  utl::info FLW 923 "stepb_eco.tcl: [dict size $swapped] cells swapped to SLVT"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

set outside 0
foreach inst $new_cells {
  set box [$inst getBBox]
  if { [$box xMin] < $eco_x0 || [$box xMax] > $eco_x1 || [$box yMin] < $eco_y0 || [$box yMax] > $eco_y1 } {
    incr outside
  }
}

# The logic is final here, so the netlist for the comparison with B
# is written before routing.
write_verilog $::env(RESULTS_DIR)/6_stepb.v

# ================================================================
# Routing
# ================================================================
# The nets of every cell within about 1 um of a new one are routed
# again as well, since the new cell may cover their access points or
# wires. Cells are binned on a 1 um grid for this, and macros keep
# their wires. Bins of 2 um took 9,340 nets once the new cells stood
# among the order table's cells. Routing only the 706 changed nets and
# leaving the conflicts to the router's repair left 7,426 markers
# against 2,396 (runs/stepb_02_eco.rst).
set bin [expr { 1 * $dbu }]
set near {}
foreach new $new_cells {
  set box [$new getBBox]
  for { set bx [expr { [$box xMin] / $bin - 1 }] } { $bx <= [$box xMax] / $bin + 1 } { incr bx } {
    for { set by [expr { [$box yMin] / $bin - 1 }] } { $by <= [$box yMax] / $bin + 1 } { incr by } {
      dict set near $bx,$by 1
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set hit 0
  for { set bx [expr { [$box xMin] / $bin }] } { $bx <= [$box xMax] / $bin && !$hit } { incr bx } {
    for { set by [expr { [$box yMin] / $bin }] } { $by <= [$box yMax] / $bin } { incr by } {
      if { [dict exists $near $bx,$by] } {
        set hit 1
        break
      }
    }
  }
  if { $hit } {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
utl::info FLW 915 "stepb_eco.tcl: [dict size $touched] nets to route again"

if { $route } {
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  # With STEPB_ROUTE_ALL = 1 every signal net is routed again from its
  # guide, clock and supply nets keeping their wires. The order table's
  # select nets of 40 to 51 pins, ripped up among fixed neighbours,
  # kept 2,396 markers in ECO route 1 (runs/stepb_02_eco.rst). The
  # wires go after the incremental global route, which otherwise takes
  # every net without a wire as changed and maze-routes them all again
  # (still running after 33 minutes on one thread).
  if { [env_var_equals STEPB_ROUTE_ALL 1] } {
    set cleared 0
    foreach net [$block getNets] {
      if { [$net getSigType] eq "SIGNAL" && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    utl::info FLW 925 "stepb_eco.tcl: wires of $cleared signal nets removed, to be routed again from their guides"
  }

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_stepb_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # A pin without an access point (DRT-1231) can stop the router on a
  # net that was not touched, once at the start and again at a later
  # iteration (stepping B on top run 17's ECO database). The wires of
  # every net of such a pin's cell are then removed and the route is run
  # again, up to five times.
  set stuck {}
  for { set attempt 1 } { [catch { detailed_route {*}$route_args } route_error] } { incr attempt } {
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set found {}
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
      lappend found [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
    }
    close $log
    set new_stuck [lsort -unique [lmap name $found { expr { $name in $stuck ? [continue] : $name } }]]
    if { [llength $new_stuck] == 0 || $attempt > 5 } {
      error $route_error
    }
    foreach name $new_stuck {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        error "stepb_eco.tcl: no cell $name for a pin without access point"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lappend stuck $name
    }
    utl::warn FLW 916 "stepb_eco.tcl: route stopped at pins of [llength $new_stuck] cells without access, their nets routed again"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ================================================================
# Result
# ================================================================

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_location $name] && [dict get $start_location $name] ne [$inst getLocation] } {
    incr moved
  }
}
set added [llength $new_cells]
utl::info FLW 917 "stepb_eco.tcl: $added cells added ([llength $new_flops] flops), $moved moved, $removed removed, $outside outside the ECO area"
utl::info FLW 918 "stepb_eco.tcl: [expr { $added + $moved }] cells inserted or displaced, limit 300"

# New nets carry no parasitics here; the final report extracts them.
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
set limit [expr { [env_var_exists_and_non_empty STEPB_ECO_LIMIT] ? $::env(STEPB_ECO_LIMIT) : 300 }]
if { $added + $moved > $limit } {
  utl::error FLW 919 "stepb_eco.tcl: [expr { $added + $moved }] cells inserted or displaced, above $limit"
}

# ----------------------------------------------------------------
# cts_post.tcl: macro clocks, port budgets and repair after the tree
# ----------------------------------------------------------------

set block [ord::get_db_block]

# Clock port that a net reaches without a clock gate, if any
proc ungated_clock_root { net } {
  while { 1 } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if { [$master isSequential] || [string match ICG* [$master getName]] } {
      return ""
    }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "" } {
      return ""
    }
    set net $input
  }
}

# Macro clock pins
# Each SRAM clock pin joins the nearest leaf net of the ungated
# register tree, so it is clocked with the flops around it. With
# CTS_MACRO_LEAF_REACH (um), it joins instead the leaf within that reach
# whose clock arrives nearest CTS_MACRO_LEAF_LEAD ps ahead of the
# registers' mean, distance costing CTS_MACRO_LEAF_PS_PER_UM a um: the
# nearest leaf put the top's SRAMs 33 to 96 ps after the mean (top run
# 13), which their inputs' hold at FF did not allow.
set leaf_by_arrival [env_var_exists_and_non_empty CTS_MACRO_LEAF_REACH]
if { $leaf_by_arrival } {
  set ::clock_tree_built 1
  read_sdc $::env(PSE_SDC_FILE)
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set leaf_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(CTS_MACRO_LEAF_LEAD)}]
  utl::info FLW 859 [format "cts_post.tcl: SRAM clock pins aimed at %.1f ps" $leaf_target]
}
set partition_pattern [expr {[env_var_exists_and_non_empty CTS_PARTITIONS] ? $::env(CTS_PARTITIONS) : ""}]
set partition_pins {}
foreach entry $::cts_macro_pins {
  lassign $entry inst_name pin_name root_port
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if { $partition_pattern ne "" && [string match $partition_pattern [[[$iterm getInst] getMaster] getName]] } {
    lappend partition_pins $entry
    continue
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach inst [$block getInsts] {
    if { ![string match clkbuf* [$inst getName]] } {
      continue
    }
    set output [[$inst getFirstOutput] getNet]
    set has_register 0
    foreach load [$output getITerms] {
      set master [[$load getInst] getMaster]
      if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
        set has_register 1
        break
      }
    }
    if { !$has_register || [ungated_clock_root $output] ne $root_port } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    set cost $distance
    if { $leaf_by_arrival } {
      set distance_um [expr {double($distance) / [$block getDbUnitsPerMicron]}]
      if { $distance_um > $::env(CTS_MACRO_LEAF_REACH) } {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]] arrival_max_rise]
      set cost [expr {abs($arrival - $leaf_target) + $::env(CTS_MACRO_LEAF_PS_PER_UM) * $distance_um}]
    }
    if { $best eq "" || $cost < [lindex $best 3] } {
      set best [list $distance $output $inst $cost]
    }
  }
  if { $best eq "" } {
    utl::error FLW 862 "cts_post.tcl: no leaf of the $root_port tree for $inst_name/$pin_name"
  }
  lassign $best distance net buffer
  $iterm connect $net
  if { $leaf_by_arrival } {
    utl::info FLW 858 [format "cts_post.tcl: %s/%s on a leaf at %.1f ps" $inst_name $pin_name \
      [get_property [get_pins [$buffer getName]/[[[$buffer getFirstOutput] getMTerm] getName]] arrival_max_rise]]
  }
  utl::info FLW 863 [format "cts_post.tcl: %s/%s on %s (%s, %.1f um away)" $inst_name $pin_name \
    [$net getName] [$buffer getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

# Constraints after the tree
# SDC_FILE is unset at this stage. Read again with the tree built, the
# port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PSE_SDC_FILE)
estimate_parasitics -placement

# Partition clock pins
# A hardened partition brings its own tree, so its clock pin must see
# the clock that tree's insertion delay ahead of the top's registers.
# Each pin is fed from the clock port by a chain of its own, one tree
# buffer every CTS_PARTITION_HOP um. Then whichever side is early gets
# delay buffers: the partition's pin, or the top tree's root.
proc liberty_insertion { cell } {
  foreach file $::env(SLOW_LIB_FILES) {
    if { [file extension $file] eq ".gz" } {
      continue
    }
    set stream [open $file r]
    set text [read $stream]
    close $stream
    set start [string first "cell (\"$cell\")" $text]
    if { $start < 0 } {
      set start [string first "cell ($cell)" $text]
    }
    if { $start < 0 } {
      continue
    }
    if { [regexp -start $start {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
          $text -> value] } {
      return $value
    }
  }
  utl::error FLW 867 "cts_post.tcl: no max_clock_tree_path for $cell in SLOW_LIB_FILES"
}

proc mean_register_arrival { clock_name } {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

if { [llength $partition_pins] > 0 } {
  set dbu [$block getDbUnitsPerMicron]
  set hop [expr {$::env(CTS_PARTITION_HOP) * $dbu}]
  set tree_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set delay_buffer $::env(CTS_BALANCE_BUFFER)
  set count 0
  set roots {}
  foreach entry $partition_pins {
    lassign $entry inst_name pin_name root_port
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set port [$block findBTerm $root_port]
    set net [$port getNet]
    dict set roots $root_port $net
    set port_box [lindex [$port getBBox] 0]
    set from [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set pin_box [$iterm getBBox]
    set to [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set hops [expr {max(1, int(ceil(double($length) / $hop)))}]
    for { set step 1 } { $step <= $hops } { incr step } {
      incr count
      set fraction [expr {double($step) / ($hops + 1)}]
      set buffer [odb::dbInst_create $block $tree_buffer clkpart_$count]
      $buffer setLocation [expr {int([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}] \
        [expr {int([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clkpartnet_$count]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
    utl::info FLW 868 [format "cts_post.tcl: %s/%s fed from %s through %d buffers over %.0f um" \
      $inst_name $pin_name $root_port $hops [expr {double($length) / $dbu}]]
  }
  detailed_placement
  estimate_parasitics -placement

  for { set round 0 } { $round < 40 } { incr round } {
    set changed 0
    dict for {root_port root_net} $roots {
      set target [mean_register_arrival $root_port]
      set late 0.0
      foreach entry $partition_pins {
        lassign $entry inst_name pin_name entry_port
        if { $entry_port ne $root_port } {
          continue
        }
        set pin [get_pins $inst_name/$pin_name]
        set offset [expr {[get_property $pin arrival_max_rise] \
          + [liberty_insertion [get_property [get_cells $inst_name] ref_name]] - $target}]
        if { $offset < -$::env(CTS_BALANCE_PS) } {
          incr count
          insert_buffer -load_pins $pin -buffer_cell $delay_buffer -buffer_name clkpart_$count
          set changed 1
        }
        set late [expr {max($late, $offset)}]
      }
      if { $late > $::env(CTS_BALANCE_PS) } {
        set loads {}
        foreach load [$root_net getITerms] {
          if { ![string match clkpart_* [[$load getInst] getName]] } {
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
          }
        }
        incr count
        insert_buffer -load_pins $loads -buffer_cell [lindex $::env(CTS_BUF_LIST) 0] -buffer_name clkroot_$count
        set changed 1
      }
    }
    if { !$changed } {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  foreach entry $partition_pins {
    lassign $entry inst_name pin_name root_port
    set pin [get_pins $inst_name/$pin_name]
    utl::info FLW 869 [format "cts_post.tcl: %s/%s at %.1f ps, insertion %.1f ps, registers at %.1f ps" \
      $inst_name $pin_name [get_property $pin arrival_max_rise] \
      [liberty_insertion [get_property [get_cells $inst_name] ref_name]] [mean_register_arrival $root_port]]
  }
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Clock port buffers
# The port's driver would see the whole root net, with the lanes'
# chains and the tree's first buffers spread over a hundred um. A
# buffer at each clock pin takes that load, and delays every branch
# alike, so the balance above stands.
if { [env_var_exists_and_non_empty CTS_PORT_BUFFER] } {
  set port_master [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      set port_net [$port getNet]
      set box [lindex [$port getBBox] 0]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
      set buffer [odb::dbInst_create $block $port_master clkport_[$port getName]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clkportnet_[$port getName]]
      $net setSigType CLOCK
      foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $net
      utl::info FLW 871 [format "cts_post.tcl: %s at (%.1f, %.1f) drives %d loads of %s" \
        [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [llength [$net getITerms]] [$port getName]]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  report_clock_skew
}

# Leaf balancing
# The tree builder matches gated and free branches only coarsely, and
# left the GHASH operand registers 90 ps ahead of the control
# registers that feed them. Each leaf whose registers arrive more than
# CTS_BALANCE_PS before the mean gets buffers in front of its loads
# until it is within that margin.
if { [env_var_exists_and_non_empty CTS_BALANCE_PS] } {
  set leaves {}
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if { $net == "NULL" } {
      utl::warn FLW 870 "cts_post.tcl: [get_full_name $pin] has no clock net"
      continue
    }
    dict lappend leaves [$net getName] $pin
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  set inserted 0
  set balance_buffers {}
  dict for {net_name pins} $leaves {
    for { set round 0 } { $round < 8 } { incr round } {
      set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if { $target - $mean < $::env(CTS_BALANCE_PS) } {
        break
      }
      incr inserted
      insert_buffer -net [get_nets $net_name] -buffer_cell $::env(CTS_BALANCE_BUFFER) \
        -buffer_name clkbalance_$inserted -net_name clkbalancenet_$inserted
      # The loads stay on the net that insert_buffer was given, or move
      # to the new buffer's output, depending on the tool's version.
      foreach iterm [[$block findNet $net_name] getITerms] {
        if { [$iterm isInputSignal] && [string match clkbalance_* [[$iterm getInst] getName]] } {
          set net_name [[[[$iterm getInst] getFirstOutput] getNet] getName]
          break
        }
      }
    }
    lappend balance_buffers $net_name
  }
  # insert_buffer puts the buffers at the leaf's driver. At the top that
  # stood up to 35 um from the registers, and a BUFx4 there drove 35.8 fF
  # of wire at 361.8 ps of slew (top run 17). With CTS_BALANCE_AT_LOADS,
  # every buffer on a balanced leaf moves to the centre of the leaf's
  # registers, and the leaf's own driver takes the long wire.
  if { [env_var_exists_and_non_empty CTS_BALANCE_AT_LOADS] && $::env(CTS_BALANCE_AT_LOADS) } {
    set moved 0
    foreach net_name [lsort -unique $balance_buffers] {
      set net [$block findNet $net_name]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          set box [[$iterm getInst] getBBox]
          lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
          lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
      if { [llength $xs] == 0 } {
        continue
      }
      set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
      set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
      # Up the chain from the loads' net to the leaf's own driver
      set driver [[$net getFirstOutput] getInst]
      while { [string match clkbalance_* [$driver getName]] } {
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr moved
        set driver [[[$driver findITerm A] getNet] getFirstOutput]
        if { $driver == "NULL" } {
          break
        }
        set driver [$driver getInst]
      }
    }
    utl::info FLW 936 "cts_post.tcl: $moved balancing buffers moved to their registers"
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 864 [format "cts_post.tcl: %d balancing buffers, mean register arrival %.1f ps" \
    $inserted $target]
  report_clock_skew
}

# Setup and hold repair. CTS_HOLD_CELLS frees delay cells that the
# platform's list bars, so that one cell mends a hold miss that would
# take several buffers.
if { [env_var_exists_and_non_empty CTS_HOLD_CELLS] } {
  unset_dont_use [get_lib_cells $::env(CTS_HOLD_CELLS)]
}
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------
# route_global_clock.tcl: clock leaves balanced on global-route wires
# ----------------------------------------------------------------

# The tree is balanced on placement wires, but the routed clock nets
# detour by net, and the registers' arrivals moved by -149 to +152 ps
# from the tree stage to global route (top run 15). Once global route
# has run, a late leaf's driver takes its clock from the free tree's
# net that brings it nearest the registers' mean, an early leaf takes
# delay buffers in front of its loads, and an early partition pin
# takes them in front of the pin. The changed nets are routed again and
# the parasitics estimated before timing repair reads them.

# Reach of a new source wire, its delay, one delay buffer's delay and
# the rounds, each round timed on the nets routed again
set ::clock_balance_reach_um    60
set ::clock_balance_ps_per_um   0.5
set ::clock_balance_delay_ps    30
set ::clock_balance_rounds      3

# Late leaves behind a clock gate stay where they are. Moving the gate
# with its branch left the registers closer (1st to 99th percentile
# 849.7 to 934.4 ps against 853.6 to 955.5 ps) but clocked the gates
# early for their enables, and setup TNS read -230.5 ns against
# -151.7 ns (trials on top run 15's global route).
set ::clock_balance_gated       0

proc clock_balance_free_nets { block } {
  set free {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
      dict set free [$net getName] 1
    }
  }
  # Down through buffers only, so that no gated branch joins
  set frontier [dict keys $free]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net_name $frontier {
      foreach iterm [[$block findNet $net_name] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![string match BUF* [[$inst getMaster] getName]] } {
          continue
        }
        set output [$inst getFirstOutput]
        if { $output == "NULL" || [$output getNet] == "NULL" } {
          continue
        }
        set out_name [[$output getNet] getName]
        if { ![dict exists $free $out_name] } {
          dict set free $out_name 1
          lappend next $out_name
        }
      }
    }
    set frontier $next
  }
  return $free
}

proc clock_balance_center { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc clock_balance_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock latency of a hardened partition in its slow view, read as the
# tree stage reads it (flow/common/cts_post.tcl, which the lane shares)
proc clock_balance_insertion { cell } {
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
    if { $start >= 0 && [regexp -start $start \
        {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value] } {
      return $value
    }
  }
  utl::error FLW 895 "route_global_clock.tcl: no max_clock_tree_path for $cell in SLOW_LIB_FILES"
}

# A leaf drives registers only. One that also clocks an SRAM is left
# as it is, since the SRAM took it for its arrival after the tree.
proc clock_balance_pure_leaf { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]] } {
      return 0
    }
  }
  return 1
}

# Register clock pins by leaf net, top registers only
proc clock_balance_leaves { block } {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if { $net != "NULL" } {
      dict lappend leaves [$net getName] [get_property $pin arrival_max_rise]
    }
  }
  return $leaves
}

proc clock_balance_report { block label } {
  set all {}
  dict for {net_name arrivals} [clock_balance_leaves $block] {
    lappend all {*}$arrivals
  }
  set sorted [lsort -real $all]
  set count [llength $sorted]
  utl::info FLW 891 [format "route_global_clock.tcl: %s, %d registers, mean %.1f ps, 1st to 99th percentile %.1f to %.1f ps, %.1f to %.1f ps" \
    $label $count [expr { [tcl::mathop::+ {*}$sorted] / $count }] \
    [lindex $sorted [expr { int(0.01 * $count) }]] [lindex $sorted [expr { int(0.99 * $count) }]] \
    [lindex $sorted 0] [lindex $sorted end]]
  return [expr { [tcl::mathop::+ {*}$sorted] / $count }]
}

# The buffer that insert_buffer -net put on a net, and the net that then
# holds the loads. The tool appends a number to the name given, and
# leaves the loads on the net given or moves them to the buffer's
# output, depending on its version.
proc clock_balance_inserted { block net_name prefix } {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if { $driver != "NULL" && [string match ${prefix}* [[$driver getInst] getName]] } {
    return [list [[$driver getInst] getName] $net_name]
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match ${prefix}* [[$iterm getInst] getName]] } {
      return [list [[$iterm getInst] getName] [[[[$iterm getInst] getFirstOutput] getNet] getName]]
    }
  }
  utl::error FLW 930 "route_global_clock.tcl: no buffer $prefix* found on $net_name"
}

proc balance_clock_on_routes { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set margin  $::env(CTS_BALANCE_PS)
  set reach    [expr { $::clock_balance_reach_um * $dbu }]
  set wire_ps  $::clock_balance_ps_per_um
  set delay_ps $::clock_balance_delay_ps
  set delay_buffer $::env(CTS_BALANCE_BUFFER)
  set count 0

  clock_balance_report $block "before the balance"
  for { set round 1 } { $round <= $::clock_balance_rounds } { incr round } {
    set leaves [clock_balance_leaves $block]
    set all {}
    dict for {net_name arrivals} $leaves {
      lappend all {*}$arrivals
    }
    set target [expr { [tcl::mathop::+ {*}$all] / [llength $all] }]
    set free [clock_balance_free_nets $block]

    # Free-tree load pins: arrival and place of each
    set taps {}
    dict for {net_name flag} $free {
      if { [string match clkpartnet_* $net_name] } {
        continue
      }
      foreach iterm [[$block findNet $net_name] getITerms] {
        if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
          continue
        }
        lassign [clock_balance_center $iterm] x y
        lappend taps [list $net_name [get_property [clock_balance_pin $iterm] arrival_max_rise] $x $y]
      }
    }

    # Every reading is taken before the first change, since timing on
    # a netlist changed under incremental routing stops (EST-0104).
    # A late leaf behind a clock gate moves with the gate's whole
    # branch: the branch root is the first cell up the tree whose input
    # is on the free tree.
    set used {}
    set moves {}
    set delays {}
    set kept {}
    set branches {}
    set branch_input {}
    dict for {net_name arrivals} $leaves {
      set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![clock_balance_pure_leaf $net] } {
        if { abs($mean - $target) > $margin } {
          dict incr kept "not a leaf"
        }
        continue
      }

      # Early leaf: delay buffers in front of its loads
      if { $mean < $target - $margin } {
        lappend delays [list $net_name [expr { min(4, int(ceil(($target - $mean - $margin / 2.0) / $delay_ps))) }]]
        continue
      }

      set inst [$driver getInst]
      set root ""
      set depths [expr { $::clock_balance_gated ? 12 : 1 }]
      for { set depth 0 } { $depth < $depths } { incr depth } {
        set master_name [[$inst getMaster] getName]
        if { [string match BUF* $master_name] } {
          set input [$inst findITerm A]
        } elseif { [string match ICG* $master_name] } {
          set input [$inst findITerm CLK]
        } else {
          break
        }
        set parent [$input getNet]
        if { $parent == "NULL" } {
          break
        }
        if { [dict exists $free [$parent getName]] } {
          set root $input
          break
        }
        set upper [$parent getFirstOutput]
        if { $upper == "NULL" } {
          break
        }
        set inst [$upper getInst]
      }
      if { $root eq "" } {
        if { $mean > $target + $margin } {
          dict incr kept "no free root"
        }
        continue
      }
      set key "[[$root getInst] getName]"
      dict set branch_input $key $root
      dict lappend branches $key {*}$arrivals
    }

    # Late branch: an earlier source on the free tree
    dict for {key arrivals} $branches {
      set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      if { $mean <= $target + $margin } {
        continue
      }
      set input [dict get $branch_input $key]
      set parent [$input getNet]
      set own_delay [expr { $mean - [get_property [clock_balance_pin $input] arrival_max_rise] }]
      lassign [clock_balance_center $input] ix iy
      set output [[$input getInst] getFirstOutput]
      set own_net [expr { $output == "NULL" || [$output getNet] == "NULL" ? "" : [[$output getNet] getName] }]
      set best ""
      foreach tap $taps {
        lassign $tap tap_net arrival x y
        if { $tap_net eq [$parent getName] || $tap_net eq $own_net } {
          continue
        }
        set distance [expr { abs($x - $ix) + abs($y - $iy) }]
        if { $distance > $reach || [dict exists $used $tap_net] && [dict get $used $tap_net] >= 2 } {
          continue
        }
        set landing [expr { $arrival + $wire_ps * $distance / $dbu + $own_delay }]
        set cost [expr { abs($landing - $target) }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $tap_net $landing $distance]
        }
      }
      if { $best eq "" || [lindex $best 2] > $mean - $margin } {
        dict incr kept "no earlier source"
        continue
      }
      lassign $best cost tap_net landing distance
      dict incr used $tap_net
      lappend moves [list $input $tap_net]
      utl::info FLW 892 [format "route_global_clock.tcl: %s, %d registers at %.1f ps, from %s to %s, %.1f um, %.1f ps expected" \
        $key [llength $arrivals] $mean [$parent getName] $tap_net [expr { double($distance) / $dbu }] $landing]
    }

    # Early partition pins
    set pin_delays {}
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] || ![string match $::env(CTS_PARTITIONS) [[$inst getMaster] getName]] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" || ![$iterm isInputSignal] } {
          continue
        }
        set pin [clock_balance_pin $iterm]
        set offset [expr { [get_property $pin arrival_max_rise] \
          + [clock_balance_insertion [[$inst getMaster] getName]] - $target }]
        utl::info FLW 893 [format "route_global_clock.tcl: %s/%s %.1f ps from the registers' mean" \
          [$inst getName] [[$iterm getMTerm] getName] $offset]
        if { $offset < -$margin } {
          lappend pin_delays [list $pin [expr { int(ceil((-$offset - $margin / 2.0) / $delay_ps)) }]]
        }
      }
    }

    global_route -start_incremental
    set delayed 0
    set chains {}
    foreach delay $delays {
      lassign $delay name buffers
      set chain {}
      for { set index 0 } { $index < $buffers } { incr index } {
        incr count
        incr delayed
        insert_buffer -net [get_nets $name] -buffer_cell $delay_buffer \
          -buffer_name clkroute_$count -net_name clkroutenet_$count
        lassign [clock_balance_inserted $block $name clkroute_$count] buffer name
        lappend chain $buffer
      }
      lappend chains $chain
    }
    foreach delay $pin_delays {
      lassign $delay pin buffers
      for { set index 0 } { $index < $buffers } { incr index } {
        incr count
        incr delayed
        insert_buffer -load_pins $pin -buffer_cell $delay_buffer -buffer_name clkroute_$count \
          -net_name clkroutenet_$count
      }
    }
    # Database edits last, since insert_buffer reads the parasitics.
    # insert_buffer puts a leaf's delay buffers at the leaf's driver,
    # which can stand 35 um from its registers; a BUFx4 there drove
    # 39 fF of wire, and the registers' clock pins read 330 ps of slew
    # at SS (top run 16). Each chain therefore moves to the centre of
    # the registers that its last buffer drives, and the leaf's own
    # driver takes the long wire.
    foreach chain $chains {
      set net [[[$block findInst [lindex $chain end]] getFirstOutput] getNet]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lassign [clock_balance_center $iterm] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if { [llength $xs] == 0 } {
        continue
      }
      set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
      set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
      foreach name $chain {
        set inst [$block findInst $name]
        $inst setLocation [expr { int($x) }] [expr { int($y) }]
        $inst setPlacementStatus PLACED
      }
    }
    foreach move $moves {
      lassign $move input tap_net
      $input disconnect
      $input connect [$block findNet $tap_net]
    }
    set moved [llength $moves]

    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    utl::info FLW 894 [format "route_global_clock.tcl: round %d, target %.1f ps, %d leaves moved, %d delay buffers, kept: %s" \
      $round $target $moved $delayed $kept]
    clock_balance_report $block "after round $round"
  }
  report_clock_skew
}

# ================================================================
# Register-port clock against the core clock
# ================================================================
# In shift both clocks come from one tester clock in phase (interface
# specification, section 9), so the register port's paths into the
# core are timed for hold there. reg_clk's small tree clocked its
# registers about 200 ps ahead of clk's at FF, and 1,191 shift-mode
# endpoints missed hold by up to 142.1 ps (top run 16, sign-off). A
# chain of clock-port buffers behind reg_clk's port buffer brings its
# registers' mean to clk's. In func the two clocks are unrelated and
# their paths are bounded without clock latency, so the chain changes
# no func path.
set ::register_clock_buffer_ps 20

proc clock_register_mean { clock_name } {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock_name]] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 931 "route_global_clock.tcl: no registers on $clock_name"
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

proc balance_register_clock { } {
  set block [ord::get_db_block]
  set core [clock_register_mean clk]
  set register [clock_register_mean reg_clk]
  set buffers [expr { int(round(($core - $register) / $::register_clock_buffer_ps)) }]
  utl::info FLW 932 [format "route_global_clock.tcl: reg_clk registers at %.1f ps, clk registers at %.1f ps, %d buffers" \
    $register $core [expr { max(0, $buffers) }]]
  if { $buffers <= 0 } {
    return
  }
  # The net behind reg_clk's port buffer
  set port_net [[$block findBTerm reg_clk] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set root [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  if { $root eq "" } {
    utl::error FLW 933 "route_global_clock.tcl: no port buffer on reg_clk"
  }
  set name [$root getName]
  global_route -start_incremental
  for { set index 1 } { $index <= $buffers } { incr index } {
    insert_buffer -net [get_nets $name] -buffer_cell $::env(CTS_PORT_BUFFER) \
      -buffer_name clkregdelay_$index -net_name clkregdelaynet_$index
    set name [lindex [clock_balance_inserted $block $name clkregdelay_$index] 1]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  utl::info FLW 934 [format "route_global_clock.tcl: reg_clk registers now at %.1f ps, clk registers at %.1f ps" \
    [clock_register_mean reg_clk] [clock_register_mean clk]]
}

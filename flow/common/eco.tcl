# ----------------------------------------------------------------
# eco.tcl: timing ECO on the routed database
# ----------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ORFS's loader sets no dont-use list; each stage script does. Without
# it, the top's repair_design buffered long wires with HB1xp67 delay
# cells (one drove 77 fF at 968 ps of slew), and the routed top read
# -849.0 ps (top run 16's ECO). The list is ECO_DONT_USE, given per
# level: the lane's ECO ran without one (27 HB1xp67 cells in lane run
# 17), and its record is kept as it ran.
if { [env_var_exists_and_non_empty ECO_DONT_USE] } {
  set_dont_use $::env(ECO_DONT_USE)
}

# Constraints and parasitics
# The ECO times what sign-off times: the level's SDC with the tree
# built, and the final extraction at each corner. The extraction is
# read first, because the SDC picks the register whose clock arrival
# the port budgets refer to, and without it picks another one.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PSE_SDC_FILE)
set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin  [expr {[env_var_exists_and_non_empty ECO_HOLD_MARGIN] ? $::env(ECO_HOLD_MARGIN) : 0}]
# SRAM inputs keep a margin of their own, since the ECO's reading there
# before the reroute was 11 ps above sign-off's (lane run 12).
set ::eco_macro_hold_margin [expr {[env_var_exists_and_non_empty ECO_MACRO_HOLD_MARGIN] \
  ? max($::env(ECO_MACRO_HOLD_MARGIN), $hold_margin) : $hold_margin}]

report_worst_slack -max
report_worst_slack -min
report_tns

# Worst setup slack read from the worst path
# After swapMaster, report_worst_slack kept a stale figure: -1,016.7 ps on
# top run 17's final database, where the worst path read -150.2 ps.
proc report_worst_path_slack { } {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  utl::info FLW 937 [format "eco.tcl: worst setup path %.2f ps at %s" \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Any cell that drives a clock net counts, since the port budgets refer
# to a register's clock pin and so put that register's clock branch on
# every input path (the top's repair had swapped its root buffers).
proc is_clock_cell { inst } {
  set master [[$inst getMaster] getName]
  set output [$inst getFirstOutput]
  if { $output != "NULL" && [$output getNet] != "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
    return 1
  }
  return [expr {[string match ICG* $master] || [string match clkbuf* [$inst getName]] \
    || [string match clkload* [$inst getName]] || [string match clkbalance* [$inst getName]]}]
}

# ================================================================
# Setup: hold cells on failing paths
# ================================================================

set trimmed {}
if { [env_var_exists_and_non_empty ECO_TRIM_HOLD_CELLS] } {
  source $::env(ECO_TRIM_HOLD_CELLS)
  set trimmed [step_down_hold_cells $setup_margin $hold_margin]
  report_worst_path_slack
  report_tns
}

# ================================================================
# Setup: threshold swaps
# ================================================================
# Every cell of the ASAP7 library has its SLVT twin on the same
# footprint and pins, so a swap needs no placement or routing change.
# Clock tree cells keep their flavour, since a swap there moves every
# register below them, except a clock gate whose enable ends the path:
# its SLVT twin needs less setup and moves its branch by a few ps.

proc setup_swaps { setup_margin } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped {}
  for { set round 1 } { $round <= 10 } { incr round } {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    if { [llength $paths] == 0 } {
      break
    }
    set candidates {}
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [$pin is_top_level_port] } {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        set gate_enable [expr { $pin eq $endpoint && [string match ICG* [[$inst getMaster] getName]] }]
        if { ([is_clock_cell $inst] && !$gate_enable) || [[$inst getMaster] isBlock] } {
          continue
        }
        set master [[$inst getMaster] getName]
        if { [regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base] } {
          dict set candidates [$inst getName] ${base}_ASAP7_75t_SL
        }
      }
    }
    if { [dict size $candidates] == 0 } {
      break
    }
    dict for {name master_name} $candidates {
      [$block findInst $name] swapMaster [$db findMaster $master_name]
      lappend swapped $name
    }
    utl::info FLW 871 [format "eco.tcl: setup round %d, %d paths under %.1f ps, %d cells to SLVT" \
      $round [llength $paths] $setup_margin [dict size $candidates]]
  }
  return $swapped
}

set swapped [llength [setup_swaps $setup_margin]]
utl::info FLW 872 "eco.tcl: $swapped cells swapped to SLVT"
report_worst_path_slack
report_tns

# ================================================================
# Hold: delay buffers at the endpoints
# ================================================================
# A buffer goes in front of each endpoint that misses hold at some
# corner, where its setup slack can pay for it.

# Endpoints under the hold margin at some corner, with enough setup
# slack to pay for one more buffer
proc hold_misses { hold_margin } {
  set endpoints {}
  foreach corner [sta::scenes] {
    # A search frees the paths of the one before it, so each is read
    # before the next.
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_margin]
    foreach path $paths {
      lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    if { $::eco_macro_hold_margin > $hold_margin && [llength $::eco_macro_inputs] > 0 } {
      set paths [find_timing_paths -path_delay min -corner $corner -to $::eco_macro_inputs \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $::eco_macro_hold_margin]
      foreach path $paths {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
    }
  }
  set misses {}
  foreach endpoint $endpoints {
    lassign $endpoint pin_name slack
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set on_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    if { $slack >= ($on_macro ? $::eco_macro_hold_margin : $hold_margin) } {
      continue
    }
    set setup [get_property $pin slack_max]
    if { $setup < 3 * $::env(ECO_HOLD_BUFFER_PS) } {
      utl::warn FLW 873 [format "eco.tcl: %s misses hold by %.1f ps with %.1f ps of setup" \
        $pin_name [expr {-$slack}] $setup]
      continue
    }
    dict set misses $pin_name 1
  }
  return [dict keys $misses]
}

# The SRAMs' data inputs, for their own hold margin
set ::eco_macro_inputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if { [get_property $pin lib_pin_name] ne "clk" } {
        lappend ::eco_macro_inputs $pin
      }
    }
  }
}
utl::info FLW 887 "eco.tcl: [llength $::eco_macro_inputs] macro inputs, hold margin $::eco_macro_hold_margin ps"

# A miss whose last cell has a slower flavour on the same footprint is
# mended by that swap first, where setup allows, which needs no routing.
set slower 0
for { set round 1 } { $round <= 2 } { incr round } {
  set swaps {}
  foreach pin_name [hold_misses $hold_margin] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] \
      -filter "direction==output"]
    if { [llength $driver] != 1 || [$driver is_top_level_port] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$driver instance]]
    if { [is_clock_cell $inst] || [[$inst getMaster] isBlock] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(.*)_ASAP7_75t_SL$} $master -> base] } {
      dict set swaps [$inst getName] [list $master ${base}_ASAP7_75t_L]
    } elseif { [regexp {^(.*)_ASAP7_75t_L$} $master -> base] } {
      dict set swaps [$inst getName] [list $master ${base}_ASAP7_75t_R]
    }
  }
  if { [dict size $swaps] == 0 } {
    break
  }
  dict for {name masters} $swaps {
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster [lindex $masters 1]]
    set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    if { [get_property $output slack_max] < $setup_margin } {
      $inst swapMaster [$db findMaster [lindex $masters 0]]
      continue
    }
    incr slower
  }
}
utl::info FLW 880 "eco.tcl: $slower cells swapped to a slower flavour for hold"

set misses [hold_misses $hold_margin]
utl::info FLW 874 "eco.tcl: [llength $misses] endpoints under the hold margin"

# Cell flavours only
# At the top, new cells found no room near their loads in the routed
# rows (645 of 2,656 moved more than 5 um, up to 31.9 um, in a trial on
# top run 17's final database), and the full reroute then read -321.8 ps.
# With ECO_FOOTPRINT_ONLY, every change keeps its cell's footprint, so
# the routing stands as it is.
set footprint_only [expr { [env_var_exists_and_non_empty ECO_FOOTPRINT_ONLY] && $::env(ECO_FOOTPRINT_ONLY) }]
if { $footprint_only } {
  utl::info FLW 941 "eco.tcl: footprint changes only, [llength $misses] hold misses left to sign-off"
  set misses {}
}

# ================================================================
# Clock pin slew: stronger leaf drivers
# ================================================================
# Sign-off limits the slew at clock pins at the typical corner, which
# the flow does not load. ECO_CLOCK_SLEW_PS is the matching limit at the
# slow corner. A clock buffer that drives a pin above it goes to SLVT on
# the same footprint, or, if it is SLVT already, to the next stronger
# buffer, which is then placed and routed again.

set upsized {}
set faster 0
if { [env_var_exists_and_non_empty ECO_CLOCK_SLEW_PS] } {
  set stronger {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx24_ASAP7_75t_SL}
  # A pin still over after the swap gets the stronger buffer in the
  # second pass (lane run 12 left one at 60.2 ps at TT after its swap).
  foreach pass {1 2} {
    foreach pin [get_pins -hierarchical */CLK] {
      set slew [get_property $pin slew_max]
      if { $slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS) } {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if { [llength $driver] != 1 } {
        continue
      }
      set inst [sta::sta_to_db_inst [$driver instance]]
      if { [regexp {^(BUFx[0-9f]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base] } {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
        incr faster
        utl::info FLW 876 [format "eco.tcl: %s at %.1f ps, %s to SLVT" [get_full_name $pin] $slew \
          [$inst getName]]
        continue
      }
      set index [lsearch -exact $stronger [[$inst getMaster] getName]]
      if { $footprint_only || $index < 0 || $index + 1 >= [llength $stronger]
           || [dict exists $upsized [$inst getName]] } {
        continue
      }
      dict set upsized [$inst getName] [lindex $stronger [expr { $index + 1 }]]
      utl::info FLW 876 [format "eco.tcl: %s at %.1f ps, %s to %s" [get_full_name $pin] $slew \
        [$inst getName] [lindex $stronger [expr { $index + 1 }]]]
    }
  }
}
utl::info FLW 877 "eco.tcl: $faster clock buffers to SLVT and [dict size $upsized] upsized for slew"

# Stepped-down hold cells have their pins elsewhere, so they are placed
# and routed again like the upsized buffers.
dict for {name master_name} $trimmed {
  dict set upsized $name $master_name
}

set slew_ports [env_var_or_empty ECO_SLEW_PORTS]
if { [llength $misses] > 0 || [dict size $upsized] > 0 || [llength $slew_ports] > 0 } {
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
  }

  # Slew on the test enables
  # Case analysis holds the scan and test enables constant in func, so
  # repair never buffered their nets, and the clock-gate copies made at
  # the tree hang on them unbuffered. With ECO_SLEW_PORTS free,
  # repair_design buffers every net over its limit, and the constraints
  # are then read again. The margin covers the routed wires, which read
  # slower at sign-off (0.347 ns against 0.32 after lane run 11, and
  # 0.330 ns after lane run 12 with a margin of 20%).
  if { [llength $slew_ports] > 0 } {
    unset_case_analysis [get_ports $slew_ports]
    repair_design -slew_margin 35
    read_sdc $::env(PSE_SDC_FILE)
  }

  # Port register skew
  # Sign-off holds the registers on port paths within 5% of the period
  # of their mean clock arrival. A port register later than
  # ECO_PORT_SKEW_PS past the mean takes its clock from the input of its
  # leaf buffer, one level up the tree. A port register here is one
  # whose D input an input port reaches through logic, or whose output
  # reaches an output port, as the timing graph traces them. Clock ports
  # are left out, and so are scan and test-enable pins, which reach
  # every register's SE but no D.
  set clock_moved {}
  if { [env_var_exists_and_non_empty ECO_PORT_SKEW_PS] } {
    set ports {}
    set clock_ports {}
    foreach clk [all_clocks] {
      foreach source [get_property $clk sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    # Register of a pin, keyed by its database name, with its clock pin
    proc eco_port_register { ports_name pin } {
      upvar 1 $ports_name ports
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [$inst getMaster]
      if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
        return
      }
      foreach clock_pin [get_pins -of_objects [$pin instance]] {
        if { [get_property $clock_pin lib_pin_name] eq "CLK" } {
          dict set ports [$inst getName] $clock_pin
        }
      }
    }
    foreach port [all_inputs] {
      if { [get_full_name $port] in $clock_ports } {
        continue
      }
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if { [$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D" } {
          continue
        }
        eco_port_register ports $pin
      }
    }
    foreach port [all_outputs] {
      foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if { [$pin is_top_level_port] } {
          continue
        }
        eco_port_register ports $pin
      }
    }
    utl::info FLW 883 "eco.tcl: [dict size $ports] port registers"
    # The mean is that of the port registers of each clock, as sign-off
    # takes it, and the limit scales with the clock's period from the
    # fastest clock's ECO_PORT_SKEW_PS.
    set register_clock {}
    set periods {}
    foreach clk [all_clocks] {
      dict set periods [get_name $clk] [get_property $clk period]
      foreach clock_pin [all_registers -clock $clk -clock_pins] {
        dict set register_clock [get_full_name $clock_pin] [get_name $clk]
      }
    }
    set shortest [tcl::mathfunc::min {*}[dict values $periods]]
    set arrivals {}
    dict for {name clock_pin} $ports {
      if { ![dict exists $register_clock [get_full_name $clock_pin]] } {
        dict unset ports $name
        continue
      }
      set clock_name [dict get $register_clock [get_full_name $clock_pin]]
      dict lappend arrivals $clock_name [get_property $clock_pin arrival_max_rise]
    }
    set means {}
    dict for {clock_name values} $arrivals {
      dict set means $clock_name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    # Late port registers, by leaf net
    set late {}
    set late_clock {}
    foreach name [dict keys $ports] {
      set inst [$block findInst $name]
      set clock_iterm [$inst findITerm CLK]
      if { $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL" } {
        continue
      }
      set clock_pin [dict get $ports $name]
      set clock_name [dict get $register_clock [get_full_name $clock_pin]]
      set mean [dict get $means $clock_name]
      set arrival [get_property $clock_pin arrival_max_rise]
      set limit [expr { $::env(ECO_PORT_SKEW_PS) * [dict get $periods $clock_name] / $shortest }]
      if { $arrival - $mean <= $limit } {
        continue
      }
      dict set late_clock [[$clock_iterm getNet] getName] $clock_name
      dict lappend late [[$clock_iterm getNet] getName] $name
      utl::info FLW 882 [format "eco.tcl: %s/CLK at %.1f ps, mean %.1f ps" $name $arrival $mean]
    }

    # Each leaf's group of late port registers gets one buffer at its
    # centre, fed from the free tree's net whose clock, carried to the
    # group, lands nearest ECO_PORT_LEAD_PS ahead of the mean. The leaf's
    # own input net was too late for that: buffers fed from it left the
    # registers 50 ps after the mean (lane runs 12 and 14), and the
    # registers hung on it directly read 109 ps of clock slew at TT (lane
    # run 11). The reach of the new wire is estimated at
    # ECO_PORT_WIRE_PS_PER_UM and the buffer at ECO_PORT_BUFFER_PS.
    set sources {}
    foreach inst [$block getInsts] {
      set output [$inst getFirstOutput]
      if { ![string match BUF* [[$inst getMaster] getName]] || $output == "NULL" || [$output getNet] == "NULL"
           || [[$output getNet] getSigType] ne "CLOCK" || [string match clkbuf_eco_port* [$inst getName]] } {
        continue
      }
      # Free tree only: up through buffers to the clock port
      set upper_inst $inst
      set free 0
      while { 1 } {
        set input [[$upper_inst findITerm A] getNet]
        if { $input == "NULL" } {
          break
        }
        if { [llength [$input getBTerms]] > 0 } {
          set root_port [[lindex [$input getBTerms] 0] getName]
          set free 1
          break
        }
        set upper_driver [$input getFirstOutput]
        if { $upper_driver == "NULL" || ![string match BUF* [[[$upper_driver getInst] getMaster] getName]] } {
          break
        }
        set upper_inst [$upper_driver getInst]
      }
      if { !$free } {
        continue
      }
      lassign [$inst getLocation] x y
      set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
      lappend sources [list [$output getNet] [get_property $pin arrival_max_rise] $x $y $root_port]
    }
    set clock_port {}
    foreach clk [all_clocks] {
      dict set clock_port [get_name $clk] [get_full_name [lindex [get_property $clk sources] 0]]
    }
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {leaf_name names} $late {
      set clock_name [dict get $late_clock $leaf_name]
      set target [expr { [dict get $means $clock_name] - $::env(ECO_PORT_LEAD_PS) }]
      set xs {}
      set ys {}
      foreach name $names {
        lassign [[$block findInst $name] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set cx [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
      set cy [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
      set best ""
      foreach source $sources {
        lassign $source net arrival x y root_port
        if { [$net getName] eq $leaf_name || $root_port ne [dict get $clock_port $clock_name] } {
          continue
        }
        set distance [expr { (abs($x - $cx) + abs($y - $cy)) / double($dbu) }]
        if { $distance > 100.0 } {
          continue
        }
        set landing [expr { $arrival + $::env(ECO_PORT_WIRE_PS_PER_UM) * $distance + $::env(ECO_PORT_BUFFER_PS) }]
        set cost [expr { abs($landing - $target) + 0.05 * $distance }]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $net $arrival $distance $landing]
        }
      }
      if { $best eq "" } {
        utl::warn FLW 888 "eco.tcl: no free tree net near the port registers of $leaf_name"
        continue
      }
      lassign $best cost upper arrival distance landing
      incr count
      set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_PORT_CLOCK_BUFFER)] \
        clkbuf_eco_port_$count]
      set net [odb::dbNet_create $block clknet_eco_port_$count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $upper
      [$buffer findITerm Y] connect $net
      foreach name $names {
        set clock_iterm [[$block findInst $name] findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect $net
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      lappend clock_moved [$net getName] $leaf_name [$upper getName]
      utl::info FLW 886 [format "eco.tcl: %d port registers of %s on a buffer fed from %s (%.1f ps, %.1f um away, %.1f ps expected)" \
        [llength $names] $leaf_name [$upper getName] $arrival $distance $landing]
    }
    # The moved registers launch earlier and capture earlier, so setup
    # is swapped again before hold is read
    if { [llength $clock_moved] > 0 } {
      set swapped_again [setup_swaps $setup_margin]
      utl::info FLW 889 "eco.tcl: [llength $swapped_again] more cells swapped to SLVT after the port registers moved"
      set misses [hold_misses $hold_margin]
    }
  }

  # Cells that are neither new nor wider stay where they are. Stepped-down
  # hold cells are narrower and legal in place; left free and padded, they
  # moved up to 24 um in top run 17's ECO. With every signal net routed
  # again, only cells on clock nets must keep their place, since the
  # clock wires stay. Locking the rest as well sent 644 new cells more
  # than 5 um from their loads in the top's dense rows (trial on top run
  # 17's final database).
  set full_reroute [expr { [env_var_exists_and_non_empty ECO_FULL_REROUTE] && $::env(ECO_FULL_REROUTE) }]
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $existing $name]
         || [dict get $existing $name] ne [[$inst getMaster] getName] } {
      continue
    }
    if { $full_reroute } {
      set on_clock 0
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
          set on_clock 1
          break
        }
      }
      if { !$on_clock } {
        continue
      }
    }
    if { [dict exists $upsized $name] } {
      set width_now [[$inst getMaster] getWidth]
      set width_new [[$db findMaster [dict get $upsized $name]] getWidth]
      if { $width_new > $width_now } {
        continue
      }
    }
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }

  set touched $clock_moved
  dict for {name master_name} $upsized {
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $master_name]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }

  # New nets carry no parasitics until they are routed. The buffers sit
  # next to their loads, so the rounds after the first read them as
  # short wires.
  set count 0
  for { set round 1 } { $round <= 3 && [llength $misses] > 0 } { incr round } {
    foreach pin_name $misses {
      incr count
      set pin [get_pins $pin_name]
      lappend touched [get_full_name [get_nets -of_objects $pin]]
      insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_BUFFER) \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      lappend touched eco_hold_net_$count
    }
    utl::info FLW 875 "eco.tcl: hold round $round, [llength $misses] buffers"
    set misses [hold_misses $hold_margin]
  }

  # Abutted, a new buffer can take the only access point of a
  # neighbour's pin (DRT-1231), so new and wider cells keep
  # ECO_CELL_PADDING sites clear. The lane takes 8. At the top, where
  # every other cell is locked, 8 sites sent new cells up to 41.8 um from
  # their loads (top run 17's ECO), so it takes 2.
  set new_cells {}
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]
         || [dict exists $upsized $name] } {
      lappend new_cells [$inst getName]
      if { [$inst getPlacementStatus] ne "LOCKED" } {
        lappend padded [$inst getName]
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
  utl::info FLW 881 "eco.tcl: [llength $new_cells] new or resized cells"
  set padding $::env(ECO_CELL_PADDING)
  if { [llength $padded] > 0 } {
    set_placement_padding -instances [get_cells $padded] -left $padding -right $padding
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Legalization distance, new and wider cells apart from the rest
  set changed [dict create]
  foreach name $padded {
    dict set changed $name 1
  }
  foreach group {changed other} {
    set legal_count($group) 0
    set legal_far($group) 0
    set legal_farthest($group) 0.0
  }
  set dbu [$block getDbUnitsPerMicron]
  dict for {name location} $before {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] x_now y_now
    set distance [expr { double(abs($x_now - $x) + abs($y_now - $y)) / $dbu }]
    set group [expr { [dict exists $changed $name] ? "changed" : "other" }]
    incr legal_count($group)
    set legal_farthest($group) [expr { max($legal_farthest($group), $distance) }]
    if { $distance > 5.0 } {
      incr legal_far($group)
    }
  }
  utl::info FLW 938 [format "eco.tcl: %d new or wider cells legalized, %d moved over 5 um, at most %.1f um" \
    $legal_count(changed) $legal_far(changed) $legal_farthest(changed)]
  utl::info FLW 940 [format "eco.tcl: %d other free cells, %d moved over 5 um, at most %.1f um" \
    $legal_count(other) $legal_far(other) $legal_farthest(other)]

  # A trial can stop here, to judge the placement before routing
  if { [env_var_exists_and_non_empty ECO_SKIP_ROUTE] && $::env(ECO_SKIP_ROUTE) } {
    write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
    utl::info FLW 939 "eco.tcl: stopped before routing, placed database written"
    exit
  }

  # The nets of every cell within ECO_REROUTE_REACH_UM of a new or
  # moved one are routed again as well, since their pins' access may
  # have changed. 2 um served the lane; at the top, 2,868 changed cells
  # put 55,736 nets into the reroute that way (top run 16), so the top
  # takes only the cells that touch a changed one, and leaves the rest
  # to the router's repair and the DRT-1231 retry below.
  set moved {}
  foreach name $new_cells {
    lappend moved [[$block findInst $name] getBBox]
  }
  set reach [expr { int(round($::env(ECO_REROUTE_REACH_UM) * [$block getDbUnitsPerMicron])) }]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach near $moved {
      if { [$box xMax] + $reach < [$near xMin] || [$box xMin] - $reach > [$near xMax]
           || [$box yMax] + $reach < [$near yMin] || [$box yMin] - $reach > [$near yMax] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          lappend touched [$net getName]
        }
      }
      break
    }
  }
  utl::info FLW 878 "eco.tcl: [llength [lsort -unique $touched]] nets routed again"

  foreach net_name [lsort -unique $touched] {
    set net [$block findNet $net_name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  # Full reroute
  # On the routed top, the incremental global route gave the new nets
  # long detours around the routed ones: a BUFx3 of the reset tree drove
  # 76.5 fF of wire to loads 45 um away, and top run 16's ECO read
  # -849.0 ps after extraction. With ECO_FULL_REROUTE, every signal
  # net's wire is removed and the whole design is routed again, globally
  # and in detail, as the route stage does. Clock nets keep their wires
  # and the tree stays as built.
  if { [env_var_exists_and_non_empty ECO_FULL_REROUTE] && $::env(ECO_FULL_REROUTE) } {
    set removed 0
    foreach net [$block getNets] {
      if { [$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] == "NULL" } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
    utl::info FLW 935 "eco.tcl: wires of $removed signal nets removed for a full reroute"
    set grt_args [expr { [env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) \
      : "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose" }]
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$grt_args
  }

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # The router can still stop on a pin without an access point
  # (DRT-1231) on a net that was not touched. The wires of every net of
  # such a pin's cell are then removed and the route is run once more.
  if { [catch { detailed_route {*}$route_args } route_error] } {
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set stuck {}
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
      lappend stuck [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
    }
    close $log
    if { [llength $stuck] == 0 } {
      error $route_error
    }
    foreach name [lsort -unique $stuck] {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        error "eco.tcl: no cell $name for a pin without access point"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    utl::warn FLW 879 "eco.tcl: route stopped at pins of [llength [lsort -unique $stuck]] cells without access, their nets routed again"
    detailed_route {*}$route_args
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# ================================================================
# Result
# ================================================================

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ================================================================
# Setup on the extracted route
# ================================================================
# Rerouted nets and new buffers read slower extracted than in the
# ECO's reading before the route (an SRAM address of lane run 15 missed
# by 21.0 ps at sign-off, through a hold buffer). A threshold swap keeps
# the footprint and needs no routing, so paths under the setup margin
# are swapped to SLVT on the extraction. The swaps are dropped if hold
# then reads worse than before them and below zero. The extraction
# leaves its segments in the database, whose DEF then lost wires (lane
# run 16), so the database is written before it and the swaps go to a
# list that eco_swaps.tcl applies to that database.

set swap_list $::env(RESULTS_DIR)/6_0_eco_swaps.txt
file delete $swap_list
if { [env_var_exists_and_non_empty ECO_POST_ROUTE_SWAPS] && [env_var_exists_and_non_empty RCX_RULES] } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set post_spef $::env(RESULTS_DIR)/6_0_eco_post.spef
  write_spef $post_spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $post_spef
  }
  set hold_before [worst_slack -min]
  utl::info FLW 890 [format "eco.tcl: extracted after the route, setup %.2f ps, hold %.2f ps" \
    [worst_slack -max] $hold_before]
  set post_swaps [setup_swaps $setup_margin]
  set hold_after [worst_slack -min]
  set stream [open $swap_list w]
  if { $hold_after < min(0.0, $hold_before) } {
    utl::warn FLW 891 [format "eco.tcl: %d swaps after the route dropped, hold read %.2f ps" \
      [llength $post_swaps] $hold_after]
  } else {
    foreach name $post_swaps {
      puts $stream "$name [[[$block findInst $name] getMaster] getName]"
    }
    utl::info FLW 892 [format "eco.tcl: %d cells to SLVT after the route, setup %.2f ps, hold %.2f ps" \
      [llength $post_swaps] [worst_slack -max] $hold_after]
  }
  close $stream
}

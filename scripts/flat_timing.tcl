# ----------------------------------------------------------------
# flat_timing.tcl: flat setup and hold of pse_top with its lanes
# ----------------------------------------------------------------
# sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl
# One mode and corner a session, named by FLAT_MODE and FLAT_CORNER.
# own_checks.mk sets the netlist, SPEF and scratch variables.

set script_name flat_timing.tcl
source [file join [file dirname [info script]] sta_common.tcl]

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set work   [setting FLAT_WORK]
set dry    [expr {[setting FLAT_DRY 0] eq "1"}]
if { $mode ni {func shift} } {
  fail "unknown mode $mode"
}
if { $corner ni {SS FF} } {
  fail "unknown corner $corner"
}
set session "$mode $corner"
file mkdir $work

# A driver loads something when a leaf input or a top-level output is on
# its net, across the hierarchy. An unknown name counts as loaded.
proc drives_load { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    return 1
  }
  set load 0
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    set direction [get_property $other direction]
    if { [$other is_top_level_port] } {
      if { $direction in {output bidirect} } {
        set load 1
      }
    } elseif { [$other is_leaf] && $direction in {input bidirect} } {
      set load 1
    }
  }
  $pins finish
  return $load
}

if { [catch {

# ================================================================
# Liberty
# ================================================================

suppress_msg 1212
read_kit $corner $work

# ================================================================
# Netlists
# ================================================================

read_verilog [readable [setting FLAT_TOP_NETLIST]]
read_verilog [readable [setting FLAT_LANE_NETLIST]]
link_design pse_top

foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if { [llength $cell] != 1 || ![get_property $cell is_hierarchical] } {
    fail "$lane is not linked to the lane netlist"
  }
}

# A cell that no Liberty view describes would silently drop its paths.
set unknown [dict create]
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  if { [get_property $cell liberty_cell] in {"" NULL} } {
    set master [get_property $cell ref_name]
    if { ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      dict incr unknown $master
    }
  }
}
if { [dict size $unknown] > 0 } {
  fail "cells without a timing view: [dict keys $unknown]"
}

# ================================================================
# Parasitics
# ================================================================

set top_spef  [setting FLAT_TOP_SPEF none]
set lane_spef [setting FLAT_LANE_SPEF none]
if { !$dry && ($top_spef eq "none" || $lane_spef eq "none") } {
  fail "FLAT_TOP_SPEF and FLAT_LANE_SPEF are needed outside a dry run"
}
if { $top_spef ne "none" } {
  read_spef [readable $top_spef]
}
if { $lane_spef ne "none" } {
  foreach lane $lanes {
    read_spef -path $lane [readable $lane_spef]
  }
}

# ================================================================
# Constraints
# ================================================================
# The final netlists carry a built tree, so clocks are propagated. A
# dry run on placed netlists has no tree and keeps them ideal.

if { !$dry } {
  set ::clock_tree_built 1
}
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(PSE_SDC_MODE) $mode
# Sign-off writes its SDC with times in ns, the flow's is in ps; both give
# capacitances in fF.
set sdc_units [setting FLAT_SDC_UNITS ps]
if { $sdc_units eq "ns" } {
  set_cmd_units -time ns
} elseif { $sdc_units ne "ps" } {
  fail "unknown SDC unit $sdc_units"
}
read_sdc [readable [setting FLAT_SDC]]
set_cmd_units -time ps

# ================================================================
# Reports
# ================================================================

set report $work/${mode}_${corner}.rpt
sta::redirect_file_begin $report
report_parasitic_annotation
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 1
sta::redirect_file_end

# Parasitic annotation
# The extractor writes no net for a driver without a load, having no wire
# to extract: the tree's dummy loads, buffers whose loads were removed and
# unread input ports. Those are counted apart, and every other driver,
# wholly or partly unannotated, fails the session.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> listed unannotated_names partial] } {
  fail "unparsed annotation report: [string range $annotation 0 400]"
}
set names {}
foreach line [split $unannotated_names \n] {
  if { [string trim $line] ne "" } {
    lappend names [string trim $line]
  }
}
if { [llength $names] != $listed } {
  fail "annotation report lists [llength $names] of $listed unannotated drivers"
}
set unloaded 0
set unannotated $listed
set drivers_file $work/${mode}_${corner}_unannotated.txt
if { !$dry } {
  set unannotated 0
  set drivers [open $drivers_file w]
  foreach name $names {
    if { [drives_load $name] } {
      incr unannotated
      puts $drivers "loaded   $name"
    } else {
      incr unloaded
      puts $drivers "no load  $name"
    }
  }
  close $drivers
  puts "flat_timing.tcl: unannotated drivers listed in $drivers_file"
}

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

} message] } {
  fail "$session: $message"
}

# ================================================================
# Verdict
# ================================================================
# An unconstrained design reports an infinite slack, which must not
# read as met.

foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if { ![string is double -strict $wns] || abs($wns) > 1e6 } {
    fail "$session $check: no constrained path"
  }
  puts [format "flat_timing.tcl: %-5s %-2s %-5s WNS %9.1f ps  TNS %11.1f ps" \
    $mode $corner $check $wns $tns]
}
puts "flat_timing.tcl: $unannotated drivers without parasitics, $partial partly annotated,\
  $unloaded without a load left out, paths in $report"

set negative [expr {$setup_wns < 0.0 || $hold_wns < 0.0}]
if { $dry } {
  if { $negative } {
    fail "$session negative slack in a dry run without parasitics"
  }
  puts "flat_timing.tcl: DRY RUN, $session has no negative slack without parasitics"
  exit 0
}
if { $unannotated > 0 || $partial > 0 } {
  fail "$session: $unannotated drivers without parasitics, $partial partly annotated"
}
if { $negative } {
  fail [format "%s negative slack, setup %.1f ps, hold %.1f ps" $session $setup_wns $hold_wns]
}
puts [format "flat_timing.tcl: PASS, %s setup %.1f ps, hold %.1f ps" $session $setup_wns $hold_wns]

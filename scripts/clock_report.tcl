# ----------------------------------------------------------------
# clock_report.tcl: clock insertion, skew and slew at one corner
# ----------------------------------------------------------------
# Run by clock_report.sh, one corner and mode a session. Latencies are
# the midpoint of early and late arrival at each clock pin.

set script_name clock_report.tcl
source [file join [file dirname [info script]] sta_common.tcl]

set corner [setting CLOCK_CORNER]
set mode   [setting CLOCK_MODE]
if { $corner ni {slow typical fast} } {
  fail "unknown corner $corner"
}
if { $mode ni {func shift} } {
  fail "unknown mode $mode"
}
set flavour   [dict get {slow SS typical TT fast FF} $corner]
set lane_cell pse_lane
set flat      [expr {[setting CLOCK_LANE_NETLIST none] ne "none"}]

# {pin {min ps max ps}} of the rising clock-tree arcs in a block's view
proc clock_tree_paths { path } {
  set file [open $path r]
  set text [read $file]
  close $file
  if { ![regexp {time_unit\s*:\s*"1ps"} $text] } {
    fail "$path does not give its times in ps"
  }
  set paths [dict create]
  set pin ""
  set kind ""
  set rise 0
  foreach line [split $text "\n"] {
    if { [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin] } {
      set kind ""
    } elseif { [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind] } {
      set rise 0
    } elseif { $kind ne "" && [regexp {^\s*cell_rise\s*\(} $line] } {
      set rise 1
    } elseif { $rise && [regexp {values\s*\(\s*"\s*([-+0-9.eE]+)} $line -> value] } {
      dict set paths $pin $kind $value
      set kind ""
      set rise 0
    }
  }
  dict for {pin values} $paths {
    if { ![dict exists $values min] || ![dict exists $values max] } {
      fail "$path gives $pin only one of min and max clock_tree_path"
    }
  }
  if { [dict size $paths] == 0 } {
    fail "$path has no clock_tree_path arc, so the lane's insertion is unknown"
  }
  return $paths
}

proc read_lane_view {} {
  set view [readable [setting CLOCK_LANE_VIEWS]/${::lane_cell}_${::corner}.lib]
  read_liberty $view
  set ::lane_view $view
  set ::lane_paths [clock_tree_paths $view]
}

# ================================================================
# Design
# ================================================================
# A database is timed in openroad and a netlist in sta. A database
# links the views read after it, so the lane view is read only where
# the design holds lanes. The SRAMs have typical views only, and the
# same views serve every corner.

set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set lane_view ""
if { [catch {

if { [info exists ::env(CLOCK_DB)] } {
  read_db [readable $::env(CLOCK_DB)]
  set level [[ord::get_db_block] getName]
  read_kit $::flavour [setting CLOCK_WORK]
  if { [[ord::get_db] findMaster $lane_cell] ne "NULL" } {
    read_lane_view
  }
} else {
  set level [setting CLOCK_TOP]
  read_kit $::flavour [setting CLOCK_WORK]
  set source [open [readable [setting CLOCK_NETLIST]] r]
  set text [read $source]
  close $source
  if { !$flat && [regexp -line "^\\s*$lane_cell\\s+\\S+\\s*\\(" $text] } {
    read_lane_view
  }
  unset text
  read_verilog $::env(CLOCK_NETLIST)
  if { $flat } {
    read_verilog [readable $::env(CLOCK_LANE_NETLIST)]
  }
  link_design $level
}

} message] } {
  fail "reading the design: $message"
}

# A cell that no view describes would pass the clock without delay.
# Taps, fillers and decaps have layout views only.
set unknown [dict create]
set gates {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  set master [get_property $cell ref_name]
  if { [regexp {^ICG} $master] } {
    lappend gates [get_full_name $cell]
  }
  if { [get_property $cell liberty_cell] in {"" NULL} && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    dict incr unknown $master
  }
}
if { [dict size $unknown] > 0 } {
  fail "cells without a timing view: [dict keys $unknown]"
}

set lanes [get_cells -quiet -filter "ref_name == $lane_cell" *]
if { $flat } {
  if { [llength $lanes] == 0 } {
    fail "$level holds no $lane_cell instance"
  }
  foreach lane $lanes {
    if { ![get_property $lane is_hierarchical] } {
      fail "[get_full_name $lane] is not linked to the lane netlist"
    }
  }
} elseif { [llength $lanes] > 0 && $lane_view eq "" } {
  fail "$level holds $lane_cell instances but no lane view was read"
}
set lane_names [lmap lane $lanes { get_full_name $lane }]

# ================================================================
# Constraints
# ================================================================
# Clock-path slew limits are recorded where the SDC sets them, so that
# the limit is found however the SDC reaches set_max_transition.

set clock_path_limits {}
rename ::sta::set_slew_limit_clk ::sta::clock_report_set_slew_limit_clk
proc ::sta::set_slew_limit_clk { clock rise_fall path_type min_max slew } {
  if { $path_type eq "clk" && $min_max eq "max" } {
    lappend ::clock_path_limits [list [get_name $clock] $rise_fall [sta::time_sta_ui $slew]]
  }
  ::sta::clock_report_set_slew_limit_clk $clock $rise_fall $path_type $min_max $slew
}

unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(PSE_SDC_MODE) $mode
set ::clock_tree_built 1
if { [catch { read_sdc [readable [setting CLOCK_SDC]] } message] } {
  fail "reading [setting CLOCK_SDC]: $message"
}

# ================================================================
# Parasitics
# ================================================================

set spef      [setting CLOCK_SPEF none]
set lane_spef [setting CLOCK_LANE_SPEF none]
if { $flat && ($spef eq "none" || $lane_spef eq "none") } {
  fail "a flat report needs the SPEF of both levels"
}
if { [catch {

if { $spef ne "none" } {
  read_spef [readable $spef]
  set parasitics "extracted, $spef"
  if { $flat } {
    foreach lane $lane_names {
      read_spef -path $lane [readable $lane_spef]
    }
    append parasitics ", lanes $lane_spef"
  }
} elseif { [info exists ::env(CLOCK_DB)] } {
  source [readable [file dirname [info script]]/../flow/common/rc.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, netlist only"
}

} message] } {
  fail "reading parasitics: $message"
}

# ================================================================
# Clock network
# ================================================================
# Every pin from the clock sources to the register clock pins, through
# buffers, inverters, gates and muxes.

set network  [dict create]
set children [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set network [get_full_name $source] $source
    lappend queue $source
  }
}
for { set index 0 } { $index < [llength $queue] } { incr index } {
  set pin [lindex $queue $index]
  set from [get_full_name $pin]
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while { [$edges has_next] } {
      set to [[$edges next] to_pin]
      if { ![sta::is_clock $to] } {
        continue
      }
      set name [get_full_name $to]
      dict lappend children $from $name
      if { ![dict exists $network $name] } {
        dict set network $name $to
        lappend queue $to
      }
    }
    $edges finish
  }
}

# A clock net left out of the SPEF would be timed as a bare pin load.
# Dummy loads of the tree drive nets without loads, which need none.
set failures {}
if { $spef ne "none" } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { [dict exists $network $name] } {
      set pin [dict get $network $name]
      set net [get_nets -quiet -of_objects $pin]
      if { $net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
        lappend bare $name
      }
    }
  }
  if { [llength $bare] > 0 } {
    lappend failures "[llength $bare] clock net drivers without parasitics, first [lindex $bare 0]"
  }
}

# ================================================================
# Clock pins
# ================================================================

proc midpoint { pin } {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early]
       || abs($late) > 1e9 || abs($early) > 1e9 } {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# The clock's name, or "" after recording why the pin has none
proc pin_clock { pin } {
  set names [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if { [llength $names] == 0 } {
    lappend ::failures "[get_full_name $pin] has no clock"
    return ""
  }
  if { [llength $names] > 1 } {
    lappend ::failures "[get_full_name $pin] is reached by [join $names { and }]"
    return ""
  }
  return [lindex $names 0]
}

# The level that a pin belongs to, the top's own name or a lane's
proc owner { name } {
  foreach lane $::lane_names {
    if { [string match $lane/* $name] } {
      return $lane
    }
  }
  return $::level
}

set flops    [dict create]
set memories [dict create]
set sink_pin [dict create]
foreach pin [all_registers -clock_pins] {
  set name   [get_full_name $pin]
  set master [get_property [$pin instance] ref_name]
  if { $master eq $lane_cell } {
    continue
  }
  set clock [pin_clock $pin]
  if { $clock eq "" } {
    continue
  }
  set latency [midpoint $pin]
  if { $latency eq "" } {
    lappend failures "$name has no clock arrival"
    continue
  }
  dict set sink_pin $name $pin
  if { [string match fakeram* $master] } {
    dict lappend memories $clock [list $latency $name]
  } else {
    dict lappend flops $clock [list $latency $name [owner $name]]
  }
}

# Lane clock pins of a top alone, with the lane's own insertion added
set lane_pins [dict create]
if { !$flat } {
  foreach lane $lane_names {
    dict for {port values} $lane_paths {
      set pin [get_pins -quiet $lane/$port]
      if { [llength $pin] != 1 } {
        lappend failures "$lane has no pin $port"
        continue
      }
      set clock [pin_clock $pin]
      if { $clock eq "" } {
        continue
      }
      set latency [midpoint $pin]
      if { $latency eq "" } {
        lappend failures "$lane/$port has no clock arrival"
        continue
      }
      dict lappend lane_pins $clock [list $latency $lane/$port [dict get $values min] [dict get $values max]]
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if { ![get_property $clock is_propagated] } {
    lappend failures "clock $name is ideal"
  }
  if { ![dict exists $flops $name] } {
    lappend failures "clock $name reaches no register"
  }
}

# ================================================================
# Insertion and skew
# ================================================================

# min, mean, max and the pins at both ends of {latency name ...} items
proc spread { items } {
  set items  [lsort -real -index 0 $items]
  set values [lmap item $items { lindex $item 0 }]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end] \
    [lindex $items 0 1] [lindex $items end 1]]
}

puts "clock_report.tcl: $level $mode $flavour ($corner), parasitics $parasitics"
if { $lane_view ne "" } {
  puts "clock_report.tcl: lane insertion from $lane_view"
}
foreach clock [lsort [dict keys $flops]] {
  set items [dict get $flops $clock]
  lassign [spread $items] least mean most least_pin most_pin
  set skew [expr {$most - $least}]

  puts "clock $clock"
  puts [format "  registers   %6d" [llength $items]]
  puts [format "  insertion   min %6.1f  mean %6.1f  max %6.1f ps" $least $mean $most]
  puts [format "  skew        %6.1f ps (%s to %s)" $skew $least_pin $most_pin]
  if { $mean < 1.0 } {
    lappend failures [format "clock %s reaches its registers with no tree (%.1f ps)" $clock $mean]
  }
  if { [info exists ::env(CLOCK_SKEW_LIMIT_PS)] && $skew > $::env(CLOCK_SKEW_LIMIT_PS) } {
    lappend failures [format "clock %s skew %.1f ps is above %s ps" $clock $skew $::env(CLOCK_SKEW_LIMIT_PS)]
  }

  # Top against lane registers of the flat design
  if { $flat } {
    set levels [dict create]
    foreach item $items {
      dict lappend levels [lindex $item 2] $item
    }
    foreach part [concat [list $level] $lane_names] {
      if { [dict exists $levels $part] } {
        lassign [spread [dict get $levels $part]] part_least part_mean part_most
        puts [format "  %-10s  min %6.1f  mean %6.1f  max %6.1f ps  %6d registers" \
          $part $part_least $part_mean $part_most [llength [dict get $levels $part]]]
      }
    }
    set lane_items {}
    foreach lane $lane_names {
      if { [dict exists $levels $lane] } {
        lappend lane_items {*}[dict get $levels $lane]
      }
    }
    if { [dict exists $levels $level] && [llength $lane_items] > 0 } {
      lassign [spread [dict get $levels $level]] top_least top_mean top_most
      lassign [spread $lane_items] lane_least lane_mean lane_most
      set between [expr {max($lane_most - $top_least, $top_most - $lane_least)}]
      puts [format "  level skew  %6.1f ps, lane mean %+6.1f ps to the top's" \
        $between [expr {$lane_mean - $top_mean}]]
    } else {
      puts "  level skew  none, the clock reaches registers of one level only"
    }
  }

  # Macros and lanes against the register mean
  if { [dict exists $memories $clock] } {
    foreach memory [lsort -index 1 [dict get $memories $clock]] {
      lassign $memory latency pin
      puts [format "  macro       %6.1f ps  %+6.1f ps to mean  %s" $latency [expr {$latency - $mean}] $pin]
    }
  }
  if { [dict exists $lane_pins $clock] } {
    foreach lane [lsort -index 1 [dict get $lane_pins $clock]] {
      lassign $lane latency pin inner_min inner_max
      set first [expr {$latency + $inner_min}]
      set last  [expr {$latency + $inner_max}]
      puts [format "  lane        %6.1f ps  registers %6.1f to %6.1f ps  %+6.1f to %+6.1f ps to mean  %s" \
        $latency $first $last [expr {$first - $mean}] [expr {$last - $mean}] $pin]
    }
  }
}
foreach clock [dict keys $lane_pins] {
  if { ![dict exists $flops $clock] } {
    puts "clock $clock reaches lanes only"
  }
}

# ================================================================
# Clock-path slew
# ================================================================
# Each pin of the tree is held to the smallest limit of its clocks.

proc slew_limit { clocks edge } {
  set limit ""
  foreach entry $::clock_path_limits {
    lassign $entry clock rise_fall value
    if { $clock in $clocks && $rise_fall in [list $edge rise_fall] } {
      if { $limit eq "" || $value < $limit } {
        set limit $value
      }
    }
  }
  return $limit
}

set limited [expr {[llength $clock_path_limits] > 0}]
set worst ""
set over 0
set checked 0
dict for {name pin} $network {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if { ![string is double -strict $slew] } {
      continue
    }
    set limit ""
    if { $limited } {
      set limit [slew_limit $clocks $edge]
      if { $limit eq "" } {
        continue
      }
      incr checked
      if { $slew > $limit } {
        incr over
      }
      set margin [expr {$limit - $slew}]
    } else {
      set margin [expr {-$slew}]
    }
    if { $worst eq "" || $margin < [lindex $worst 0] } {
      set worst [list $margin $slew $limit $name]
    }
  }
}

if { !$limited } {
  puts "clock-path slew: no clock-path transition limit is set, so none is checked"
  if { $worst ne "" } {
    puts [format "  worst seen  %6.1f ps at %s, of %d clock network pins" \
      [lindex $worst 1] [lindex $worst 3] [dict size $network]]
  }
} else {
  foreach entry [lsort -unique $clock_path_limits] {
    puts [format "clock-path slew: limit %6.1f ps on %s (%s)" [lindex $entry 2] [lindex $entry 0] [lindex $entry 1]]
  }
  if { $checked == 0 } {
    lappend failures "a clock-path slew limit is set but no clock network pin is held to it"
  } else {
    lassign $worst margin slew limit name
    puts [format "  worst       %6.1f ps at %s, limit %.1f ps, %d of %d pin edges over" \
      $slew $name $limit $over $checked]
    if { $over > 0 } {
      lappend failures [format "clock-path slew %.1f ps at %s is above its %.1f ps limit (%d pin edges over)" \
        $slew $name $limit $over]
    }
  }
}

# ================================================================
# Clock budget
# ================================================================
# Limits in ps at SS, TT and FF. A figure with no limit at a corner is
# reported without a verdict.

set budget_rows {
  insertion_min       {}     {}     {}
  insertion_mean      {}     {}     {}
  insertion_max       600.0  {}     {}
  lane_tree           {}     {}     {}
  register_skew       60.0   {}     {}
  level_skew          80.0   {}     {}
  port_skew           35.0   47.0   47.0
  gate_ahead          100.0  {}     {}
  pin_slew            68.0   56.0   {}
  signoff_pin_slew    {}     60.0   {}
  bank_skew           15.0   {}     {}
  eco_leaf_slew       {}     50.0   {}
  compare_leaf_slew   {}     50.0   {}
}
set budget_limits [dict create]
foreach {figure slow typical fast} $budget_rows {
  dict set budget_limits $figure [list $slow $typical $fast]
}

# Counter banks and the compare's launch flops, by name. The netlist
# names the request leaf registers (admit_leaf and service_leaf in the
# RTL) after the order table's outputs. The specification plans about
# 10 ps of skew between the two, a target rather than a bound, so the
# check fails only above 15 ps. That still keeps the skew under a sixth
# of the 94.1 ps compare-to-enable reserve.
set bank_pattern {^u_counter_store\.g_bank\[\d+\]\.u_bank\.u_ram/clk$}
set launch_patterns {
  {^u_counter_store\.bank_ce\[\d+\]}
  {^u_counter_store\.state\[\d+\]}
  {^u_order_table\.(admit|service)_state\[\d+\]}
  {^u_order_table\.(admit_leaf|service_leaf|cs_read_leaf|cs_back_leaf)\[\d+\]}
  {^u_order_table\.match\[\d+\]}
  {^u_order_table\.blocked\[\d+\]}
}

# The stepping-B flops in the ECO area hang on the leaves around it, so
# leaves within this reach of the area's edge count as its own.
set eco_side  19.0
set eco_reach [setting CLOCK_ECO_REACH_UM 10.0]

set budget_file [open [setting CLOCK_WORK]/budget.txt a]
set corner_index [lsearch {SS TT FF} $flavour]

# One line a figure: value, limit and verdict, kept for the summary
# The budget's timing figures are those of the core clock. reg_clk runs
# at 100 MHz, where they bind nothing, so only its slew is held.
set budget_clock [setting CLOCK_BUDGET_CLOCK clk]

proc budget { figure clock part label value where } {
  set order [lsearch -exact [dict keys $::budget_limits] $figure]
  set limit [lindex [dict get $::budget_limits $figure] $::corner_index]
  if { $clock ne $::budget_clock && $figure ni {pin_slew signoff_pin_slew} } {
    set limit ""
  }
  if { $limit eq "" } {
    set shown "--"
    set verdict info
  } else {
    set shown [format %.1f $limit]
    set verdict [expr { $value > $limit ? "FAIL" : "PASS" }]
  }
  set text [format "%-5s  %-7s  %-30s  %-2s  %7.1f ps  limit %6s  %-4s  %s" \
    $::mode $clock $label $::flavour $value $shown $verdict $where]
  puts "budget  $text"
  set rank [expr { $part eq $::level ? 0 : 1 }]
  puts $::budget_file [format "%s|%02d|%s|%d|%d|%s" $::mode $order $clock $rank $::corner_index $text]
  if { $verdict eq "FAIL" } {
    lappend ::failures [format "%s of %s %.1f ps at %s is above its %.1f ps budget (%s)" \
      $label $clock $value $::flavour $limit $where]
  }
}

proc counted { count noun } {
  return "$count $noun[expr { $count == 1 ? "" : "s" }]"
}

proc worst_slew { pin } {
  set worst ""
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if { [string is double -strict $slew] && ($worst eq "" || $slew > $worst) } {
      set worst $slew
    }
  }
  return $worst
}

# Latency of every register and macro clock pin, by name
set sink_latency [dict create]
foreach clock [dict keys $flops] {
  foreach item [dict get $flops $clock] {
    dict set sink_latency [lindex $item 1] [lindex $item 0]
  }
}
foreach clock [dict keys $memories] {
  foreach item [dict get $memories $clock] {
    dict set sink_latency [lindex $item 1] [lindex $item 0]
  }
}

# Clock sources and the pins on their nets
set sources {}
set port_net_pins [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    lappend sources $name
    dict set port_net_pins $name 1
    if { [dict exists $children $name] } {
      foreach load [dict get $children $name] {
        dict set port_net_pins $load 1
      }
    }
  }
}

# Registers on port paths
# These are the registers that the paths from the data inputs end at
# and the paths to the outputs start from, exceptions by set_max_delay
# left out.
set port_registers [dict create]
if { [catch {
  set inputs [lmap port [all_inputs] {
    if { [get_full_name $port] in $sources } continue
    set port
  }]
  if { [llength $inputs] > 0 } {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if { ![$end is_path_delay] && ([$end is_check] || [$end is_latch_check]) } {
        dict set port_registers [get_full_name [[$end target_clk_path] pin]] 1
      }
    }
  }
  set outputs {}
  if { [llength [all_outputs]] > 0 } {
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [[$end path] pin]
      if { [$end is_output_delay] && ![sta::is_clock $pin] } {
        lappend outputs $pin
      }
    }
  }
  if { [llength $outputs] > 0 } {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
      dict set port_registers [get_full_name $pin] 1
    }
  }
} message] } {
  lappend failures "finding the port registers: $message"
}

# Clock leaves: the driver of each register clock net and its sinks
set leaves  [dict create]
set drivers [dict create]
dict for {name pin} $sink_pin {
  set net [get_nets -quiet -of_objects $pin]
  if { $net in {"" NULL} } {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set leaf [get_full_name [$driver instance]]
    dict lappend leaves $leaf $name
    dict set drivers $leaf $driver
  }
}

proc leaf_slew { leaf } {
  set worst [list 0.0 ""]
  set pins [list [dict get $::drivers $leaf]]
  foreach name [dict get $::leaves $leaf] {
    lappend pins [dict get $::sink_pin $name]
  }
  foreach pin $pins {
    set slew [worst_slew $pin]
    if { $slew ne "" && $slew > [lindex $worst 0] } {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  return $worst
}

# Compare's launch flops and the counter banks
set launch_pins {}
set launch_counts {}
foreach pattern $launch_patterns {
  set count 0
  dict for {name latency} $sink_latency {
    if { [regexp $pattern $name] } {
      lappend launch_pins $name
      incr count
    }
  }
  lappend launch_counts $count
}
set bank_pins [lsort [lmap name [dict keys $sink_latency] {
  if { ![regexp $bank_pattern $name] } continue
  set name
}]]
set has_banks [expr { [llength $bank_pins] > 0 }]
if { $level eq "pse_top" && !$has_banks } {
  lappend failures "no counter bank clock pin matches $bank_pattern"
}
if { $has_banks } {
  foreach pattern $launch_patterns count $launch_counts {
    puts [format "compare launch flops: %4d match %s" $count $pattern]
    if { $count == 0 } {
      lappend failures "no compare launch flop matches $pattern"
    }
  }
}

# ECO area of the database
set eco_leaves ""
if { $has_banks && [info exists ::env(CLOCK_DB)] } {
  set block [ord::get_db_block]
  set micron [expr { double([$block getDbUnitsPerMicron]) }]
  set areas {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage isSoft] && [$box getDX] / $micron >= $eco_side && [$box getDY] / $micron >= $eco_side } {
      lappend areas [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { $value / $micron } }]
    }
  }
  if { [llength $areas] != 1 } {
    lappend failures "[llength $areas] soft blockages of at least $eco_side um a side, so the ECO area is unknown"
  } else {
    lassign [lindex $areas 0] eco_x0 eco_y0 eco_x1 eco_y1
    set eco_leaves {}
    foreach leaf [dict keys $leaves] {
      set instance [sta::sta_to_db_inst [[dict get $drivers $leaf] instance]]
      set box [$instance getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]
      set gap [expr { hypot(max(0.0, max($eco_x0 - $x, $x - $eco_x1)), max(0.0, max($eco_y0 - $y, $y - $eco_y1))) }]
      if { $gap <= $eco_reach } {
        lappend eco_leaves $leaf
      }
    }
    puts [format "ECO area: (%.1f, %.1f) to (%.1f, %.1f) um, %d clock leaves within %.1f um" \
      $eco_x0 $eco_y0 $eco_x1 $eco_y1 [llength $eco_leaves] $eco_reach]
    if { [llength $eco_leaves] == 0 } {
      lappend failures "no clock leaf within $eco_reach um of the ECO area"
    }
  }
} elseif { $has_banks } {
  puts "ECO area: a netlist holds no placement, so the leaves of the compare's launch flops stand in"
}

puts "clock budget, $level $mode $flavour"
foreach clock [lsort [dict keys $flops]] {
  set items [dict get $flops $clock]
  set own $items
  if { $flat } {
    set own [lmap item $items { if { [lindex $item 2] ne $level } continue; set item }]
  }

  # Insertion
  lassign [spread $items] least mean most least_pin most_pin
  if { $level eq $lane_cell } {
    budget insertion_min  $clock $level "lane tree min"  $least "from the lane clock pin"
    budget insertion_mean $clock $level "lane tree mean" $mean  "from the lane clock pin"
    budget lane_tree      $clock $level "lane tree max"  $most  "target about 200 ps, $most_pin"
  } else {
    set scope [expr { $flat ? "flat insertion" : "insertion" }]
    budget insertion_min  $clock $level "$scope min"  $least $least_pin
    budget insertion_mean $clock $level "$scope mean" $mean  [counted [llength $items] register]
    budget insertion_max  $clock $level "$scope max"  $most  $most_pin
  }

  # Skew within each level, and between the levels
  if { $flat } {
    set parts [dict create]
    foreach item $items {
      dict lappend parts [lindex $item 2] $item
    }
    set top_mean ""
    if { [dict exists $parts $level] } {
      lassign [spread [dict get $parts $level]] part_least top_mean part_most least_pin most_pin
      budget register_skew $clock $level "register skew, $level" [expr { $part_most - $part_least }] \
        "$least_pin to $most_pin"
    }
    set worst_lane ""
    set worst_level ""
    foreach lane $lane_names {
      if { ![dict exists $parts $lane] } {
        continue
      }
      lassign [spread [dict get $parts $lane]] part_least lane_mean part_most least_pin most_pin
      set skew [expr { $part_most - $part_least }]
      if { $worst_lane eq "" || $skew > [lindex $worst_lane 0] } {
        set worst_lane [list $skew "$least_pin to $most_pin"]
      }
      if { $top_mean ne "" } {
        set apart [expr { $lane_mean - $top_mean }]
        if { $worst_level eq "" || abs($apart) > abs([lindex $worst_level 0]) } {
          set worst_level [list $apart $lane]
        }
      }
    }
    if { $worst_lane ne "" } {
      budget register_skew $clock lanes "register skew, worst lane" [lindex $worst_lane 0] [lindex $worst_lane 1]
    }
    if { $worst_level ne "" } {
      budget level_skew $clock lanes "level skew, lane to top mean" [expr { abs([lindex $worst_level 0]) }] \
        [format "worst %s, %+.1f ps" [lindex $worst_level 1] [lindex $worst_level 0]]
    }
  } else {
    budget register_skew $clock $level "register skew" [expr { $most - $least }] "$least_pin to $most_pin"
  }

  # Port registers against the mean of the level's own registers
  set own_mean 0.0
  if { [llength $own] > 0 } {
    lassign [spread $own] own_least own_mean
  }
  set apart ""
  set count 0
  foreach item $own {
    lassign $item latency name
    if { [dict exists $port_registers $name] } {
      incr count
      set off [expr { abs($latency - $own_mean) }]
      if { $apart eq "" || $off > [lindex $apart 0] } {
        set apart [list $off [format "%s %+.1f ps" $name [expr { $latency - $own_mean }]]]
      }
    }
  }
  if { $apart ne "" } {
    budget port_skew $clock $level "port registers to mean" [lindex $apart 0] \
      [format "%s, mean %.1f ps, worst %s" [counted $count "port register"] $own_mean [lindex $apart 1]]
  } else {
    puts "  $clock: no register on a port path"
  }

  # Clock gates ahead of their sinks
  set ahead ""
  set gated 0
  foreach gate $gates {
    set pin [get_pins -quiet $gate/CLK]
    if { [llength $pin] != 1 || $clock ni [lmap each [get_property $pin clocks] { get_name $each }] } {
      continue
    }
    set latency [midpoint $pin]
    set sinks {}
    set stack [list $gate/CLK]
    set seen [dict create]
    while { [llength $stack] > 0 } {
      set name [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      if { [dict exists $sink_latency $name] } {
        lappend sinks [dict get $sink_latency $name]
      } elseif { [dict exists $children $name] } {
        lappend stack {*}[dict get $children $name]
      }
    }
    if { $latency eq "" || [llength $sinks] == 0 } {
      continue
    }
    incr gated
    set lead [expr { [tcl::mathop::+ {*}$sinks] / [llength $sinks] - $latency }]
    if { $ahead eq "" || $lead > [lindex $ahead 0] } {
      set ahead [list $lead $gate [llength $sinks]]
    }
  }
  if { $ahead ne "" } {
    budget gate_ahead $clock $level "clock gate ahead of sinks" [lindex $ahead 0] \
      [format "%s, worst %s with %s" [counted $gated gate] [lindex $ahead 1] [counted [lindex $ahead 2] sink]]
  } else {
    puts "  $clock: no clock gate"
  }

  # Slew at every pin of the clock's network
  # The SDC's driving cell sets the slew on the nets of the clock ports,
  # so the worst pin below them is named as well.
  set worst [list -1.0 ""]
  set worst_below [list -1.0 ""]
  set count 0
  set slews {}
  dict for {name pin} $network {
    if { $clock ni [lmap each [get_property $pin clocks] { get_name $each }] } {
      continue
    }
    set slew [worst_slew $pin]
    if { $slew eq "" } {
      continue
    }
    incr count
    lappend slews $slew
    if { $slew > [lindex $worst 0] } {
      set worst [list $slew $name]
    }
    if { ![dict exists $port_net_pins $name] && $slew > [lindex $worst_below 0] } {
      set worst_below [list $slew $name]
    }
  }
  if { [lindex $worst_below 1] ne "" && [lindex $worst 1] ne [lindex $worst_below 1] } {
    lset worst 1 [format "%s on a port net, below the port nets %.1f ps at %s" \
      [lindex $worst 1] [lindex $worst_below 0] [lindex $worst_below 1]]
  }
  if { $count == 0 } {
    lappend failures "no pin of the $clock network has a slew"
  }
  foreach {figure label} {pin_slew "clock-pin slew" signoff_pin_slew "clock-pin slew, sign-off bar"} {
    if { $count == 0 } {
      break
    }
    set limit [lindex [dict get $budget_limits $figure] $corner_index]
    if { $figure eq "signoff_pin_slew" && $limit eq "" } {
      continue
    }
    set over [expr { $limit eq "" ? "" : ", [llength [lmap slew $slews { if { $slew <= $limit } continue; set slew }]] over" }]
    budget $figure $clock $level $label [lindex $worst 0] "[counted $count pin]$over, worst [lindex $worst 1]"
  }

  # Counter banks against the compare's launch flops
  set bank_items [lmap name $bank_pins {
    if { $clock ni [lmap each [get_property [dict get $sink_pin $name] clocks] { get_name $each }] } continue
    list [dict get $sink_latency $name] $name
  }]
  if { [llength $bank_items] > 0 } {
    set launch_items [lmap name $launch_pins { list [dict get $sink_latency $name] $name }]
    lassign [spread $bank_items] bank_least bank_mean bank_most bank_least_pin bank_most_pin
    lassign [spread $launch_items] launch_least launch_mean launch_most launch_least_pin launch_most_pin
    if { $bank_most - $launch_least >= $launch_most - $bank_least } {
      set skew  [expr { $bank_most - $launch_least }]
      set pair "$launch_least_pin to $bank_most_pin"
    } else {
      set skew  [expr { $launch_most - $bank_least }]
      set pair "$bank_least_pin to $launch_most_pin"
    }
    budget bank_skew $clock $level "counter banks to compare flops" $skew \
      [format "banks %.1f to %.1f ps, %d flops %.1f to %.1f ps, %s" $bank_least $bank_most \
        [llength $launch_items] $launch_least $launch_most $pair]

    # Leaves of the ECO area and of the compare's launch flops
    set compare_leaves [lmap leaf [dict keys $leaves] {
      set hit 0
      foreach name [dict get $leaves $leaf] {
        if { $name in $launch_pins } {
          set hit 1
          break
        }
      }
      if { !$hit } continue
      set leaf
    }]
    foreach {figure label group} [list eco_leaf_slew "ECO area leaf slew" $eco_leaves \
        compare_leaf_slew "compare flop leaf slew" $compare_leaves] {
      if { $group eq "" } {
        continue
      }
      set worst [list 0.0 ""]
      foreach leaf $group {
        set slew [leaf_slew $leaf]
        if { [lindex $slew 0] > [lindex $worst 0] } {
          set worst $slew
        }
      }
      budget $figure $clock $level $label [lindex $worst 0] "[llength $group] leaf drivers, worst [lindex $worst 1]"
    }
  }
}
close $budget_file

# ================================================================
# Verdict
# ================================================================

report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1

foreach failure $failures {
  puts "clock_report.tcl: FAIL, $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "clock_report.tcl: PASS at $corner $mode"

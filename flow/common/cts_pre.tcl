# ----------------------------------------------------------------
# cts_pre.tcl: macro clock pins and clock gates before the tree
# ----------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well ahead of the flops, and hold at their inputs would take
# hundreds of buffers. Their clock pins are disconnected here and join
# the register tree in cts_post.tcl.
# CTS_MACROS_OFF_TREE can keep some blocks on the tree.
# A hardened partition's clock pin is no register clock pin to STA, so
# block pins are found on the clock ports' nets.
set ::cts_macro_pins {}
set off_tree [expr {[env_var_exists_and_non_empty CTS_MACROS_OFF_TREE] ? $::env(CTS_MACROS_OFF_TREE) : "*"}]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      utl::error FLW 866 "cts_pre.tcl: clock [get_name $clock] has no source port with a net"
    }
    foreach iterm [[$port getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$master isBlock] || ![string match $off_tree [$master getName]] } {
        continue
      }
      lappend ::cts_macro_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$port getName]]
      $iterm disconnect
      utl::info FLW 861 "cts_pre.tcl: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off the clock net for the tree"
    }
  }
}

# Clock gate size
# An ICGx1 at the root of a 128-flop gated branch needs deep buffering
# below it, so the tree clocks the gate far ahead of the free flops
# and its enable loses that time. A stronger gate shortens the branch.
if { [env_var_exists_and_non_empty CTS_CLOCK_GATE] } {
  set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match ICGx1_* [[$inst getMaster] getName]] } {
      $inst swapMaster $gate_master
      incr resized
    }
  }
  utl::info FLW 865 "cts_pre.tcl: $resized clock gates resized to $::env(CTS_CLOCK_GATE)"
}

# Clock gate copies
# A gate clocked ahead of its sinks by the depth of the branch below
# it loses that time on its enable, and a 256-flop branch took four
# levels. A gate with more than CTS_GATE_SINKS sinks is copied, one
# copy for each group of nearby sinks, each at its group's centre and
# sharing the gate's clock, enable and test enable.
proc sink_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sinks { sinks size } {
  if { [llength $sinks] <= $size } {
    return [list $sinks]
  }
  set points [lmap iterm $sinks { list $iterm {*}[sink_point $iterm] }]
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_sinks [lrange $sorted $half end] $size]]
}

proc group_centre { group } {
  set x 0
  set y 0
  foreach iterm $group {
    lassign [sink_point $iterm] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

if { [env_var_exists_and_non_empty CTS_GATE_SINKS] } {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend gates $inst
    }
  }
  set copies 0
  set split 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if { $gated_net == "NULL" } {
      continue
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] <= $::env(CTS_GATE_SINKS) } {
      continue
    }
    incr split
    set groups [split_sinks $sinks $::env(CTS_GATE_SINKS)]
    $gate setLocation {*}[group_centre [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      incr copies
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if { $net != "NULL" } {
          [$copy findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation {*}[group_centre $group]
      $copy setPlacementStatus PLACED
    }
  }
  detailed_placement
  utl::info FLW 872 "cts_pre.tcl: $split clock gates over $::env(CTS_GATE_SINKS) sinks, $copies copies"
}

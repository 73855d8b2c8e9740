# ----------------------------------------------------------------
# place_stages.tcl: lane bus stages held at the hub entries
# ----------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_geometry.tcl]

# Each lane's rx and tx register stage stands where its bus enters the
# hub: over the lane's pins where the hub lies above the lane, and
# beside the notch's corner, one above the other, for lanes under the
# notch, whose buses come west along the corner strip. The global
# placer ignores fences on this polygonal die (every region is charged
# with the notch's area and diverges), so the stage cells are spread
# over their box here and held FIRM through global placement only.

proc lane_pin_centre { lane } {
  set sum 0.0
  set count 0
  foreach iterm [$lane getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set box [$iterm getBBox]
      set sum [expr { $sum + ([$box xMin] + [$box xMax]) / 2.0 }]
      incr count
    }
  }
  expr { $sum / $count / [[ord::get_db_block] getDbUnitsPerMicron] }
}

# Free stretches of the rows inside a box (DBU), clear of fixed cells
proc free_segments { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if { ![$inst isFixed] } {
      continue
    }
    set box [$inst getBBox]
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1 } {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr { max($x0, $origin) }]
    set start [expr { $origin + (($start - $origin + $site - 1) / $site) * $site }]
    set end [expr { min($x1, [$box xMax]) }]
    set blocks {}
    foreach rect $taken {
      lassign $rect bx0 by0 bx1 by1
      if { $by1 > [$box yMin] && $by0 < [$box yMax] } {
        lappend blocks [list $bx0 $bx1]
      }
    }
    foreach stretch [lsort -integer -index 0 $blocks] {
      lassign $stretch bx0 bx1
      if { $bx0 > $start } {
        lappend segments [list $row $start [expr { min($bx0, $end) }]]
      }
      set start [expr { max($start, $origin + (($bx1 - $origin + $site - 1) / $site) * $site) }]
    }
    if { $end > $start } {
      lappend segments [list $row $start $end]
    }
  }
  return $segments
}

# Spread cells evenly over the free stretches, in name order
proc spread_cells { cells segments } {
  set total 0
  foreach segment $segments {
    lassign $segment row start end
    incr total [expr { $end - $start }]
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  if { $width > $total } {
    utl::error FLW 171 "place_stages.tcl: [llength $cells] cells do not fit in their box"
  }
  # A fifth of the slack is kept back for stretch ends that no cell fills.
  set gap [expr { 0.8 * ($total - $width) / [llength $cells] }]
  set index 0
  lassign [lindex $segments 0] row cursor end
  set cursor [expr { double($cursor) }]
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    while { $cursor + $cell_width > $end } {
      incr index
      if { $index >= [llength $segments] } {
        utl::error FLW 172 "place_stages.tcl: ran out of rows for [$inst getName]"
      }
      lassign [lindex $segments $index] row cursor end
      set cursor [expr { double($cursor) }]
    }
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr { $origin + int(($cursor - $origin) / $site) * $site }]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set cursor [expr { $x + $cell_width + $gap }]
  }
}

set stage_w 24.0
set stage_h 18.0
set corner_row 0
set index 0
foreach lane [instances_of pse_lane] {
  set centre [lane_pin_centre $lane]
  if { $centre + $stage_w / 2 <= $::fp(core_notch_x) - 2.0 } {
    set x0 [expr { $centre - $stage_w / 2 }]
    set y0 [expr { $::fp(lane_top) + 2.0 }]
  } else {
    set x0 [expr { $::fp(core_notch_x) - 2.0 - $stage_w }]
    set y0 [expr { $::fp(lane_top) + 2.0 + $corner_row * ($stage_h + 2.0) }]
    incr corner_row
  }

  set by_name {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [string first "u_rx_path.g_stage\[$index\].u_stage." $name] == 0 \
      || [string first "u_tx_path.g_stage\[$index\].u_stage." $name] == 0 } {
      dict set by_name $name $inst
    }
  }
  if { [dict size $by_name] == 0 } {
    utl::error FLW 173 "place_stages.tcl: no register stage found for lane $index"
  }
  set cells [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]

  set segments [free_segments [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
    [expr { round(($x0 + $stage_w) * $dbu) }] [expr { round(($y0 + $stage_h) * $dbu) }]]
  spread_cells $cells $segments
  utl::info FLW 174 [format "place_stages.tcl: %d stage cells of %s held at (%.1f, %.1f)" \
    [llength $cells] [$lane getName] $x0 $y0]
  incr index
}

# Port skid registers
# A skid buffer's main register drives or takes its port, and the port's
# ready selects the load of every bit (host_wready, 256 of them). Left to
# the placer, the W buffer's bits spread 170 um into the hub after their
# data, so the ready's fan-out crossed the hub inside a port budget of
# 403 ps. Each buffer named in PLACE_PORT_SKIDS (instance prefix and pin
# pattern) is held in a strip along the west edge beside its pins.
# Strips stand side by side, since their pins' stretches may overlap.
set strip_x [expr { $::fp(core_lx) + 2.0 }]
foreach {prefix pin_pattern} [env_var_or_empty PLACE_PORT_SKIDS] {
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if { [string match $pin_pattern [$bterm getName]] } {
      set box [lindex [$bterm getBBox] 0]
      lappend pin_ys [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    }
  }
  if { [llength $pin_ys] == 0 } {
    utl::error FLW 176 "place_stages.tcl: no pin matches $pin_pattern"
  }
  set by_name {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if { [string first $prefix $name] == 0 } {
      dict set by_name $name $inst
    }
  }
  if { [dict size $by_name] == 0 } {
    utl::error FLW 177 "place_stages.tcl: no cell of $prefix"
  }
  set cells [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
  set area 0.0
  foreach inst $cells {
    set area [expr { $area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu }]
  }
  set y0 [expr { max($::fp(core_ly), [tcl::mathfunc::min {*}$pin_ys] - 4.0) }]
  set y1 [expr { min($::fp(core_uy), [tcl::mathfunc::max {*}$pin_ys] + 4.0) }]
  # The strip widens until its free rows hold the cells at 40%, since
  # an earlier buffer's cells may share its rows.
  set x0 $strip_x
  set row_height [expr { double([[[lindex $cells 0] getMaster] getHeight]) / $dbu }]
  for { set width 2.0 } { $width < 60.0 } { set width [expr { $width + 1.0 }] } {
    set segments [free_segments [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round(($x0 + $width) * $dbu) }] [expr { round($y1 * $dbu) }]]
    set free 0.0
    foreach segment $segments {
      lassign $segment row start end
      set free [expr { $free + double($end - $start) / $dbu * $row_height }]
    }
    if { 0.4 * $free >= $area } {
      break
    }
  }
  spread_cells $cells $segments
  set strip_x [expr { $x0 + $width + 1.0 }]
  utl::info FLW 178 [format "place_stages.tcl: %d cells of %s held in %.1f x %.1f um at (%.1f, %.1f)" \
    [llength $cells] $prefix $width [expr { $y1 - $y0 }] $x0 $y0]
}

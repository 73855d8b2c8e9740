# ----------------------------------------------------------------
# floorplan.tcl: pse_top frozen outline, and the synthesized area in it
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized area
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Lane row
# Four lanes and three 12 um channels run along the south edge, and
# the west column beside them takes the local-memory pins on M5 and M7,
# two tracks apart on each, with 5 um clear at each end.
set lane_master [[ord::get_db] findMaster pse_lane]
set lane_width  [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set lmem_pins 0
foreach bterm [$block getBTerms] {
  if { [string match lmem_* [$bterm getName]] } {
    incr lmem_pins
  }
}
set west_column [expr {ceil($lmem_pins / 2.0) * 2 * 0.064 + 10.0}]
set row_width   [expr {4 * $lane_width + 3 * 12.0}]

# Outline
# The outline is the frozen one of the specification (doc/spec.rst,
# section 10): a 514.944 x 369.630 um die with the notch's corner at
# (308.988, 240.300) and the core 2.16 um inside every edge. It was
# derived once, at the freeze, from the lane row, the west column and
# 54% of the core without the notch, and is taken here as given, so that
# a change of the synthesized area moves the utilization, not the die.
# The script stops if the lane row and west column no longer fit.
set margin  2.16
set width   514.944
set height  369.630
set notch_x 308.988
set notch_y 240.300
if { $row_width + $west_column + 2 * $margin > $width } {
  utl::error FLW 143 [format "floorplan.tcl: the lane row (%.3f um) and the west column (%.3f um) need more than the die's %.3f um" \
    $row_width $west_column $width]
}
if { $margin + $lane_height + $margin > $notch_y } {
  utl::error FLW 144 [format "floorplan.tcl: the lane row (%.3f um) does not fit below the notch" $lane_height]
}
set free_area [expr { ($width - 2 * $margin) * ($height - 2 * $margin)
                      - ($width - $notch_x) * ($height - $notch_y) }]

set die_points [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_points {}
foreach {x y} $die_points {
  lappend core_points [expr {$x == 0 ? $margin : $x == $width ? $width - $margin : $x - $margin}]
  lappend core_points [expr {$y == 0 ? $margin : $y == $height ? $height - $margin : $y - $margin}]
}
set ::env(DIE_AREA)  [lmap value $die_points { format %.3f $value }]
set ::env(CORE_AREA) [lmap value $core_points { format %.3f $value }]

set strip [expr {$notch_y - $margin - ($margin + $lane_height)}]
utl::info FLW 141 [format "floorplan.tcl: cells %.0f um2, macros %.0f um2, %.1f%% of the core without the notch (%.0f um2)" \
  $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $free_area }] $free_area]
utl::info FLW 142 [format "floorplan.tcl: die %.3f x %.3f um, notch corner (%.3f, %.3f), corner strip %.1f um" \
  $width $height $notch_x $notch_y $strip]

source $::env(SCAN_SCRIPT)

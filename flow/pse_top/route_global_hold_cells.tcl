# ----------------------------------------------------------------
# route_global_hold_cells.tcl: shorter delay cells on setup paths
# ----------------------------------------------------------------

# Hold repair puts delay cells on nets that later become setup-critical,
# often where the cell's hold slack is far above what it needs. Each
# such cell steps down to the next shorter delay cell (HB4 to HB1, each
# narrower, so it stays legal in place) for as long as every path
# through it keeps the hold margin. Returns the cells and their masters.
proc step_down_hold_cells { setup_margin hold_margin } {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set shorter {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set trimmed {}
  for { set round 1 } { $round <= 4 } { incr round } {
    set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $setup_margin]
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
          continue
        }
        if { [string match HB* [get_property [$pin instance] ref_name]] } {
          dict set cells [get_full_name [$pin instance]] 1
        }
      }
    }

    set stepped 0
    foreach name [dict keys $cells] {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set master [[$inst getMaster] getName]
      if { ![regexp {^(HB[1-4]xp67)_ASAP7_75t_(.*)$} $master -> base flavour] } {
        continue
      }
      set index [lsearch -exact $shorter $base]
      if { $index <= 0 } {
        continue
      }
      set next [lindex $shorter [expr { $index - 1 }]]_ASAP7_75t_$flavour
      set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
      set setup_before [get_property $output slack_max]
      $inst swapMaster [$db findMaster $next]
      # The swap is undone where setup through the cell reads no better
      set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
      if { [get_property $output slack_min] < $hold_margin
           || [get_property $output slack_max] < $setup_before } {
        $inst swapMaster [$db findMaster $master]
        continue
      }
      dict set trimmed [$inst getName] $next
      incr stepped
    }
    utl::info FLW 884 "hold cells, round $round: [dict size $cells] on failing paths, $stepped stepped down"
    if { $stepped == 0 } {
      break
    }
  }
  return $trimmed
}

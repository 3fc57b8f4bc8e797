# SLVT share of the placed cells, as the routed layout is measured: every cell
# but macros, taps, fill and decap counts. Cells of the datapath count by its
# units, and cells that repair or the tree added at the top by themselves.
proc report_vt_share {stage} {
  global slvt_share_limit
  set cells 0
  set slvt_cells 0
  set unit_cells [dict create]
  set unit_slvt [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      continue
    }
    set path [split [$inst getName] .]
    if {[llength $path] == 1} {
      set unit "(top and repair)"
    } elseif {[lindex $path 0] eq "u_datapath" && [llength $path] > 2 && [string match u_* [lindex $path 1]]} {
      set unit [join [lrange $path 0 1] .]
    } else {
      set unit [lindex $path 0]
    }
    set slvt [string match *_SL $cell]
    incr cells
    incr slvt_cells $slvt
    dict incr unit_cells $unit
    dict incr unit_slvt $unit $slvt
  }

  foreach unit [lsort [dict keys $unit_cells]] {
    set count [dict get $unit_cells $unit]
    set share [expr {100.0 * [dict get $unit_slvt $unit] / $count}]
    puts [format "%s: slvt %-28s %6d cells, %5.1f %%" $stage $unit $count $share]
  }
  set share [expr {100.0 * $slvt_cells / $cells}]
  puts [format "%s: %d cells, %.1f %% of them SLVT" $stage $cells $share]
  if {$share > $slvt_share_limit} {
    error [format "%s: %.1f %% of the cells are SLVT, over the limit of %.0f %%" $stage $share $slvt_share_limit]
  }
}

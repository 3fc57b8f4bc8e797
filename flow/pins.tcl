set pin_length 0.192
set pin_width 0.024
set track_offset 0.012
set track_pitch 0.048

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $patterns"
  }
  return [lsort -dictionary -unique $names]
}

proc on_track {value} {
  global track_offset track_pitch
  return [expr {$track_offset + round(($value - $track_offset) / $track_pitch) * $track_pitch}]
}

# Each pin is laid at a fixed step from a start point along one edge, and
# inward from the edge by half its length, so its shape stays inside the die.
proc place_row {names edge start step} {
  global pin_length pin_width pin_layer_vertical_edge pin_layer_horizontal_edge
  global width notch_x notch_y notch_pin_gap
  set position $start
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer $pin_layer_vertical_edge \
          -location [list [expr {$pin_length / 2}] [on_track $position]] -pin_size [list $pin_length $pin_width]
      }
      notch_west {
        place_pin -pin_name $name -layer $pin_layer_vertical_edge \
          -location [list [expr {$notch_x - $notch_pin_gap - $pin_length / 2}] [on_track $position]] -pin_size [list $pin_length $pin_width]
      }
      notch_south {
        place_pin -pin_name $name -layer $pin_layer_horizontal_edge \
          -location [list [on_track $position] [expr {$notch_y - $notch_pin_gap - $pin_length / 2}]] -pin_size [list $pin_width $pin_length]
      }
      south {
        place_pin -pin_name $name -layer $pin_layer_horizontal_edge \
          -location [list [on_track $position] [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
      }
    }
    set position [expr {$position + $step}]
  }
  return $position
}

# west edge, group by group from the north corner down
# The descriptor and control groups get twice the pitch, the first to spread
# the wide intake bus along the intake, the second to space the clocks.
set next [expr {$height - 4.0}]
set wide_step [expr {2 * $pin_pitch}]

# Anchored at the notch, the groups below the descriptors keep release 1.1's
# place against the notch's west pins, the southmost APB pin three tracks above
# the first tile request pin. Sign-off orders the pins of the west edge and of
# the notch's west edge together along the west side of the box, so this keeps
# release 1.1's order there on a shorter edge. The descriptor group takes the
# rest of the edge at the widest pitch on tracks that fits.
if {$west_pin_anchor eq "notch"} {
  set below [ports_of [lindex $west_pins 1]]
  set below_start [expr {[on_track [expr {$notch_y + 2.0}]] + 3 * $track_pitch + ([llength $below] - 1) * $pin_pitch}]
  set wide_count [llength [ports_of [lindex $west_pins 0]]]
  set wide_step [expr {floor(($height - 4.0 - $below_start - 2.0) / $wide_count / $track_pitch) * $track_pitch}]
  set next [expr {$below_start + 2.0 + $wide_count * $wide_step}]
}
foreach group $west_pins {
  set names [ports_of $group]
  set step [expr {[llength $names] > 200 ? $wide_step : ([lsearch $group clk] >= 0 ? 2 * $pin_pitch : $pin_pitch)}]
  set next [expr {[place_row $names west $next -$step] - 2.0}]
}

# notch edges, from the inner corner out
place_row [ports_of $notch_west_pins] notch_west [expr {$notch_y + 2.0}] $pin_pitch
set fill_pins [ports_of $notch_south_pins]
set fill_step [expr {floor(($width - $notch_x - 8.0) / [llength $fill_pins] / $track_pitch) * $track_pitch}]
place_row $fill_pins notch_south [expr {$notch_x + 4.0}] $fill_step

# dispatch, centred on the south edge
set dispatch_pins [ports_of $south_pins]
place_row $dispatch_pins south [expr {$width / 2 - [llength $dispatch_pins] * $pin_pitch / 2}] $pin_pitch

set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}

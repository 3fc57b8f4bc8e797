# spare cells for metal-only fixes
# Each group holds the kinds of cell that a small logic fix needs, with every
# data input tied low by the group's own tie cell and every output open. The kit
# has no two-input mux, so an AO22 with a spare inverter on its select stands
# in for one. Groups are spread over the four regions of the L and legalized
# with the rest of the placement.

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return [expr {[$master getWidth] * [$master getHeight]}]
}

set group_area [master_area $spare_tie_master]
foreach {kind master count} $spare_group {
  set group_area [expr {$group_area + $count * [master_area $master]}]
}

set dbu [$block getDbUnitsPerMicron]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set regions {northwest southwest inner_corner southeast}
set groups_per_region [expr {int(ceil($spare_share * $cell_area / $group_area / [llength $regions]))}]

proc macro_box {pattern} {
  global block dbu
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "spares: no macro matches $pattern"
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]
}

# region centres
# The groups keep clear of the notch, the SRAMs and the die edge by half a
# grid and one pitch.
set columns [expr {int(ceil(sqrt($groups_per_region)))}]
set rows [expr {int(ceil($groups_per_region / double($columns)))}]
set clearance_x [expr {($columns / 2.0 + 1) * $spare_pitch}]
set clearance_y [expr {($rows / 2.0 + 1) * $spare_pitch}]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {$width * (1.0 - $notch_fraction)}]
set notch_y [expr {$height * (1.0 - $notch_fraction)}]
lassign [macro_box u_inflight*] inflight_x0 inflight_y0 inflight_x1 inflight_y1
lassign [macro_box u_tile_bank*] bank_x0 bank_y0 bank_x1 bank_y1

# The southwest groups go west of the in-flight pair, or into its channel
# where the west SRAM is flush with the core edge.
if {$inflight_x0 - $die_margin >= $macro_min_rows} {
  set southwest_x [expr {($die_margin + $inflight_x0) / 2}]
} else {
  set west_x1 [lindex [macro_box "[lindex $inflight_instances 0]*"] 2]
  set east_x0 [lindex [macro_box "[lindex $inflight_instances 1]*"] 0]
  set southwest_x [expr {($west_x1 + $east_x0) / 2}]
}
set centres [dict create \
  northwest [list [expr {$notch_x / 2}] [expr {($notch_y + $height) / 2}]] \
  southwest [list $southwest_x [expr {($inflight_y0 + $inflight_y1) / 2}]] \
  inner_corner [list [expr {$notch_x - $clearance_x}] [expr {$notch_y - $clearance_y}]] \
  southeast [list [expr {$bank_x0 - $clearance_x}] [expr {($bank_y0 + $bank_y1) / 2}]]]

# groups on a grid around each centre
# Spare flops hang on the core clock, so that the tree balances them and a
# fix needs no clock wiring.
set clock_net [[$block findBTerm $scan_core_clock] getNet]
set spare_count 0
foreach region $regions {
  lassign [dict get $centres $region] centre_x centre_y
  for {set group 0} {$group < $groups_per_region} {incr group} {
    set x [expr {$centre_x + ($group % $columns - ($columns - 1) / 2.0) * $spare_pitch}]
    set y [expr {$centre_y + ($group / $columns - ($rows - 1) / 2.0) * $spare_pitch}]
    set prefix [format "%s%s_%02d" [string trimright $spare_pattern *] $region $group]

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie_master] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master count} $spare_group {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${kind}_$index]
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            $term connect [expr {[[$term getMTerm] getName] eq "CLK" ? $clock_net : $tie_net}]
          }
        }
        lappend members $inst
      }
    }
    foreach inst $members {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      incr spare_count
    }
  }
}
global_connect
puts [format "spares: %d groups in each of %d regions, %d cells, %.1f um2 against %.1f um2 of cells" \
  $groups_per_region [llength $regions] $spare_count \
  [expr {$groups_per_region * [llength $regions] * $group_area / double($dbu * $dbu)}] \
  [expr {$cell_area / double($dbu * $dbu)}]]

# Spares are left out of repair. Spare flops are kept free, because the
# tree builder stops on a flop that cannot be touched, and they are not on
# any timing path anyway.
foreach inst [$block getInsts] {
  if {[string match $spare_pattern [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match ${spare_pattern}_low [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count

read_verilog $netlist_file
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_name [regsub {^DFF([HL])QNx([0-9])_} [$master getName] {SDF\1x\2_}]
  set scan_name [regsub {^DFFHQx4_} $scan_name {SDFHx4_}]
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master ne "NULL"} {
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set used_cell_area [expr {$sizing_cell_area > 0 ? $sizing_cell_area : $cell_area}]
puts [format "floorplan: netlist cell area after scan %.1f um2, sizing area %.1f um2, macros %.1f um2" \
  $cell_area $used_cell_area $macro_area]

# L outline
# The core is the die inset by the margin on every edge. Its area is then
# a W^2 + b W + c = 0 with the notch taken off, solved here for the width W.
set margin $die_margin
set row_pair [expr {2 * $row_height}]
set site_pair [expr {2 * $site_width}]
if {$die_width > 0} {
  # A given box must put the notch corner on a site and row pair as well.
  set width $die_width
  set height $die_height
  foreach {size step} [list $width [expr {2 * $site_pair}] $height [expr {2 * $row_pair}]] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
      error "floorplan: the box side $size um is not a multiple of $step um"
    }
  }
} else {
  set core_target [expr {($used_cell_area + $macro_area) / $target_utilization}]
  set a [expr {$aspect_ratio * (1.0 - $notch_fraction * $notch_fraction)}]
  set b [expr {-2.0 * $margin * (1.0 + $aspect_ratio)}]
  set c [expr {4.0 * $margin * $margin - $core_target}]
  set width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set height [expr {$aspect_ratio * $width}]

  # The notch corner and both outer edges land on whole rows and sites.
  set height [expr {round($height / $row_pair) * $row_pair}]
  set width [expr {round($width / $site_pair) * $site_pair}]
}
set notch_x [expr {$width * (1.0 - $notch_fraction)}]
set notch_y [expr {$height * (1.0 - $notch_fraction)}]
set die_polygon [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_llx $margin
set core_lly $margin
set core_urx [expr {$width - $margin}]
set core_top_low [expr {$notch_y - $margin}]
set core_polygon [list $core_llx $core_lly $core_urx $core_lly $core_urx $core_top_low \
  [expr {$notch_x - $margin}] $core_top_low [expr {$notch_x - $margin}] [expr {$height - $margin}] \
  $core_llx [expr {$height - $margin}]]
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "floorplan: die box %.3f x %.3f um, notch %.3f x %.3f um, core %.1f um2, utilization %.2f %%" \
  $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $core_area \
  [expr {100.0 * ($used_cell_area + $macro_area) / $core_area}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# macros
proc place_sram {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_of {pattern} {
  set found {}
  foreach inst [macros] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro corners sit on a 0.432 um step in x and a 2.16 um step in y, where
# sites and M5 tracks, and rows and M4 tracks, meet, so the M4 pins stay on track.
set track_step_x 0.432
set track_step_y 2.16

# in-flight buffer, side by side at the south edge, pins east
set inflight_west_ram [macro_of "[lindex $inflight_instances 0]*"]
set inflight_east_ram [macro_of "[lindex $inflight_instances 1]*"]
lassign [size_of $inflight_east_ram] ram_width ram_height
set inflight_east [expr {round(($notch_x - $inflight_east_rows - $ram_width) / $track_step_x) * $track_step_x}]
if {$inflight_west_flush} {
  set inflight_west $core_llx
} else {
  set inflight_west [expr {$inflight_east - $inflight_channel - $ram_width}]
}
place_sram [$inflight_west_ram getName] $inflight_west $core_lly MY
place_sram [$inflight_east_ram getName] $inflight_east $core_lly MY

# tile banks, two facing columns under the fill register
lassign [size_of [macro_of "[lindex $tile_bank_instances 0]*"]] bank_width bank_height
set bank_east [expr {$core_urx - $bank_width}]
set bank_west [expr {$bank_east - $tile_channel - $bank_width}]
set bank_upper [expr {floor(($core_top_low - $tile_fill_rows - $bank_height) / $track_step_y) * $track_step_y}]
set bank_lower [expr {$bank_upper - $tile_bank_gap - $bank_height}]
place_sram [[macro_of "[lindex $tile_bank_instances 0]*"] getName] $bank_west $bank_upper MY
place_sram [[macro_of "[lindex $tile_bank_instances 1]*"] getName] $bank_east $bank_upper R0
place_sram [[macro_of "[lindex $tile_bank_instances 2]*"] getName] $bank_west $bank_lower MY
place_sram [[macro_of "[lindex $tile_bank_instances 3]*"] getName] $bank_east $bank_lower R0

# hold room and channels
# Soft blockages keep global placement out of a strip along each pin edge and
# out of the channels between macros, so the hold buffers of the macro inputs
# and the buffers of the buses through the channels find room later.
foreach inst [macros] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set hx0 [expr {$x1 + $macro_halo}]
  } else {
    set hx0 [expr {$x0 - $macro_halo - $hold_reserve_width}]
  }
  create_blockage -soft -region [list $hx0 $y0 [expr {$hx0 + $hold_reserve_width}] $y1]
}
# A channel between the in-flight pair that is wide enough for rows is left
# to the placer.
if {$inflight_east - $inflight_west - $ram_width - 2 * $macro_halo < $macro_min_rows} {
  create_blockage -soft -region [list [expr {$inflight_west + $ram_width + $macro_halo + $hold_reserve_width}] $core_lly \
    [expr {$inflight_east - $macro_halo}] [expr {$core_lly + $ram_height}]]
}
create_blockage -soft -region [list [expr {$bank_west + $bank_width + $macro_halo + $hold_reserve_width}] $bank_lower \
  [expr {$bank_east - $macro_halo - $hold_reserve_width}] [expr {$bank_upper + $bank_height}]]

# rows around the macros and taps
# The rows stop at the halo, and a piece narrower than 14 um is dropped,
# because a short row beside a macro gets no tap.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $macro_min_rows

source flow/pins.tcl

write_db $layout_dir/ccu_floorplan.odb
write_def $layout_dir/ccu_floorplan.def

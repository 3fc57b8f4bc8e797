source flow/settings.tcl
set_thread_count $thread_count

set backend_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build/backend"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set corner_tags {ss SS ff FF}
if {![dict exists $corner_tags $corner]} {
  error "views: no corner $corner"
}
set view_dir $backend_dir/views
file mkdir $view_dir

# The functional model takes the level's layout constraints. A model of
# another mode takes that mode's file, named in VIEW_SDC, and is written
# under the mode's name.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode ne "func"} {
  set sdc_file $::env(VIEW_SDC)
  source flow/shift_liberty.tcl
}
set model_name [expr {$mode eq "func" ? "${design_top}_$corner" : "${design_top}_${mode}_$corner"}]

# One corner is loaded in each session. With both loaded, the fast view
# takes the slow clock-to-output and hides hold misses at the level above.
define_corners $corner
foreach flavor $vt_flavors {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set library [glob $lib_dir/asap7sc7p5t_${family}_${flavor}VT_[dict get $corner_tags $corner]_nldm_$release.lib*]
    if {$mode ne "func" && $family eq "SEQ"} {
      set library [shift_liberty $library $view_dir/liberty_$corner]
    }
    read_liberty -corner $corner $library
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

read_db $backend_dir/ccu_final.odb

# constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the
# model, so the views are written from a copy of the constraints without them.
set sdc_dir $view_dir/sdc_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
file mkdir $sdc_dir
foreach source [glob [file dirname $sdc_file]/*.sdc] {
  set input [open $source]
  set text [read $input]
  close $input
  set output [open $sdc_dir/[file tail $source] w]
  puts -nonewline $output [regsub -all -line {^\s*set_driving_cell\M.*$} $text "# driving cell left out"]
  close $output
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]

# parasitics of the views' timing session, extracted as sign-off extracts them
read_spef $view_dir/${design_top}_$corner.spef

# The arcs count from the block's clock pins. The calibration step then moves
# each port's arcs to the hand-off constraints' reference.
write_timing_model -corner $corner -library_name $model_name -cell_name $design_top \
  $view_dir/${model_name}_raw.lib

# abstract
# Each layer is blocked over the die's bounding box, the notch included,
# where the neighbouring block sits. The blockages are cut back to the L.
if {$corner eq "ss" && $mode eq "func"} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      [$block findBTerm [get_full_name $source]] setSigType CLOCK
    }
  }
  set lef_file $view_dir/$design_top.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set dbu [$block getDbUnitsPerMicron]
  set outline {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend outline [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
  }
  set input [open $lef_file]
  set text [read $input]
  close $input
  if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    error "views: $lef_file has no size"
  }
  set box "RECT\\s+0\\s+0\\s+[string map {. \\.} $width]\\s+[string map {. \\.} $height]\\s*;"
  set cut [regsub -all $box $text "POLYGON $outline ;" text]
  if {$cut == 0} {
    error "views: no blockage over the whole box in $lef_file"
  }

  # pin openings
  # Pins on the notch edges end short of the edge, so the blockage of their
  # layer gets an opening from each pin's end to the edge, through which the
  # level above reaches the pin. The block has no metal there, since its
  # router keeps clear of the notch.
  set notch_x [expr {[[$block getDieArea] xMax] / double($dbu) * (1.0 - $notch_fraction)}]
  set notch_y [expr {[[$block getDieArea] yMax] / double($dbu) * (1.0 - $notch_fraction)}]
  set openings {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
        if {$layer eq $pin_layer_vertical_edge && abs($x1 + $notch_pin_gap - $notch_x) < 0.001 && $y0 >= $notch_y} {
          dict lappend openings $layer [list $x1 $y0 $notch_x $y1]
        } elseif {$layer eq $pin_layer_horizontal_edge && abs($y1 + $notch_pin_gap - $notch_y) < 0.001 && $x0 >= $notch_x} {
          dict lappend openings $layer [list $x0 $y1 $x1 $notch_y]
        }
      }
    }
  }
  dict for {layer boxes} $openings {
    set polygon {}
    set count [expr {[llength $outline] / 2}]
    for {set index 0} {$index < $count} {incr index} {
      set px [lindex $outline [expr {2 * $index}]]
      set py [lindex $outline [expr {2 * $index + 1}]]
      set qx [lindex $outline [expr {2 * (($index + 1) % $count)}]]
      set qy [lindex $outline [expr {2 * (($index + 1) % $count) + 1}]]
      lappend polygon $px $py
      if {abs($px - $notch_x) < 0.001 && abs($qx - $notch_x) < 0.001} {
        set south [expr {$qy < $py}]
        foreach opening [lsort -real -index 1 {*}[expr {$south ? "-decreasing" : ""}] $boxes] {
          lassign $opening x0 y0 x1 y1
          if {abs($x1 - $notch_x) >= 0.001} {
            continue
          }
          if {$south} {
            lappend polygon $notch_x $y1 $x0 $y1 $x0 $y0 $notch_x $y0
          } else {
            lappend polygon $notch_x $y0 $x0 $y0 $x0 $y1 $notch_x $y1
          }
        }
      } elseif {abs($py - $notch_y) < 0.001 && abs($qy - $notch_y) < 0.001} {
        set east [expr {$qx > $px}]
        foreach opening [lsort -real -index 0 {*}[expr {$east ? "" : "-decreasing"}] $boxes] {
          lassign $opening x0 y0 x1 y1
          if {abs($y1 - $notch_y) >= 0.001} {
            continue
          }
          if {$east} {
            lappend polygon $x0 $notch_y $x0 $y0 $x1 $y0 $x1 $notch_y
          } else {
            lappend polygon $x1 $notch_y $x1 $y0 $x0 $y0 $x0 $notch_y
          }
        }
      }
    }
    if {[regsub "(LAYER $layer ;\\s+)POLYGON \[^;\]+;" $text "\\1POLYGON $polygon ;" text] != 1} {
      error "views: no blockage polygon on $layer in $lef_file"
    }
    puts "views: [llength $boxes] pin openings in the blockage on $layer"
  }

  # The block draws nothing above its M9 straps, so Pad stays open for the
  # bumps and V9 vias of the level above.
  set open_pad [regsub "\\n\\s*LAYER Pad ;\\s+POLYGON \[^;\]+;" $text "" text]
  puts "views: $open_pad Pad blockages taken out"

  set output [open $lef_file w]
  puts -nonewline $output $text
  close $output
  puts "views: $cut blockages cut back to the L outline $outline"
}

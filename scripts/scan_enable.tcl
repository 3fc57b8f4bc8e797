source flow/settings.tcl
source flow/shift_liberty.tcl
set_thread_count $thread_count

set backend_dir $::env(BACKEND_DIR)
set corner $::env(SCAN_ENABLE_CORNER)
set corner_tags {ss SS ff FF}
set corner_tag [dict get $corner_tags $corner]
set work_dir $::env(SCAN_ENABLE_DIR)
set view_dir $backend_dir/views
file mkdir $work_dir

# layout and libraries as the views' timing session reads them in the shift mode
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach flavor $vt_flavors {
  foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set library [glob $lib_dir/asap7sc7p5t_${family}_${flavor}VT_${corner_tag}_nldm_$release.lib*]
    if {$family eq "SEQ"} {
      set library [shift_liberty $library $work_dir/liberty_$corner]
    }
    read_liberty $library
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_def $backend_dir/ccu_final.def
set spef_file $view_dir/${design_top}_$corner.spef
read_spef $spef_file

# the shift mode with scan_en free
# The constant on scan_en is lifted in this session alone. It gets the shift
# budget from the mean arrival of clk, as every core port has, and also from
# that of pclk, so that the pclk flops of chain 15 are timed against their own
# clock and not as a crossing.
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file
unset_case_analysis [get_ports scan_en]
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb -min 0 -add_delay [get_ports scan_en]

set output [open $work_dir/scan_enable_$corner.tsv w]
puts $output [join {kind pin cell clock early_delay late_delay slew setup hold} \t]

# every pin that scan_en reaches, with its worst path of each side launched
# from the clock that captures it
set found {}
set pins {}
foreach delay {max min} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 10000000 \
    -endpoint_path_count 4 -unique_paths_to_endpoint -slack_max 1e9]
  foreach path_end $ends {
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [$path_end target_clk]]
    if {$launch ne $capture} {
      continue
    }
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set points [get_property $path_end points]
    set network [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set slack [get_property $path_end slack]
    dict set pins $name $pin
    if {![dict exists $found $name $delay] || $slack < [lindex [dict get $found $name $delay] 0]} {
      dict set found $name $delay [list $slack $network $capture]
    }
  }
}
if {![dict size $found]} {
  error "scan enable: no path from scan_en"
}

dict for {name sides} $found {
  set pin [dict get $pins $name]
  set cell [get_property [$pin instance] ref_name]
  set clock ""
  foreach delay {max min} {
    if {[dict exists $sides $delay]} {
      set clock [lindex [dict get $sides $delay] 2]
    }
  }
  set pin_name [lindex [split $name /] end]
  if {[string match ICG* $cell]} {
    set kind gate
  } elseif {$pin_name eq "SE"} {
    set kind flop
  } else {
    set kind other
  }
  set row [list $kind $name $cell $clock]
  lappend row [expr {[dict exists $sides min] ? [lindex [dict get $sides min] 1] : ""}]
  lappend row [expr {[dict exists $sides max] ? [lindex [dict get $sides max] 1] : ""}]
  lappend row [get_property $pin slew_max]
  lappend row [expr {[dict exists $sides max] ? [lindex [dict get $sides max] 0] : ""}]
  lappend row [expr {[dict exists $sides min] ? [lindex [dict get $sides min] 0] : ""}]
  puts $output [join $row \t]
}
foreach clock [all_clocks] {
  puts $output [join [list clock [get_name $clock] [get_property $clock period]] \t]
}
puts $output done
close $output
puts "scan enable: [dict size $found] pins at $corner_tag"

source flow/settings.tcl
set_thread_count $thread_count

set backend_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build/backend"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set corner_tags {ss SS ff FF}
if {![dict exists $corner_tags $corner]} {
  error "views timing: no corner $corner"
}
set corner_tag [dict get $corner_tags $corner]
set view_dir $backend_dir/views
file mkdir $view_dir

# Each level names its own file for each mode, as MODE=FILE, and a session
# times one mode.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {![info exists ::env(VIEW_MODES)] || [llength $::env(VIEW_MODES)] == 0} {
  error "views timing: no constraint files are named in VIEW_MODES"
}
set mode_files {}
foreach entry $::env(VIEW_MODES) {
  if {![regexp {^(\w+)=(\S+)$} $entry -> name source_file] || ![file isfile $source_file]} {
    error "views timing: no mode and constraint file in '$entry'"
  }
  dict set mode_files $name $source_file
}
if {![dict exists $mode_files $mode]} {
  error "views timing: VIEW_MODES names no constraint file for the mode $mode"
}
if {$mode ne "func"} {
  source flow/shift_liberty.tcl
}

# layout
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
    if {$mode ne "func" && $family eq "SEQ"} {
      set library [shift_liberty $library $view_dir/liberty_$corner]
    }
    read_liberty $library
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_def $backend_dir/ccu_final.def

# parasitics
# The functional session extracts them, and the shift session reads what it
# wrote, also before its constraints as that session does. Read only after
# them, the same file gave port slacks up to 5 ps away from sign-off's.
set spef_file $view_dir/${design_top}_$corner.spef
if {$mode eq "func"} {
  # The technology LEF gives the vias no resistance, so the kit's figures from
  # the platform's RC settings are put on the cut layers before extraction.
  set via_file [open $platform_dir/setRC.tcl]
  set via_count 0
  foreach line [split [read $via_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
      incr via_count
    }
  }
  close $via_file
  if {$via_count == 0} {
    error "views timing: no via resistance in $platform_dir/setRC.tcl"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
read_spef $spef_file

# constraints as the block is signed off
set ::clock_tree_built 1
read_sdc [dict get $mode_files $mode]
set_propagated_clock [all_clocks]
read_spef $spef_file

# port slack
# Each port's worst slack by transition is what the written views must give
# at the hand-off constraints' drivers and loads. Beside it stands the worst
# slack among the paths that are the worst at their endpoints, which is all
# that a report by endpoint shows of an input.
set shown {}
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9] {
    set slack [get_property $path_end slack]
    foreach point [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
      if {![$point is_top_level_port]} {
        continue
      }
      set name [get_full_name $point]
      if {![dict exists $shown $delay $name] || $slack < [dict get $shown $delay $name]} {
        dict set shown $delay $name $slack
      }
    }
  }
}
set target_file [open $view_dir/target_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner.tsv w]
puts $target_file [join {port direction setup_rise setup_fall hold_rise hold_fall setup_shown hold_shown} \t]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set row [list $name [get_property $port direction]]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend row [get_property $port $property]
  }
  foreach delay {max min} {
    lappend row [expr {[dict exists $shown $delay $name] ? [dict get $shown $delay $name] : ""}]
  }
  puts $target_file [join $row \t]
}
close $target_file

# mean arrivals
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set arrivals $name [format %.1f [mean_clock_arrival $name]]
}

# hand-off constraints
# The block's constraints count every port budget from the mean clock arrival
# at its registers, which a timing model has no registers for. The hand-off
# copy carries that arrival as a figure of this corner and stands alone.
proc handoff_lines {path arrivals mode} {
  set input [open $path]
  set lines [split [read $input] \n]
  close $input
  set result {}
  set references {}
  foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> included]} {
      lappend result {*}[handoff_lines [file join [file dirname $path] $included] $arrivals $mode]
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      if {![dict exists $arrivals $clock]} {
        error "views timing: no arrival of clock $clock"
      }
      if {![dict size $references]} {
        lappend result "# mean clock arrivals at the registers, in ps, from which the budgets count"
      }
      dict set references $variable $clock
      lappend result "set ${clock}_arrival [dict get $arrivals $clock]"
      continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line -> indent kind variable side value objects]} {
      if {![dict exists $references $variable]} {
        error "views timing: $path: no clock reference in: $line"
      }
      set clock [dict get $references $variable]
      set sign [expr {$kind eq "input" ? "+" : "-"}]
      lappend result "${indent}set_${kind}_delay -clock $clock -$side \[expr {$value $sign \$${clock}_arrival}\] $objects"
      continue
    }
    # The exceptions of the reset inputs end at the first stage of their
    # synchronizers, which lies inside the model. In function they start at
    # the port, where the model's reset arcs are not calibrated. In test the
    # resets reach every register through the reset selects, the model's
    # reset arcs are calibrated, and the exceptions keep their end, which
    # matches no pin of the model and the synchronizer with the netlist.
    if {[regexp {^(\s*set_(?:max_delay|false_path)\s.*-from \[get_ports \w+\])\s+-to \[get_pins \{[^\}]*\}\]\s*$} $line -> kept]} {
      lappend result [expr {$mode eq "func" ? $kept : $line}]
      continue
    }
    # The SRAMs and their derate lie inside the model.
    if {[regexp {get_lib_cells \{\*/fakeram} $line]} {
      if {[regexp {^\s*#} [lindex $result end]]} {
        set result [lrange $result 0 end-1]
      }
      continue
    }
    if {[regexp {at_mean_arrival|get_pins|get_cells|\msource\M|read_} $line]} {
      error "views timing: $path: no hand-off form for: $line"
    }
    lappend result $line
  }
  return $result
}

set lines [handoff_lines [dict get $mode_files $mode] $arrivals $mode]
set output [open $view_dir/${design_top}_${mode}_$corner.sdc w]
puts $output "# generated by flow/views_timing.tcl from the routed layout, for the mode $mode at $corner_tag"
puts $output "# mean clock arrivals at the registers at $corner_tag in ps: [join [lmap {clock value} $arrivals { string cat $clock " " $value }] {, }]"
puts $output ""
puts $output [string trimright [regsub -all {\n{3,}} [join $lines \n] "\n\n"]]
puts $output ""
puts $output "# clocks reach the block's pins through the level's own tree"
puts $output "set_propagated_clock \[all_clocks\]"
puts $output ""
puts $output "# The timing model's arcs already hold the block's derates, so they are not derated again."
puts $output "set_timing_derate -early 1.0 -cell_delay \[get_lib_cells */$design_top\]"
puts $output "set_timing_derate -late 1.0 -cell_delay \[get_lib_cells */$design_top\]"
close $output
puts "views timing: wrote $view_dir/${design_top}_${mode}_$corner.sdc"
puts "views timing: arrivals at $corner_tag $arrivals"

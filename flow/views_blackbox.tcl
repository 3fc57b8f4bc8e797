source flow/settings.tcl

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set corner_tags {ss SS ff FF}
set corner_tag [dict get $corner_tags $corner]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set tag [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]

# the hand-off constraints' driving cell, then the model
foreach flavor $vt_flavors {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${corner_tag}_nldm_220122.lib*]
}
read_liberty $::env(VIEW_LIB)
read_verilog $view_dir/black_box.v
link_design black_box
read_sdc $view_dir/${design_top}_${mode}_$corner.sdc

# port slack
# An input is timed at the model's pin, where its setup and hold arcs end.
set output [open $view_dir/black_box_$tag.tsv w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set endpoint [expr {$direction eq "input" ? [get_pins u_block/$name] : $port}]
  set row [list $name $direction]
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend row [get_property $endpoint $property]
  }
  puts $output [join $row \t]
}

# slew at the model's clock pins, where its clock arcs are read
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set pin [get_pins u_block/[get_full_name $source]]
    puts $output [join [list clock_slew [get_full_name $source] [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]] \t]
  }
}
close $output

source flow/settings.tcl

set work_dir $::env(VIEWS_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(VIEWS_CORNER)
set facts [open $work_dir/facts_$::env(VIEWS_TAG).tsv w]

# abstract
read_lef $tech_lef
read_lef $handoff_dir/$design_top.lef
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} {
  error "views: no macro $design_top in $handoff_dir/$design_top.lef"
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
puts $facts [join [list master [$master getName] [$master getType] \
  [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]] \t]
foreach box [$master getObstructions] {
  puts $facts [join [list obstruction [[$box getTechLayer] getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] \t]
}
foreach mterm [$master getMTerms] {
  puts $facts [join [list lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]] \t]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $facts [join [list lef_shape [$mterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] \t]
    }
  }
}

# timing view, after the library of the hand-off constraints' driving cell
set corner_tag [string toupper $corner]
foreach flavor $vt_flavors {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_${corner_tag}_nldm_220122.lib*]
}
read_liberty $::env(VIEWS_LIB)
foreach lib_pin [get_lib_pins */$design_top/*] {
  puts $facts [join [list lib_pin [get_name $lib_pin] [get_property $lib_pin direction]] \t]
}
foreach bus [split $::env(VIEWS_BUSES)] {
  set members [get_lib_pins -quiet */$design_top/$bus]
  if {$members eq ""} {
    puts $facts [join [list lib_bus $bus none] \t]
    continue
  }
  set bits 0
  foreach member $members {
    incr bits [$member is_bus_bit]
  }
  puts $facts [join [list lib_bus $bus [get_name [lindex $members 0]] [get_name [lindex $members end]] \
    [llength $members] $bits] \t]
}
flush $facts

# black-box top
read_verilog $work_dir/views_top.v
link_design views_top
read_sdc $::env(VIEWS_SDC)

# port slack
# An input's slack is taken at the macro pin, where the model's setup and hold arcs end.
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set endpoint [get_pins u_block/$name]
  } else {
    set endpoint $port
  }
  puts $facts [join [list slack $name [get_property $endpoint slack_max] [get_property $endpoint slack_min]] \t]
}
puts $facts done
close $facts

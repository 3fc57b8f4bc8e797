source flow/settings.tcl
set_thread_count $thread_count

set backend_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build/backend"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$layout_dir/ccu_placed.def"}]

# tree
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set max_skew 25
set setup_margin 10
# hold margin for the clock slew that the level above brings and for the
# extraction difference to sign-off, derived in the specification
set hold_margin 5
set sram_clock_pin clk
set port_buffer BUFx2_ASAP7_75t_L

# libraries at both corners
define_corners ss ff
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach {corner tag} {ss SS ff FF} {
  foreach flavor $vt_flavors {
    foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${flavor}VT_${tag}_nldm_$release.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_def $placed_def
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB*xp67_ASAP7*}

# The scan enable is left free here, so that the shift paths get hold repair
# and its buffer tree is timed. Sign-off holds it at 0 or 1 in each mode.
unset_case_analysis [get_ports $scan_enable_port]

# Spares stay out of repair and tie buffering. Their flops are left free
# until the tree stands, since the tree builder stops on a flop it may not touch.
set spare_cells [get_cells -quiet $spare_pattern -filter "ref_name !~ SDF*"]
if {[llength $spare_cells] == 0} {
  error "cts: no spare cell matches $spare_pattern"
}
set_dont_touch $spare_cells
set_dont_touch [get_nets ${spare_pattern}_low]

# port buffers
# Each port that switches gets a buffer of its own, so that no logic meets a
# port directly. They are legalized with the SRAM clock buffers below.
buffer_ports -buffer_cell $port_buffer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers and costs hold buffers. Their clock pins are hung on
# register leaves once the tree stands. An SRAM behind a clock gate of its
# own stays on it, and the tree clocks the gate as it clocks the registers'
# gates. Hung on a leaf afterwards, the gate saw 55 ps of slew at SS.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      puts "cts: [$inst getName]/$sram_clock_pin stays behind [[$driver getInst] getName]"
      continue
    }
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

set cells_before_tree {}
foreach inst [$block getInsts] {
  dict set cells_before_tree [$inst getName] 1
}

# clock tree
set_max_transition -clock_path $clock_slew_target [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $max_skew -max_sink_slew $clock_slew_target

# SRAM clock pins onto the register tree
# Each SRAM gets a buffer of its own, a twin of an ungated leaf buffer of its
# clock, fed from the leaf's input net where a pin of that net lies nearest.
# The buffer stands halfway between that pin and the SRAM's clock pin, so
# that neither wire is long enough to slow the edge past the slew limit.
proc ungated_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $cell]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc drives_registers {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [string match SDF* [[[$term getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaf_inputs {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before_tree [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[drives_registers [$output getNet]]} {
    set input [[$inst findITerm A] getNet]
    set root [ungated_root $input]
    if {$root ne "" && ![dict exists $leaf_inputs [$input getName]]} {
      dict set leaf_inputs [$input getName] [list $input $inst $root]
    }
  }
}

foreach entry $sram_clocks {
  lassign $entry inst old_net
  set root [[lindex [$old_net getBTerms] 0] getName]
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  dict for {name leaf} $leaf_inputs {
    lassign $leaf net leaf_inst leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$found && $distance < $best_distance} {
        set best [list $net $leaf_inst $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no ungated leaf of $root for [$inst getName]"
  }

  lassign $best tree_net twin tap_x tap_y
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$twin getMaster] ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tree_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {round(($tap_x + $pin_x) / 2)}] [expr {round(($tap_y + $pin_y) / 2)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, fed from %s (%s's input) %.1f um away" [$inst getName] $sram_clock_pin \
    [$buffer getName] [$tree_net getName] [$twin getName] [expr {$best_distance / double($dbu)}]]
}

# scan chains by leaf
source flow/scan_reorder.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

# constraints again, with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
set_max_transition -clock_path $clock_slew_limit [all_clocks]
estimate_parasitics -placement

set report $backend_dir/ccu_cts_timing.rpt
puts "cts: before repair"
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# hold, SRAM inputs first
# The SRAM inputs get their hold buffers first, while the rows kept free
# beside their pins are still empty. The other ends are repaired after, with
# those rows blocked, so that their buffers stay clear of the SRAMs.
proc repair_hold {margin} {
  global macro_masters macro_halo hold_reserve_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set register_ends {}
  foreach pin [all_registers -data_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
      lappend register_ends $pin
    }
  }
  set_false_path -hold -to $register_ends
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $margin
  unset_path_exceptions -hold -to $register_ends
  unset_path_exceptions -hold -to [all_outputs]

  set reserves {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    } else {
      set x0 [expr {[$box xMin] / double($dbu) - $macro_halo - $hold_reserve_width}]
    }
    lappend reserves [create_blockage -region [list $x0 $y0 [expr {$x0 + $hold_reserve_width}] $y1]]
  }
  repair_timing -hold -hold_margin $margin
  detailed_placement
  foreach reserve $reserves {
    odb::dbBlockage_destroy $reserve
  }
}

# spare flops too stay out of repair, now that the tree stands
set_dont_touch [get_cells $spare_pattern]

# setup, then hold
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_connect
check_placement

# results
estimate_parasitics -placement

# scan enable tree
set scan_nets [list [[$block findBTerm $scan_enable_port] getNet]]
set scan_buffers 0
set scan_loads 0
set scan_fanout 0
while {[llength $scan_nets]} {
  set net [lindex $scan_nets 0]
  set scan_nets [lrange $scan_nets 1 end]
  set loads 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    incr loads
    set inst [$term getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr scan_buffers
      lappend scan_nets [[$inst findITerm Y] getNet]
    } else {
      incr scan_loads
    }
  }
  set scan_fanout [expr {max($scan_fanout, $loads)}]
}

report_clock_skew -digits 1 > $report
report_clock_latency -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
report_design_area >> $report

report_clock_skew -digits 1
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
source flow/vt_share.tcl
report_vt_share cts
puts "cts: $scan_enable_port reaches $scan_loads pins through $scan_buffers buffers and inverters, at most $scan_fanout loads a net"

write_db $backend_dir/ccu_cts.odb
write_def $backend_dir/ccu_cts.def

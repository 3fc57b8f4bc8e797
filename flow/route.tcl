source flow/settings.tcl
set_thread_count $thread_count

set backend_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build/backend"}]
set layer_adjustment 0.25
set setup_margin 5
# hold margin for the clock slew that the level above brings and for the
# extraction difference to sign-off, derived in the specification
set hold_margin 5
set antenna_margin 10

# libraries at both corners
define_corners ss ff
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

read_db $backend_dir/ccu_cts.odb
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $layer_adjustment
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB*xp67_ASAP7*}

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

proc timing_summary {stage} {
  puts "$stage: timing"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_clock_skew -digits 1
  report_checks -path_delay max -group_path_count 8 -format end -digits 1
}

# global route
# Overflow stops the run here, since a congested global route is not worth
# a detailed route.
global_route -congestion_report_file $backend_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary "route: global route"

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
check_placement
global_connect
global_route -end_incremental

# Antennas are repaired on the global routes. The kit's LEF sets no antenna
# rules, so this normally finds nothing.
repair_antennas -ratio_margin $antenna_margin
check_antennas

estimate_parasitics -global_routing
timing_summary "route: after repair"
write_db $backend_dir/ccu_global.odb
write_def $backend_dir/ccu_global.def

# detailed route
detailed_route -output_drc $backend_dir/route_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
check_antennas

write_db $backend_dir/ccu_routed.odb
write_def $backend_dir/ccu_routed.def

# The router's own check must end with no marker. The database is written
# first, so that a failed run can be opened.
set markers [detailed_route_num_drvs]
puts "route: $markers markers left by the router's check"
if {$markers != 0} {
  error "route: $markers markers left, see $backend_dir/route_drc.rpt"
}

# extracted timing
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_summary "route: extracted"
set report $backend_dir/ccu_routed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
}
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report

source flow/settings.tcl
set_thread_count $thread_count

set backend_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build/backend"}]
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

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

read_db $backend_dir/ccu_routed.odb
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use {HB*xp67_ASAP7*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# parasitics
# Sign-off's own extraction is read where it is given, one file a corner.
# Otherwise the routed wires are extracted here.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
if {$spef_dir ne ""} {
  foreach {corner tag} {ss SS ff FF} {
    read_spef -corner $corner $spef_dir/$tag.spef
  }
} else {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}

# Hold slack at FF on the worst endpoints, by the flow's extraction and before
# any edit, for comparison with sign-off's on the same pins.
set hold_file [open $backend_dir/ccu_routed_hold.tsv w]
foreach path_end [find_timing_paths -path_delay min -scenes ff -group_path_count 5000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  puts $hold_file [format "%s\t%.2f" [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
close $hold_file

set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
puts [format "eco: worst setup slack %.1f with %d ends missing, worst hold slack %.1f with %d ends missing" \
  $setup_worst [sta::endpoint_violation_count max] $hold_worst [sta::endpoint_violation_count min]]

proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach term [$net getBTerms] {
    lappend pins [$term getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
if {$setup_worst >= $setup_margin && $hold_worst >= $hold_margin} {
  puts "eco: nothing to repair"
} else {
  # state before the edits
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set net_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set net_before [$net getName] [net_pins $net]
    }
  }

  # edits
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only

  # Cells that the repair left as they were are locked while the new and
  # resized ones are legalized, so that no other cell moves.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  global_connect

  # The wires of every net whose pins changed or moved are taken out, so that
  # the router draws them anew.
  set touched_nets 0
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set touched [expr {![dict exists $net_before [$net getName]] || [dict get $net_before [$net getName]] ne [net_pins $net]}]
    foreach term [$net getITerms] {
      if {[dict exists $changed [[$term getInst] getName]]} {
        set touched 1
      }
    }
    if {!$touched} {
      continue
    }
    incr touched_nets
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: [dict size $changed] cells new or resized, $touched_nets nets touched, $destroyed of them with wires taken out"
  global_route -end_incremental
  detailed_route -output_drc $backend_dir/eco_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1
  set markers [detailed_route_num_drvs]
  puts "eco: $markers markers left by the router's check"
  if {$markers != 0} {
    error "eco: $markers markers left, see $backend_dir/eco_drc.rpt"
  }
}

write_db $backend_dir/ccu_eco.odb
write_def $backend_dir/ccu_eco.def

# timing after the edits
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set report $backend_dir/ccu_eco_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count
read_db $layout_dir/ccu_pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

set block [ord::get_db_block]

# first placement, then the scan chains by location
global_placement -density $place_density
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $place_density
source flow/spares.tcl
write_db $layout_dir/ccu_global.odb

# buffering, setup repair, legal placement
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
improve_placement
check_placement

# placed timing at the slow corner
estimate_parasitics -placement
set report $layout_dir/ccu_placed_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1
report_design_area

# threshold voltage mix
source flow/vt_share.tcl
report_vt_share place

source flow/place_checks.tcl

write_db $layout_dir/ccu_placed.odb
write_def $layout_dir/ccu_placed.def
write_verilog -remove_cells [list $tap_master] $layout_dir/ccu_placed.v

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count

read_db $layout_dir/ccu_placed.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# The route stage's layer adjustment, so that the trial sees the capacity
# that the real global route will have.
set layer_adjustment [exec sed -n {s/^set layer_adjustment //p} flow/route.tcl]
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $layer_adjustment

# global route
# Overflow is accepted here so that the trial reports it instead of stopping.
global_route -allow_congestion -guide_file $layout_dir/ccu_trial.guide \
  -congestion_report_file $layout_dir/congestion.rpt -verbose
set crowded [check_routability -report_file $layout_dir/crowded.rpt]
puts "route_trial: check_routability gives $crowded (1 routes clean), crowded places in $layout_dir/crowded.rpt"

# timing on the global routes, ideal clocks
estimate_parasitics -global_routing
puts [format "route_trial: WNS %.1f ps, TNS %.1f ps, %d failing setup endpoints at global route" \
  [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max]]
set kinds_label "global route of the placed design"
source flow/kinds_report.tcl

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $thread_count

set database [expr {[info exists ::env(KINDS_DB)] ? $::env(KINDS_DB) : "$layout_dir/ccu_global.odb"}]
read_db $database
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
estimate_parasitics -placement

set kinds_label $database
source flow/kinds_report.tcl

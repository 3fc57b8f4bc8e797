create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# chains shift in this mode
set_case_analysis 1 [get_ports scan_en]
# the synchronized resets follow their pins in test mode
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ccu_common.sdc]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# chains 0 to 14 hold the clk flops and chain 15 the pclk flops
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan scan_in[$chain] scan_out[$chain]
}
set core_ports [concat desc_* tile_* disp_* rst_n scan_en test_mode $core_scan]
set apb_ports {apb_* presetn scan_in[15] scan_out[15]}

# every port at 40% of the shift period on each side of the tester
set_input_delay {*}$core -max 4000 [get_ports $core_ports -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports $core_ports -filter "direction == input"]
set_output_delay {*}$core -max 4000 [get_ports $core_ports -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports $core_ports -filter "direction == output"]
set_input_delay {*}$apb -max 4000 [get_ports $apb_ports -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports $apb_ports -filter "direction == input"]
set_output_delay {*}$apb -max 4000 [get_ports $apb_ports -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports $apb_ports -filter "direction == output"]

source /opt/signoff/sdc.tcl
create_clock -name clk -period 870 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]

# scan logic is idle in use
set_case_analysis 0 [get_ports scan_en]
# the resets reach the core through their synchronizers only
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ccu_common.sdc]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# chains 0 to 14 hold the clk flops and chain 15 the pclk flops
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan scan_in[$chain] scan_out[$chain]
}
set core_test [concat rst_n scan_en test_mode $core_scan]
set apb_test {presetn scan_in[15] scan_out[15]}

# descriptor intake, 40% of the core period
set_input_delay {*}$core -max 348 [get_ports desc_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports desc_* -filter "direction == input"]
set_output_delay {*}$core -max 348 [get_ports desc_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports desc_* -filter "direction == output"]

# tile request and fill, 35% of the core period
set_input_delay {*}$core -max 304.5 [get_ports tile_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports tile_* -filter "direction == input"]
set_output_delay {*}$core -max 304.5 [get_ports tile_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports tile_* -filter "direction == output"]

# dispatch, 50% of the core period
set_input_delay {*}$core -max 435 [get_ports disp_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports disp_* -filter "direction == input"]
set_output_delay {*}$core -max 435 [get_ports disp_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports disp_* -filter "direction == output"]

# apb
set_input_delay {*}$apb -max 2500 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb -max 2500 [get_ports apb_* -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports apb_* -filter "direction == output"]

# resets, test and scan, at half the core period
set_input_delay {*}$core -max 435 [get_ports $core_test -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports $core_test -filter "direction == input"]
set_output_delay {*}$core -max 435 [get_ports $core_test -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports $core_test -filter "direction == output"]
set_input_delay {*}$apb -max 435 [get_ports $apb_test -filter "direction == input"]
set_input_delay {*}$apb -min 0 [get_ports $apb_test -filter "direction == input"]
set_output_delay {*}$apb -max 435 [get_ports $apb_test -filter "direction == output"]
set_output_delay {*}$apb -min 0 [get_ports $apb_test -filter "direction == output"]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

set core_period [get_property [get_clocks clk] period]

# clk and pclk are asynchronous, and the bridge moves one held access at a time through two-flop
# synchronizers, so each crossing is bounded to one core period and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from the apb side into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n asserts asynchronously into the first stage of its synchronizer, so that input is bounded
# like a crossing and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_rst_sync.stage1*/D}]
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_rst_sync.stage1*/D}]
# presetn likewise, into the apb reset synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_ports presetn] -to [get_pins {u_prst_sync.stage1*/D}]
set_false_path -hold -from [get_ports presetn] -to [get_pins {u_prst_sync.stage1*/D}]

source /opt/signoff/sdc.tcl

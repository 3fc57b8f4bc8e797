source flow/settings.tcl
set_thread_count $thread_count
read_db $layout_dir/ccu_scan.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, straps on M5 to M7, and a coarse mesh on M8 and M9
# whose M9 straps become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Above M6 the default via arrays break the cut spacing rules of the kit, so
# these two connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# Each SRAM has its supply pins as M4 bars across its width. Its own M5 straps
# cross them and meet the core's M6 straps above. The grid's halo is half the
# row halo, so the last rail beside a macro still meets a core strap.
define_pdn_grid -name sram -macro -cells $macro_masters -halo [expr {$macro_halo / 2}] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/ccu_pdn.odb

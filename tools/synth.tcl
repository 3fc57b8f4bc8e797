set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(SYNTH_THREADS)

foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}

# cells without a scan twin, and the kit's narrow cells
set_dont_use $env(SYNTH_DONT_USE)

# registers as written, for the scan swap and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart in the names only
set_keep_hierarchy -all -min_size 100 -across

set parameters {}
foreach setting $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters -ignore_assertions {*}$env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# a tighter target for the core clock keeps the port delays of the constraints
if {[info exists env(SYNTH_PERIOD_PS)] && $env(SYNTH_PERIOD_PS) ne ""} {
    create_clock -name clk -period $env(SYNTH_PERIOD_PS) [get_ports clk]
}

# synthesis does not carry case analysis through logic, so the test-mode bypass of the reset
# synchronizers would count as a path from the reset pins in the functional mode
set_false_path -from [get_ports {rst_n presetn}]

# Each reset pin reaches the logic only through its own gate with test_mode,
# so that case analysis cuts the pin off in the functional mode. A merged
# select kept a redundant term that joined the pin to the logic behind it.
set pin_resets [get_nets -quiet -hierarchical {u_rst_select.pin_reset u_prst_select.pin_reset}]
if {[llength $pin_resets] != 2} {
    error "synth: the two reset-pin gates were not found"
}
set_dont_touch $pin_resets

# a gate whose enable is tied open would otherwise go
set gates [get_cells -quiet -hierarchical *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

if {$env(SYNTH_STAGES) ne ""} {
    synthesize -stages $env(SYNTH_STAGES)
} else {
    synthesize
}

write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

set design_top ccu
set thread_count 4

# design inputs and outputs
set layout_dir [expr {[info exists ::env(LAYOUT_DIR)] ? $::env(LAYOUT_DIR) : "build/layout"}]
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/ccu.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ccu_func.sdc"}]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {L SL R}
set macro_masters {fakeram_256x64 fakeram_256x128}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set row_height 0.270
set site_width 0.054

# outline
# The outline is frozen from the cell area of the netlist at RTL freeze, with
# each flop counted as its scan twin. A sizing area of 0 would take the area
# of the netlist being placed instead.
set target_utilization 0.53
set sizing_cell_area 11353.8
set die_margin 2.16
set notch_fraction 0.5
set aspect_ratio 1.3333
# A level whose box is given by the cluster sets its width and height here,
# on four sites and four rows, and the utilization then follows from them.
# Zero takes the box from the target utilization.
set die_width 0
set die_height 0

# macros
set macro_halo 2.0
set macro_min_rows 14.0
set inflight_instances {u_inflight0 u_inflight1}
set inflight_east_rows 16.2
set inflight_channel 16.2
# 1 puts the west in-flight SRAM flush with the west core edge, so that the
# channel between the pair is wide enough for rows
set inflight_west_flush 0
set tile_bank_instances {u_tile_bank0 u_tile_bank1 u_tile_bank2 u_tile_bank3}
set tile_channel 20.52
set tile_fill_rows 8.1
set tile_bank_gap 4.32
set hold_reserve_width 2.16

# pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set pin_pitch 0.192
# north places the west groups from the north corner down, notch keeps the
# groups below the descriptors at release 1.1's place against the notch pins
set west_pin_anchor north
set west_pins {{desc_*} {apb_*} {clk rst_n pclk presetn test_mode scan_en} {scan_in* scan_out*}}
set notch_west_pins {tile_req_*}
set notch_south_pins {tile_fill_*}
set south_pins {disp_*}

# The router treats the notch as one wide obstruction, so a pin that ends on
# the notch edge breaks its short and end-of-line rules, and one that ends a
# track short of it the wide-metal spacing of 0.072 um. Pins on the notch
# edges end two track pitches short of it.
set notch_pin_gap 0.096

# spare cells, about 1% of the cell area
set spare_share 0.01
set spare_pattern {spare_*}
set spare_pitch 6.0
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_group {
  scan_flop SDFHx1_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 4
  nor2 NOR2x1_ASAP7_75t_L 4
  inverter INVx1_ASAP7_75t_L 4
  buffer BUFx2_ASAP7_75t_L 2
  ao22 AO22x1_ASAP7_75t_L 2
  ao21 AO21x1_ASAP7_75t_L 2
}

# clock tree
# Every pin of the clock network, sinks included, is held to this slew at
# every corner. The tree stage builds to it and the clock report judges it.
set clock_slew_limit 50
# slew that the tree stage builds to, where a level needs more margin
set clock_slew_target $clock_slew_limit

# threshold voltage
# The placement and tree stages stop when more cells than this share, in
# percent, are SLVT, so that the routed layout is not the first to show it.
set slvt_share_limit 35.0

# placement
set place_density 0.62
set region_density_limit 0.70

# quadrant of each unit by instance pattern, reported after placement
set unit_regions {
  northwest {u_intake.* u_datapath.u_camera_sub* u_datapath.u_cone* u_datapath.u_view* u_regs.* u_apb.* u_cdc_bridge.*}
  southwest {u_datapath.u_project* u_datapath.u_rect* u_append.*}
  southeast {u_depth_test.*}
}

# scan
# The first stage of every synchronizer matches this pattern, and no chain may end on it.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_core_clock clk
set scan_core_chains 15
set scan_apb_clock pclk
set scan_band_height 10.8
set sync_first_stage {*_sync.stage1*}

# routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set clock_layer_max M7

# level settings
# A level's settings file may set these for its own layout through the
# environment, as LEVEL_ and the name in capitals. The layout check reads
# them the same way.
set level_names {die_width die_height target_utilization place_density region_density_limit inflight_west_flush
  tile_channel tile_fill_rows west_pin_anchor clock_slew_target}
foreach name $level_names {
  if {[info exists ::env(LEVEL_[string toupper $name])]} {
    set $name $::env(LEVEL_[string toupper $name])
  }
}

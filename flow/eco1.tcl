source flow/settings.tcl
set_thread_count $thread_count

set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco1/backend"}]
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/backend/ccu_final.odb"}]
set merge_script [expr {[info exists ::env(MERGE_SCRIPT)] ? $::env(MERGE_SCRIPT) : "build/backend/merge_gds.py"}]
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
file mkdir $eco_dir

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

read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports $scan_enable_port]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# the released state
# Cell places and masters, and each net's pins, are kept to prove after the
# edits that no cell changed and to find the nets whose wires must go.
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

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc find_register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# timing of the released layout
set report $eco_dir/eco1_timing.rpt
set report_file [open $report w]
close $report_file
proc timing_report {title args} {
  global report
  set file [open $report a]
  puts $file "== $title"
  close $file
  report_checks {*}$args -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $report
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report "before: disp_ready to u_append.out_main at SS" -from [get_ports disp_ready] -path_delay max \
  -scenes ss -group_path_count 1
timing_report "before: disp_ready at FF, hold" -from [get_ports disp_ready] -path_delay min -scenes ff \
  -group_path_count 1
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
puts [format "eco1: released layout, worst setup %.1f ps, worst hold %.1f ps" $before_setup $before_hold]

# register outputs that the new logic reads
# Every SDFHx1 drives only QN, so each of these nets carries the complement
# of its register.
set sources {
  valid_n u_append.disp_valid_q*
  spare_valid_n u_append.spare_valid*
  stage_valid_n u_append.stage_valid*
  room_n u_append.out_room*
  append_n u_append.stage_append*
  bank_n u_append.stage_bank*
}
set net_of {}
foreach {signal pattern} $sources {
  dict set net_of $signal [[[find_register $pattern] findITerm QN] getNet]
}

# disp_ready after its input and hold buffers, where the append unit reads it
set ready_term [[$block findBTerm disp_ready] getNet]
set ready [$ready_term getName]
while {1} {
  set loads [lmap term [[$block findNet $ready] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  set load_inst [[lindex $loads 0] getInst]
  if {![regexp {^(BUF|HB)} [[$load_inst getMaster] getName]]} {
    break
  }
  set ready [[[$load_inst findITerm Y] getNet] getName]
}
dict set net_of ready [$block findNet $ready]
puts "eco1: disp_ready is read from net $ready, [llength [[$block findNet $ready] getITerms]] pins"

# spare groups
# The two groups nearest the dispatch output registers are used. The nearer
# one holds the main entry's bit with its last gates, the other the spare
# entry's bit and the shared terms.
set out_main [lmap inst [$block getInsts] {
  expr {[string match u_append.out_main* [$inst getName]] ? $inst : [continue]}
}]
set x 0.0
set y 0.0
foreach inst $out_main {
  lassign [centre $inst] cx cy
  set x [expr {$x + $cx}]
  set y [expr {$y + $cy}]
}
set target [list [expr {$x / [llength $out_main]}] [expr {$y / [llength $out_main]}]]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp "^(spare_.*)_tie\$" [$inst getName] -> prefix]} {
    lappend groups [list [distance [centre $inst] $target] $prefix]
  }
}
set groups [lsort -real -index 0 $groups]
set main_group [lindex $groups 0 1]
set spare_group [lindex $groups 1 1]
puts [format "eco1: output registers centred at (%.1f, %.1f); main group %s at %.1f um, spare group %s at %.1f um" \
  {*}$target $main_group [lindex $groups 0 0] $spare_group [lindex $groups 1 0]]

# logic
# Both new flops store their bank as the registers of synthesis do, so QN
# carries its complement. Each next state ends in an AO22 that selects on
# disp_ready, beside its flop, and both of its data inputs come from
# registers only.
# Spare cells and their tie nets are held untouchable since the clock tree
# stage. Each used cell and its group's tie net are freed for the edit and
# held again afterwards.
set used {}
set used_groups {}
proc spare {group kind index} {
  global used used_groups block
  set inst [find_inst ${group}_${kind}_$index]
  dict set used [$inst getName] 1
  dict set used_groups $group 1
  $inst setDoNotTouch 0
  [$block findNet ${group}_low] setDoNotTouch 0
  return $inst
}

proc new_net {name} {
  global block net_of
  set net [odb::dbNet_create $block eco1_$name]
  if {$net eq "NULL"} {
    error "eco1: net eco1_$name exists"
  }
  dict set net_of $name $net
  return $net
}

# connects a spare gate: output net name, then input pins and the signals they read
proc gate {inst output args} {
  global net_of
  [$inst findITerm Y] connect [new_net $output]
  foreach {pin signal} $args {
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect [expr {[dict exists $net_of $signal] ? [dict get $net_of $signal] : [find_net $signal]}]
  }
}

set main_flop [spare $main_group scan_flop 0]
set spare_flop [spare $spare_group scan_flop 0]
[$main_flop findITerm QN] connect [new_net main_bank_n]
[$spare_flop findITerm QN] connect [new_net spare_bank_n]

# shared terms
gate [spare $spare_group inverter 0] append A append_n
gate [spare $spare_group nor2 0] stage_room A stage_valid_n B room_n
gate [spare $spare_group nand2 0] fire_n A stage_room B append
gate [spare $spare_group inverter 1] fire A fire_n
gate [spare $spare_group nor2 1] both_valid A valid_n B spare_valid_n
gate [spare $spare_group inverter 2] spare_bank A spare_bank_n
gate [spare $main_group inverter 0] main_bank A main_bank_n
gate [spare $main_group inverter 1] bank A bank_n
gate [spare $main_group inverter 2] valid A valid_n

# main entry, ready high: spare bit if both are valid, else stage bank on a write, else hold
gate [spare $main_group nor2 0] load_after_pop A both_valid B fire_n
gate [spare $main_group nor2 1] hold_after_pop A both_valid B fire
gate [spare $spare_group ao21 0] keep_after_pop A1 hold_after_pop A2 main_bank
gate [spare $main_group ao22 0] move_or_load A1 both_valid A2 spare_bank B1 load_after_pop B2 bank
gate [spare $main_group ao21 0] main_next_ready A1 move_or_load A2 move_or_load B keep_after_pop

# main entry, ready low: stage bank when the main entry is empty and a survivor is written
gate [spare $main_group nor2 2] load_idle A valid B fire_n
gate [spare $main_group nor2 3] keep_idle A load_idle B main_bank_n
gate [spare $main_group ao21 1] main_next_idle A1 load_idle A2 bank B keep_idle

# main entry, last gate
# disp_ready reaches the groups through one spare buffer, so that its
# released net carries a single new pin, and the buffer's delay keeps hold
# at the new flops.
gate [spare $main_group buffer 1] ready_local A ready
gate [spare $main_group inverter 3] ready_n A ready_local
gate [spare $main_group ao22 1] main_next A1 ready_local A2 main_next_ready B1 ready_n B2 main_next_idle

# spare entry: stage bank when the main entry stays full and the spare entry is empty
gate [spare $spare_group nand2 1] full_or_spare_n A valid B spare_valid_n
gate [spare $spare_group nor2 2] load_spare A fire_n B full_or_spare_n
gate [spare $spare_group nor2 3] keep_spare A load_spare B spare_bank_n
gate [spare $spare_group ao21 1] spare_next_idle A1 load_spare A2 bank B keep_spare
gate [spare $spare_group ao22 0] spare_next A1 ready_local A2 spare_bank B1 ready_n B2 spare_next_idle

foreach {flop next} [list $main_flop main_next $spare_flop spare_next] {
  set term [$flop findITerm D]
  $term disconnect
  $term connect [dict get $net_of $next]
}

# dispatch pin
# The buffer that held the reserved bit low keeps its tied input and loses
# its load. A spare buffer beside the main flop drives the pin from the
# inverter of QN.
set pin_net [[$block findBTerm disp_data\[56\]] getNet]
foreach term [$pin_net getITerms] {
  if {[$term isOutputSignal]} {
    set old_driver [[$term getInst] getName]
    $term disconnect
  }
}
set pin_buffer [spare $main_group buffer 0]
[$pin_buffer findITerm A] disconnect
[$pin_buffer findITerm A] connect [dict get $net_of main_bank]
[$pin_buffer findITerm Y] connect $pin_net
puts "eco1: disp_data\[56\] driven by [$pin_buffer getName] in place of $old_driver"

# scan
# Each new flop goes into its own clk chain of the shorter length. Those
# chains lie far from the dispatch registers, so both new links are driven
# by spare buffers: one in the group nearest the chain's link, which takes
# the link's scan-in net, and one beside the new flop, which drives the next
# flop's SI from QN. No functional net carries the long scan wires. The new
# flop takes the next flop's scan enable.
proc scan_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI" && [string match SDF* $cell]} {
        return $inst
      } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

set chains {}
for {set index 0} {$index < $scan_core_chains} {incr index} {
  set net [[$block findBTerm "${scan_in_port}\[$index\]"] getNet]
  set flops {}
  while {[set next [scan_next $net]] ne ""} {
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  dict set chains $index $flops
}
set shortest [tcl::mathfunc::min {*}[lmap {index flops} $chains {llength $flops}]]
set candidates [lmap {index flops} $chains {expr {[llength $flops] == $shortest ? $index : [continue]}}]
puts "eco1: clk chains of [join [lsort -unique [lmap {index flops} $chains {llength $flops}]] { and }] flops, [llength $candidates] of $shortest"

proc free_buffer {group} {
  global used block
  for {set index 0} {[$block findInst ${group}_buffer_$index] ne "NULL"} {incr index} {
    if {![dict exists $used ${group}_buffer_$index]} {
      return $index
    }
  }
  return ""
}

set far_groups {}
foreach {cost prefix} [join $groups] {
  if {$prefix ne $main_group && $prefix ne $spare_group} {
    lappend far_groups $prefix [centre [find_inst ${prefix}_tie]]
  }
}

set stitched {}
foreach {flop near_group} [list $main_flop $spare_group $spare_flop $spare_group] {
  set here [centre $flop]
  set best {}
  foreach index $candidates {
    if {[dict exists $stitched $index]} {
      continue
    }
    set flops [dict get $chains $index]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set before [centre [lindex $flops $position-1]]
      set after [centre [lindex $flops $position]]
      set far ""
      foreach {prefix place} $far_groups {
        if {[free_buffer $prefix] ne "" && ($far eq "" || [distance $before $place] < [distance $before $far_place])} {
          set far $prefix
          set far_place $place
        }
      }
      set cost [expr {[distance $before $far_place] + [distance $far_place $here] + [distance $here $after] \
        - [distance $before $after]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $position $far]
      }
    }
  }
  lassign $best cost index position far
  set next [lindex [dict get $chains $index] $position]
  set link [[$next findITerm SI] getNet]
  set far_buffer [spare $far buffer [free_buffer $far]]
  set near_buffer [spare $near_group buffer [free_buffer $near_group]]
  gate $far_buffer scan_into_[$flop getName] A [$link getName]
  gate $near_buffer scan_from_[$flop getName] A [[[$flop findITerm QN] getNet] getName]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect [dict get $net_of scan_into_[$flop getName]]
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [dict get $net_of scan_from_[$flop getName]]
  dict set stitched $index [$flop getName]
  puts [format "eco1: %s into chain %d before flop %d (%s) through %s and %s, %.1f um more wire" [$flop getName] \
    $index $position [$next getName] [$far_buffer getName] [$near_buffer getName] $cost]
}

# the used spare flops, and the RTL register that each one implements
set used_file [open $eco_dir/used_spare_flops.txt w]
set map_file [open $eco_dir/register_map.txt w]
foreach {flop register} [list $main_flop u_append.main_bank $spare_flop u_append.spare_bank] {
  puts $used_file [$flop getName]
  puts $map_file "[$flop getName] $register"
}
close $used_file
close $map_file

foreach name [dict keys $used] {
  [$block findInst $name] setDoNotTouch 1
}
foreach group [dict keys $used_groups] {
  [$block findNet ${group}_low] setDoNotTouch 1
}

# nothing but connections changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "eco1: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco1: cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco1: cells were removed"
}
puts "eco1: [dict size $used] spare cells used, no cell added, removed, moved or resized"

# routing
# The wires of every net whose pins changed are taken out and drawn anew.
global_route -start_incremental
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    continue
  }
  lappend touched $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [llength $touched] nets with changed pins: [lsort $touched]"
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco1_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
set markers [detailed_route_num_drvs]
puts "eco1: $markers markers left by the router's check"
if {$markers != 0} {
  error "eco1: $markers markers left, see $eco_dir/eco1_drc.rpt"
}
set antenna_nets [check_antennas -report_file $eco_dir/eco1_antenna.rpt]
puts "eco1: antenna check: $antenna_nets nets in violation"
if {![string is integer -strict $antenna_nets] || $antenna_nets != 0} {
  error "eco1: antenna check failed, see $eco_dir/eco1_antenna.rpt"
}
global_connect
check_placement

# the ECO database
set final $eco_dir/ccu_final
write_db $final.odb
write_def $final.def
set filler_masters {}
foreach flavor $vt_flavors {
  lappend filler_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells [concat $filler_masters [list $tap_master]] $final.v

# timing after the edits
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report "after: disp_ready to u_append.out_main at SS" -from [get_ports disp_ready] \
  -to [get_pins -of_objects [get_cells u_append.out_main*] -filter "direction == input"] -path_delay max -scenes ss \
  -group_path_count 1
foreach flop [list $main_flop $spare_flop] {
  timing_report "after: disp_ready to [$flop getName] at SS" -from [get_ports disp_ready] \
    -to [get_pins [$flop getName]/D] -path_delay max -scenes ss
  timing_report "after: into [$flop getName] at SS" -to [get_pins [$flop getName]/D] -path_delay max -scenes ss
  foreach pin {D SI} {
    timing_report "after: into [$flop getName]/$pin at FF, hold" -to [get_pins [$flop getName]/$pin] \
      -path_delay min -scenes ff
  }
  timing_report "after: from [$flop getName] at FF, hold" -from [get_pins [$flop getName]/CLK] -path_delay min \
    -scenes ff -group_path_count 5
}
timing_report "after: disp_data\[56\] at SS" -to [get_ports disp_data\[56\]] -path_delay max -scenes ss
set after_setup [worst_slack -max]
set after_hold [worst_slack -min]
puts [format "eco1: ECO layout, worst setup %.1f ps, worst hold %.1f ps" $after_setup $after_hold]

# GDS, with the finish stage's merge script
set lef_files [list [file normalize $tech_lef]]
foreach flavor $vt_flavors {
  lappend lef_files [file normalize $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
foreach macro $macro_masters {
  lappend lef_files [file normalize $platform_dir/lef/$macro.lef]
}
set gds_files {}
foreach flavor $vt_flavors {
  lappend gds_files [file normalize $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds]
}
exec $klayout -zz \
  -rd design_name=$design_top \
  -rd in_def=[file normalize $final.def] \
  -rd tech_file=[file normalize $platform_dir/KLayout/asap7.lyt] \
  -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] \
  -rd keep_lef=^([join $macro_masters |])$ \
  -rd out_file=[file normalize $final.gds] \
  -r $merge_script >@ stdout 2>@ stderr

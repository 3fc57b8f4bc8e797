source flow/settings.tcl
set_thread_count $thread_count

set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco1/bank/backend"}]
set start_db [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/eco1/backend/ccu_final.odb"}]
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

# the state before the change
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
    error "eco1_bank: no instance $name"
  }
  return $inst
}

proc find_register {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1_bank: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1_bank: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "eco1_bank: net [$net getName] has no cell driver"
}

proc input_loads {net} {
  return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco1_bank: [$inst getName] ([[$inst getMaster] getName]) is not $what"
  }
}

# registers reached from a net through logic
proc fanout_registers {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [input_loads $net] {
      set inst [$term getInst]
      if {[regexp {^(SDF|ICG|fakeram)} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# timing of the release 1.1 layout
set report $eco_dir/eco1_bank_timing.rpt
close [open $report w]
proc timing_report {title args} {
  global report
  set file [open $report a]
  puts $file "== $title"
  close $file
  report_checks {*}$args -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $report
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
timing_report "before: from desc_valid at SS" -from [get_ports desc_valid] -path_delay max -scenes ss
timing_report "before: from desc_valid at FF, hold" -from [get_ports desc_valid] -path_delay min -scenes ff
set before_setup [worst_slack -max]
set before_hold [worst_slack -min]
puts [format "eco1_bank: release 1.1 layout, worst setup %.1f ps, worst hold %.1f ps" $before_setup $before_hold]

# the released bank choice
# Synthesis merged the bank choice into the logic around the bank registers,
# so its nets are found from the registers they feed. CNT_NOCOMMIT is event
# counter 3, whose clock gate opens on reset or a frame start without commit.
set committed [find_register u_regs.shadow_committed*]
set committed_n [pin_net $committed QN]
set counter_gate [find_inst {u_regs.g_counter[3].u_counter_gate.u_cell}]
set enable_gate [driver [pin_net $counter_gate ENA]]
expect_master $enable_gate AO21* "the counter's enable gate"
if {[pin_net $enable_gate A1] ne $committed_n} {
  error "eco1_bank: [$enable_gate getName]/A1 does not read the commit"
}
set head_frame_load [pin_net $enable_gate A2]
set reset [pin_net $enable_gate B]
set swap_terms [lmap term [input_loads $head_frame_load] {expr {[$term getInst] ne $enable_gate ? $term : [continue]}}]
if {[llength $swap_terms] != 1} {
  error "eco1_bank: [llength $swap_terms] other loads of [$head_frame_load getName]"
}
set swap_term [lindex $swap_terms 0]
expect_master [$swap_term getInst] AND2* "the frame swap"

# bank_next is the bank that the head takes, as the active bank register and
# the meta register's bank bit (bit 38) read it. Its complement feeds the
# in-flight counts, together with the load of the head.
set bank_register [find_register u_regs.active_bank*]
set meta_bank [find_register {u_intake.out_meta\[38\]*}]
set bank_next [pin_net $meta_bank D]
set bank_inverter [driver $bank_next]
expect_master $bank_inverter INV* "the bank inverter"
set bank_next_n [pin_net $bank_inverter A]
set bank_terms [lmap term [input_loads $bank_next_n] {expr {[$term getInst] ne $bank_inverter ? $term : [continue]}}]
set load ""
foreach term $bank_terms {
  set inst [$term getInst]
  foreach register [fanout_registers [pin_net $inst Y]] {
    if {![string match u_regs.inflight* $register]} {
      error "eco1_bank: [$inst getName] also feeds $register"
    }
  }
  if {[string match AND2* [[$inst getMaster] getName]]} {
    foreach other {A B} {
      if {[pin_net $inst $other] ne $bank_next_n} {
        set load [pin_net $inst $other]
      }
    }
  }
}
if {$load eq ""} {
  error "eco1_bank: no AND2 of the load and the bank among the in-flight gates"
}
set load_terms {}
foreach term [input_loads $load] {
  set inst [$term getInst]
  set registers [fanout_registers [pin_net $inst Y]]
  if {[llength $registers] && [llength [lmap register $registers {expr {[string match u_regs.inflight* $register] ? [continue] : $register}}]] == 0} {
    lappend load_terms $term
  }
}
puts "eco1_bank: head frame start [$head_frame_load getName], load [$load getName], bank [$bank_next getName], reset [$reset getName]"
puts "eco1_bank: [llength $bank_terms] in-flight pins read the bank and [llength $load_terms] the load"

# the handshake
# push is taken as the OR of the two intake entries' gate enables (push and
# the write pointer), which have more than 200 ps to spare, since the NAND2 of
# desc_valid and desc_ready_q leads the intake's worst input path. The frame
# bit is read at its input buffer, ahead of its hold buffers, and the slot
# bits at the D pins of the first intake entry.
set entry_gates [lmap entry {0 1} {find_inst "u_intake.g_entry\[$entry\].u_entry_gate.u_cell"}]
set entry_enables [lmap gate $entry_gates {pin_net $gate ENA}]
set frame_buffer [driver [pin_net [find_register {u_intake.g_entry\[0\].stored\[200\]*}] D]]
while {1} {
  set source [pin_net $frame_buffer A]
  if {[llength [$source getBTerms]]} {
    break
  }
  set frame_buffer [driver $source]
}
if {[[lindex [$source getBTerms] 0] getName] ne "desc_data\[200\]"} {
  error "eco1_bank: the frame bit's buffers start at [[lindex [$source getBTerms] 0] getName]"
}
set frame [pin_net $frame_buffer Y]
proc stored_bit {bit} {
  return [pin_net [find_register "u_intake.g_entry\\\[0\\\].stored\\\[$bit\\\]*"] D]
}
set read_ptr_n [pin_net [find_register u_intake.read_ptr*] QN]

# spare groups
# The free group nearest the middle between the intake's entry gates and the
# bank register takes the handshake terms, both intake entries' bank
# registers and the head's bank select. The free group nearest the bank
# register takes the two registers that follow the handshake, which the
# commit, the reset and the in-flight counts read there, and the next
# nearest to the in-flight count logic the bank of the entering cluster.
proc spare_free {inst group} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$term isInputSignal] && [[$term getNet] getName] ne "${group}_low"} {
      return 0
    }
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [input_loads [$term getNet]]]} {
      return 0
    }
  }
  return 1
}

proc group_free {prefix} {
  global block
  foreach kind {scan_flop nand2 nor2 inverter ao21 ao22 buffer} {
    for {set index 0} {[$block findInst ${prefix}_${kind}_$index] ne "NULL"} {incr index} {
      if {![spare_free [$block findInst ${prefix}_${kind}_$index] $prefix]} {
        return 0
      }
    }
  }
  return 1
}

set all_groups {}
foreach inst [$block getInsts] {
  if {[regexp "^(spare_.*)_tie\$" [$inst getName] -> prefix]} {
    lappend all_groups $prefix
  }
}
proc nearest_group {place taken} {
  global all_groups
  set best ""
  foreach prefix $all_groups {
    if {[lsearch -exact $taken $prefix] >= 0 || ![group_free $prefix]} {
      continue
    }
    set cost [distance [centre [find_inst ${prefix}_tie]] $place]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $prefix]
    }
  }
  if {$best eq ""} {
    error "eco1_bank: no free spare group"
  }
  return $best
}

set inflight_place [centre [[lindex $bank_terms 0] getInst]]
lassign [centre [lindex $entry_gates 0]] gate_x gate_y
lassign [centre $bank_register] bank_x bank_y
set between [list [expr {($gate_x + $bank_x) / 2}] [expr {($gate_y + $bank_y) / 2}]]
lassign [nearest_group $between {}] cost handshake_group
puts [format "eco1_bank: group %s at %.1f um from the middle of the entry gates and the bank register" $handshake_group $cost]
lassign [nearest_group [centre $bank_register] [list $handshake_group]] cost follow_group
puts [format "eco1_bank: group %s at %.1f um from the bank register" $follow_group $cost]
lassign [nearest_group $inflight_place [list $handshake_group $follow_group]] cost bank_group
puts [format "eco1_bank: group %s at %.1f um from the in-flight count logic" $bank_group $cost]

# Spare cells and their tie nets are held untouchable since the clock tree
# stage. Each used cell and its group's tie net are freed for the edit and
# held again afterwards.
set used {}
set used_groups {}
proc spare {group kind} {
  global used used_groups block
  for {set index 0} {[$block findInst ${group}_${kind}_$index] ne "NULL"} {incr index} {
    set inst [$block findInst ${group}_${kind}_$index]
    if {![dict exists $used [$inst getName]] && [spare_free $inst $group]} {
      dict set used [$inst getName] 1
      dict set used_groups $group 1
      $inst setDoNotTouch 0
      [$block findNet ${group}_low] setDoNotTouch 0
      return $inst
    }
  }
  error "eco1_bank: no free $kind in $group"
}

set net_of {}
proc new_net {name} {
  global block net_of
  set net [odb::dbNet_create $block eco1_bank_$name]
  if {$net eq "NULL"} {
    error "eco1_bank: net eco1_bank_$name exists"
  }
  dict set net_of $name $net
  return $net
}

proc signal {name} {
  global net_of
  return [dict get $net_of $name]
}

# connects a spare gate: output net name, then input pins and the signals they read
proc gate {inst output args} {
  [$inst findITerm Y] connect [new_net $output]
  foreach {pin name} $args {
    set term [$inst findITerm $pin]
    $term disconnect
    $term connect [signal $name]
  }
}

proc move_term {term net} {
  $term disconnect
  $term connect $net
}

dict set net_of enable_0 [lindex $entry_enables 0]
dict set net_of enable_1 [lindex $entry_enables 1]
dict set net_of frame $frame
dict set net_of committed_n $committed_n
dict set net_of reset $reset
dict set net_of read_ptr_n $read_ptr_n
foreach bit {196 197 198 199} {
  dict set net_of slot_$bit [stored_bit $bit]
}

# frame start at the handshake
# The frame start's handshake is one AO22 of both gate enables with the frame
# bit, and a buffer from the next free group drives its wire to the frame
# swap, since it leads the new worst path. An AO21 with both AND inputs on
# one net serves as the OR2 of the enables.
lassign [nearest_group [centre [find_inst ${handshake_group}_tie]] [list $handshake_group $follow_group $bank_group]] \
  cost drive_group
gate [spare $handshake_group ao22] push_frame_local A1 enable_0 A2 frame B1 enable_1 B2 frame
gate [spare $drive_group buffer] push_frame A push_frame_local
gate [spare $handshake_group ao21] push A1 enable_0 A2 enable_0 B enable_1

# a descriptor in a slot below 16, or a frame start, enters the datapath
gate [spare $handshake_group nor2] slot_low A slot_196 B slot_197
gate [spare $handshake_group nor2] slot_high A slot_198 B slot_199
gate [spare $handshake_group ao21] kept A1 slot_low A2 slot_high B frame
gate [spare $handshake_group nand2] enter_n A push B kept

# the two registers that follow the handshake, beside the commit and reset
set nocommit_flop [spare $follow_group scan_flop]
set enter_flop [spare $follow_group scan_flop]
gate [spare $follow_group nand2] nocommit_n A push_frame B committed_n
gate [spare $follow_group nor2] nocommit_next A nocommit_n B reset
gate [spare $follow_group nor2] enter_next A enter_n B reset
move_term [$nocommit_flop findITerm D] [signal nocommit_next]
move_term [$enter_flop findITerm D] [signal enter_next]
[$nocommit_flop findITerm QN] connect [new_net nocommit_q_n]
[$enter_flop findITerm QN] connect [new_net enter_q_n]
gate [spare $follow_group inverter] nocommit_q A nocommit_q_n
gate [spare $follow_group inverter] enter_q A enter_q_n

# bank registers
# The two intake entries' bank registers take the clocks of their entries,
# from the leaf of each entry's gated tree nearest the flop.
set first_flop [spare $handshake_group scan_flop]
set second_flop [spare $handshake_group scan_flop]
set bank_flop [spare $bank_group scan_flop]
# Each group inverts the released complement of the bank, which has a strong
# driver and no other load left but the released inverter, so that the new
# wires stay off the inverter that leads the bank register's new worst path.
dict set net_of bank_next_n $bank_next_n
gate [spare $handshake_group inverter] entry_bank A bank_next_n
gate [spare $bank_group inverter] enter_bank A bank_next_n
move_term [$bank_flop findITerm D] [signal enter_bank]
move_term [$first_flop findITerm D] [signal entry_bank]
move_term [$second_flop findITerm D] [signal entry_bank]
[$bank_flop findITerm QN] connect [new_net bank_q_n]
[$first_flop findITerm QN] connect [new_net first_q_n]
[$second_flop findITerm QN] connect [new_net second_q_n]

foreach flop [list $first_flop $second_flop] gate $entry_gates {
  set leaves {}
  set nets [list [pin_net $gate GCLK]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set below {}
    foreach term [input_loads $net] {
      if {[string match BUF* [[[$term getInst] getMaster] getName]]} {
        lappend below [pin_net [$term getInst] Y]
      }
    }
    if {[llength $below]} {
      lappend nets {*}$below
    } else {
      lappend leaves [list [distance [centre [driver $net]] [centre $flop]] $net]
    }
  }
  set leaf [lindex [lsort -real -index 0 $leaves] 0]
  set old_clock [[pin_net $flop CLK] getName]
  move_term [$flop findITerm CLK] [lindex $leaf 1]
  puts [format "eco1_bank: %s clocked from %s (%.1f um) in place of %s" [$flop getName] \
    [[lindex $leaf 1] getName] [lindex $leaf 0] $old_clock]
}

# the head's bank, selected by the read pointer, as the complement first
gate [spare $handshake_group inverter] read_ptr A read_ptr_n
gate [spare $handshake_group ao22] meta_bank_n A1 read_ptr A2 second_q_n B1 read_ptr_n B2 first_q_n
gate [spare $handshake_group inverter] meta_bank A meta_bank_n
move_term [$meta_bank findITerm D] [signal meta_bank]

# released logic onto the new terms
move_term $swap_term [signal push_frame]
move_term [$enable_gate findITerm A1] [signal nocommit_q]
move_term [$enable_gate findITerm A2] [signal nocommit_q]
foreach term $load_terms {
  move_term $term [signal enter_q]
}
foreach term $bank_terms {
  move_term $term [signal bank_q_n]
}

# scan
# Each new flop goes into a clk chain of the shorter length, one flop a
# chain. As in release 1.1, each link is driven by a spare buffer at both
# ends, so no functional net carries the long scan wires.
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

proc chains {} {
  global block scan_core_chains scan_in_port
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
  return $chains
}

proc free_buffer {group} {
  global used block
  for {set index 0} {[$block findInst ${group}_buffer_$index] ne "NULL"} {incr index} {
    set inst [$block findInst ${group}_buffer_$index]
    if {![dict exists $used [$inst getName]] && [spare_free $inst $group]} {
      return $index
    }
  }
  return ""
}

set near_buffers {}
foreach {flop near_group} [list $nocommit_flop $follow_group $enter_flop $follow_group \
  $bank_flop $bank_group $first_flop $handshake_group $second_flop $handshake_group] {
  dict set near_buffers $flop [spare $near_group buffer]
}
set stitched {}
dict for {flop near_buffer} $near_buffers {
  set chains [chains]
  set lengths [lmap {index flops} $chains {expr {[dict exists $stitched $index] ? [continue] : [llength $flops]}}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set here [centre $flop]
  set best {}
  foreach {index flops} $chains {
    if {[dict exists $stitched $index] || [llength $flops] != $shortest} {
      continue
    }
    for {set position 1} {$position < [llength $flops]} {incr position} {
      set before [centre [lindex $flops $position-1]]
      set after [centre [lindex $flops $position]]
      set far ""
      foreach prefix $all_groups {
        if {[free_buffer $prefix] eq ""} {
          continue
        }
        set place [centre [find_inst ${prefix}_tie]]
        if {$far eq "" || [distance $before $place] < [distance $before $far_place]} {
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
  set far_buffer [spare $far buffer]
  dict set net_of link_$index $link
  gate $far_buffer scan_into_[$flop getName] A link_$index
  [$near_buffer findITerm Y] connect [new_net scan_from_[$flop getName]]
  move_term [$near_buffer findITerm A] [pin_net $flop QN]
  move_term [$flop findITerm SI] [signal scan_into_[$flop getName]]
  move_term [$flop findITerm SE] [pin_net $next SE]
  move_term [$next findITerm SI] [signal scan_from_[$flop getName]]
  dict set stitched $index [$flop getName]
  puts [format "eco1_bank: %s into chain %d (%d flops) before flop %d (%s) through %s and %s, %.1f um more wire" \
    [$flop getName] $index $shortest $position [$next getName] [$far_buffer getName] [$near_buffer getName] $cost]
}

# the used spare flops, and the RTL register that each one implements, with
# release 1.1's
set start_dir [file dirname $start_db]
set used_file [open $eco_dir/used_spare_flops.txt w]
set map_file [open $eco_dir/register_map.txt w]
set input [open $start_dir/register_map.txt]
foreach line [split [string trim [read $input]] "\n"] {
  puts $used_file [lindex $line 0]
  puts $map_file $line
}
close $input
foreach {flop register} [list $nocommit_flop u_intake.frame_nocommit $enter_flop u_intake.enter_valid \
  $bank_flop u_intake.enter_bank $first_flop {u_intake.g_entry[0].stored_bank} \
  $second_flop {u_intake.g_entry[1].stored_bank}] {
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
    error "eco1_bank: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco1_bank: cell $name was moved or resized"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "eco1_bank: cells were removed"
}
puts "eco1_bank: [dict size $used] spare cells used, no cell added, removed, moved or resized"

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
puts "eco1_bank: [llength $touched] nets with changed pins: [lsort $touched]"
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco1_bank_drc.rpt -bottom_routing_layer $signal_layer_min \
  -top_routing_layer $signal_layer_max -verbose 1
set markers [detailed_route_num_drvs]
puts "eco1_bank: $markers markers left by the router's check"
if {$markers != 0} {
  error "eco1_bank: $markers markers left, see $eco_dir/eco1_bank_drc.rpt"
}
set antenna_nets [check_antennas -report_file $eco_dir/eco1_bank_antenna.rpt]
puts "eco1_bank: antenna check: $antenna_nets nets in violation"
if {![string is integer -strict $antenna_nets] || $antenna_nets != 0} {
  error "eco1_bank: antenna check failed, see $eco_dir/eco1_bank_antenna.rpt"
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
timing_report "after: from desc_valid at SS" -from [get_ports desc_valid] -path_delay max -scenes ss \
  -group_path_count 5
timing_report "after: from desc_data\[200\] at SS" -from [get_ports desc_data\[200\]] -path_delay max -scenes ss
timing_report "after: from desc_valid at FF, hold" -from [get_ports desc_valid] -path_delay min -scenes ff \
  -group_path_count 5
foreach flop [list $nocommit_flop $enter_flop $bank_flop $first_flop $second_flop] {
  timing_report "after: into [$flop getName] at SS" -to [get_pins [$flop getName]/D] -path_delay max -scenes ss
  foreach pin {D SI} {
    timing_report "after: into [$flop getName]/$pin at FF, hold" -to [get_pins [$flop getName]/$pin] \
      -path_delay min -scenes ff
  }
  timing_report "after: from [$flop getName] at SS" -from [get_pins [$flop getName]/CLK] -path_delay max \
    -scenes ss
  timing_report "after: from [$flop getName] at FF, hold" -from [get_pins [$flop getName]/CLK] -path_delay min \
    -scenes ff -group_path_count 3
}
foreach register [list $bank_register $committed $meta_bank] {
  timing_report "after: into [$register getName] at SS" -to [get_pins -of_objects [get_cells [$register getName]] \
    -filter "direction == input"] -path_delay max -scenes ss
  timing_report "after: into [$register getName] at FF, hold" -to [get_pins -of_objects \
    [get_cells [$register getName]] -filter "direction == input"] -path_delay min -scenes ff
}
set after_setup [worst_slack -max]
set after_hold [worst_slack -min]
puts [format "eco1_bank: ECO layout, worst setup %.1f ps, worst hold %.1f ps" $after_setup $after_hold]
report_check_types -max_slew -max_capacitance -violators > $eco_dir/eco1_bank_electrical.rpt
puts "eco1_bank: electrical violators: [llength [split [string trim [exec cat $eco_dir/eco1_bank_electrical.rpt]] \n]] lines"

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

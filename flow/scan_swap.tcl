source flow/settings.tcl
set_thread_count $thread_count
read_db $layout_dir/ccu_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# The kit's scan flops have no reset and only an inverted output, so a flop
# with Q gets an inverter behind the scan flop to keep the netlist's polarity.
set swapped 0
set inverted 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QN(x[0-9])_ASAP7_75t_(.*)$} $name -> edge drive flavor]} {
    set output QN
  } elseif {[regexp {^DFF([HL])Q(x[0-9])_ASAP7_75t_(.*)$} $name -> edge drive flavor]} {
    set output Q
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend refused "[$inst getName] ($name)"
    continue
  } else {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($name)"
    continue
  }

  set inst_name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out [[$inst findITerm $output] getNet]
  set scan [odb::dbInst_create $block $scan_master ${inst_name}_scan]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $enable_net
  if {$output eq "QN"} {
    [$scan findITerm QN] connect $out
  } else {
    set inverted_net [odb::dbNet_create $block ${inst_name}_qn]
    [$scan findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${inst_name}_q]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $out
    incr inverted
  }
  odb::dbInst_destroy $inst
  $scan rename $inst_name
  incr swapped
}

puts "scan swap: $swapped flops replaced, $inverted of them with an output inverter"
if {[llength $refused] > 0} {
  error "scan swap: [llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
}

write_db $layout_dir/ccu_scan.odb

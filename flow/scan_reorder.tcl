# scan chains reordered by clock leaf
# With the tree built, the flops of each leaf net are made neighbours in the
# chains, so that most shift paths start and end on one leaf and need no hold
# buffer. Leaves follow the serpentine of their centres and flops the
# serpentine inside each leaf. The chains are then cut again, 15 on clk of
# equal length within one flop and one on pclk.

# Repair may have put buffers or inverter pairs into the old links, and it
# rebuffers with the kit's clock inverters (CKINVDC) as well as INV cells.
set repeater_cells {^(BUF|HB|INV|CKINV)}

# The flops whose SI a net reaches, and whether it reaches a port.
proc scan_loads {net} {
  global repeater_cells
  set flops {}
  set port 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      set port 1
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI" && [string match SDF* $cell]} {
        lappend flops $inst
      } elseif {[regexp $repeater_cells $cell]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $port]
}

proc chain_from {net} {
  set flops {}
  while {1} {
    lassign [scan_loads $net] next port
    if {[llength $next] == 0 && $port} {
      return $flops
    }
    if {[llength $next] != 1} {
      error "scan reorder: the chain forks or breaks after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[lindex $next 0] findITerm QN]
    set net [$net getNet]
  }
}

proc leaf_key {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc serpentine_key {x y band} {
  set row [expr {int($y / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc order_by_leaf {flops band} {
  set members {}
  foreach inst $flops {
    dict lappend members [leaf_key $inst] $inst
  }
  set keyed_leaves {}
  dict for {leaf insts} $members {
    set sum_x 0
    set sum_y 0
    set keyed {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend keyed [list {*}[serpentine_key $x $y $band] $inst]
    }
    set ordered [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
    set centre [serpentine_key [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $band]
    lappend keyed_leaves [list {*}$centre $ordered]
  }
  set result {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -real $keyed_leaves]] {
    lappend result {*}[lindex $entry 2]
  }
  return $result
}

# The old scan path is taken off every SI pin. A buffer or inverter that
# served only the old path is removed once it drives nothing.
proc drop_dead_buffers {net} {
  global repeater_cells
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp $repeater_cells [[$driver getMaster] getName]]} {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc chain_end_ok {inst} {
  global sync_first_stage
  if {[string match $sync_first_stage [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {[llength [$net getBTerms]] == 0}]
}

# the scan-in net after the port buffer, and the scan-out port's own net
proc port_net {name direction} {
  global block
  set net [[$block findBTerm $name] getNet]
  if {$direction eq "in"} {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return [[$inst findITerm Y] getNet]
      }
    }
  }
  return $net
}

proc relink {index flops} {
  global block scan_in_port scan_out_port
  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && ![chain_end_ok [lindex $flops $last]]} {
    set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
    incr last -1
  }
  set net [port_net "${scan_in_port}\[$index\]" in]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The scan-out port keeps its buffer, whose input moves to the new last flop.
  set out_net [port_net "${scan_out_port}\[$index\]" out]
  set out_buffer [[$out_net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$out_buffer getMaster] getName]]} {
    error "scan reorder: ${scan_out_port}\[$index\] is driven by [$out_buffer getName], not a port buffer"
  }
  set old [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] connect $net
  drop_dead_buffers $old
  return $flops
}

set band [expr {int($scan_band_height * $dbu)}]
set core_flops {}
set apb_flops {}
set old_nets {}
for {set index 0} {$index <= $scan_core_chains} {incr index} {
  set chain [chain_from [port_net "${scan_in_port}\[$index\]" in]]
  if {[llength $chain] == 0} {
    error "scan reorder: chain $index is empty"
  }
  if {$index < $scan_core_chains} {
    lappend core_flops {*}$chain
  } else {
    lappend apb_flops {*}$chain
  }
}
set leaves_before [llength [lsort -unique [lmap inst $core_flops {leaf_key $inst}]]]

# the old links
foreach inst [concat $core_flops $apb_flops] {
  set term [$inst findITerm SI]
  set net [$term getNet]
  $term disconnect
  drop_dead_buffers $net
}

set core_flops [order_by_leaf $core_flops $band]
set apb_flops [order_by_leaf $apb_flops $band]
set count [llength $core_flops]
set base [expr {$count / $scan_core_chains}]
set extra [expr {$count % $scan_core_chains}]
set first 0
set crossings 0
set chain_file [open $backend_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_core_chains} {incr index} {
  set length [expr {$base + ($index < $extra ? 1 : 0)}]
  set chain [relink $index [lrange $core_flops $first [expr {$first + $length - 1}]]]
  for {set position 1} {$position < [llength $chain]} {incr position} {
    if {[leaf_key [lindex $chain $position]] ne [leaf_key [lindex $chain $position-1]]} {
      incr crossings
    }
  }
  puts $chain_file "chain $index $scan_core_clock $length [lmap inst $chain {$inst getName}]"
  incr first $length
}
set chain [relink $scan_core_chains $apb_flops]
puts $chain_file "chain $scan_core_chains $scan_apb_clock [llength $chain] [lmap inst $chain {$inst getName}]"
close $chain_file
puts "scan reorder: $count clk flops on $leaves_before leaf nets in $scan_core_chains chains, $crossings links between leaves; [llength $apb_flops] pclk flops"

set block [ord::get_db_block]

# clock of each scan flop
# The clock net is followed back through buffers, inverters and clock gates
# to the port that feeds it.
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set clock_of_net($net) [[lindex $ports 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan stitch: clock net [$net getName] is driven by $cell"
    }
  }
  set clock_of_net($start) $clock_of_net($net)
  return $clock_of_net($net)
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq $scan_core_clock} {
    lappend core_flops $inst
  } elseif {$clock eq $scan_apb_clock} {
    lappend apb_flops $inst
  } else {
    error "scan stitch: [$inst getName] is clocked by $clock"
  }
}

# Flops are ordered along a serpentine of horizontal bands, so that each
# chain cut from the order covers a compact patch of the die.
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    set location [$inst getLocation]
    set row [expr {int([lindex $location 1] / $band)}]
    set x [lindex $location 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port without passing the second stage, nor on a flop that
# already drives a port.
proc chain_end_ok {inst} {
  global sync_first_stage
  if {[string match $sync_first_stage [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc connect_chain {index flops} {
  global block scan_in_port scan_out_port
  set in_port [$block findBTerm "${scan_in_port}\[$index\]"]
  set out_port [$block findBTerm "${scan_out_port}\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan stitch: chain $index has no scan port"
  }

  set last [expr {[llength $flops] - 1}]
  while {$last > 0 && ![chain_end_ok [lindex $flops $last]]} {
    set flops [lreplace $flops $last-1 $last [lindex $flops $last] [lindex $flops $last-1]]
    incr last -1
  }

  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${scan_in_port}\[$index\]"]
    $in_port connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $net
    }
  }

  set tied [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$tied ne "NULL"} {
    remove_dead_driver $tied
  }
  return $flops
}

# The scan outputs were tied low until now, through a tie cell and perhaps a
# buffer. Those cells are removed once their nets drive nothing.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    set net $next
  }
}

set band [expr {int($scan_band_height * [$block getDbUnitsPerMicron])}]
set core_flops [serpentine $core_flops $band]
set apb_flops [serpentine $apb_flops $band]

set count [llength $core_flops]
if {$count < $scan_core_chains} {
  error "scan stitch: $count flops on $scan_core_clock for $scan_core_chains chains"
}
set base [expr {$count / $scan_core_chains}]
set extra [expr {$count % $scan_core_chains}]
set first 0
set chain_file [open $layout_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_core_chains} {incr index} {
  set length [expr {$base + ($index < $extra ? 1 : 0)}]
  set chain [connect_chain $index [lrange $core_flops $first [expr {$first + $length - 1}]]]
  puts $chain_file "chain $index $scan_core_clock $length [lmap inst $chain {$inst getName}]"
  puts "scan stitch: chain $index on $scan_core_clock, $length flops"
  incr first $length
}
if {[llength $apb_flops] == 0} {
  error "scan stitch: no flop on $scan_apb_clock"
}
set chain [connect_chain $scan_core_chains $apb_flops]
puts $chain_file "chain $scan_core_chains $scan_apb_clock [llength $chain] [lmap inst $chain {$inst getName}]"
puts "scan stitch: chain $scan_core_chains on $scan_apb_clock, [llength $chain] flops"
close $chain_file

# gate checks on the placed design; any finding stops the flow

# unconstrained endpoints, unclocked registers, loops
with_output_to_variable setup_findings {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_findings] ne ""} {
  puts $setup_findings
  error "place_checks: check_setup is not clean"
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "place_checks: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "place_checks: $unconnected supply pins are unconnected"
}

# macros: placed, fixed, inside the core, apart
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "place_checks: macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place_checks: macro $name lies outside the core box"
  }
  foreach {other other_corners} $macro_boxes {
    lassign $other_corners x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "place_checks: macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name $corners
}
puts "place_checks: setup clean, supplies connected, [expr {[llength $macro_boxes] / 2}] macros legal"

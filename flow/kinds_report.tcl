# failing setup endpoints by kind: port paths, SRAM paths, and register paths by the unit of their endpoint
proc unit_of {name} {
  set path [split $name .]
  if {[lindex $path 0] eq "u_datapath" && [llength $path] > 2 && [string match u_* [lindex $path 1]]} {
    return [join [lrange $path 0 1] .]
  }
  return [lindex $path 0]
}

set kinds [dict create]
set worst [dict create]
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 0] {
  set slack [get_property $path_end slack]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    set port [expr {[$start is_top_level_port] ? $start_name : $end_name}]
    set kind "port [regsub {[\[_].*$} $port {}]"
  } elseif {[regexp {^u_(tile_bank|inflight)[0-9]} $start_name]} {
    set kind "SRAM read to [unit_of $end_name]"
  } else {
    set kind "register to [unit_of $end_name]"
  }
  incr count
  dict incr kinds $kind
  if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slack $start_name $end_name]
  }
}
puts [format "kinds: %s, %d failing setup endpoints, worst %.1f ps, total %.1f ps" $kinds_label $count \
  [worst_slack -max] [total_negative_slack -max]]
foreach kind [lsort [dict keys $kinds]] {
  lassign [dict get $worst $kind] slack start_name end_name
  puts [format "kinds: %-36s %5d endpoints, worst %7.1f ps, %s to %s" $kind [dict get $kinds $kind] $slack \
    $start_name $end_name]
}

# The kit's clock gates condition the falling arc from CLK to GCLK on their
# enables. With the test enable held at 1 in the shift mode the timer then
# passes no clock through them, and every register behind a gate is left
# untimed. Sessions of the shift mode read a copy of the sequential library
# without that condition.
proc shift_liberty {source copy_dir} {
  file mkdir $copy_dir
  set copy $copy_dir/[file rootname [file tail $source]]
  if {[file extension $source] eq ".gz"} {
    set input [open $source rb]
    set text [zlib gunzip [read $input]]
  } else {
    set input [open $source]
    set text [read $input]
  }
  close $input

  set lines {}
  set in_timing 0
  set kind ""
  set dropped 0
  foreach line [split $text \n] {
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set in_timing 1
      set kind ""
    } elseif {[regexp {^\s*(internal_power|cell|pin|bus)\s*\(} $line]} {
      set in_timing 0
    }
    regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> kind
    if {$in_timing && [string match combinational* $kind] && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;} $line]} {
      incr dropped
      continue
    }
    lappend lines $line
  }
  if {[regexp {cell\s*\(\s*ICG} $text] && $dropped == 0} {
    error "shift liberty: no clock gate arc condition found in $source"
  }
  set output [open $copy w]
  puts -nonewline $output [join $lines \n]
  close $output
  return $copy
}

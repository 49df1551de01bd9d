# An abstract whose first two obstruction strips on the reserved layer are joined across the
# reserved track between them, and whose last strip is gone, as in the lane's views before the strip
# to the die's edge was added
set channel [open $::env(CASE_LEF)]
set lines [split [read $channel] \n]
close $channel
set layer $::env(CASE_LAYER)

set in_obs 0
set current ""
set rects {}
set index 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> current]} {
    set current [string trimright $current ";"]
  } elseif {$in_obs && $current eq $layer && [regexp {^\s*RECT} $line]} {
    lappend rects $index
  }
  incr index
}
if {[llength $rects] < 3} {
  puts "FAIL fewer than three $layer obstructions in $::env(CASE_LEF)"
  exit 1
}

lassign [lindex $lines [lindex $rects 0]] word x0 y0
lassign [lindex $lines [lindex $rects 1]] word a0 b0 x1 y1
lset lines [lindex $rects 0] [format "      RECT %s %s %s %s ;" $x0 $y0 $x1 $y1]
set lines [lreplace $lines [lindex $rects end] [lindex $rects end]]
set lines [lreplace $lines [lindex $rects 1] [lindex $rects 1]]
set channel [open $::env(CASE_OUT) w]
puts -nonewline $channel [join $lines \n]
close $channel

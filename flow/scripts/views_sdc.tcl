# Run-time copy of a mode's SDC for the timing views and their read-back. write_timing_model adds
# the clock port's driving cell to every arc, so the copy sets none on a clock's source port.
proc write_views_sdc {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set calls [regsub -all -line {^(\s*)set_driving_cell\M} $text {\1views_driving_cell} text]
  set channel [open $target w]
  puts $channel "# $source for the timing views, with no driving cell on the clock sources"
  puts $channel [list proc views_driving_cell args [info body views_driving_cell]]
  puts $channel $text
  close $channel
  return $calls
}

proc views_driving_cell {args} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_sources} {
      lappend kept $port
    }
  }
  if {[llength $kept] > 0} {
    set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}

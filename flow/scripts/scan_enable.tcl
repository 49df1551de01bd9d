# Scan enable tree with a slew margin of its own (scan_enable_slew_margin in a level's settings)

# nets of the scan_en tree: the port's net and every net behind a buffer or inverter on it
proc scan_enable_nets {} {
  set nets [dict create]
  set frontier [list [[[block] findBTerm scan_en] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    dict set nets [$net getName] $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
        continue
      }
      foreach term [[$load getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![dict exists $nets [[$term getNet] getName]]} {
          lappend frontier [$term getNet]
        }
      }
    }
  }
  return $nets
}

# A level can give this tree a fanout limit and more slew margin than repair_design gives every
# net, since routing lengthens the wires of a net with many loads well beyond the estimate. The
# other nets are held while it runs. No command lifts a fanout limit, so a limit no net reaches
# is left behind.
proc repair_scan_enable {} {
  if {![info exists ::scan_enable_slew_margin]} {
    return
  }
  set tree [scan_enable_nets]
  set held {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $tree [$net getName]]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "scan_en tree: [dict size $tree] nets, repaired at a fanout of $::scan_enable_max_fanout and a slew margin of $::scan_enable_slew_margin%"
  set_max_fanout $::scan_enable_max_fanout [current_design]
  repair_design -slew_margin $::scan_enable_slew_margin
  set_max_fanout 1000000 [current_design]
  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "scan_en tree: [dict size [scan_enable_nets]] nets after repair"
}

# Wire estimates for the nets that an ECO round makes or splits, read over the extraction.
#
# An ECO round times its routed input on that input's extraction, which knows nothing of the nets
# that the round itself makes: a new buffer's output net reads its pin capacitance alone. On the
# second round of top-signoff-5 a buffer that the slew repair put 60 um from its loads read 34.8 ps
# on its input's extraction and 110.6 ps routed, and setup went from +20.4 ps to -42.2 ps; another
# drove a lane input at 147.7 ps of slew where the round had read it under the 120 ps limit.
#
# write_eco_wires writes a SPEF of its own for every net whose pins the round has changed, against
# a snapshot taken before its first change (eco_net_pins), so nets of added buffers, of split nets
# and of nets joined where a buffer was taken out: each load
# is a branch from the driver, with the signal wire's resistance over the Manhattan distance between
# the two pins and the signal wire's capacitance over the net's half perimeter, shared by the
# branches in proportion to their length, half at each end. Both are multiplied by eco_wire_detour,
# the ratio of extracted to estimated wire capacitance on the routed top's two-pin nets. Nets whose
# pins are unchanged keep the extraction.

# A name in SPEF escapes every character but letters, digits and underscores, and keeps '/', the
# divider of a hierarchical name such as u_snow3g.u_s2/net1554, as the extraction writes it.
proc eco_spef_name {name} {
  return [regsub -all {([^A-Za-z0-9_/])} $name {\\\1}]
}

# The signal wire's resistance (ohm/um) and capacitance (pF/um) from the kit's set_wire_rc, which
# is in kohm and fF per um.
proc eco_wire_rc {} {
  set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set handle [open $rc_file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> r c]} {
    puts "ERROR: no signal wire RC in $rc_file"
    exit 1
  }
  return [list [expr {$r * 1000.0}] [expr {$c * 1.0e-3}]]
}

# The pins of every signal net, as a dict of net name to a signature of its pins
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      dict set pins [$net getName] [eco_pin_signature $net]
    }
  }
  return $pins
}

proc eco_pin_signature {net} {
  set names {}
  foreach term [$net getITerms] {
    lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $names]
}

# before: the snapshot of eco_net_pins. Returns the number of nets written.
proc write_eco_wires {before file detour} {
  lassign [eco_wire_rc] r_um c_um
  set units [[ord::get_db] getDbuPerMicron]
  set nets [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [eco_pin_signature $net]} {
      dict set nets $name $net
    }
  }
  set out [open $file w]
  set new {}
  foreach name [dict keys $nets] {
    if {![dict exists $before $name]} {
      lappend new [eco_spef_name $name]
    }
  }
  puts $out "// *NEW_NETS [join $new]"
  puts $out "*SPEF \"ieee 1481-1999\""
  puts $out "*DESIGN \"[[block] getName]\""
  puts $out "*DATE \"eco wire estimates\""
  puts $out "*VENDOR \"Suwannee-PDCP flow\""
  puts $out "*PROGRAM \"flow/scripts/eco_wires.tcl\""
  puts $out "*VERSION \"1\""
  puts $out "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
  puts $out "*DIVIDER /"
  puts $out "*DELIMITER :"
  puts $out "*BUS_DELIMITER \[\]"
  puts $out "*T_UNIT 1 NS"
  puts $out "*C_UNIT 1 PF"
  puts $out "*R_UNIT 1 OHM"
  puts $out "*L_UNIT 1 HENRY"
  puts $out ""
  set written 0
  dict for {name net} $nets {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] ok x y
      if {!$ok} {
        continue
      }
      set node "[eco_spef_name [[$term getInst] getName]]:[[$term getMTerm] getName]"
      if {[$term isOutputSignal]} {
        set driver [list $node $x $y]
      } elseif {[$term isInputSignal]} {
        lappend loads [list $node $x $y]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign $driver dnode dx dy
    set xs [list $dx]
    set ys [list $dy]
    set total 0.0
    set lengths {}
    foreach load $loads {
      lassign $load node x y
      lappend xs $x
      lappend ys $y
      set length [expr {max(0.1, (abs($x - $dx) + abs($y - $dy)) / double($units))}]
      lappend lengths $length
      set total [expr {$total + $length}]
    }
    set hpwl [expr {max(0.1, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units))}]
    set wire_cap [expr {$c_um * $hpwl * $detour}]
    puts $out "*D_NET [eco_spef_name $name] [format %.6g $wire_cap]"
    puts $out "*CONN"
    puts $out "*I $dnode O"
    foreach load $loads {
      puts $out "*I [lindex $load 0] I"
    }
    puts $out "*CAP"
    set driver_cap 0.0
    set caps {}
    foreach length $lengths {
      set branch [expr {$wire_cap * $length / $total}]
      set driver_cap [expr {$driver_cap + $branch / 2.0}]
      lappend caps [expr {$branch / 2.0}]
    }
    set index 1
    puts $out "$index $dnode [format %.6g $driver_cap]"
    foreach load $loads cap $caps {
      incr index
      puts $out "$index [lindex $load 0] [format %.6g $cap]"
    }
    puts $out "*RES"
    set index 0
    foreach load $loads length $lengths {
      incr index
      puts $out "$index $dnode [lindex $load 0] [format %.6g [expr {$r_um * $length * $detour}]]"
    }
    puts $out "*END"
    puts $out ""
    incr written
  }
  close $out
  return $written
}

# Reads the extraction with the estimates of the changed nets in place of their extracted
# parasitics, at every corner. A second read_spef replaces the first, so the two are merged into
# one file first (spef_merge.py); the extraction is read whole again each time, since a repair
# may have dropped the parasitics of nets whose drivers it resized.
proc read_eco_wires {spef before file detour} {
  set written [write_eco_wires $before $file $detour]
  set merged [file rootname $file]_merged.spef
  puts [exec python3 $::env(PROJECT_ROOT)/flow/scripts/spef_merge.py $spef $file $merged]
  foreach corner {slow fast} {
    read_spef -corner $corner $merged
  }
  file delete $merged
  puts "eco wires: $written changed nets estimated over the extraction"
  return $written
}

# Small helpers shared by the stages

proc env_or_empty {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

# Stop the stage on a failed check, so make stops too
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "ERROR: $message"
    exit 1
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc save_stage {name} {
  write_db $::env(LEVEL_BUILD)/$name.odb
  puts "saved $::env(LEVEL_BUILD)/$name.odb"
}

proc compare_names {first second} {
  return [string compare [$first getName] [$second getName]]
}

# Constraints of one mode, with propagated clocks once the tree is built
proc read_mode {mode} {
  read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(LEVEL)_$mode.sdc
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# Hold in both modes: functional paths first, then the chains at the shift clock. Setup is repaired
# in the functional mode as written, since with scan enable free the chains would be timed at the
# functional clock, which they never run at.
proc repair_hold_both_modes {margin parasitics} {
  repair_timing -hold -hold_margin $margin
  read_mode shift
  estimate_parasitics $parasitics
  repair_timing -hold -hold_margin $margin
  read_mode func
  estimate_parasitics $parasitics
}

# Synthesis leaves one tie cell of each kind, and at the top each drove constant AXI bits across the
# whole south edge with over 4 ns of slew. Every load gets a tie cell of its own beside it.
proc repair_ties {} {
  set shared {}
  foreach inst [insts_of_master TIE*] {
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] + [llength [[$term getNet] getBTerms]] > 2} {
        lappend shared [[$inst getMaster] getName]
      }
    }
  }
  # Ties that already drive one load each are left alone, or every ECO round would redo them.
  foreach master [lsort -unique $shared] {
    set cell [lindex [get_lib_cells */$master] 0]
    set port [get_name [lindex [get_lib_pins -of_objects $cell -filter "direction == output"] 0]]
    repair_tie_fanout -separation 1 [get_name [get_property $cell library]]/$master/$port
  }
}

# Clock sink slew repair, for global routing and the ECO rounds
# Sign-off holds register and SRAM clock pins to a slew limit at the typical corner, which the flow
# does not load. The slow corner's slew is about 1.5 times the typical one there, so a leaf driver
# is sized up, a step a round, while any of its register pins reads over the given slew (ps) at the
# slow corner. Before global routing it runs with placement estimates (parasitics "placement"):
# cells swapped between global routing and the repair left the resizer with stale parasitics, and it
# stopped with EST-0104. In an ECO round it reads the loaded extraction (parasitics "extracted"),
# whose nets a swap leaves in place. Sized cells that were FIRM are listed in clock_sinks_resized.
proc repair_clock_sinks {limit parasitics} {
  set ladder {BUFx4 BUFx8 BUFx12f BUFx16f BUFx24 ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  for {set round 0} {$round < 4} {incr round} {
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    }
    set drivers [dict create]
    set pins 0
    foreach inst [[block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(SDFH|DFF|fake)} $master]} {
        continue
      }
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || ![regexp -nocase {clk} [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
        if {[llength [get_property $pin clocks]] == 0} {
          continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set driver [[$term getNet] getFirstOutput]
        if {$slew > $limit && $driver ne "NULL"} {
          dict set drivers [[$driver getInst] getName] 1
          incr pins
        }
      }
    }
    set sized 0
    foreach name [dict keys $drivers] {
      set inst [[block] findInst $name]
      set master [[$inst getMaster] getName]
      if {![regexp {^([A-Z]+x[0-9]+f?)(_ASAP7_75t_.*)$} $master -> size suffix]} {
        continue
      }
      set step [lsearch $ladder $size]
      set next [lindex $ladder [expr {$step + 1}]]
      if {$step < 0 || $next eq "" || [string range $next 0 2] ne [string range $size 0 2]} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $next$suffix]
      if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend ::clock_sinks_resized $inst
      }
      incr sized
    }
    puts "clock sinks over $limit ps: $pins pins, [dict size $drivers] drivers, $sized sized up"
    if {$sized == 0} {
      break
    }
  }
}


# Nets routed again by name of a pin on them (eco.tcl): FILE holds one pin a line as the detailed
# router names it in DRT-1231, INSTANCE/TERMINAL with the instance name escaped as in the database.
# Each named pin's net loses its wire. A pin that is not found stops the run.
proc ripup_named_pins {file} {
  set fp [open $file]
  set named [split [string trim [read $fp]] "\n"]
  close $fp
  foreach pin $named {
    set cut [string last / $pin]
    require {$cut > 0} "ripup_pins: no terminal in the pin name $pin"
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$cut - 1}]]]
    require {$inst ne "NULL"} "ripup_pins: no instance for the pin $pin"
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    require {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} "ripup_pins: no net on the pin $pin"
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ripup_pins: net [$net getName] of $pin routed again"
  }
  return [llength $named]
}

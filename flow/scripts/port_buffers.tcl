# Every signal port of the level meets a buffer: a port whose net reaches a standard cell that is not
# a buffer or inverter (an input's load, an output's driver) gets a buffer of its own, placed at the
# port and marked dont-touch, so that the later timing repair does not take it out again. Lane pins
# count as the lane's own buffers. Returns the names of the ports buffered.
proc buffer_bare_ports {cell} {
  set added {}
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach bt [[ord::get_db_block] getBTerms] {
    set net [$bt getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set io [$bt getIoType]
    set bare 0
    foreach it [$net getITerms] {
      set master [[$it getInst] getMaster]
      if {[$master isBlock]} continue
      set driver [$it isOutputSignal]
      if {(($io eq "INPUT" && !$driver) || ($io eq "OUTPUT" && $driver))
          && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set name [$bt getName]
    set box [$bt getBBox]
    set loc [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                  [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$io eq "INPUT"} {
      set loads [get_pins -of_objects [get_nets [$net getName]]]
    } else {
      set loads [get_ports $name]
    }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
      -location $loc -buffer_name port_buf_$name
    lappend added $name
  }
  # Supply pins first: global_connect skips cells marked dont-touch (ODB-0383).
  global_connect
  set cells [get_cells -quiet port_buf_*]
  if {[llength $cells]} {
    set_dont_touch $cells
  }
  return $added
}

# Hold repair with the port buffers free. repair_timing -hold leaves a dont-touch load out of the
# buffer that it puts after a driver, and stops the stage with RSZ-3009 (after RSZ-3015, "no loads
# specified") where a port buffer is the only load past a driver that misses hold: at the top's
# inputs in the first ECO round (top-porthold-1). The hold repair only adds buffers and sizes the
# ones it adds, so it runs with the mark lifted from the port buffers, and they take it again after,
# whatever the repair returned. A buffer that it puts between a port and its port buffer still gives
# that port a buffer of its own. Checked by check-port-hold (tests/cases/port_hold).
proc repair_hold_ports {margin} {
  set buffers [get_cells -quiet port_buf_*]
  if {[llength $buffers]} {
    unset_dont_touch $buffers
  }
  set failed [catch {repair_timing -hold -hold_margin $margin} message options]
  if {[llength $buffers]} {
    set_dont_touch $buffers
  }
  return -options $options $message
}

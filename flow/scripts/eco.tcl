# ECO round on a routed database (ECO_INPUT, default 5_route, into ECO_OUTPUT): slew, capacitance and
# the last setup and hold misses, repaired with that database's extraction, then only the touched nets
# are routed again. A second round takes what the first round's routing moved.
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_eco"}]
read_db $::env(LEVEL_BUILD)/$eco_input.odb
source $::env(LEVEL_DIR)/settings.tcl
source $::env(LEVEL_DIR)/eco_settings.tcl
set ::clock_tree_built 1
read_mode func
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_enable.tcl
source $::env(PROJECT_ROOT)/flow/scripts/port_buffers.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_floor.tcl
source $::env(PROJECT_ROOT)/flow/scripts/clock_sinks.tcl
source $::env(PROJECT_ROOT)/flow/scripts/slow_nets.tcl
source $::env(PROJECT_ROOT)/flow/scripts/block_clock_routes.tcl
source $::env(PROJECT_ROOT)/flow/scripts/eco_wires.tcl
source $::env(PROJECT_ROOT)/flow/scripts/ripup_pins.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* *_ASAP7_75t_R}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/$eco_input.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Where the level asks for it (eco_wire_detour, in the rounds of eco_wire_rounds or in all), the nets
# that the round changes are timed on wire estimates read over the extraction (eco_wires.tcl),
# against this snapshot of every net's pins.
set eco_wires [expr {[info exists eco_wire_detour] && (![info exists eco_wire_rounds] || $eco_output in $eco_wire_rounds)}]
if {$eco_wires} {
  set net_pins [eco_net_pins]
  set wire_file $::env(LEVEL_BUILD)/reports/${eco_output}_wires.spef
}
proc eco_estimate {} {
  if {$::eco_wires} {
    read_eco_wires $::env(LEVEL_BUILD)/$::eco_input.spef $::net_pins $::wire_file $::eco_wire_detour
  }
}

# Every signal net's pins before the round's changes: a net whose pins change keeps a wire that no
# longer matches them (a buffer that the setup repair takes out moves its loads onto its input net,
# and no cell on that net is added or resized), so it is routed again.
set pins_before [eco_net_pins]
# Unchanged cells are locked, so legalization moves only new and resized ones.
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

repair_ties
# Where the level asks for it, ports that meet logic directly get a buffer of their own: the flow
# inserts none, and at the top nine handshake and reset ports met logic directly (top-signoff-2).
if {[info exists eco_buffer_ports] && $eco_buffer_ports} {
  set ported [buffer_bare_ports BUFx4_ASAP7_75t_L]
  puts "eco: [llength $ported] ports buffered: $ported"
  # The test-mode net is constant in both modes, so the slew repair skipped it and it reached the
  # four lanes with 1.15 ns of slew (top-signoff-2); it is repaired with its case analysis lifted.
  if {[llength [get_ports -quiet test_mode]]} {
    unset_case_analysis [get_ports test_mode]
  }
}
# Where the level asks for it, leaf clock drivers are sized up on the extraction while a register
# clock pin reads over eco_clock_sink_slew ps at the slow corner (clock_sinks.tcl). Sized tree cells
# leave FIRM, so that legalization can move them off their neighbours.
if {[info exists eco_clock_sink_slew]} {
  set clock_sinks_resized {}
  repair_clock_sinks $eco_clock_sink_slew extracted
  foreach inst $clock_sinks_resized {
    $inst setPlacementStatus PLACED
  }
  if {[info exists eco_clock_sink_copies] && $eco_clock_sink_copies} {
    clone_clock_sinks $eco_clock_sink_slew eco_clock_copy_$eco_output
  }
}
# Where the level asks for it, the early clock branches are delayed up to the floor (clock_floor.tcl).
if {[info exists eco_clock_floor_window]} {
  set clock_floor_late_derate $eco_clock_late_derate
  clock_floor core_clk $eco_clock_floor_window $eco_block_latest 18.0 BUFx4_ASAP7_75t_L eco_clock_floor_$eco_output
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
repair_scan_enable
eco_estimate
# Where the level asks for it, the long nets still over the slew limit get a buffer halfway, and
# the buffers before block inputs over theirs a size up (slow_nets.tcl).
if {[info exists eco_split_slew]} {
  split_slow_nets $eco_split_slew $eco_split_length BUFx12f_ASAP7_75t_L eco_split_$eco_output
  eco_estimate
  size_block_drivers $eco_block_master $eco_block_input_slew
}
read_mode func
if {$eco_wires} {
  eco_estimate
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(LEVEL_BUILD)/$eco_input.spef
  }
}
# The level may ask for a larger setup margin than 5 ps, to cover what the reroute of the round moves.
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5}]
if {$eco_wires && [info exists eco_wire_setup_margin]} {
  set setup_margin $eco_wire_setup_margin
}
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
# Hold is repaired with the port buffers' dont-touch mark lifted for the while (repair_hold_ports,
# port_buffers.tcl): with it, a hold miss whose only load past a driver is a port buffer stops the
# round with RSZ-3009.
repair_hold_ports $hold_margin
# Where the level asks for it, hold in shift mode too, on the same extraction: the clock floor
# delays registers that scan paths leave from and arrive at, and the top's flat shift hold read
# -0.5 ps at the fast corner after two rounds that repaired the functional mode alone (top-signoff-3).
if {[info exists eco_shift_hold] && $eco_shift_hold} {
  read_mode shift
  repair_hold_ports $hold_margin
  read_mode func
}
# With wire estimates, the hold buffers and the setup repair's own buffers are estimated too, the
# lane inputs are sized again, since a hold buffer may now drive one, and setup and hold are
# repaired once more on that.
if {$eco_wires} {
  eco_estimate
  report_worst_slack -max
  report_worst_slack -min
  if {[info exists eco_split_slew]} {
    size_block_drivers $eco_block_master $eco_block_input_slew
  }
  repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
  eco_estimate
  repair_hold_ports $hold_margin
  if {[info exists eco_shift_hold] && $eco_shift_hold} {
    read_mode shift
    repair_hold_ports $hold_margin
    read_mode func
  }
  eco_estimate
  puts "eco: timing on the extraction with estimates of the changed nets"
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend touched $inst
  }
}
# A round with nothing to repair passes its input on unchanged, rather than routing it again.
if {[llength $touched] == 0} {
  puts "eco: nothing added or resized, $eco_input goes on unchanged as $eco_output"
  file copy -force $::env(LEVEL_BUILD)/$eco_input.odb $::env(LEVEL_BUILD)/$eco_output.odb
  exit 0
}
detailed_placement
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $touched] cells added or resized"

# Nets on changed cells lose their wires and are routed again.
set rerouted 0
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "eco: wires of $rerouted net pins destroyed"
set repinned 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_pin_signature $net]} {
    odb::dbWire_destroy [$net getWire]
    incr repinned
  }
}
puts "eco: wires of $repinned nets whose pins changed destroyed"

# Pins on which an earlier try of this round stopped without an access point (DRT-1231), named in
# ECO_RIPUP_PINS by eco_final.sh: their nets are routed again (ripup_pins.tcl).
if {[info exists ::env(ECO_RIPUP_PINS)] && $::env(ECO_RIPUP_PINS) ne ""} {
  ripup_named_pins $::env(ECO_RIPUP_PINS)
}

# The router finds access points only for pins on nets that it routes from the start. When a later
# iteration rips up an old net beside a new cell, a pin there can have none, and detailed routing
# stops (DRT-1231, first seen on a flop's SI beside a hold buffer). So the signal nets of cells
# that abut a touched cell, in its row or the rows above and below, are routed again too. Within
# 2 um that was 17,597 of the lane's nets. Clock nets keep their wires, since their guides come
# from the trunk rules of the first route.
# A level can leave these nets as they are (eco_reroute_neighbours 0) and route only what the
# round changed, with a pin that then stops the router named in ECO_RIPUP_PINS on the next try.
# The router's first pass visits the whole block whatever it routes, but the passes after it work
# only where violations are, and rerouting thousands of nets beside the touched cells left as many
# violations as a first route (about 20,000) and took as long.
if {![info exists eco_reroute_neighbours]} {
  set eco_reroute_neighbours 1
}
set units [[ord::get_db] getDbuPerMicron]
set reach [expr {int(0.3 * $units)}]
set buckets [dict create]
set bucket [expr {5 * $units}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend buckets "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}
set neighbours 0
foreach inst [expr {$eco_reroute_neighbours ? $touched : {}}] {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $reach) / $bucket - 1}]} {$bx <= ([$box xMax] + $reach) / $bucket} {incr bx} {
    for {set by [expr {([$box yMin] - $reach) / $bucket - 1}]} {$by <= ([$box yMax] + $reach) / $bucket} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} {
        continue
      }
      foreach other [dict get $buckets "$bx,$by"] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach ||
            [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr neighbours
          }
        }
      }
    }
  }
}
puts "eco: wires of $neighbours nets beside touched cells destroyed"

# At the top the router then stopped on a flop's SE pin on an old scan-enable net far from any
# touched cell, twice, the second time with the cells beside every pin of a rerouted net rerouted
# too (top-route-3). The net kept its wire, so a worker must have ripped it up. The lane's second
# round stopped the same way in a build from a clean checkout (u_in_buffer.side[124][0]/SE, no
# cell moved near it, and running pin_access first did not help). So every signal net is routed
# again in every round, at both levels, unless a level sets eco_reroute_signals to 0, so that every
# signal pin gets its access points. Clock nets keep their wires.
if {![info exists eco_reroute_signals]} {
  set eco_reroute_signals 1
}
if {$eco_reroute_signals} {
  set signals 0
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr signals
    }
  }
  puts "eco: wires of $signals more signal nets destroyed"
}
global_route -end_incremental -congestion_report_file $::env(LEVEL_BUILD)/reports/${eco_output}_congestion.rpt
# Nets into block clock pins that still carry the proxy of the stage before the first round
# (block_clocks.tcl) lose it, get their own guides again, since the incremental route may have
# replaced them, and are routed in them. The round has timed the top on the proxy's extraction.
set proxies [block_clock_proxies]
foreach net $proxies {
  odb::dbWire_destroy [$net getWire]
  block_clock_guides $net $block_clock_master $trunk_layers
  odb::dbProperty_destroy [odb::dbBoolProperty_find $net $block_clock_mark]
}
require {[llength [block_clock_proxies]] == 0} "eco: block clock proxies left after taking them out"
if {$eco_input eq "5_block_clocks"} {
  require {[llength $proxies] == [llength [block_clock_nets $block_clock_master]]} \
    "eco: [llength $proxies] block clock proxies in $eco_input, for [llength [block_clock_nets $block_clock_master]] block clock nets"
}
puts "eco: proxies of [llength $proxies] block clock nets taken out, to be routed in their own guides"
filler_placement [concat {*}[lmap vt {L SL} {lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $cell _ASAP7_75t_ $vt}}]]
global_connect
check_placement -verbose
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
detailed_route -output_drc $::env(LEVEL_BUILD)/reports/${eco_output}_drc.rpt -droute_end_iter 64 -verbose 1
save_stage $eco_output

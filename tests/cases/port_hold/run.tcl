# check-port-hold: the ECO round's hold repair (flow/scripts/port_buffers.tcl) on a placed register
# whose ports have port buffers. PORT_HOLD_REPAIR names the repair: "ports" runs
# repair_hold_ports, the round's own; "plain" runs repair_timing -hold with the port buffers
# marked dont-touch, the bad input, on which the repair stops with RSZ-3009. PORT_HOLD_SIDES
# "input" takes the output's hold check out, so that only the input port's path misses, as the
# scan input did at the top; "both" keeps both.
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
source $::env(PROJECT_ROOT)/flow/scripts/port_buffers.tcl
set case $::env(PROJECT_ROOT)/tests/cases/port_hold
read_verilog $case/port_hold.v
link_design port_hold
initialize_floorplan -die_area {0 0 20 20} -core_area {2.16 2.16 17.82 17.82} -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reg [[block] findInst r0]
$reg setLocation [expr {int(9.0 * $dbu)}] [expr {int(9.18 * $dbu)}]
$reg setPlacementStatus PLACED
set clock_buffer [[block] findInst c0]
$clock_buffer setLocation [expr {int(6.0 * $dbu)}] [expr {int(9.18 * $dbu)}]
$clock_buffer setPlacementStatus PLACED
read_sdc $case/port_hold.sdc
if {$::env(PORT_HOLD_SIDES) eq "input"} {
  set_false_path -hold -to [get_ports q]
} else {
  require {$::env(PORT_HOLD_SIDES) eq "both"} "port_hold: PORT_HOLD_SIDES is $::env(PORT_HOLD_SIDES), not input or both"
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* *_ASAP7_75t_R}
set ported [buffer_bare_ports BUFx4_ASAP7_75t_L]
puts "port_hold: ports buffered: $ported"
require {[llength $ported] == 2} "port_hold: [llength $ported] ports buffered, 2 expected"
detailed_placement
estimate_parasitics -placement
puts "port_hold: hold slack before repair [sta::format_time [sta::worst_slack_cmd min] 1] ps"
require {[sta::worst_slack_cmd min] < 0} "port_hold: the case has no hold miss to repair"
if {$::env(PORT_HOLD_REPAIR) eq "plain"} {
  repair_timing -hold -hold_margin 10
} else {
  repair_hold_ports 10
}
estimate_parasitics -placement
set slack [sta::worst_slack_cmd min]
puts "port_hold: hold slack after repair [sta::format_time $slack 1] ps"
require {$slack >= 0} "port_hold: hold still missed after the repair"
# insert_buffer numbers the names that it is given (port_buf_d1, port_buf_q2)
set buffers [insts_of_master BUFx4_ASAP7_75t_L]
require {[llength $buffers] == 2} "port_hold: [llength $buffers] port buffers after the repair, 2 expected"
foreach buffer $buffers {
  require {[string match port_buf_* [$buffer getName]]} "port_hold: [$buffer getName] is not a port buffer"
  require {[$buffer isDoNotTouch]} "port_hold: [$buffer getName] no longer dont-touch"
}
foreach name {d q} {
  foreach term [[[[block] findBTerm $name] getNet] getITerms] {
    require {[regexp {^BUF} [[[$term getInst] getMaster] getName]]} "port_hold: port $name meets [[$term getInst] getName]"
  }
}
puts "port_hold: hold met, both port buffers kept and dont-touch, both ports meet a buffer"

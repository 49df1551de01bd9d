# Global routing stage: trunks on their own layers, then repair with global-route parasitics
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_db $::env(LEVEL_BUILD)/5_cts.odb
source $::env(LEVEL_DIR)/settings.tcl
set ::clock_tree_built 1
read_mode func
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_enable.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* *_ASAP7_75t_R}

source $::env(PROJECT_ROOT)/flow/scripts/clock_sinks.tcl

# The tree's cells are FIRM, so the legalizer leaves them in place: sized up, 81 of them overlapped
# their neighbours and detailed routing stopped on the placement check (top-groute-7).
if {[info exists clock_sink_slew]} {
  set clock_sinks_resized {}
  repair_clock_sinks $clock_sink_slew placement
  foreach inst $clock_sinks_resized {
    $inst setPlacementStatus PLACED
  }
  detailed_placement -max_displacement {1000 200}
  foreach inst $clock_sinks_resized {
    $inst setPlacementStatus FIRM
  }
  estimate_parasitics -placement
}

# Signal nets use the level's layers. Trunk nets (clock nets that drive no register, gate or macro
# clock pin) are held to the trunk layers; global routing tells them apart by itself.
# The tree builder gives its root nets double spacing. A level that can't afford it drops the rule.
if {!$trunk_double_spacing} {
  foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $::env(LEVEL_BUILD)/reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair with global-route parasitics, rerouting only what changed. A level that sets
# groute_repair to 0 goes on to detailed routing with the tree stage's repair alone.
# The reroute at the end of a pass can move repaired nets onto long M2 and M3 detours. A level that
# sets groute_repair_passes repairs timing again on the final routes while setup is missed.
if {![info exists groute_repair] || $groute_repair} {
  set passes [expr {[info exists groute_repair_passes] ? $groute_repair_passes : 1}]
  for {set pass 0} {$pass < $passes} {incr pass} {
    global_route -start_incremental
    if {$pass == 0} {
      unset_case_analysis [get_ports scan_en]
      repair_design -slew_margin 10 -cap_margin 10
      repair_scan_enable
      read_mode func
    }
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
    if {$tree_hold_repair} {
      repair_hold_both_modes $hold_margin -global_routing
    }
    detailed_placement -max_displacement {1000 200}
    # The incremental reroute routes the changed nets only, with few iterations. On top-groute-10 the
    # second pass changed 12 cells and its reroute ended with congestion (GRT-0116), where the full
    # route had converged, and the stage saved nothing. The reroute may now end congested (GRT-0115,
    # whose size the router does not report and for which it writes no congestion file); detailed
    # routing then has to clear it, and the route stage's marker count judges it. A full route of
    # the same netlist instead had no overflow but read -105.2 ps, against -0.25 ps on the
    # incremental routes (top-groute-11).
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts "global route repair pass $pass: worst setup $setup"
    if {$setup >= 0} {
      break
    }
  }
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(LEVEL_BUILD)/reports/5_groute_paths.txt
save_stage 5_groute

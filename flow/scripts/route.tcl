# Detailed routing stage
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_db $::env(LEVEL_BUILD)/5_groute.odb
source $::env(LEVEL_DIR)/settings.tcl

# Decaps and fillers go in before detailed routing, which then keeps its wires clear of them.
filler_placement [concat {*}[lmap vt {L SL} {lmap cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {string cat $cell _ASAP7_75t_ $vt}}]]
global_connect
check_placement -verbose

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $trunk_layers

# trunk guides held to the trunk layers and the tree cells, where the level asks for it
if {[info exists trunk_guides] && $trunk_guides} {
  source $::env(PROJECT_ROOT)/flow/scripts/trunk_guides.tcl
}
detailed_route -output_drc $::env(LEVEL_BUILD)/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(LEVEL_BUILD)/reports/5_route_antenna.rpt
save_stage 5_route

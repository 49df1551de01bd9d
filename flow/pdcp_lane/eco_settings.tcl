# ECO rounds (flow/scripts/eco_final.sh, eco.tcl)

# Every ECO round times the nets that it changes on wire estimates read over its input's
# extraction (flow/scripts/eco_wires.tcl), the kit's signal RC times 1.30 as at the top. Timed on
# pin capacitance alone, the clean build's first round met its +5 ps target and read -91.1 ps once
# routed (release-build-2).
set eco_wire_detour 1.30
# Setup is repaired to 30 ps on those estimates, for the wires that the estimates miss and the
# routes that the router moves around the touched cells, which are not timed before routing.
set eco_wire_setup_margin 30
# Only the nets that a round changes are routed again, not those beside the touched cells: a round
# that routed 3,556 of them as well took 2 h 45 min at 12 threads, as long as the lane's first
# route (release-build-3). A pin that then stops the router is named to the next try of the round.
set eco_reroute_neighbours 0

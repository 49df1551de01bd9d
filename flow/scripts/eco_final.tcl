# The lane's last ECO round (5_eco2 into 5_eco3). The first two rounds route every signal net again
# (eco.tcl), and in the build from a clean checkout that moved setup from the second round's
# +5 ps target on its input's extraction to -24.2 ps routed at SS (release-build-2). This round
# repairs what is left and routes again only the nets that it touches and those beside the touched
# cells, so that the routes it keeps keep their extraction. The nets it changes are timed on wire
# estimates read over the extraction, as in the top's third round, with the top's ratio of
# extracted to estimated wire (1.30), and the repair aims at +30 ps for what the estimates miss.
# If the router stops on a pin with no access point (DRT-1231), the stage runs again with every
# signal net routed (ECO_REROUTE_SIGNALS=1, Makefile).
set eco_reroute_signals [expr {[info exists ::env(ECO_REROUTE_SIGNALS)] ? $::env(ECO_REROUTE_SIGNALS) : 0}]
set eco_wire_detour 1.30
set eco_wire_rounds {5_eco3}
set eco_setup_margin 30
set eco_wire_setup_margin 30
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl

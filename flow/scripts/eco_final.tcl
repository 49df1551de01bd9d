# One of the lane's ECO rounds (flow/scripts/eco_final.sh). It routes again only the nets that
# it changes (and, where the level asks for it, those beside the touched cells), so that the routes
# it keeps keep their extraction and the next round, if one is needed, starts from what this one
# timed. ECO_RIPUP_PINS names pins on which an earlier try stopped without an access point
# (DRT-1231), whose nets are routed again too; ECO_REROUTE_SIGNALS=1 routes every signal net.
set eco_reroute_signals [expr {[info exists ::env(ECO_REROUTE_SIGNALS)] ? $::env(ECO_REROUTE_SIGNALS) : 0}]
source $::env(PROJECT_ROOT)/flow/scripts/eco.tcl

# Deliberately wrong targets for the top: they want the south pins east to west, so the check must fail
source $::env(PROJECT_ROOT)/flow/checks/pdcp_engine_targets.tcl
lset target(pin_order) 1 west

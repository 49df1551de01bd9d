# The top's slow timing model written from the functional SDC as committed, clock drivers and all
set ::env(KIT_CORNERS) slow
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_db $::env(LEVEL_BUILD)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(LEVEL)_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_BUILD)/6_final.spef
write_timing_model -library_name $::env(LEVEL)_slow $::env(CASE_OUT)

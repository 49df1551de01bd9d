# Worst setup and hold of a routed stage (SLACK_STAGE) on its own extraction, in both modes, and its
# count of pins over the slew and capacitance limits in each mode at both corners, as one line that
# the lane's ECO rounds read (flow/scripts/eco_final.sh)
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
set stage $::env(SLACK_STAGE)
read_db $::env(LEVEL_BUILD)/$stage.odb
set ::clock_tree_built 1
read_mode func
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/$stage.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set cap [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
read_mode shift
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [expr {max($slew, [sta::max_slew_violation_count])}]
set cap [expr {max($cap, [sta::max_capacitance_violation_count])}]
report_check_types -max_slew -max_capacitance -violators
require {[string is double -strict $setup] && [string is double -strict $hold] && [string is double -strict $shift_hold]} \
  "eco_slack: no slack figures for $stage"
require {[string is integer -strict $slew] && [string is integer -strict $cap]} \
  "eco_slack: no slew or capacitance counts for $stage"
puts [format "eco_slack: %s setup %.1f hold %.1f shift_hold %.1f slew %d cap %d" $stage $setup $hold $shift_hold $slew $cap]

# Constraints of one mode (VIEW_MODE) as handed over, written out with every object resolved
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_db $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).odb

# The parasitics come first, so that the port budgets count from the routed clock arrival at both
# corners. The SDC's loads are then timed wrongly, which does not matter for writing it out.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).spef
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(LEVEL)_$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
set sdc $::env(VIEW_DIR)/$::env(LEVEL)_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $sdc

# write_sdc gives no units, so the file says them as the committed SDC does
set channel [open $sdc]
set text [read $channel]
close $channel
set channel [open $sdc w]
puts $channel "# $::env(LEVEL), $::env(VIEW_MODE) mode, from [file tail $::env(VIEW_STAGE)].odb (times in ps, loads in fF)"
puts -nonewline $channel $text
close $channel

# Stage after detailed routing, where the level names a block master (block_clock_master): the nets
# into the blocks' clock pins get direct guides and a proxy wire on them, and are marked for the
# first ECO round (block_clock_routes.tcl). Its database is extracted like a routed one.
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_db $::env(LEVEL_BUILD)/5_route.odb
source $::env(LEVEL_DIR)/settings.tcl
source $::env(PROJECT_ROOT)/flow/scripts/block_clock_routes.tcl
require {[info exists block_clock_master]} "block clock routes: the level names no block master"
set nets [block_clock_nets $block_clock_master]
require {[llength $nets] > 0} "block clock routes: no net drives a clock pin of $block_clock_master"
foreach net $nets {
  set strips [block_clock_guides $net $block_clock_master $trunk_layers]
  set length [block_clock_proxy $net $block_clock_master $trunk_layers]
  puts [format "block clock routes: %s from %s, %d block pins, proxy %.1f um" [$net getName] [[[$net getFirstOutput] getInst] getName] $strips $length]
}
require {[llength [block_clock_proxies]] == [llength $nets]} "block clock routes: [llength [block_clock_proxies]] nets marked of [llength $nets]"
save_stage 5_block_clocks

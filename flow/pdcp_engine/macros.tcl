# Top macros and the four lanes, placed by master. Every SRAM has its pins on its west edge.

# west column: descriptor queue halves, then the key schedule, mirrored so their pins face east
set column_y 4.32
foreach inst [lsort -command compare_names [insts_of_master fakeram_256x64]] {
  place_macro -macro_name [$inst getName] -location [list 1.08 $column_y] -orientation MY
  set column_y [expr {$column_y + 47.52}]
}
foreach inst [insts_of_master fakeram_256x128] {
  place_macro -macro_name [$inst getName] -location [list 1.08 $column_y] -orientation MY
}

# south band: bearer contexts at its west end, completion reorder at its east end
foreach inst [insts_of_master fakeram7_128x64] {
  place_macro -macro_name [$inst getName] -location {62.64 4.32} -orientation R0
}
foreach inst [insts_of_master fakeregfile_128x64] {
  place_macro -macro_name [$inst getName] -location {474.336 4.32} -orientation R0
}

# lanes in a row above the band, all R0
set lane_x $lane_origin_x
foreach inst [lsort -command compare_names [insts_of_master pdcp_lane]] {
  place_macro -macro_name [$inst getName] -location [list $lane_x $lane_origin_y] -orientation R0
  set lane_x [expr {$lane_x + $lane_pitch}]
}

# The channels between lanes have no rows once the lanes' halos are cut, so the placer is kept out too
set lanes [lsort -command compare_names [insts_of_master pdcp_lane]]
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [[[lindex $lanes [expr {$index - 1}]] getBBox] xMax]
  set east [[[lindex $lanes $index] getBBox] xMin]
  set box [[lindex $lanes $index] getBBox]
  odb::dbBlockage_create [block] $west [$box yMin] $east [$box yMax]
}

# The strips above and east of the lanes are far from the clock pin and from every unit's pins.
# The top's logic stays out of them, or its registers there are the tree's latest sinks. The
# floorplan takes their rows out once the macros' rows are cut, and the placer is kept out too.
set core [[block] getCoreArea]
set first_lane [[lindex $lanes 0] getBBox]
set last_lane [[lindex $lanes end] getBBox]
set row_keepouts [list \
  [list [$first_lane xMin] [$first_lane yMax] [$core xMax] [$core yMax]] \
  [list [$last_lane xMax] [$last_lane yMin] [$core xMax] [$first_lane yMax]]]
foreach box $row_keepouts {
  odb::dbBlockage_create [block] {*}$box
}

# Lane views for the top: an abstract whose M6 obstruction leaves the reserved tracks open, and a
# timing model of one corner (VIEW_CORNER), written in a session with that corner alone.
set ::env(KIT_CORNERS) $::env(VIEW_CORNER)
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
source $::env(LEVEL_DIR)/settings.tcl
read_db $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).odb
set ::writing_views 1
set spef $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(LEVEL)_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set views $::env(VIEW_DIR)
write_timing_model -library_name $::env(LEVEL)_$::env(VIEW_CORNER) $views/$::env(LEVEL)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) ne "slow"} {
  exit
}

# The reserved-track blockages are this level's own; the abstract instead blocks M6 everywhere else.
foreach obstruction [[block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $views/abstract.lef

set tech_layer [[[ord::get_db] getTech] findLayer $reserved_layer]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set tracks [[[block] findTrackGrid $tech_layer] getGridY]
set keep [expr {[$tech_layer getWidth] * 1.5}]
set die [[block] getDieArea]
set strips {}
set bounds [list [$die yMin]]
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  lappend bounds [expr {[lindex $tracks $index] - $keep}] [expr {[lindex $tracks $index] + $keep}]
}
lappend bounds [$die yMax]

# The strips also run from the die's edges to the first and last reserved tracks. Without the last
# one the top routed clock wire on two free M6 tracks along the lanes' north edge.
foreach {low high} $bounds {
  if {$high > $low} {
    lappend strips [format "      RECT %.4f %.4f %.4f %.4f ;" 0 [expr {double($low) / $units}] [expr {double([$die xMax]) / $units}] [expr {double($high) / $units}]]
  }
}

# rewrite the M6 part of the obstruction
set source [open $views/abstract.lef]
set target [open $views/$::env(LEVEL).lef w]
set in_obs 0
set layer ""
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq $reserved_layer} {
      puts $target $line
      puts $target [join $strips "\n"]
      continue
    }
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set layer ""
  }
  if {$in_obs && $layer eq $reserved_layer && [regexp {^\s*RECT} $line]} {
    continue
  }
  puts $target $line
}
close $source
close $target
puts "abstract: [llength $strips] $reserved_layer strips between reserved tracks"

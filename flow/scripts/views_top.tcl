# Top views for the chip: a timing model of one corner (VIEW_CORNER) in a session with that corner
# alone, and at the slow corner an abstract that leaves the reserved M7 tracks open.
set ::env(KIT_CORNERS) $::env(VIEW_CORNER)
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
source $::env(PROJECT_ROOT)/flow/scripts/views_sdc.tcl
source $::env(LEVEL_DIR)/settings.tcl
read_db $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).odb
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $work

# constraints without the clock drivers, on extracted parasitics
set ::clock_tree_built 1
set sdc $work/$::env(LEVEL)_func_$::env(VIEW_CORNER).sdc
write_views_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(LEVEL)_func.sdc $sdc
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).spef

# A loaded net without parasitics would go into the model as ideal. Drivers that drive nothing,
# such as the tree builder's dummy loads, are left out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > ($pin eq "" ? 0 : 1)} {
      lappend missing $name
    }
  }
}
require {$section ne "" && [llength $missing] == 0} "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"

write_timing_model -library_name $::env(LEVEL)_$::env(VIEW_CORNER) $views/$::env(LEVEL)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) ne "slow"} {
  exit
}

# The reserved-track blockages are this level's own, and the abstract blocks M7 everywhere else.
foreach obstruction [[block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# strips across the block between the reserved tracks, as in the lane's abstract
set tech [[ord::get_db] getTech]
set tech_layer [$tech findLayer $reserved_layer]
set units [$tech getDbUnitsPerMicron]
set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
set grid [[block] findTrackGrid $tech_layer]
set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
set keep [expr {[$tech_layer getWidth] * 1.5}]
set die [[block] getDieArea]
set bounds [list [expr {$vertical ? [$die xMin] : [$die yMin]}]]
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  lappend bounds [expr {[lindex $tracks $index] - $keep}] [expr {[lindex $tracks $index] + $keep}]
}
lappend bounds [expr {$vertical ? [$die xMax] : [$die yMax]}]
set strips {}
foreach {low high} $bounds {
  if {$high <= $low} {
    continue
  }
  if {$vertical} {
    set box [list $low [$die yMin] $high [$die yMax]]
  } else {
    set box [list [$die xMin] $low [$die xMax] $high]
  }
  lappend strips [format "      RECT %.4f %.4f %.4f %.4f ;" {*}[lmap value $box {expr {double($value) / $units}}]]
}

# The supply pins are on M9. The M8 mesh under them joins them as further ports, so that the chip
# can connect on either layer.
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
set supply_ports [dict create]
foreach term [[block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set pin_layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  dict set supply_ports [$term getName] {}
  foreach swire [[$term getNet] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] <= $top_signal || [[$wire getTechLayer] getName] in $pin_layers} {
        continue
      }
      set box [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {expr {double($value) / $units}}]
      dict lappend supply_ports [$term getName] [format "    PORT\n      LAYER %s ;\n        RECT %.4f %.4f %.4f %.4f ;\n    END" [[$wire getTechLayer] getName] {*}$box]
    }
  }
}

# The supply pins get the straps, the layers above the signal layers lose their obstruction, and M7
# keeps it only between the reserved tracks.
proc routing_level {layer} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  return [expr {$tech_layer eq "NULL" ? 0 : [$tech_layer getRoutingLevel]}]
}
set source [open $work/abstract.lef]
set target [open $views/$::env(LEVEL).lef w]
set section ""
set layer ""
while {[gets $source line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name] && [dict exists $supply_ports $pin_name]} {
    set section supply
  } elseif {$section eq "supply" && [regexp {^\s*END\s+(\S+)} $line]} {
    if {[llength [dict get $supply_ports $pin_name]] > 0} {
      puts $target [join [dict get $supply_ports $pin_name] "\n"]
    }
    set section ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
    set layer ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {[routing_level $layer] > $top_signal} {
      continue
    }
    if {$layer eq $reserved_layer} {
      puts $target $line
      puts $target [join $strips "\n"]
      continue
    }
  } elseif {$section eq "obs" && [regexp {^\s*RECT} $line]} {
    if {$layer eq $reserved_layer || [routing_level $layer] > $top_signal} {
      continue
    }
  }
  puts $target $line
}
close $source
close $target
set added 0
dict for {name ports} $supply_ports {
  incr added [llength $ports]
}
puts "abstract: [llength $strips] $reserved_layer strips between reserved tracks, $added supply ports added"

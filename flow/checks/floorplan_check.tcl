# Holds a placed level and its flow settings to the floorplan and scan targets.
# Usage: openroad -exit floorplan_check.tcl with CHECK_DB, CHECK_TARGETS, CHECK_CHAINS and LEVEL_DIR set.
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_db $::env(CHECK_DB)
source $::env(LEVEL_DIR)/settings.tcl
source $::env(CHECK_TARGETS)
set failures 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "pass $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [[block] getDieArea]
set core [[block] getCoreArea]

# utilization: cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$cell_area / $core_area}]
if {$target(utilization_max) eq "none"} {
  puts [format "utilization %.3f, not limited at this level" $utilization]
} else {
  verdict [expr {$utilization <= $target(utilization_max)}] [format "utilization %.3f, at most %.2f" $utilization $target(utilization_max)]
}

# macro orientations and keep-outs
set halo [expr {round($target(halo_um) * $units)}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set wanted ""
  foreach {pattern orientation} $target(orientation) {
    if {[string match $pattern $master]} {
      set wanted $orientation
    }
  }
  verdict [expr {$wanted ne "" && [$inst getOrient] eq $wanted}] "[$inst getName] ($master) is [$inst getOrient], wanted $wanted"
}
set intruders 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro keep-out of $target(halo_um) um"

# pin sides
proc pin_side {term} {
  global die
  set box [$term getBBox]
  return [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box yMax] == [$die yMax] ? "north" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
}
set wrong_side {}
foreach term [[block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach {pattern wanted} $target(pin_edges) {
    if {[string match $pattern [$term getName]]} {
      set edge $wanted
      break
    }
  }
  set side [pin_side $term]
  if {$side ne $edge} {
    lappend wrong_side "[$term getName]:$side"
  }
}
verdict [expr {[llength $wrong_side] == 0}] "pins on their edges ([llength $wrong_side] off: [lrange $wrong_side 0 4])"

# pin order along an edge: each group of ports after the one before it, and every bus LSB first,
# counted west to east or south to north ("east" or "north" in the target), or the reverse
if {![info exists target(pin_order)]} {
  puts "pin order not set at this level"
  set target(pin_order) {}
}
foreach {edge toward groups} $target(pin_order) {
  set sign [expr {$toward in {east north} ? 1 : -1}]
  set along {}
  set ungrouped {}
  set group_pins [lrepeat [llength $groups] 0]
  foreach term [[block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [pin_side $term] ne $edge} {
      continue
    }
    set name [$term getName]
    set group -1
    for {set index 0} {$index < [llength $groups] && $group < 0} {incr index} {
      foreach pattern [lindex $groups $index] {
        if {[string match $pattern $name]} {
          set group $index
          break
        }
      }
    }
    if {$group < 0} {
      lappend ungrouped $name
      continue
    }
    lset group_pins $group [expr {[lindex $group_pins $group] + 1}]
    set box [$term getBBox]
    set centre [expr {$edge in {south north} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    lappend along [list [expr {$sign * $centre}] $group $name]
  }
  verdict [expr {[llength $ungrouped] == 0 && 0 ni $group_pins}] "$edge pins in the target's groups ($group_pins a group, [llength $ungrouped] in none: [lrange $ungrouped 0 4])"

  set behind {}
  set reached 0
  set previous ""
  foreach pin [lsort -integer -index 0 $along] {
    lassign $pin position group name
    if {$group < $reached} {
      lappend behind "$name after $previous"
    }
    set reached [expr {max($reached, $group)}]
    set previous $name
  }
  verdict [expr {[llength $behind] == 0 && [llength $along] > 0}] "$edge pins in group order toward the $toward ([llength $behind] out of order: [lrange $behind 0 2])"

  set buses [dict create]
  foreach pin $along {
    lassign $pin position group name
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $position]
    }
  }
  set reversed {}
  dict for {bus bits} $buses {
    set last ""
    foreach bit [lsort -integer -index 0 $bits] {
      if {$last ne "" && [lindex $bit 1] <= $last} {
        lappend reversed $bus
        break
      }
      set last [lindex $bit 1]
    }
  }
  verdict [expr {[llength $reversed] == 0 && [dict size $buses] > 0}] "$edge buses LSB first toward the $toward ([llength $reversed] of [dict size $buses] not: [lrange $reversed 0 4])"
}

# scan chains
set chains 0
set longest 0
set on_chain {}
set chain_file [open $::env(CHECK_CHAINS)]
while {[gets $chain_file line] >= 0} {
  set members [lassign $line word index source count]
  incr chains
  set longest [expr {max($longest, $count)}]
  lappend on_chain {*}$members
}
close $chain_file
set scan_flops 0
set unchained 0
set chained [dict create]
foreach name $on_chain {
  dict set chained $name 1
}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]] || [[$inst findITerm SI] getNet] eq "NULL"} {
      incr unchained
    }
  }
}
verdict [expr {$chains == $target(chains)}] "$chains scan chains, wanted $target(chains)"
verdict [expr {$longest <= $target(chain_flops_max)}] "longest chain $longest flops, at most $target(chain_flops_max)"
verdict [expr {$unchained == 0 && $scan_flops > 0}] "$unchained of $scan_flops scan flops off the chains"

# routing layers and reserved tracks
verdict [expr {$max_routing_layer eq $target(max_routing_layer)}] "signal routing up to $max_routing_layer, wanted $target(max_routing_layer)"
lassign $target(reserved) layer_name every
set layer [[[ord::get_db] getTech] findLayer $layer_name]
set grid [[block] findTrackGrid $layer]
set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
set wanted_strips [expr {([llength $tracks] + $every - 1) / $every}]
set strips 0
foreach obstruction [[block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $layer_name} {
    incr strips
  }
}
verdict [expr {$strips == $wanted_strips}] "$strips blockages over reserved $layer_name tracks, wanted $wanted_strips (every $every)"

# outline and partitions of a top
if {[info exists target(aspect)]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  verdict [expr {abs($aspect - $target(aspect)) < 0.001}] [format "outline %.3f x %.3f um, aspect %.3f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] $aspect]
  set grid_step [expr {round($target(block_grid_um) * $units)}]
  set lanes [lsort -command compare_names [lmap inst $macros {expr {[[$inst getMaster] getName] eq "pdcp_lane" ? $inst : [continue]}}]]
  foreach lane $lanes {
    lassign [$lane getLocation] x y
    verdict [expr {$x % $grid_step == 0 && $y % $grid_step == 0}] "[$lane getName] origin on the $target(block_grid_um) um grid"
  }
  for {set index 1} {$index < [llength $lanes]} {incr index} {
    set gap [expr {double([[[lindex $lanes $index] getBBox] xMin] - [[[lindex $lanes [expr {$index - 1}]] getBBox] xMax]) / $units}]
    lassign $target(channel_um) low high
    verdict [expr {$gap >= $low && $gap <= $high}] [format "channel %.3f um between lanes, %g to %g" $gap $low $high]
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"

# A level's abstract against its routed layout: the pins where the layout has them, the supply pins,
# and obstructions on every signal layer that leave the reserved tracks open
source $::env(PROJECT_ROOT)/flow/checks/measure_common.tcl
set database [need_env MEASURE_DB]
set lef [need_env MEASURE_LEF]
set report_path [need_env MEASURE_REPORT]
source [need_env LEVEL_DIR]/settings.tcl
set layer_name $reserved_layer
set every $reserved_every
set top_signal_name $max_routing_layer
need_file $database "database"
need_file $lef "abstract"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
read_lef $lef
set master [[ord::get_db] findMaster [$block getName]]
set ::report [open $report_path w]
if {$master eq "NULL"} {
  verdict 0 "a macro [$block getName] in $lef"
  finish "ABSTRACT"
}
set top_signal [[$tech findLayer $top_signal_name] getRoutingLevel]

# shapes as {layer xMin yMin xMax yMax}, the layout's counted from the die's corner
proc layout_box {box} {
  global die
  return [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
}
proc lef_boxes {term} {
  set boxes {}
  foreach pin [$term getMPins] {
    foreach geometry [$pin getGeometry] {
      lappend boxes [list [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
    }
  }
  return $boxes
}
# A shape is covered when boxes on its layer that span its whole width join up over its length, so
# that a strap given as pieces (the lane's M6 straps, cut at its own vias) counts as one.
proc covered {shape boxes} {
  lassign $shape layer x0 y0 x1 y1
  set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
  set spans {}
  foreach box $boxes {
    lassign $box box_layer bx0 by0 bx1 by1
    if {$box_layer ne $layer} {
      continue
    }
    if {$horizontal && $by0 <= $y0 && $by1 >= $y1 && $bx1 > $x0 && $bx0 < $x1} {
      lappend spans [list $bx0 $bx1]
    } elseif {!$horizontal && $bx0 <= $x0 && $bx1 >= $x1 && $by1 > $y0 && $by0 < $y1} {
      lappend spans [list $by0 $by1]
    }
  }
  set reach [expr {$horizontal ? $x0 : $y0}]
  set end [expr {$horizontal ? $x1 : $y1}]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $reach} {
      return 0
    }
    set reach [expr {max($reach, $high)}]
  }
  return [expr {$reach >= $end}]
}

# signal pins exactly where the layout has them, and supply pins over every supply pin and every
# supply strap above the signal layers
set misplaced {}
set supply_misses {}
set signals 0
set supplies 0
foreach term [$block getBTerms] {
  set lef_term [$master findMTerm [$term getName]]
  if {$lef_term eq "NULL"} {
    lappend misplaced "[$term getName]: no pin in the abstract"
    continue
  }
  set boxes [lef_boxes $lef_term]
  set layout {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend layout [layout_box $box]
    }
  }
  if {[$term getSigType] in {POWER GROUND}} {
    incr supplies
    set swires [expr {[$term getNet] eq "NULL" ? {} : [[$term getNet] getSWires]}]
    foreach swire $swires {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_signal} {
          lappend layout [layout_box $wire]
        }
      }
    }
    foreach shape $layout {
      if {![covered $shape $boxes]} {
        lappend supply_misses "[$term getName]: [lindex $shape 0] shape at ([microns [lindex $shape 1]] [microns [lindex $shape 2]]) not a pin"
      }
    }
    continue
  }
  incr signals
  if {[lsort $layout] ne [lsort $boxes]} {
    lappend misplaced "[$term getName]: abstract [lsort $boxes], layout [lsort $layout]"
  }
}
set extra {}
foreach term [$master getMTerms] {
  if {[$block findBTerm [$term getName]] eq "NULL"} {
    lappend extra [$term getName]
  }
}

# obstructions by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set bare {}
set above {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level <= $top_signal && ![dict exists $obstructions [$layer getName]]} {
    lappend bare [$layer getName]
  }
  if {$level > $top_signal && [dict exists $obstructions [$layer getName]]} {
    lappend above [$layer getName]
  }
}

# On the reserved layer every obstruction must run the length of the block. A reserved track must
# then touch none of them, and every other track must lie wholly under one.
set layer [$tech findLayer $layer_name]
set grid [$block findTrackGrid $layer]
set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
set origin [expr {$vertical ? [$die xMin] : [$die yMin]}]
set length [expr {$vertical ? [$die dy] : [$die dx]}]
set half [expr {[$layer getWidth] / 2}]
set spans {}
set short 0
foreach box [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
  lassign $box x0 y0 x1 y1
  lassign [expr {$vertical ? [list $x0 $x1 $y0 $y1] : [list $y0 $y1 $x0 $x1]}] across_low across_high along_low along_high
  if {$along_low > 0 || $along_high < $length} {
    incr short
  }
  lappend spans [list $across_low $across_high]
}

# overlapping obstructions merged into disjoint spans, in order
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
  } else {
    lappend merged $span
  }
}
set starts [lmap span $merged {lindex $span 0}]
set blocked {}
set open {}
set index 0
foreach centre $tracks {
  set low [expr {$centre - $origin - $half}]
  set high [expr {$centre - $origin + $half}]

  # the last span that starts before the track's far edge is the only one that can reach it
  set nearest [lsearch -integer -bisect $starts [expr {$high - 1}]]
  set touching 0
  set under 0
  if {$nearest >= 0} {
    lassign [lindex $merged $nearest] span_low span_high
    set touching [expr {$span_high > $low}]
    set under [expr {$span_low <= $low && $span_high >= $high}]
  }
  if {$index % $every == 0 && $touching} {
    lappend blocked "$layer_name track $index at [format %.3f [microns $centre]] um: obstructed"
  }
  if {$index % $every != 0 && !$under} {
    lappend open "$layer_name track $index at [format %.3f [microns $centre]] um: open"
  }
  incr index
}
set reserved [expr {([llength $tracks] + $every - 1) / $every}]

say "[$block getName] abstract $lef against $database"
say "$signals signal pins and $supplies supply pins in the layout, [llength [$master getMTerms]] pins in the abstract"
say "obstructed layers: [lsort [dict keys $obstructions]]"
say "$layer_name: $reserved reserved tracks of [llength $tracks], every $every from the first"
say_all [concat $misplaced $supply_misses $blocked $open]
verdict [expr {$signals > 0 && [llength $misplaced] == 0}] "[llength $misplaced] signal pins missing or not where the layout has them"
verdict [expr {[llength $extra] == 0}] "[llength $extra] abstract pins that the layout lacks [lrange $extra 0 4]"
verdict [expr {$supplies > 0 && [llength $supply_misses] == 0}] "[llength $supply_misses] supply pins and straps above $top_signal_name left out of the supply pins"
verdict [expr {[llength $bare] == 0}] "signal layers without obstruction: [llength $bare] [lrange $bare 0 4]"
verdict [expr {[llength $above] == 0}] "layers above $top_signal_name with obstruction: [llength $above] [lrange $above 0 4]"
verdict [expr {[llength $spans] > 0 && $short == 0}] "[llength $spans] $layer_name obstructions, $short of them short of the block's length"
verdict [expr {[llength $blocked] == 0}] "[llength $blocked] of $reserved reserved $layer_name tracks touched by an obstruction"
verdict [expr {[llength $open] == 0}] "[llength $open] other $layer_name tracks not wholly obstructed"
finish "ABSTRACT"

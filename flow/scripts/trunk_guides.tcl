# Route guides of the clock trunk, kept to the trunk layers and to the footprints of its cells

# Global routing gives every pin below the trunk layers a stack of guides one gcell wide (0.57 um,
# two rows), and within it the detailed router finds a jog on M3 or M4 beside the cell as cheap as
# a straight stack from the trunk layer, so those jogs land outside the cell. We replace each such
# stack by guides on the cell's own footprint, from the pin layer up to the lowest trunk layer.
# Off-guide wire then costs the router more, so the stack comes down over the cell.
#
# Global routing also routes nets into clock gates as signals, because a gate's clock pin is a
# register clock pin to it, and now and then leaves a trunk net on M3 or M4. Every other guide of
# a trunk net below the trunk layers is therefore moved up to the lowest trunk layer of the same
# direction, with a via stack through the trunk layers at both of its ends.
set tech [ord::get_db_tech]
lassign [split $trunk_layers -] trunk_low trunk_high
set trunk_bottom [[$tech findLayer $trunk_low] getRoutingLevel]
set trunk_top [[$tech findLayer $trunk_high] getRoutingLevel]
set tree_cells {BUF* HB* INV* CKINV* ICG*}

proc is_tree_cell {inst} {
  foreach pattern $::tree_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A trunk net is a clock net with a tree cell among its loads that drives a net of its own.
proc is_trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![is_tree_cell [$load getInst]]} {
      continue
    }
    foreach term [[$load getInst] getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        return 1
      }
    }
  }
  return 0
}

proc overlaps {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
    && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

proc add_guide {net level box} {
  set layer [$::tech findRoutingLayer $level]
  set next [$::tech findRoutingLayer [expr {$level < $::trunk_top ? $level + 1 : $level}]]
  odb::dbGuide_create $net $layer $next $box 0
}

# lowest trunk layer of each direction
foreach direction {HORIZONTAL VERTICAL} {
  for {set level $trunk_bottom} {$level <= $trunk_top} {incr level} {
    if {[[$tech findRoutingLayer $level] getDirection] eq $direction} {
      set trunk_level($direction) $level
      break
    }
  }
}

set gcell [lindex [[[block] getGCellGrid] getGridX] 1]
set die [[block] getDieArea]
set trunk_nets 0
set replaced 0
set moved 0
foreach net [[block] getNets] {
  if {![is_trunk_net $net]} {
    continue
  }
  incr trunk_nets
  set footprints {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend footprints [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level >= $trunk_bottom} {
      continue
    }
    set box [$guide getBox]
    set pin_stack 0
    if {[$box dx] <= $gcell && [$box dy] <= $gcell} {
      foreach footprint $footprints {
        if {[overlaps $box $footprint]} {
          set pin_stack 1
          break
        }
      }
    }
    set direction [[$guide getLayer] getDirection]
    odb::dbGuide_destroy $guide
    if {$pin_stack} {
      incr replaced
      continue
    }

    # moved up, with a stack through the trunk layers in the gcells at its ends
    add_guide $net $trunk_level($direction) $box
    foreach corner [list [list [$box xMin] [$box yMin]] [list [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}]]] {
      lassign $corner x y
      set end [odb::new_Rect $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]]
      for {set trunk $trunk_bottom} {$trunk <= $trunk_top} {incr trunk} {
        add_guide $net $trunk $end
      }
    }
    incr moved
  }

  # Trunk-layer guides grow by a gcell on every side. Global routing counts a double-spaced M6
  # wire as two tracks, but between reserved tracks and straps a gcell row often has no track
  # where one fits, and the detailed router then takes M4 instead.
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level < $trunk_bottom || $level > $trunk_top} {
      continue
    }
    set box [$guide getBox]
    set grown [odb::new_Rect [expr {max([$die xMin], [$box xMin] - $gcell)}] [expr {max([$die yMin], [$box yMin] - $gcell)}] \
      [expr {min([$die xMax], [$box xMax] + $gcell)}] [expr {min([$die yMax], [$box yMax] + $gcell)}]]
    odb::dbGuide_destroy $guide
    add_guide $net $level $grown
  }

  # footprint guides, pin layer to the lowest trunk layer
  foreach footprint $footprints {
    for {set level 1} {$level <= $trunk_bottom} {incr level} {
      add_guide $net $level $footprint
    }
  }
}
require {$trunk_nets > 0} "no trunk nets for the trunk guides"
puts "trunk guides: $trunk_nets trunk nets, $replaced pin stack guides replaced by cell footprints, $moved guides moved up to $trunk_layers"

# Direct routes for the nets that drive the clock pins of the hardened blocks (the lanes).
#
# Global routing holds trunk nets to the trunk layers, but a net whose loads are block clock pins
# is a leaf net to it and goes on the signal layers. On top-route-5 the net from clock_lanes_0 to
# u_lane0 and u_lane1 ran 184.2 um with 76 vias on M2 to M6, staircasing down the south band to
# y = 30.5 um, where two straight runs of about 52 um reach the two pins. u_lane1's pin came 42 ps
# later than on top-route-4, and the clock floor of the first ECO round rose with it for the whole
# top (229 delay buffers on 206 clock cells, 7 on top-route-4).
#
# Each such net gets guides of its own: a stack over its driver from the pin layer up to the lowest
# horizontal trunk layer, one band on that layer from the driver's row to the blocks' edge across
# all of its pins, and at each pin a strip on the pin's layer from the band up to the pin.
#
# Detailed routing is not run again for them on the routed database. The stage after detailed
# routing (block_clocks.tcl) replaces their wires by a proxy on those guides, the straight run that
# the guides allow, and marks the nets; the first ECO round then times the top on the extraction of
# the proxy, takes the proxy out before its detailed routing, and routes the nets in the guides.
# Detailed routing keeps the wires of clock nets, so the second round keeps the first round's route.

set block_clock_mark block_clock_proxy

# clock nets driven by a standard cell with at least one load on a clock pin of a block of master
proc block_clock_nets {master} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] eq $master} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# the pins of the net on blocks of master, each as {iterm layer box}; a pin with no shape fails
proc block_clock_pins {net master} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || [[[$term getInst] getMaster] getName] ne $master} {
      continue
    }
    set found {}
    foreach mpin [[$term getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          set found [list [$shape getTechLayer]]
          break
        }
      }
      if {[llength $found]} {
        break
      }
    }
    require {[llength $found] == 1} "block clock routes: no pin shape for [[$term getInst] getName]/[[$term getMTerm] getName]"
    # the pin's layer from the master, its box as placed from the instance's pin
    lappend pins [list $term [lindex $found 0] [$term getBBox]]
  }
  return $pins
}

proc block_clock_guide {net level box} {
  set tech [ord::get_db_tech]
  set layer [$tech findRoutingLayer $level]
  set next [$tech findRoutingLayer [expr {$level < [$tech getRoutingLayerCount] ? $level + 1 : $level}]]
  odb::dbGuide_create $net $layer $next $box 0
}

# The lowest horizontal routing layer at or above the bottom of the trunk layers (M6 at the top).
proc block_clock_trunk_level {trunk_layers} {
  set tech [ord::get_db_tech]
  set level [[$tech findLayer [lindex [split $trunk_layers -] 0]] getRoutingLevel]
  while {[[$tech findRoutingLayer $level] getDirection] ne "HORIZONTAL"} {
    incr level
  }
  return $level
}

# The net's guides: every old guide goes, and the three kinds above are put in.
proc block_clock_guides {net master trunk_layers} {
  set tech [ord::get_db_tech]
  set run [block_clock_trunk_level $trunk_layers]
  set gcell [lindex [[[ord::get_db_block] getGCellGrid] getGridX] 1]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set driver [[[$net getFirstOutput] getInst] getBBox]
  set pins [block_clock_pins $net $master]
  set low_x [$driver xMin]
  set high_x [$driver xMax]
  set edge ""
  foreach pin $pins {
    set box [lindex $pin 2]
    set low_x [expr {min($low_x, [$box xMin])}]
    set high_x [expr {max($high_x, [$box xMax])}]
    set edge [expr {$edge eq "" ? [$box yMin] : min($edge, [$box yMin])}]
  }
  require {$edge > [$driver yMax]} "block clock routes: [$net getName] has a pin below its driver"
  set bottom [expr {[$driver yMin] - $gcell}]
  # stack over the driver, a gcell wider on each side, from M1 to the run's layer
  set stack [odb::new_Rect [expr {[$driver xMin] - $gcell}] $bottom [expr {[$driver xMax] + $gcell}] [expr {[$driver yMax] + $gcell}]]
  for {set level 1} {$level <= $run} {incr level} {
    block_clock_guide $net $level $stack
  }
  # the band, from the driver's row to the blocks' edge
  block_clock_guide $net $run [odb::new_Rect [expr {$low_x - $gcell}] $bottom [expr {$high_x + $gcell}] $edge]
  # at each pin, a strip on the pin's layer and on the run's layer from the band up to the pin
  set strips 0
  foreach pin $pins {
    lassign $pin term layer box
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set strip [odb::new_Rect [expr {$centre - $gcell}] $bottom [expr {$centre + $gcell}] [$box yMax]]
    for {set level [$layer getRoutingLevel]} {$level <= $run} {incr level} {
      block_clock_guide $net $level $strip
    }
    incr strips
  }
  return $strips
}

# The proxy: a via stack at the driver's pin up to the run's layer, a straight run on it at the
# pin's height to each block pin's centre line, and a drop there to the pin's layer and up to the pin.
# It returns the drawn length in um.
proc block_clock_proxy {net master trunk_layers} {
  set tech [ord::get_db_tech]
  set run [block_clock_trunk_level $trunk_layers]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found x y
  require {$found} "block clock routes: no position for the driver of [$net getName]"
  set driver_layer ""
  foreach mpin [[$driver getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne "NULL"} {
        set driver_layer [[$shape getTechLayer] getRoutingLevel]
      }
    }
  }
  require {$driver_layer ne ""} "block clock routes: no pin layer for the driver of [$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findRoutingLayer $driver_layer] ROUTED
  $encoder addPoint $x $y
  for {set level $driver_layer} {$level < $run} {incr level} {
    set via [block_clock_via $level]
    $encoder addTechVia $via
  }
  set length 0
  foreach pin [block_clock_pins $net $master] {
    lassign $pin term layer box
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    $encoder newPath [$tech findRoutingLayer $run] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $pin_x $y
    for {set level $run} {$level > [$layer getRoutingLevel]} {incr level -1} {
      $encoder addTechVia [block_clock_via [expr {$level - 1}]]
    }
    $encoder addPoint $pin_x $pin_y
  }
  $encoder end
  odb::dbBoolProperty_create $net $::block_clock_mark 1
  # drawn length in um, vias left out
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the kit's default via from routing level to the level above
proc block_clock_via {level} {
  set tech [ord::get_db_tech]
  set bottom [$tech findRoutingLayer $level]
  set top [$tech findRoutingLayer [expr {$level + 1}]]
  foreach via [$tech getVias] {
    if {[$via getBottomLayer] eq $bottom && [$via getTopLayer] eq $top && [$via isDefault]} {
      return $via
    }
  }
  foreach via [$tech getVias] {
    if {[$via getBottomLayer] eq $bottom && [$via getTopLayer] eq $top} {
      return $via
    }
  }
  require 0 "block clock routes: no via from [$bottom getName] to [$top getName]"
}

# the nets that carry a proxy
proc block_clock_proxies {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[odb::dbBoolProperty_find $net $::block_clock_mark] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

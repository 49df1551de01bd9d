# Core clock trunk of the top, sourced by the clock stage where the level sets clock_trunk_clock.
#
# The top's registers sit in an L: the south band and the west column. We treat the L as one line
# and place by script an H-tree along it, so that every leaf tap is the same number of buffers and
# about the same wire from the root, and branches part close to their registers. The lanes' pins
# hang on a small H of their own just below them. The tree builder then builds only the trees
# below the taps and below the clock gates. Early leaves get delay buffers, and whichever of the
# two H-trees comes early is delayed at its root, where the delay is common to all its registers.

proc trunk_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc trunk_input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
      return $term
    }
  }
  return NULL
}

proc trunk_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  set units [[ord::get_db] getDbuPerMicron]
  return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
}

proc trunk_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc trunk_is_block {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] && ![string match fake* [$master getName]]}]
}

# Large or spread gates are split by recursive halving of their registers along the longer side,
# so that no gate has more than one buffer level below it or drives registers far apart. One gate of
# the completion reorder drove six registers at the top of the column over a chain of repair
# buffers across the block, 250 ps after their neighbours. Every copy takes the same clock and
# enables.
proc trunk_split_sinks {sinks limit span} {
  if {[llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex [trunk_xy $sink] 0}]
  set ys [lmap sink $sinks {lindex [trunk_xy $sink] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap sink $sinks {list [lindex [trunk_xy $sink] $axis] $sink}]]
  set half [expr {[llength $keyed] / 2}]
  set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
  set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
  return [concat [trunk_split_sinks $low $limit $span] [trunk_split_sinks $high $limit $span]]
}

proc trunk_split_gates {limit span} {
  set units [[ord::get_db] getDbuPerMicron]
  set copies 0
  set split 0
  foreach gate [insts_of_master ICG*] {
    set gated [$gate findITerm GCLK]
    set net [$gated getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set groups [trunk_split_sinks $sinks $limit $span]
    if {[llength $groups] < 2} {
      continue
    }
    incr split
    set x 0.0
    set y 0.0
    foreach sink [lindex $groups 0] {
      lassign [trunk_xy $sink] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set count [llength [lindex $groups 0]]
    $gate setLocation [expr {int($x / $count * $units)}] [expr {int($y / $count * $units)}]
    foreach group [lrange $groups 1 end] {
      set name "[$gate getName]_split_$copies"
      set copy [odb::dbInst_create [block] [$gate getMaster] $name]
      set copy_net [odb::dbNet_create [block] ${name}_gclk]
      foreach term [$gate getITerms] {
        set pin [[$term getMTerm] getName]
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$term getNet]
        }
      }
      [$copy findITerm GCLK] connect $copy_net
      set x 0.0
      set y 0.0
      foreach sink $group {
        lassign [trunk_xy $sink] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        $sink disconnect
        $sink connect $copy_net
      }
      $copy setLocation [expr {int($x / [llength $group] * $units)}] [expr {int($y / [llength $group] * $units)}]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock gates split: $split, copies added: $copies"

  # Each gate then drives its registers with no tree below it, sized for their number, so a gated
  # register is one cell below its gate as a free one is below its leaf buffer.
  foreach gate [insts_of_master ICG*] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set size [expr {$sinks <= 4 ? 1 : $sinks <= 10 ? 2 : 3}]
    $gate swapMaster [[ord::get_db] findMaster [regsub {ICGx[0-9]+} [[$gate getMaster] getName] ICGx$size]]
  }
}

# One buffer in front of the given loads of a net, placed at x y (um). insert_buffer may append a
# number to the names, so the new net is found from a load.
proc trunk_buffer {net loads cell x y name} {
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [lmap load $loads {trunk_pin $load}] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  return [[lindex $loads 0] getNet]
}

# The registers lie along one line: down the column's centre from its top, then east along the
# band's centre. A point's position is its distance along that line.
proc trunk_line_length {} {
  upvar #0 lane_origin_x column_width lane_origin_y band_height die_width die_width die_height die_height
  return [expr {$die_height - $band_height / 2.0 + $die_width - $column_width / 2.0}]
}

proc trunk_line_point {position} {
  upvar #0 lane_origin_x column_width lane_origin_y band_height die_height die_height
  set column_length [expr {$die_height - $band_height / 2.0}]
  if {$position <= $column_length} {
    return [list [expr {$column_width / 2.0}] [expr {$die_height - $position}]]
  }
  return [list [expr {$column_width / 2.0 + $position - $column_length}] [expr {$band_height / 2.0}]]
}

proc trunk_line_position {x y} {
  upvar #0 lane_origin_x column_width lane_origin_y band_height die_height die_height
  set column_length [expr {$die_height - $band_height / 2.0}]
  if {$x < $column_width && $y >= $band_height / 2.0} {
    return [expr {$die_height - $y}]
  }
  return [expr {$column_length + $x - $column_width / 2.0}]
}

# A buffer at the middle of each node's stretch of the line drives the two halves' inputs, so every
# leaf sits the same number of buffers and about the same length of wire from the root.
proc trunk_build {clock levels} {
  set units [[ord::get_db] getDbuPerMicron]
  set port [[block] findBTerm $clock]
  set root_net [$port getNet]
  set pin_box [$port getBBox]
  set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
  set root_y [expr {[$pin_box yMax] / double($units) + 3.0}]
  set length [trunk_line_length]
  set leaves [expr {1 << $levels}]
  set stretch [expr {$length / $leaves}]

  # sinks by leaf stretch, and the lanes' pins
  set regions {}
  set lanes {}
  foreach load [$root_net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[trunk_is_block [$load getInst]]} {
      lappend lanes $load
      continue
    }
    lassign [trunk_xy $load] x y
    set leaf [expr {min($leaves - 1, max(0, int([trunk_line_position $x $y] / $stretch)))}]
    dict lappend regions $leaf $load
  }

  # A tap at the middle of each leaf's sinks. The tree builder skips a net whose driver is one of
  # its own buffer cells (CTS-0105), so taps use a cell that its list leaves out.
  set taps {}
  set inputs {}
  foreach leaf [lsort -integer [dict keys $regions]] {
    set sinks [dict get $regions $leaf]
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      lassign [trunk_xy $sink] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set net [trunk_buffer $root_net $sinks BUFx16f_ASAP7_75t_L [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}] clock_tap_$leaf]
    dict set taps $leaf $net
    dict set inputs $leaf [trunk_input_term [[$net getFirstOutput] getInst]]
    puts "clock tap $leaf: [llength $sinks] sinks"
  }

  # the H along the line, from the leaves up
  for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    set parents {}
    set count [expr {1 << $level}]
    for {set node 0} {$node < $count} {incr node} {
      set children {}
      foreach child [list [expr {2 * $node}] [expr {2 * $node + 1}]] {
        if {[dict exists $inputs $child]} {
          lappend children [dict get $inputs $child]
        }
      }
      if {[llength $children] == 0} {
        continue
      }
      lassign [trunk_line_point [expr {($node + 0.5) * $length / $count}]] x y
      set net [trunk_buffer $root_net $children BUFx16f_ASAP7_75t_L $x $y clock_line_${level}_$node]
      dict set parents $node [trunk_input_term [[$net getFirstOutput] getInst]]
    }
    set inputs $parents
  }

  # The lanes: an H below their pins, from a node at their middle to one between each pair.
  upvar #0 lane_origin_y band_height
  set lanes [lsort -real -index 0 [lmap lane $lanes {list [lindex [trunk_xy $lane] 0] $lane}]]
  set lanes [lmap pair $lanes {lindex $pair 1}]
  set lane_y [expr {$band_height - 6.0}]
  set pair_nodes {}
  for {set index 0} {$index < [llength $lanes]} {incr index 2} {
    set pair [lrange $lanes $index [expr {$index + 1}]]
    set x [expr {([lindex [trunk_xy [lindex $pair 0]] 0] + [lindex [trunk_xy [lindex $pair end]] 0]) / 2.0}]
    set node [trunk_buffer $root_net $pair BUFx16f_ASAP7_75t_L $x $lane_y "clock_lanes_[expr {$index / 2}]"]
    lappend pair_nodes [trunk_input_term [[$node getFirstOutput] getInst]]
  }
  set x [expr {([lindex [trunk_xy [lindex $lanes 0]] 0] + [lindex [trunk_xy [lindex $lanes end]] 0]) / 2.0}]
  set lane_root [trunk_buffer $root_net $pair_nodes BUFx16f_ASAP7_75t_L $x [expr {$lane_y - 6.0}] clock_lanes_root]

  # the root, by the pin, feeds the line's H and the lanes' H
  set line_root [dict get $inputs 0]
  set lane_input [trunk_input_term [[$lane_root getFirstOutput] getInst]]
  trunk_buffer $root_net [list $line_root $lane_input] BUFx16f_ASAP7_75t_L $root_x $root_y clock_root
  return [list $taps $lanes $line_root $lane_input]
}

# Registers' clock arrivals below a net at the slow corner, through buffers, inverters and gates
proc trunk_arrivals {net} {
  set arrivals {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set current [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        if {[[$load getMTerm] getName] in {A CLK}} {
          set next [trunk_output_net $inst]
          if {$next ne "NULL"} {
            lappend frontier $next
          }
        }
        continue
      }
      if {![[$inst getMaster] isBlock]} {
        lappend arrivals [get_property [trunk_pin $load] arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc trunk_mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::sum {*}$values] / double([llength $values])}]
}
proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# n delay buffers in series in front of a group of load pins on one net, at their centre. They are
# made in the database directly, since the resizer's insert_buffer re-times the design at every
# call; the caller estimates parasitics again before it reads any arrival.
set trunk_pad_index 0
proc trunk_pad {loads count cell} {
  set master [[ord::get_db] findMaster $cell]
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  for {set step 0} {$step < $count} {incr step} {
    set name "clock_pad_$::trunk_pad_index"
    incr ::trunk_pad_index
    set net [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create [block] $master $name]
    set padded [odb::dbNet_create [block] ${name}_net]
    $padded setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $padded
    }
    [$buffer findITerm Y] connect $padded
    [$buffer findITerm A] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# The tree builder hangs most gates a level above the registers, but some on a leaf buffer beside
# free registers, and those clock theirs a gate's delay (about 50 ps at the slow corner) after their
# neighbours: 70 of 1,452 gates in top-cts-9, the last 60 ps of the core clock's spread. A gate
# whose registers come more than half a delay step after the region's own percentile is moved up
# to the net in front of its leaf buffer, once, before the leaves are padded.
proc trunk_lift_gates {taps step percentile} {
  estimate_parasitics -placement
  set moves {}
  foreach key [dict keys $taps] {
    set tap_net [dict get $taps $key]
    set arrivals [lsort -real [trunk_arrivals $tap_net]]
    if {[llength $arrivals] < 2} {
      continue
    }
    set target [lindex $arrivals [expr {int([llength $arrivals] * $percentile / 100.0)}]]
    set frontier [list $tap_net]
    while {[llength $frontier] > 0} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach load [$current getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] ni {A CLK}} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG)} $master]} {
          continue
        }
        set next [trunk_output_net $inst]
        if {$next eq "NULL"} {
          continue
        }
        if {![string match ICG* $master]} {
          lappend frontier $next
          continue
        }
        set driver [$current getFirstOutput]
        if {$current eq $tap_net || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          continue
        }
        set input [trunk_input_term [$driver getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          continue
        }
        if {[trunk_mean [trunk_arrivals $next]] > $target + $step / 2.0} {
          lappend moves [list $load [$input getNet]]
        }
      }
    }
  }
  foreach move $moves {
    lassign $move load parent
    $load disconnect
    $load connect $parent
  }
  puts "clock gates moved up one level: [llength $moves]"
}

# Leaf nets that come early within their region (free registers beside gated ones) get delay
# buffers, up to the region's own high percentile. Every leaf is measured before any buffer goes
# in. Where a leaf buffer also drives gates, the buffers go in front of its registers only: put in
# front of the leaf buffer, they delayed the gates below it as well, which had been padded on their
# own, and put 1,000 registers 50 to 90 ps after the rest (top-cts-10).
proc trunk_pad_leaves {taps cell step percentile} {
  estimate_parasitics -placement
  set pads {}
  foreach key [dict keys $taps] {
    set leaves {}
    set frontier [list [dict get $taps $key]]
    while {[llength $frontier] > 0} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      set registers {}
      set register_loads {}
      set mixed 0
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
          set next [trunk_output_net $inst]
          if {$next ne "NULL" && [[$load getMTerm] getName] in {A CLK}} {
            lappend frontier $next
            set mixed 1
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend registers [get_property [trunk_pin $load] arrival_max_rise]
          lappend register_loads $load
        }
      }
      set driver [$current getFirstOutput]
      if {[llength $registers] > 0 && $driver ne "NULL"} {
        set loads [expr {$mixed ? $register_loads : [list [trunk_input_term [$driver getInst]]]}]
        lappend leaves [list [trunk_mean $registers] $loads]
      }
    }
    if {[llength $leaves] < 2} {
      continue
    }
    set means [lsort -real [lmap leaf $leaves {lindex $leaf 0}]]
    set target [lindex $means [expr {int([llength $means] * $percentile / 100.0)}]]
    foreach leaf $leaves {
      lassign $leaf mean loads
      set count [expr {int(round(($target - $mean) / $step))}]
      if {$count > 0 && "NULL" ni $loads} {
        lappend pads [list $loads $count]
      }
    }
  }
  set padded 0
  foreach pad $pads {
    lassign $pad loads count
    trunk_pad $loads $count $cell
    incr padded $count
  }
  puts "leaf delay buffers: $padded in front of [llength $pads] leaves"
}

# Groups of sinks are padded at their inputs up to the latest group. The measure returns a dict of
# group name to mean arrival and the load pin in front of which delay goes. Each round re-times the
# tree, and from the second round on the delay of one buffer is taken from what the last round's
# buffers gave, so no group overshoots.
proc trunk_pad_groups {what measure cell rounds} {
  set step 26.0
  set last {}
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set groups [apply $measure]
    set gains {}
    foreach {name before} $last {
      lassign $before mean count
      lappend gains [expr {([lindex [dict get $groups $name] 0] - $mean) / $count}]
    }
    if {[llength $gains] > 0} {
      set step [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
      puts [format "%s: delay of one buffer %.1f ps" $what $step]
    }
    set target [tcl::mathfunc::max {*}[lmap {name group} $groups {lindex $group 0}]]
    set padded 0
    set last {}
    foreach {name group} $groups {
      lassign $group mean load
      set count [expr {$step > 1.0 ? int(($target - $mean) / $step) : 0}]
      puts [format "%s %s: %.1f ps, target %.1f, %d delay buffers" $what $name $mean $target $count]
      if {$count > 0} {
        trunk_pad $load $count $cell
        incr padded $count
        dict set last $name [list $mean $count]
      }
    }
    puts "$what round $round: $padded delay buffers"
    if {$padded == 0} {
      break
    }
  }
}

# Balance of the built tree: leaves within each region, the regions, the lanes, and then the line's
# H against the lanes' H at their roots.
proc trunk_balance {taps lanes line_root lane_input block_insertion cell} {
  trunk_lift_gates $taps 26.0 90
  trunk_pad_leaves $taps $cell 26.0 90
  trunk_pad_groups regions [list {} [string map [list TAPS $taps] {
    set groups {}
    foreach {leaf net} {TAPS} {
      set tap [[$net getFirstOutput] getInst]
      dict set groups [$tap getName] [list [trunk_mean [trunk_arrivals $net]] [trunk_input_term $tap]]
    }
    return $groups
  }]] $cell 3
  trunk_pad_groups lanes [list {} [string map [list LANES $lanes INSERTION $block_insertion] {
    set groups {}
    foreach lane {LANES} {
      dict set groups [[$lane getInst] getName] [list [expr {[get_property [trunk_pin $lane] arrival_max_rise] + INSERTION}] $lane]
    }
    return $groups
  }]] $cell 3
  trunk_pad_groups roots [list {} [string map [list TAPS $taps LANES $lanes INSERTION $block_insertion LINE $line_root LANE_ROOT $lane_input] {
    set registers {}
    foreach {leaf net} {TAPS} {
      set registers [concat $registers [trunk_arrivals $net]]
    }
    set lane_arrivals [lmap lane {LANES} {expr {[get_property [trunk_pin $lane] arrival_max_rise] + INSERTION}}]
    return [list line [list [trunk_mean $registers] LINE] lanes [list [trunk_mean $lane_arrivals] LANE_ROOT]]
  }]] $cell 3
}

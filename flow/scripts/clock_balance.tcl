# Clock arrival balancing after the tree is built, sourced by the clock tree stage.
#
# The tree builder balances gated branches against free ones only coarsely. On the top it clocked
# registers from 470 to 809 ps, late in the rows above the lanes and early behind some gates. We
# pull every branch into a window that ends at a high percentile of the first arrivals: from the
# root down, the first branch that lies wholly early gets delay buffers in front of it, and the
# first that lies late is fed from one level higher where that keeps it inside. A hardened block
# counts as two sinks, the ends of its own registers' spread around its pin arrival plus its
# insertion delay. Each round re-times the tree with
# placement parasitics, and the loop stops when nothing moves.

proc balance_output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc balance_input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
      return $term
    }
  }
  return NULL
}

proc balance_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc balance_pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# The tree below one net: every buffer and gate with an output becomes a node, keyed by instance
# name, with its child nodes, the arrivals of the sinks on its own output net, and the earliest and
# latest sink arrival of its whole branch. Dummy loads (cells that drive nothing) don't count.
proc balance_branch {net block_insertion block_spread} {
  upvar #0 balance_children children balance_sinks sinks balance_low low balance_high high
  set kids {}
  set own {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
      if {[[$load getMTerm] getName] ni {A CLK}} {
        continue
      }
      set next [balance_output_net $inst]
      if {$next ne "NULL"} {
        balance_branch $next $block_insertion $block_spread
        if {[dict exists $low [$inst getName]]} {
          lappend kids [$inst getName]
        }
      }
      continue
    }
    set arrival [balance_pin_arrival $load]
    if {[$master isBlock] && ![string match fake* [$master getName]]} {
      lappend own [expr {$arrival + $block_insertion - $block_spread / 2.0}] [expr {$arrival + $block_insertion + $block_spread / 2.0}]
    } else {
      lappend own $arrival
    }
  }
  set driver [$net getFirstOutput]
  set name [expr {$driver eq "NULL" ? [$net getName] : [[$driver getInst] getName]}]
  set values $own
  foreach kid $kids {
    lappend values [dict get $low $kid] [dict get $high $kid]
  }
  if {[llength $values] == 0} {
    return
  }
  dict set children $name $kids
  dict set sinks $name $own
  dict set low $name [tcl::mathfunc::min {*}$values]
  dict set high $name [tcl::mathfunc::max {*}$values]
}

# Move a tree cell's clock input one level up: from its net to the net that feeds that net's driver.
# Each feed net takes one such cell a round, since the added load slows everything else on it, and a
# cell that was given delay buffers never moves up, so no branch swings back and forth.
proc balance_move_up {inst} {
  upvar #0 balance_fed fed balance_delayed delayed
  set input [balance_input_term $inst]
  if {$input eq "NULL" || [dict exists $delayed [$inst getName]]} {
    return 0
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
    return 0
  }
  set feed [[balance_input_term [$driver getInst]] getNet]
  if {[dict exists $fed [$feed getName]]} {
    return 0
  }
  dict set fed [$feed getName] 1
  set old_net [$input getNet]
  $input disconnect
  $input connect $feed

  # a buffer left without loads goes
  if {[llength [$old_net getITerms]] == 1} {
    set old_driver [$driver getInst]
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
  }
  return 1
}

# Put a chain of delay buffers in front of a tree cell's clock input, beside the cell.
proc balance_delay {inst count} {
  upvar #0 balance_index index balance_delayed delayed
  set input [balance_input_term $inst]
  if {$input eq "NULL"} {
    return
  }
  dict set delayed [$inst getName] 1
  set box [$inst getBBox]
  for {set step 0} {$step < $count} {incr step} {
    set net [$input getNet]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_balance_buffer_$index]
    set buffered [odb::dbNet_create [block] clock_balance_net_$index]
    $buffered setSigType CLOCK
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $input disconnect
    $input connect $buffered
    incr index
  }
}

# What moving a tree cell one level up gains: the delay from its parent's input to its own input.
proc balance_up_gain {inst} {
  set input [balance_input_term $inst]
  if {$input eq "NULL"} {
    return -1
  }
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL" || ![balance_is_buffer [$driver getInst]]} {
    return -1
  }
  return [expr {[balance_pin_arrival $input] - [balance_pin_arrival [balance_input_term [$driver getInst]]]}]
}

# From the root down, the first node whose whole branch lies early (or late) of the window moves,
# and its branch is left alone for this round. A delay buffer adds about delay_step ps.
proc balance_walk {name window_low window_high delay_step move_up} {
  upvar #0 balance_children children balance_low low balance_high high balance_moves moves
  foreach kid [dict get $children $name] {
    set kid_low [dict get $low $kid]
    set kid_high [dict get $high $kid]
    set inst [[block] findInst $kid]
    set early [expr {int(ceil(($window_low - $kid_low) / $delay_step))}]
    set room [expr {int(floor(($window_high - $kid_high) / $delay_step))}]
    if {$early > 0 && $room > 0} {
      balance_delay $inst [expr {min($early, $room)}]
      incr moves
      continue
    }
    if {$move_up && $kid_high > $window_high} {
      set gain [balance_up_gain $inst]
      if {$gain > 0 && $kid_low - $gain >= $window_low && [balance_move_up $inst]} {
        incr moves
        continue
      }
    }
    balance_walk $kid $window_low $window_high $delay_step $move_up
  }
}

# The window ends at the given percentile of the first round's sink arrivals and is width ps wide.
# Branches of the clocks in up_clocks may also move up; the others get delays only.
proc balance_clock_tree {roots up_clocks width percentile block_insertion block_spread rounds} {
  global balance_children balance_sinks balance_low balance_high balance_index balance_moves balance_fed balance_delayed
  set balance_index 0
  set balance_delayed [dict create]
  set window_ends [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    # New buffers sit on their loads until legalized, and timing read before that was 90 ps off.
    detailed_placement -max_displacement {1000 200}
    estimate_parasitics -placement
    set balance_moves 0
    set balance_fed [dict create]
    foreach root $roots {
      set balance_children [dict create]
      set balance_sinks [dict create]
      set balance_low [dict create]
      set balance_high [dict create]
      balance_branch $root $block_insertion $block_spread
      set arrivals [concat {*}[dict values $balance_sinks]]
      set sorted [lsort -real $arrivals]
      if {![dict exists $window_ends [$root getName]]} {
        dict set window_ends [$root getName] [lindex $sorted [expr {int([llength $sorted] * $percentile / 100.0)}]]
      }
      set window_high [dict get $window_ends [$root getName]]
      set window_low [expr {$window_high - $width}]
      set outside 0
      foreach value $sorted {
        if {$value < $window_low || $value > $window_high} {
          incr outside
        }
      }
      puts [format "balance round %d, %s: %d sinks from %.0f to %.0f ps, window %.0f to %.0f, %d outside" \
        $round [$root getName] [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $window_low $window_high $outside]
      balance_walk [$root getName] $window_low $window_high 18.0 [expr {[$root getName] in $up_clocks}]
    }
    puts "balance round $round: $balance_moves moves"
    if {$balance_moves == 0} {
      break
    }
  }
  puts "balance: $balance_index delay buffers"
}

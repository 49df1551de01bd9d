# Clock tree stage: tree of LVT buffers, SRAM clocks on the register tree, then setup and hold repair
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
read_db $::env(LEVEL_BUILD)/4_place.odb
source $::env(LEVEL_DIR)/settings.tcl
read_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(LEVEL)_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(PROJECT_ROOT)/flow/scripts/padding.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_enable.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* *_ASAP7_75t_R}

# Scan enable stays free in the flow: its net then gets a buffer tree, and the chains get hold repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement -max_displacement {1000 200}

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops
# around them. We take their clock pins off the net here and hang each on the nearest leaf buffer
# of the register tree once it is built. A hardened block stays on the net: the tree builder reads
# its insertion delay from its timing view and delays the register tree or the block's branch so
# that both meet.
set macro_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp -nocase {clk$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
      }
    }
  }
}
puts "clock pins taken off for the tree: [llength $macro_clocks]"

set clock_buffers [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
if {[info exists clock_trunk_clock]} {
  # Our own trunk for this clock: the tree builder then builds the trees below its taps and for
  # the other clocks, each as a net of its own.
  source $::env(PROJECT_ROOT)/flow/scripts/clock_trunk.tcl
  trunk_split_gates $clock_gate_max_sinks $clock_gate_max_span

  # The copies' enable nets now reach registers across the block. One of them, left to timing repair,
  # had 1.9 ns of slew and -370 ps of setup at its gates after the stage (top-cts-10).
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  estimate_parasitics -placement
  lassign [trunk_build $clock_trunk_clock $clock_trunk_levels] trunk_taps trunk_lanes trunk_line_root trunk_lane_root
  set tree_nets [lmap net [dict values $trunk_taps] {$net getName}]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      if {[get_full_name $port] ne $clock_trunk_clock} {
        lappend tree_nets [[[[block] findBTerm [get_full_name $port]] getNet] getName]
      }
    }
  }
  puts "nets for the tree builder: [llength $tree_nets]"
  # The tree builder counts clock gates as macros and by default groups them in fours over up to
  # 345 um. Here they are grouped like registers, close together. Gate outputs are not listed, so
  # each gate drives its registers directly.
  # The wire repair inside the tree builder took SLVT buffers for the trunk in the first build, and
  # clock buffers stay LVT.
  set_dont_use {*_ASAP7_75t_SL}
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
    -macro_clustering_size 16 -macro_clustering_max_diameter 40 -repair_clock_nets -clk_nets [join $tree_nets]
  unset_dont_use {*_ASAP7_75t_SL}
} else {
  clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -sink_clustering_enable \
    -repair_clock_nets
}

# Nets of the free-running trees: from each clock port through buffers and inverters, not gates
proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}
proc free_running_nets {root} {
  set nets {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend nets $net
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
        set next [output_net [$load getInst]]
        if {$next ne "NULL"} {
          lappend frontier $next
        }
      }
    }
  }
  return $nets
}
set clock_roots {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_roots [[[block] findBTerm [get_full_name $port]] getNet]
  }
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the net that feeds the nearest
# free-running leaf buffer, so it is clocked at the same tree level as the registers around it.
set units [[ord::get_db] getDbuPerMicron]
set macro_index 0
set macro_buffers {}
set clocked_macros [lsort -unique [lmap pair $macro_clocks {[lindex $pair 0] getInst}]]
foreach inst $clocked_macros {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  set pins [lmap pair $macro_clocks {expr {[[[lindex $pair 0] getInst] getName] eq [$inst getName] ? [lindex $pair 0] : [continue]}}]
  lassign [[lindex $pins 0] getAvgXY] found x y
  set root [lindex [lmap pair $macro_clocks {expr {[lindex $pair 0] eq [lindex $pins 0] ? [lindex $pair 1] : [continue]}}] 0]
  set best ""
  set best_distance 1e12
  foreach net [free_running_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf 0
    foreach load [$net getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $driver
    }
  }
  require {$best ne ""} "no free-running leaf buffer near [$inst getName]"
  set feed [[lindex [lmap term [[$best getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  foreach pin $pins {
    $pin connect $feed
  }
  set side [expr {[[$inst getMaster] getWidth] / 2 + [[$inst getBBox] xMin] < $x ? 3.0 : -3.0}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$feed getName] \
    -load_pins [lmap pin $pins {get_pins "[$inst getName]/[[$pin getMTerm] getName]"}] \
    -location [list [expr {double($x) / $units + $side}] [expr {double($y) / $units}]] \
    -buffer_name clock_macro_buffer_$macro_index -net_name clock_macro_net_$macro_index
  puts "[$inst getName]: own clock buffer fed from [$feed getName], [format %.1f [expr {double($best_distance) / $units}]] um from its leaf buffer"
  lappend macro_buffers [lindex $pins 0]
  incr macro_index
}

# A buffer whose SRAM is clocked well after the middle of the registers is fed one level higher.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lsort -real [lmap pin [get_pins -hierarchical */CLK] {get_property $pin arrival_max_rise}]]
set middle [lindex $arrivals [expr {[llength $arrivals] / 2}]]
foreach pin $macro_buffers {
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  set name [$buffer getName]
  set buffer_input [$buffer findITerm A]
  set arrival [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
  set parent [[[$buffer_input getNet] getFirstOutput] getInst]
  set parent_input [lindex [lmap term [$parent getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
  if {$arrival > $middle + 15 && [regexp {^BUF} [[$parent getMaster] getName]]} {
    $buffer_input disconnect
    $buffer_input connect [$parent_input getNet]
    puts "$name: SRAM clock at [format %.0f $arrival] ps against [format %.0f $middle], now fed from [[$parent_input getNet] getName]"
  }
}

# A clock net that drives both tree cells and clock sinks (registers, gates, SRAMs, blocks) is split:
# its sinks move behind a buffer of their own, fed where the net's own buffer is fed, so their arrival
# hardly moves. Every tree net then drives either buffers alone (trunk) or sinks alone (leaf), which
# is how global routing tells them apart. Load-balancing cells that drive nothing don't count.
proc clock_network {roots} {
  set nets {}
  set frontier $roots
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend nets $net
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} {
        continue
      }
      foreach term [[$load getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend frontier [$term getNet]
        }
      }
    }
  }
  return $nets
}
# Tree depth and sink arrivals at the slow corner, for the run record: buffer levels from the
# clock port to each sink, and the arrival at register, SRAM and block clock pins.
proc clock_tree_summary {roots} {
  foreach root $roots {
    set depths {}
    set registers {}
    set frontier [list [list $root 0]]
    while {[llength $frontier] > 0} {
      lassign [lindex $frontier 0] net depth
      set frontier [lrange $frontier 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        set next [output_net $inst]
        if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
          if {$next ne "NULL"} {
            lappend frontier [list $next [expr {$depth + 1}]]
          }
          continue
        }
        set arrival [get_property [get_pins "[$inst getName]/[[$load getMTerm] getName]"] arrival_max_rise]
        lappend depths $depth
        if {[$master isBlock] && ![string match fake* [$master getName]]} {
          puts "clock summary [$root getName]: block pin [$inst getName] depth $depth arrival [format %.1f $arrival] ps"
        } elseif {[$master isBlock]} {
          puts "clock summary [$root getName]: SRAM [$inst getName] depth $depth arrival [format %.1f $arrival] ps"
        } else {
          lappend registers $arrival
        }
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set registers [lsort -real $registers]
    set sum 0.0
    foreach arrival $registers {
      set sum [expr {$sum + $arrival}]
    }
    set depths [lsort -integer $depths]
    puts [format "clock summary %s: %d registers, depth %d to %d, arrival min %.1f mean %.1f max %.1f ps" \
      [$root getName] [llength $registers] [lindex $depths 0] [lindex $depths end] \
      [lindex $registers 0] [expr {$sum / [llength $registers]}] [lindex $registers end]]
  }
}

set split_index 0
foreach net [clock_network $clock_roots] {
  set tree_loads {}
  set sinks {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      if {[output_net $inst] ne "NULL"} {
        lappend tree_loads $load
      }
    } else {
      lappend sinks $load
    }
  }
  if {[llength $tree_loads] == 0 || [llength $sinks] == 0} {
    continue
  }
  set driver [$net getFirstOutput]
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set x [expr {double($x) / [llength $sinks] / $units}]
  set y [expr {double($y) / [llength $sinks] / $units}]
  set cell [expr {[llength $sinks] > 8 ? "BUFx12f_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cell] clock_split_buffer_$split_index]
  set buffered [odb::dbNet_create [block] clock_split_net_$split_index]
  $buffer setLocation [expr {int($x * $units)}] [expr {int($y * $units)}]
  $buffer setPlacementStatus PLACED
  foreach sink $sinks {
    $sink disconnect
    $sink connect $buffered
  }
  [$buffer findITerm Y] connect $buffered
  set feed $net
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set feed [[lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  }
  [$buffer findITerm A] connect $feed
  set how "fed from [$feed getName]"
  puts "split [$net getName]: [llength $sinks] sinks behind [$buffer getName] $how, [llength $tree_loads] tree cells stay"
  incr split_index
}
puts "split nets: $split_index"
detailed_placement -max_displacement {1000 200}

# Trunk nets are marked as clock nets, so global routing keeps them to the trunk layers. Leaf nets
# drive register, gate or macro clock pins and route as signals.
set marked 0
foreach net [clock_network $clock_roots] {
  $net setSigType CLOCK
  incr marked
}
puts "clock network nets: $marked"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_summary $clock_roots

# our trunk's balance, with delay buffers where a group comes early
if {[info exists clock_trunk_clock]} {
  trunk_balance $trunk_taps $trunk_lanes $trunk_line_root $trunk_lane_root $block_insertion BUFx4_ASAP7_75t_L
  detailed_placement -max_displacement {1000 200}
  estimate_parasitics -placement
  clock_tree_summary $clock_roots
}

# Where the level asks for it, branches are pulled into a window of clock_balance_width ps.
if {[info exists clock_balance_width]} {
  source $::env(PROJECT_ROOT)/flow/scripts/clock_balance.tcl
  set walk_roots [lmap net $clock_roots {expr {[info exists clock_trunk_clock] && [$net getName] eq $clock_trunk_clock ? [continue] : $net}}]
  balance_clock_tree $walk_roots $clock_balance_up $clock_balance_width $clock_balance_percentile $block_insertion $block_spread 12
}

# scan chains by clock leaf, where the level asks for it
if {[info exists scan_reorder] && $scan_reorder} {
  source $::env(PROJECT_ROOT)/flow/scripts/scan_reorder.tcl
}

# The tree is final here. It is legalized once more, since the walk's last round places buffers
# after its own legalization, and its cells are then fixed, so that no legalization after this
# moves a buffer off its loads.
detailed_placement -max_displacement {1000 200}
set fixed 0
foreach net [clock_network $clock_roots] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
    [$driver getInst] setPlacementStatus FIRM
    incr fixed
  }
}
puts "clock tree cells fixed: $fixed"

# timing with the built tree; port budgets now count from the mean register arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
report_clock_skew
clock_tree_summary $clock_roots

repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
if {$tree_hold_repair} {
  repair_hold_both_modes $hold_margin -placement
}
detailed_placement -max_displacement {1000 200}

# The scan_en tree gets its own repair once hold buffers are in and legal, since the hold
# buffers on the chains load it. The tree builder sizes its clusters by a fanout limit when the
# design has one, so this repair comes only after the clock tree is built.
if {[info exists scan_enable_slew_margin]} {
  estimate_parasitics -placement
  repair_scan_enable
  detailed_placement -max_displacement {1000 200}
}
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(LEVEL_BUILD)/reports/5_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(LEVEL_BUILD)/reports/5_cts_hold.txt
report_clock_skew > $::env(LEVEL_BUILD)/reports/5_cts_skew.txt
report_design_area
save_stage 5_cts

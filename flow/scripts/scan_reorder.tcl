# Scan chains reordered by clock leaf once the tree is built. Each chain keeps its flops, but the
# flops of one leaf net follow each other, leaves in the order the chain first reaches them. A scan
# path then crosses from one branch of the tree to another only once a leaf, and not between most
# neighbours, which saves hold buffers on scan inputs. The chain list is rewritten to match.
set chain_list $::env(LEVEL_BUILD)/reports/scan_chains.txt
set source [open $chain_list]
set lines [split [string trim [read $source]] "\n"]
close $source

# the tap above a leaf net: the first driver up the tree named as a tap, else the clock port
proc scan_leaf_tap {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set input $term
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# the net on the first flop's scan input, found from the scan input port through buffers
proc scan_chain_head {index members} {
  set port [[block] findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return NULL
  }
  set frontier [list [$port getNet]]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "SI" && [$inst getName] in $members} {
          return $net
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return NULL
}

set report [open $chain_list w]
set crossings 0
foreach line $lines {
  lassign $line word index clock length
  set members [lrange $line 4 end]
  require {$word eq "chain" && [llength $members] == $length} "unreadable chain list line: [string range $line 0 80]"

  # groups by leaf net, in order of first appearance
  set groups [dict create]
  foreach name $members {
    set inst [[block] findInst $name]
    require {$inst ne "NULL"} "chain $index: no flop $name"
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $name
  }
  set order [concat {*}[dict values $groups]]
  incr crossings [expr {[dict size $groups] - 1}]

  # Where the level asks for it, leaves run from the latest clock to the earliest, so that a scan
  # path between two leaves launches on the later clock and hold is not at risk. Leaves stay
  # together by tap, taps in order of their mean arrival, to keep the chain's wire short.
  # Tcl sorts are stable, so the second sort keeps the leaves in arrival order within a tap.
  if {[info exists scan_reorder_by_arrival] && $scan_reorder_by_arrival} {
    set keyed {}
    set tap_arrivals [dict create]
    foreach {net names} $groups {
      set arrival [get_property [get_pins "[lindex $names 0]/CLK"] arrival_max_rise]
      set tap [scan_leaf_tap [[block] findNet $net]]
      lappend keyed [list $tap $arrival $names]
      dict lappend tap_arrivals $tap $arrival
    }
    set keyed [lmap entry $keyed {
      set values [dict get $tap_arrivals [lindex $entry 0]]
      linsert $entry 0 [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }]
    set keyed [lsort -real -decreasing -index 2 $keyed]
    set keyed [lsort -real -decreasing -index 0 $keyed]
    set order [concat {*}[lmap entry $keyed {lindex $entry 3}]]
  }

  # keep a synchronizer stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *sync* [lindex $order $last]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Restitch from the chain's head net to the scan output's buffer. The head is found from the scan
  # input port, since the list can come from an earlier run of this stage on another netlist.
  set head [scan_chain_head $index $members]
  require {$head ne "NULL"} "chain $index: no member's scan input reached from scan_in"
  # The buffer whose input the new last flop takes: walking back from the scan output port through
  # buffers, the farthest one whose output serves the scan output's path alone. Placement's repair
  # can put a buffer on the old last flop's output that drives both logic and the path to scan_out;
  # re-pointing that buffer's input moved the logic onto the new last flop, and the netlist no longer
  # matched the RTL (u_dispatcher.entry_count[2][8], top-signoff-4). Such a buffer stays.
  set out_buffer ""
  set net [[[block] findBTerm "scan_out\[$index\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    # the net's only load is the path (the port, or the buffer met before)
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    set ports [llength [$net getBTerms]]
    if {$loads + $ports != 1} {
      break
    }
    set out_buffer [$driver getInst]
    set net [[$out_buffer findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  require {$out_buffer ne ""} "chain $index: no buffer before scan_out that serves the scan output alone"

  set previous $head
  foreach name $order {
    set si [[[block] findInst $name] findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[[[block] findInst $name] findITerm QN] getNet]
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  puts $report [list chain $index $clock [llength $order] {*}$order]
}
close $report
puts "scan reorder: [llength $lines] chains, $crossings crossings between leaf nets"

# Scan chains reordered by clock leaf once the tree is built. Each chain keeps its flops, but the
# flops of one leaf net follow each other, leaves in the order the chain first reaches them. A scan
# path then crosses from one branch of the tree to another only once a leaf, and not between most
# neighbours, which saves hold buffers on scan inputs. The chain list is rewritten to match.
set chain_list $::env(LEVEL_BUILD)/reports/scan_chains.txt
set source [open $chain_list]
set lines [split [string trim [read $source]] "\n"]
close $source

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

  # keep a synchronizer stage off the end of the chain
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *sync* [lindex $order $last]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # restitch from the chain's head net to the scan output's buffer
  set head [[[[block] findInst [lindex $members 0]] findITerm SI] getNet]
  # the buffer that drives the scan output from the chain's last flop, walking back from the port
  set out_buffer ""
  set net [[[block] findBTerm "scan_out\[$index\]"] getNet]
  for {set depth 0} {$depth < 16 && $out_buffer eq ""} {incr depth} {
    set driver [$net getFirstOutput]
    require {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} \
      "chain $index: scan_out is not driven through buffers"
    set input [[$driver getInst] findITerm A]
    set feed [[$input getNet] getFirstOutput]
    if {$feed ne "NULL" && [string match SDFH* [[[$feed getInst] getMaster] getName]]} {
      set out_buffer [$driver getInst]
    }
    set net [$input getNet]
  }
  require {$out_buffer ne ""} "chain $index: no buffer found before scan_out"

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

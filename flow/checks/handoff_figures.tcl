# The two layout figures of a level's hand-off, read from its trunk and reserved-track reports.
# Both must be zero. A report that is missing, unfinished or holds a line not understood here fails.
proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}
set level [need_env FIGURES_LEVEL]
set database [need_env FIGURES_DB]
set trunk_path [need_env FIGURES_TRUNK]
set reserved_path [need_env FIGURES_RESERVED]
set output [need_env FIGURES_OUT]
set block_rule [expr {[info exists ::env(FIGURES_BLOCK)] ? $::env(FIGURES_BLOCK) : ""}]
set problems {}

proc report_lines {path} {
  if {![file exists $path] || [file size $path] == 0} {
    lappend ::problems "$path is missing or empty"
    return {}
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# clock trunk: every layer row, the listed shapes, the verdicts and the closing line
set wire 0.0
set shapes 0
set rows 0
set permitted ""
set trunk_verdicts [dict create]
set trunk_lines [report_lines $trunk_path]
foreach line $trunk_lines {
  if {[regexp {^\S+ clock trunk from \S+: \d+ nets over \d+ levels, \d+ leaf nets; permitted layers (.+)$} $line -> permitted]} {
    continue
  }
  if {[regexp {^(Wire is drawn length|layer +wire_um)} $line] || [regexp {^  \S+ \S+ (wire|via|via landing) at } $line]} {
    continue
  }
  if {[regexp {^([MV]\d+) +([0-9.]+) +(\d+) +(\d+) +(\d+) +([0-9.]+)( +\(not permitted\))?$} $line -> layer length vias access outside outside_length]} {
    incr rows
    incr shapes $outside
    set wire [expr {$wire + $outside_length}]
    continue
  }
  if {[regexp {^(pass|FAIL) (\d+) trunk nets found$} $line -> state count]} {
    dict set trunk_verdicts found $count
    continue
  }
  if {[regexp {^(pass|FAIL) (\d+) trunk nets without routed wire} $line -> state count]} {
    dict set trunk_verdicts unrouted $count
    continue
  }
  if {[regexp {^(pass|FAIL) (\d+) trunk shapes on layers other than .+ outside pin access$} $line -> state count]} {
    dict set trunk_verdicts off $count
    continue
  }
  if {[regexp {^TRUNK (PASS|FAIL: \d+)$} $line]} {
    continue
  }
  lappend problems "unparsed line in $trunk_path: $line"
}
if {[llength $trunk_lines] > 0} {
  if {![regexp {^TRUNK (PASS|FAIL: \d+)$} [lindex $trunk_lines end]]} {
    lappend problems "$trunk_path is unfinished"
  }
  if {$rows == 0 || $permitted eq ""} {
    lappend problems "$trunk_path has no layer table"
  }
  if {![dict exists $trunk_verdicts found] || [dict get $trunk_verdicts found] == 0} {
    lappend problems "$trunk_path found no trunk"
  }
  if {![dict exists $trunk_verdicts unrouted] || [dict get $trunk_verdicts unrouted] != 0} {
    lappend problems "$trunk_path has trunk nets without routed wire, so its wire is not all counted"
  }
  if {![dict exists $trunk_verdicts off] || [dict get $trunk_verdicts off] != $shapes} {
    lappend problems "$trunk_path lists $shapes shapes off its layers in the table and a different count in its verdict"
  }
}

# reserved tracks: this level's own wire on the tracks it keeps for the level above, and for a top
# its wire over each block off the block's reserved tracks
set own 0
set kinds 0
set own_tracks ""
set over_blocks ""
set reserved_layer ""
set reserved_lines [report_lines $reserved_path]
foreach line $reserved_lines {
  if {[regexp {^\S+ (\S+): every \d+ of \d+ tracks from [0-9.]+ um, pitch [0-9.]+ um, (\d+) reserved$} $line -> reserved_layer reserved_count]} {
    continue
  }
  if {[regexp {^  (signal|clock|power|pin) +(\d+) shapes on reserved \S+ tracks$} $line -> kind count]} {
    incr own $count
    incr kinds
    continue
  }
  if {[regexp {^  (\S+ )?\S+ track \d+: (signal|clock|power|pin) } $line]} {
    continue
  }
  if {[regexp {^(pass|FAIL) \d+ shapes of \S+ on } $line] || [regexp {^\d+ \S+ instances: } $line] || [regexp {^(pass|FAIL) \d+ instances of \S+ found$} $line]} {
    continue
  }
  if {[regexp {^(pass|FAIL) (\d+) of \d+ reserved \S+ tracks occupied$} $line -> state own_tracks]} {
    continue
  }
  if {[regexp {^(pass|FAIL) (\d+) \S+ shapes over a \S+ off its reserved tracks$} $line -> state over_blocks]} {
    continue
  }
  if {[regexp {^RESERVED TRACKS (PASS|FAIL: \d+)$} $line]} {
    continue
  }
  lappend problems "unparsed line in $reserved_path: $line"
}
if {[llength $reserved_lines] > 0} {
  if {![regexp {^RESERVED TRACKS (PASS|FAIL: \d+)$} [lindex $reserved_lines end]]} {
    lappend problems "$reserved_path is unfinished"
  }
  if {$kinds != 4 || $own_tracks eq ""} {
    lappend problems "$reserved_path has no count of its own reserved tracks"
  }
  if {$block_rule ne "" && $over_blocks eq ""} {
    lappend problems "$reserved_path has no count over the [lindex $block_rule 0] blocks"
  }
  if {$block_rule eq "" && $over_blocks ne ""} {
    lappend problems "$reserved_path counts wire over blocks that $level does not hold"
  }
}
if {$over_blocks eq ""} {
  set over_blocks 0
}

set lines [list "$level hand-off figures, from $database"]
lappend lines [format "trunk wire off the permitted layers (%s): %.2f um, %d shapes outside pin access" $permitted $wire $shapes]
set reserved_text "wire on tracks reserved for another level: [expr {$own + $over_blocks}] shapes, $own on the reserved $reserved_layer tracks"
if {$block_rule ne ""} {
  append reserved_text ", $over_blocks on [lindex $block_rule 1] over the [lindex $block_rule 0] blocks off their reserved tracks"
}
lappend lines $reserved_text
foreach problem $problems {
  lappend lines "FAIL $problem"
}
if {[llength $problems] == 0} {
  lappend lines "[expr {$shapes == 0 && $wire == 0 ? "pass" : "FAIL"}] trunk wire off the permitted layers is [format %.2f $wire] um in $shapes shapes"
  lappend lines "[expr {$own + $over_blocks == 0 ? "pass" : "FAIL"}] [expr {$own + $over_blocks}] shapes on tracks reserved for another level"
}
set failures [llength [lsearch -all $lines "FAIL *"]]
lappend lines [expr {$failures == 0 ? "HANDOFF FIGURES PASS" : "HANDOFF FIGURES FAIL: $failures"}]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures > 0}]

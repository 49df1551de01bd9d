# Port timing of a level's timing model against the flat layout at one corner. The flat side
# (MEASURE_SIDE=flat) writes its tables, and the model side reads the Liberty back in a wrapper,
# writes its own and compares.
source $::env(PROJECT_ROOT)/flow/checks/measure_common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/views_sdc.tcl
set side [need_env MEASURE_SIDE]
set corner [need_env MEASURE_CORNER]
set mode_sdc [need_env MEASURE_MODE_SDC]
set tables [need_env MEASURE_TABLES]
set work [need_env MEASURE_WORK]
need_file $mode_sdc "constraints"
file mkdir $tables $work
if {$side ni {flat model}} {
  puts "FAIL MEASURE_SIDE is $side, neither flat nor model"
  exit 1
}

# The flat side reads the mode's SDC and writes it out as it resolved it, and the model side reads
# that, because the SDC queries registers that the model does not have. Budgets count from the
# clock edge at the port, since the model has no registers to take a mean arrival from, and the
# copy leaves out the clock drivers, as the model was written.
set resolved $tables/flat_$corner.sdc

# Setup and hold slack, rise and fall, at every port bit but the clock sources, whose timing is the
# insertion delay. INF where no path is timed, and NC for a port that no cell pin is on, since the
# timer gives such a port a slack of its own.
proc write_slacks {path} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set channel [open $path w]
  foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_sources} {
      continue
    }
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      puts $channel "[get_full_name $port] NC NC NC NC"
      continue
    }
    set values {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend values [format %.2f $slack]
      } else {
        lappend values INF
      }
    }
    puts $channel "[get_full_name $port] $values"
  }
  close $channel
}

proc read_slacks {path} {
  need_file $path "port slacks"
  set channel [open $path]
  set rows [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} {
      puts "FAIL unparsed line in $path: $line"
      exit 1
    }
    dict set rows [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $rows
}

# Slacks as constrained, then with no derate: write_timing_model sets the derates aside, so the
# second pair shows what the model itself leaves out.
proc write_tables {prefix} {
  global tables corner
  write_slacks $tables/${prefix}_$corner.txt
  unset_timing_derate
  write_slacks $tables/${prefix}_${corner}_underated.txt
}

if {$side eq "flat"} {
  source $::env(PROJECT_ROOT)/flow/checks/measure_flat_design.tcl
  set copy $work/[file rootname [file tail $mode_sdc]]_$corner.sdc
  write_views_sdc $mode_sdc $copy
  read_sdc $copy
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $resolved
  write_tables flat
  with_output_to_variable latency {
    report_clock_latency
  }
  set channel [open $tables/flat_${corner}_latency.txt w]
  puts $channel $latency
  close $channel
  finish "TIMING MODEL flat $corner"
}

# kit cells for the SDC's drivers and derates
set liberty [need_env MEASURE_LIBERTY]
set cell_name [need_env MEASURE_CELL]
set bound [need_env MEASURE_BOUND_PS]
set report_path [need_env MEASURE_REPORT]
need_file $liberty "timing model"
if {![dict exists {slow SS fast FF} $corner]} {
  puts "FAIL corner $corner is neither slow nor fast"
  exit 1
}
set tag [dict get {slow SS fast FF} $corner]
suppress_msg 1212 1140
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L SL R} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro [need_env MEASURE_MACROS] {
  read_liberty $lib_dir/$macro.lib
}
# The model is a pair: the late side's Liberty and the early side's, whose register-to-output arcs
# are the earliest paths.
set early [need_env MEASURE_LIBERTY_EARLY]
need_file $early "early timing model"
read_liberty -max $liberty
read_liberty -min $early
set cell [get_lib_cells -quiet [file rootname [file tail $liberty]]/$cell_name]
if {[llength $cell] != 1} {
  puts "FAIL no cell $cell_name in $liberty"
  exit 1
}
if {[llength [get_lib_cells -quiet [file rootname [file tail $early]]/$cell_name]] != 1} {
  puts "FAIL no cell $cell_name in $early"
  exit 1
}

# The wrapper's ports carry the model's names, so the SDC reads as it does on the flat design.
set bits [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name [get_property $pin direction]
}
set names [dict keys $directions]
set wrapper $work/${cell_name}_model_$corner.v
set channel [open $wrapper w]
puts $channel "module ${cell_name}_model ([join $names {, }]);"
foreach name $names {
  set range ""
  if {[dict exists $bits $name]} {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
  }
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  $cell_name u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${cell_name}_model
need_file $resolved "constraints as the flat side resolved them"
read_sdc $resolved
set clocks [lmap clock [all_clocks] {list [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]}]
write_tables model

# insertion delays: the model's clock tree paths, and the flat latency as report_clock_latency
# gives it, with no derate as the model was written
proc liberty_insertion {path} {
  set channel [open $path]
  set found [dict create]
  set pin ""
  set kind ""
  set edge ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      set kind ""
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      set kind [expr {[regexp {^(min|max)_clock_tree_path$} $type -> kind] ? $kind : ""}]
      set edge ""
    } elseif {$kind ne "" && [regexp {cell_(rise|fall)\(} $line -> edge]} {
      continue
    } elseif {$kind ne "" && $edge ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      dict set found $pin $kind $edge $value
    }
  }
  close $channel
  return $found
}

proc flat_insertion {path} {
  need_file $path "flat clock latency"
  set channel [open $path]
  set found [dict create]
  set clock ""
  set edge ""
  while {[gets $channel line] >= 0} {
    regexp {^Clock (\S+)$} $line -> clock
    regexp {^(rise|fall) -> (rise|fall)$} $line -> edge
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
      dict set found $clock $edge [list $low $high]
    }
  }
  close $channel
  return $found
}

set model_insertion [liberty_insertion $liberty]
set flat_insertion [flat_insertion $tables/flat_${corner}_latency.txt]
set insertion_rows {}
set insertion_differences {}
set insertion_misses {}
foreach clock $clocks {
  lassign $clock clock_name source_name
  foreach edge {rise fall} {
    if {![dict exists $model_insertion $source_name min $edge] || ![dict exists $model_insertion $source_name max $edge] || ![dict exists $flat_insertion $clock_name $edge]} {
      lappend insertion_misses "$clock_name $edge"
      continue
    }
    set model_min [dict get $model_insertion $source_name min $edge]
    set model_max [dict get $model_insertion $source_name max $edge]
    lassign [dict get $flat_insertion $clock_name $edge] flat_min flat_max
    lappend insertion_rows [list $clock_name $edge $flat_min $model_min $flat_max $model_max]
    lappend insertion_differences [list [expr {$model_min - $flat_min}] $clock_name "insertion_min_$edge" $flat_min $model_min]
    lappend insertion_differences [list [expr {$model_max - $flat_max}] $clock_name "insertion_max_$edge" $flat_max $model_max]
  }
}

# Differences are model minus flat, so a positive slack difference is an optimistic model. A port
# that only the model has must have no timing, as the supply pins that the model lists as inputs.
proc compare {flat model} {
  set differences {}
  set one_sided {}
  set untimed 0
  dict for {name values} $flat {
    if {![dict exists $model $name]} {
      lappend one_sided "$name: not a pin of the model"
      continue
    }
    foreach column {setup_rise setup_fall hold_rise hold_fall} flat_slack $values model_slack [dict get $model $name] {
      if {$flat_slack in {INF NC} && $model_slack eq "INF"} {
        incr untimed
      } elseif {$flat_slack in {INF NC} || $model_slack eq "INF"} {
        lappend one_sided "$name $column: flat $flat_slack, model $model_slack"
      } else {
        lappend differences [list [expr {$model_slack - $flat_slack}] $name $column $flat_slack $model_slack]
      }
    }
  }
  set extra {}
  dict for {name values} $model {
    if {[dict exists $flat $name]} {
      continue
    }
    if {[lsort -unique $values] eq "INF"} {
      lappend extra $name
    } else {
      lappend one_sided "$name: timed in the model only"
    }
  }
  return [list $differences $one_sided $untimed $extra]
}

proc largest_first {rows} {
  return [lsort -real -decreasing -index 0 [lmap row $rows {linsert $row 0 [expr {abs([lindex $row 0])}]}]]
}

proc over {rows bound} {
  return [llength [lmap row $rows {expr {[lindex $row 0] > $bound ? 1 : [continue]}}]]
}

proc row_text {row} {
  lassign $row size difference name column flat_value model_value
  return [format "%-28s %-16s %10.2f %10.2f %10.2f" $name $column $flat_value $model_value $difference]
}

set flat [read_slacks $tables/flat_$corner.txt]
lassign [compare $flat [read_slacks $tables/model_$corner.txt]] differences one_sided untimed extra
lassign [compare [read_slacks $tables/flat_${corner}_underated.txt] [read_slacks $tables/model_${corner}_underated.txt]] underated
set checked [largest_first $differences]
set underated [largest_first $underated]
set insertion_differences [largest_first $insertion_differences]
set ::report [open $report_path w]

say "[get_name $cell] ($liberty, early side $early) against the flat layout at $corner, [file tail $mode_sdc] without clock drivers"
say "Slacks in ps, budgets from the clock edge at the port. A difference is model minus flat: positive is an optimistic model."
say "[llength $differences] slacks compared at [dict size $flat] port bits, $untimed untimed on both sides"
say "pins of the model only, without timing: [join $extra {, }]"
say ""
say [format "Insertion delay, no derate: largest difference %.2f ps" [expr {[llength $insertion_differences] > 0 ? [lindex $insertion_differences 0 0] : 0}]]
say [format "  %-12s %-5s %10s %10s %10s %10s" clock edge flat_min model_min flat_max model_max]
foreach row $insertion_rows {
  say [format "  %-12s %-5s %10.2f %10.2f %10.2f %10.2f" {*}$row]
}
foreach {title rows} [list "as constrained" $checked "no derate on either side" $underated] {
  set signed [lsort -real -decreasing [lmap row $rows {lindex $row 1}]]
  lappend signed 0
  say ""
  say [format "Differences %s: %d, largest optimistic %.2f ps, largest pessimistic %.2f ps, %d over %s ps" $title [llength $rows] \
    [expr {max(0, [lindex $signed 0])}] [expr {max(0, -[lindex [lsort -real $signed] 0])}] [over $rows $bound] $bound]
  say [format "  %-28s %-16s %10s %10s %10s" port check flat model difference]
  say_all [lmap row $rows {row_text $row}]
}
say ""
say_all $one_sided
verdict [expr {[llength $differences] > 0}] "[llength $differences] port slacks compared"
verdict [expr {[llength $one_sided] == 0}] "[llength $one_sided] port checks timed on one side only"
verdict [expr {[llength $insertion_misses] == 0}] "insertion delays of every clock on both sides [lrange $insertion_misses 0 3]"
verdict [expr {[over $insertion_differences $bound] == 0}] "[over $insertion_differences $bound] insertion delays over $bound ps from the flat"
verdict [expr {[over $checked $bound] == 0}] "[over $checked $bound] port slacks as constrained over $bound ps from the flat"
finish "TIMING MODEL $corner"

# Top views for the chip: a timing model of one corner (VIEW_CORNER) in a session with that corner
# alone, and at the slow corner an abstract that leaves the reserved M7 tracks open.
set ::env(KIT_CORNERS) $::env(VIEW_CORNER)
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
source $::env(PROJECT_ROOT)/flow/scripts/kit.tcl
source $::env(PROJECT_ROOT)/flow/scripts/views_sdc.tcl
source $::env(LEVEL_DIR)/settings.tcl
read_db $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).odb
set views $::env(VIEW_DIR)
set work $::env(VIEW_WORK)
file mkdir $work

# constraints without the clock drivers, on extracted parasitics
set ::clock_tree_built 1
set sdc $work/$::env(LEVEL)_func_$::env(VIEW_CORNER).sdc
write_views_sdc $::env(PROJECT_ROOT)/flow/constraints/$::env(LEVEL)_func.sdc $sdc
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_BUILD)/$::env(VIEW_STAGE).spef

# A loaded net without parasitics would go into the model as ideal. Drivers that drive nothing,
# such as the tree builder's dummy loads, are left out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > ($pin eq "" ? 0 : 1)} {
      lappend missing $name
    }
  }
}
require {$section ne "" && [llength $missing] == 0} "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"

set model $views/$::env(LEVEL)_$::env(VIEW_CORNER).lib
write_timing_model -library_name $::env(LEVEL)_$::env(VIEW_CORNER) $model

# Derates in the inputs' checks. write_timing_model sets the SDC's derates aside, so each input's
# setup and hold times leave out the 5% on the block's own data and clock paths, which read 22.6 ps
# of setup and 30.4 ps of hold optimistic at SS on the data inputs against the flat block
# (top-flat-1). Each input's slacks are taken here with the derates and again without them, and the
# difference, rise and fall apart, is added to that input's setup or hold values in the model. The
# mode's input delays count from a register's clock pin inside the block (at_mean_arrival), whose
# derated arrival is part of that difference but not of the block's checks, since the level above
# budgets from its own clock; it is taken out again, for the clock of each input's worst path.
# Outputs are moved further down.
proc reference_arrivals {} {
  set arrivals [dict create]
  foreach key [array names ::clock_arrival::chosen] {
    set clock_name [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    dict set arrivals $clock_name max [get_property $pin arrival_max_rise]
    dict set arrivals $clock_name min [get_property $pin arrival_min_rise]
  }
  return $arrivals
}
# The clock of each input's worst path, the latest one or, where setup is cut (scan_in in this
# mode), the earliest.
proc input_clocks {} {
  set clocks [dict create]
  foreach port [all_inputs] {
    foreach side {max min} {
      set ends [find_timing_paths -from $port -path_delay $side]
      if {[llength $ends]} {
        set clock [get_property [lindex $ends 0] startpoint_clock]
        if {$clock ni {"" NULL}} {
          dict set clocks [get_full_name $port] [get_name $clock]
          break
        }
      }
    }
  }
  return $clocks
}

# Arrivals at the driver of each output port, latest and earliest, rise and fall. Each output's
# model arc is one register-to-output delay from one clock, written from the latest path without
# derate.
proc output_arrivals {} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    # the port's net by the database, as a port's net need not carry the port's name
    set term [[block] findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set net [get_nets -quiet [[$term getNet] getName]]
    if {$net eq ""} {
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      continue
    }
    foreach kind {max min} {
      foreach edge {rise fall} {
        set value [get_property $drivers arrival_${kind}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e9} {
          dict set arrivals $name $kind $edge $value
        }
      }
    }
  }
  return $arrivals
}

# Inputs bounded by set_max_delay -ignore_clock_latency alone (the resets): the bound, from the
# session's constraints as written back, since the model has no latency-free check of its own.
proc latency_free_bounds {path} {
  set channel [open $path]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set bounds [dict create]
  foreach line [split $text \n] {
    if {![regexp {^set_max_delay } $line] || [string first "-ignore_clock_latency" $line] < 0 || [string first " -to " $line] >= 0 || [string first " -from " $line] < 0} {
      continue
    }
    require {[regexp {\s([-0-9.eE]+)\s*$} $line -> value]} "unparsed set_max_delay: $line"
    foreach {-> name} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      dict set bounds $name $value
    }
  }
  return $bounds
}

# The arrival at the first pin after port NAME on path END, that is after the input's driving cell
# and the port's net. The level above times its own driver into the model's pin, so the model's
# check values leave both out.
proc first_load_arrival {end name} {
  foreach point [get_property $end points] {
    if {[get_full_name [get_property $point pin]] ne $name} {
      return [get_property $point arrival]
    }
  }
  require 0 "no pin after $name on its path"
}

# For each such input, rise and fall: the setup value that gives the model the slack of the
# latency-free check, the bound less the arrival after the port's net and the worst slack from
# it, that is the latest data path from there plus the setup at its end. The worst path may end where a constant
# stops it rather than at a flop, so the one value serves every clock's arc of the pin.
proc latency_free_setups {bounds} {
  set setups [dict create]
  dict for {name bound} $bounds {
    set port [get_ports $name]
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -path_delay max]
      require {[llength $ends] > 0} "no $edge path from $name"
      set end [lindex $ends 0]
      foreach other $ends {
        if {[get_property $other slack] < [get_property $end slack]} {
          set end $other
        }
      }
      set start [first_load_arrival $end $name]
      dict set setups $name $edge [expr {$bound - $start - [get_property $end slack]}]
    }
  }
  return $setups
}
proc input_slacks {} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set slacks [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_sources} {
      continue
    }
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      set slack [get_property $port $property]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        dict set slacks $name $property $slack
      }
    }
  }
  return $slacks
}
# The delay from each input to the pins on its net, rise and fall: the SDC's driving cell and the
# port's net, to the latest load for setup and the earliest for hold. write_timing_model counts it
# in the input's check values, and the level above counts its own driver into the model's pin
# again, which read up to 48.8 ps optimistic at scan_in hold, whose ports drive 21.5 fF
# (top-model-1).
proc input_drives {} {
  set drives [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set term [[block] findBTerm $name]
    if {$pin eq "NULL" || $pin eq "" || $term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet [[$term getNet] getName]] -filter "direction == input"]
    foreach side {max min} {
      foreach edge {rise fall} {
        set start [get_property $pin arrival_${side}_$edge]
        if {![string is double -strict $start] || abs($start) > 1e9} {
          continue
        }
        set arrivals {}
        foreach load $loads {
          set arrival [get_property $load arrival_${side}_$edge]
          if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
            lappend arrivals $arrival
          }
        }
        if {[llength $arrivals] > 0} {
          set arrival [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
          dict set drives $name $side $edge [expr {$arrival - $start}]
        }
      }
    }
  }
  return $drives
}
set derated_slacks [input_slacks]
set derated_drives [input_drives]
set derated_references [reference_arrivals]
set input_clock_names [input_clocks]
write_sdc -no_timestamp $work/session_$::env(VIEW_CORNER).sdc
set bounds [latency_free_bounds $work/session_$::env(VIEW_CORNER).sdc]
set reset_setups [latency_free_setups $bounds]

# Clock insertion delays. write_timing_model picks each clock's earliest and latest sink by its
# latency, which for a lane is the arrival at its clock pin plus the lane's own tree (the lane
# view's clock tree paths), but then writes the pin arrival alone: the core clock's latest came out
# at 239.9 ps, below its earliest, 364.2 ps, where the flat block reads 506.6 ps (top-signoff-3).
# The clock tree paths are therefore written again from this session, without derate as the model
# is: each sink's arrival, plus the lane view's clock tree path at a lane's clock pin.
proc block_tree_paths {path pin_name} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  require {$start >= 0} "no pin $pin_name in $path"
  set paths [dict create]
  set rest [string range $text $start end]
  while {[regexp -indices {timing_type : (min|max)_clock_tree_path;} $rest match]} {
    regexp {timing_type : (min|max)_clock_tree_path;} [string range $rest {*}$match] -> kind
    set rest [string range $rest [lindex $match 1] end]
    require {[regexp {cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $rest -> rise]} "no rise $kind clock tree path at $pin_name in $path"
    require {[regexp {cell_fall\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $rest -> fall]} "no fall $kind clock tree path at $pin_name in $path"
    dict set paths $kind rise $rise
    dict set paths $kind fall $fall
    if {[dict size [dict get $paths]] == 2} {
      break
    }
  }
  require {[dict exists $paths min] && [dict exists $paths max]} "no clock tree paths at $pin_name in $path"
  return $paths
}
set block_views [dict create]
foreach {corner view} [split [string trim $::env(LEVEL_BLOCK_LIBS)]] {
  if {$corner eq $::env(VIEW_CORNER)} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    require {[regexp {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} "\n$text" -> cell]} "no cell in $view"
    dict set block_views $cell $view
  }
}
require {[dict size $block_views] > 0} "no block view at the $::env(VIEW_CORNER) corner"

unset_timing_derate
set underated_slacks [input_slacks]
set underated_drives [input_drives]
set underated_references [reference_arrivals]
set underated_outputs [output_arrivals]
set insertion [dict create]
set insertion_tree [dict create]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set term [sta::sta_to_db_pin $pin]
    set master [[$term getInst] getMaster]
    set extra {min {rise 0 fall 0} max {rise 0 fall 0}}
    if {[dict exists $block_views [$master getName]]} {
      set view [dict get $block_views [$master getName]]
      set key "$view [[$term getMTerm] getName]"
      if {![dict exists $insertion_tree $key]} {
        dict set insertion_tree $key [block_tree_paths $view [[$term getMTerm] getName]]
      }
      set extra [dict get $insertion_tree $key]
    }
    foreach edge {rise fall} {
      foreach kind {min max} {
        set arrival [get_property $pin arrival_${kind}_$edge]
        if {$arrival eq "" || abs($arrival) > 1e9} {
          continue
        }
        # a fall arrival counts from the clock's fall edge, half a period in (the SDC's clocks have
        # the default waveform)
        set edge_time [expr {$edge eq "fall" ? [get_property $clock period] / 2.0 : 0.0}]
        set value [expr {$arrival - $edge_time + [dict get $extra $kind $edge]}]
        if {![dict exists $insertion $clock_name $kind $edge] ||
            ($kind eq "min" && $value < [dict get $insertion $clock_name $kind $edge]) ||
            ($kind eq "max" && $value > [dict get $insertion $clock_name $kind $edge])} {
          dict set insertion $clock_name $kind $edge $value
        }
      }
    }
  }
}
set channel [open $model]
set text [read $channel]
close $channel
foreach clock_name [dict keys $insertion] {
  set start [string first "pin(\"$clock_name\")" $text]
  require {$start >= 0} "no clock pin $clock_name in the model"
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
    require {$at >= 0} "no $kind clock tree path at $clock_name in the model"
    foreach edge {rise fall} {
      set head [string first "cell_$edge\(scalar\) \{" $text $at]
      set open [string first {values("} $text $head]
      set close [string first {")} $text [expr {$open + 8}]]
      require {$head >= 0 && $open >= 0 && $close > $open} "no $edge $kind clock tree path value at $clock_name in the model"
      set old [string range $text [expr {$open + 8}] [expr {$close - 1}]]
      set new [format %.5f [dict get $insertion $clock_name $kind $edge]]
      set text [string replace $text [expr {$open + 8}] [expr {$close - 1}] $new]
      puts "timing model: $clock_name $kind clock tree path $edge $old -> $new ps"
    }
  }
}

# the derates' share of each input's slack, into its setup (max) and hold (min) values
set shifted 0
set largest 0.0
set unclocked [dict create]
dict for {name derated} $derated_slacks {
  set start [string first "pin(\"$name\") \{" $text]
  require {$start >= 0} "no input pin $name in the model"
  set end [string first "pin(\"" $text [expr {$start + 5}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set body [string range $text $start [expr {$end - 1}]]
  set changed 0
  foreach {check side} {setup max hold min} {
    set at 0
    while {[set at [string first "timing_type : ${check}_" $body $at]] >= 0} {
      foreach edge {rise fall} {
        set property slack_${side}_$edge
        if {![dict exists $derated $property] || ![dict exists $underated_slacks $name $property]} {
          continue
        }
        set delta [expr {[dict get $underated_slacks $name $property] - [dict get $derated $property]}]
        if {![dict exists $input_clock_names $name]} {
          # a path bound by set_max_delay alone, such as a reset's, whose model arc is not a check
          dict set unclocked $name 1
          continue
        }
        set clock_name [dict get $input_clock_names $name]
        require {[dict exists $derated_references $clock_name]} "no reference pin of $clock_name"
        set launch [expr {[dict get $derated_references $clock_name $side] - [dict get $underated_references $clock_name $side]}]
        set delta [expr {$delta - ($side eq "max" ? $launch : -$launch)}]
        # The drive's own derate is the level above's, on its driver into the model's pin. The
        # drive itself leaves the check: it comes off the setup value and onto the hold value.
        require {[dict exists $underated_drives $name $side $edge] && [dict exists $derated_drives $name $side $edge]} "no $side $edge drive at $name"
        set drive [dict get $underated_drives $name $side $edge]
        set drive_derate [expr {abs([dict get $derated_drives $name $side $edge] - $drive)}]
        set delta [expr {$delta - $drive_derate + ($side eq "max" ? -$drive : $drive)}]
        if {$delta == 0} {
          continue
        }
        set head [string first "${edge}_constraint(scalar) \{" $body $at]
        set next [string first "timing()" $body $at]
        if {$head < 0 || ($next >= 0 && $head > $next)} {
          continue
        }
        set open [string first {values("} $body $head]
        set close [string first {")} $body [expr {$open + 8}]]
        require {$open >= 0 && $close > $open} "no $edge $check value at $name in the model"
        set value [string range $body [expr {$open + 8}] [expr {$close - 1}]]
        require {[string is double -strict $value]} "unparsed $edge $check value $value at $name in the model"
        set body [string replace $body [expr {$open + 8}] [expr {$close - 1}] [format %.5f [expr {$value + $delta}]]]
        set largest [expr {max($largest, abs($delta))}]
        set changed 1
      }
      incr at
    }
  }
  if {$changed} {
    set text [string replace $text $start [expr {$end - 1}] $body]
    incr shifted
  }
}
puts [format "timing model: derates added to the checks of %d inputs and their drives taken out, at most %.1f ps; %d inputs with no clocked path (%s)" $shifted $largest [dict size $unclocked] [dict keys $unclocked]]

# The body of pin NAME in TEXT: its start and the start of the next pin.
proc pin_span {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  require {$start >= 0} "no pin $name in the model"
  set end [string first "pin(\"" $text [expr {$start + 5}]]
  if {$end < 0} {
    set end [string length $text]
  }
  return [list $start $end]
}

# The latency-free inputs' setup values, rise and fall, on each clock's setup arc of the pin.
# write_timing_model counts them from the clock pin with the capture flop's latency, which the bound
# leaves out, and writes no fall value.
set reset_rows {}
dict for {name values} $reset_setups {
  require {[dict exists $unclocked $name]} "$name is bounded without latency but has a clocked path"
  lassign [pin_span $text $name] start end
  set body [string range $text $start [expr {$end - 1}]]
  set arcs 0
  set at 0
  while {[set at [string first "timing_type : setup_rising;" $body $at]] >= 0} {
    set next [string first "timing()" $body $at]
    set head [string first "rise_constraint(scalar) \{" $body $at]
    set open [string first {values("} $body $head]
    set close [string first {")} $body [expr {$open + 8}]]
    set brace [string first "\}" $body $close]
    require {$head >= 0 && $open >= 0 && $close > $open && $brace > $close && ($next < 0 || $brace < $next)} "no rise setup value of $name in the model"
    require {[string first "fall_constraint" [string range $body $at [expr {$next < 0 ? "end" : $next - 1}]]] < 0} "a fall setup value of $name in the model already"
    set old [string range $body [expr {$open + 8}] [expr {$close - 1}]]
    set fall [format "\n        fall_constraint(scalar) \{\n          values(\"%.5f\");\n        \}" [dict get $values fall]]
    set body [string replace $body [expr {$open + 8}] $brace "[format %.5f [dict get $values rise]]\");\n        \}$fall"]
    lappend reset_rows [format "%s %.1f -> %.1f ps (rise), %.1f ps (fall)" $name $old [dict get $values rise] [dict get $values fall]]
    incr arcs
    incr at
  }
  require {$arcs > 0} "no setup arc of $name in the model"
  set text [string replace $text $start [expr {$end - 1}] $body]
}
dict for {name -} $unclocked {
  require {[dict exists $reset_setups $name]} "$name has no clocked path and no latency-free bound"
}
puts "timing model: latency-free setup of [join $reset_rows {, }]"

# Outputs. Each register-to-output arc is the latest path without derate, which the level above
# derates as it does any cell arc (the model's output setup slacks are within 0.6 ps of the flat
# block's, derated or not, top-flat-1). A second model, for the early side (read_liberty -min),
# moves each arc to the earliest path, so that the level above times hold on it as the flat block
# does. The shift, the earliest less the latest arrival at the port's driver, rise and fall apart
# and without derate, is added to every entry of the arc's delay table; the transition tables stay.
proc early_outputs {text} {
  global underated_outputs
  set count 0
  set range {}
  dict for {name arrivals} $underated_outputs {
    lassign [pin_span $text $name] start end
    set body [string range $text $start [expr {$end - 1}]]
    if {[string first "timing_type : rising_edge;" $body] < 0} {
      continue
    }
    foreach edge {rise fall} {
      require {[dict exists $arrivals min $edge] && [dict exists $arrivals max $edge]} "no $edge arrivals at output $name"
      set shift [expr {[dict get $arrivals min $edge] - [dict get $arrivals max $edge]}]
      set head [string first "cell_$edge\(" $body]
      set open [string first {values("} $body $head]
      set close [string first {")} $body [expr {$open + 8}]]
      require {$head >= 0 && $open >= 0 && $close > $open} "no $edge delay table at output $name in the model"
      set values {}
      foreach value [split [string range $body [expr {$open + 8}] [expr {$close - 1}]] ,] {
        require {[string is double -strict [string trim $value]]} "unparsed delay $value at output $name in the model"
        lappend values [format %.5f [expr {[string trim $value] + $shift}]]
      }
      set body [string replace $body [expr {$open + 8}] [expr {$close - 1}] [join $values ,]]
      lappend range $shift
    }
    set text [string replace $text $start [expr {$end - 1}] $body]
    incr count
  }
  require {$count > 0} "no output arc moved to its earliest path"
  set range [lsort -real $range]
  puts [format "timing model: early arcs of %d outputs moved by %.1f to %.1f ps" $count [lindex $range 0] [lindex $range end]]
  return $text
}
set late_text $text
set early_text [early_outputs $text]
set library $::env(LEVEL)_$::env(VIEW_CORNER)
require {[string first "library ($library) \{" $early_text] == 0} "no library header in the model"
set early_text [string replace $early_text 0 [expr {[string length "library ($library)"] - 1}] "library (${library}_early)"]
set channel [open $model w]
puts -nonewline $channel $late_text
close $channel
set channel [open $views/${library}_early.lib w]
puts -nonewline $channel $early_text
close $channel

if {$::env(VIEW_CORNER) ne "slow"} {
  exit
}

# The reserved-track blockages are this level's own, and the abstract blocks M7 everywhere else.
foreach obstruction [[block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# strips across the block between the reserved tracks, as in the lane's abstract
set tech [[ord::get_db] getTech]
set tech_layer [$tech findLayer $reserved_layer]
set units [$tech getDbUnitsPerMicron]
set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
set grid [[block] findTrackGrid $tech_layer]
set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
set keep [expr {[$tech_layer getWidth] * 1.5}]
set die [[block] getDieArea]
set bounds [list [expr {$vertical ? [$die xMin] : [$die yMin]}]]
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_every} {
  lappend bounds [expr {[lindex $tracks $index] - $keep}] [expr {[lindex $tracks $index] + $keep}]
}
lappend bounds [expr {$vertical ? [$die xMax] : [$die yMax]}]
set strips {}
foreach {low high} $bounds {
  if {$high <= $low} {
    continue
  }
  if {$vertical} {
    set box [list $low [$die yMin] $high [$die yMax]]
  } else {
    set box [list [$die xMin] $low [$die xMax] $high]
  }
  lappend strips [format "      RECT %.4f %.4f %.4f %.4f ;" {*}[lmap value $box {expr {double($value) / $units}}]]
}

# The supply pins are on M9. The M8 mesh under them joins them as further ports, so that the chip
# can connect on either layer.
set top_signal [[$tech findLayer $max_routing_layer] getRoutingLevel]
set supply_ports [dict create]
foreach term [[block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    continue
  }
  set pin_layers {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  dict set supply_ports [$term getName] {}
  foreach swire [[$term getNet] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getRoutingLevel] <= $top_signal || [[$wire getTechLayer] getName] in $pin_layers} {
        continue
      }
      set box [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {expr {double($value) / $units}}]
      dict lappend supply_ports [$term getName] [format "    PORT\n      LAYER %s ;\n        RECT %.4f %.4f %.4f %.4f ;\n    END" [[$wire getTechLayer] getName] {*}$box]
    }
  }
}

# The supply pins get the straps, the layers above the signal layers lose their obstruction, and M7
# keeps it only between the reserved tracks.
proc routing_level {layer} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  return [expr {$tech_layer eq "NULL" ? 0 : [$tech_layer getRoutingLevel]}]
}
set source [open $work/abstract.lef]
set target [open $views/$::env(LEVEL).lef w]
set section ""
set layer ""
while {[gets $source line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name] && [dict exists $supply_ports $pin_name]} {
    set section supply
  } elseif {$section eq "supply" && [regexp {^\s*END\s+(\S+)} $line]} {
    if {[llength [dict get $supply_ports $pin_name]] > 0} {
      puts $target [join [dict get $supply_ports $pin_name] "\n"]
    }
    set section ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
    set layer ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {[routing_level $layer] > $top_signal} {
      continue
    }
    if {$layer eq $reserved_layer} {
      puts $target $line
      puts $target [join $strips "\n"]
      continue
    }
  } elseif {$section eq "obs" && [regexp {^\s*RECT} $line]} {
    if {$layer eq $reserved_layer || [routing_level $layer] > $top_signal} {
      continue
    }
  }
  puts $target $line
}
close $source
close $target
set added 0
dict for {name ports} $supply_ports {
  incr added [llength $ports]
}
puts "abstract: [llength $strips] $reserved_layer strips between reserved tracks, $added supply ports added"

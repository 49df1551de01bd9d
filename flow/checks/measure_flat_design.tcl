# The flat block in sta at one corner, read from each level's signoff output folder
set corner [need_env MEASURE_CORNER]
set top [need_env MEASURE_TOP]
set top_out [need_env MEASURE_TOP_OUT]
set blocks [expr {[info exists ::env(MEASURE_BLOCKS)] ? $::env(MEASURE_BLOCKS) : ""}]
if {![dict exists {slow SS fast FF} $corner]} {
  puts "FAIL corner $corner is neither slow nor fast"
  exit 1
}
set tag [dict get {slow SS fast FF} $corner]

# every input before any reading
need_file $top_out/layout/final.v "netlist of $top"
need_file $top_out/parasitics/$tag.spef "$tag parasitics of $top"
foreach {instance out} $blocks {
  need_file $out/layout/final.v "netlist of $instance"
  need_file $out/parasitics/$tag.spef "$tag parasitics of $instance"
}

# kit views of the corner; the SRAMs have one typical view for every corner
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

# netlists, each block's once however many instances it has
set netlists {}
foreach {instance out} $blocks {
  if {$out ni $netlists} {
    read_verilog $out/layout/final.v
    lappend netlists $out
  }
}
read_verilog $top_out/layout/final.v
link_design $top

# Each level's parasitics are read from a copy, for two reasons.
# - A flat layout's parasitics use another divider, since its names hold slashes
#   (u_snow3g.u_s1/_2362_). The netlist reader keeps such a slash escaped, so the copy has the
#   slashes escaped and the usual divider.
# - sta drops a coupling capacitor whose end on its own net is a port of the block read under its
#   instance (read_spef -path), or a block's pin at the level above: those nodes are hierarchical
#   pins in the flat design. A lane output then drove 3.4 fF in the flat design where the lane read
#   alone and the top with the lane's view both give it 10.1 fF (out_data[53] of u_lane3 at FF),
#   which made every path through a lane port faster than it is. sta grounds coupling
#   capacitors whenever it is not told to keep them, so the copy writes each coupling capacitor
#   that ends on a port or pin named in its own net's connections as a ground capacitor on that
#   node, which is what sta does with it in each level read alone.
set work [need_env MEASURE_WORK]
file mkdir $work
set readable [dict create]
set port_caps [dict create]
set block_names {}
foreach {instance out} $blocks {
  lappend block_names $instance
}
set pin_caps [dict create]
proc parasitics_copy {spef} {
  global work port_caps pin_caps block_names
  set instances [dict create]
  set copy $work/[pid]_[string map {/ _} [file normalize $spef]]
  set source [open $spef]
  set target [open $copy w]
  set slashes 0
  set names 0
  set section ""
  set ends {}
  set grounded 0
  set couplings 0
  set unit 1e-12
  set ports {}
  set names_done 0
  while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "*"} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)} $line -> scale prefix]} {
        set unit [expr {$scale * ($prefix eq "PF" ? 1e-12 : 1e-15)}]
      } elseif {[regexp {^\*DIVIDER\s+\|} $line]} {
        set line "*DIVIDER /"
        set slashes 1
      } elseif {[string match {\*NAME_MAP*} $line]} {
        set names 1
      } elseif {[regexp {^\*D_NET\s+\S+\s+(\S+)} $line -> total]} {
        set names 1
        set names_done 1
        set section conn
        set ends [dict create]
        set port ""
      } elseif {$line eq "*CAP"} {
        set section cap
      } elseif {$line in {*RES *INDUC *END}} {
        if {$section ne "" && $port ne ""} {
          lappend ports [string map {\\ {}} $port] [expr {$total * $unit}]
        }
        set section ""
        set port ""
      } elseif {$section eq "conn" && [regexp {^\*([PI]) (\S+)} $line -> kind node]} {
        dict set ends $node 1
        if {$kind eq "P" && $port eq ""} {
          set port $node
        } elseif {$kind eq "I" && [regexp {^(.*):([^:]+)$} $node -> owner pin]} {
          if {[dict exists $instances $owner]} {
            set owner [dict get $instances $owner]
          } else {
            set owner [string map {\\ {}} $owner]
          }
          if {$owner in $block_names} {
            dict lappend pin_caps $owner/[string map {\\ {}} $pin] [expr {$total * $unit}]
          }
        }
      } elseif {$section eq "" && !$names_done && [regexp {^(\*\d+) (\S+)$} $line -> index name]
                && [string map {\\ {}} $name] in $block_names} {
        dict set instances $index [string map {\\ {}} $name]
      }
    } elseif {$section eq "cap" && [regexp {^(\S+) (\S+) (\S+) (\S+)\s*$} $line -> index one other value]} {
      incr couplings
      if {[dict exists $ends $one]} {
        set line "$index $one $value"
        incr grounded
      } elseif {[dict exists $ends $other]} {
        set line "$index $other $value"
        incr grounded
      }
    }
    if {$slashes && $names} {
      set line [string map {/ \\/} $line]
    }
    puts $target $line
  }
  close $source
  close $target
  dict set port_caps $spef $ports
  puts "parasitics $spef: $grounded of $couplings coupling capacitors end on a port or pin of their net and are grounded there"
  return $copy
}
proc read_parasitics {spef path} {
  global readable
  if {![dict exists $readable $spef]} {
    dict set readable $spef [parasitics_copy $spef]
  }
  if {$path eq ""} {
    read_spef [dict get $readable $spef]
  } else {
    read_spef -path $path [dict get $readable $spef]
  }
}
proc drop_parasitics_copies {} {
  global readable
  dict for {spef copy} $readable {
    file delete $copy
  }
}
read_parasitics $top_out/parasitics/$tag.spef ""
foreach {instance out} $blocks {
  read_parasitics $out/parasitics/$tag.spef $instance
}
drop_parasitics_copies

# A loaded net without parasitics would be timed as ideal. Driver pins on no net, and nets with no
# load, such as the tree builder's dummy loads, are counted apart. A listed name that is neither a
# pin nor a net fails, since what it stands for is not known.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
set missing {}
set unresolved {}
set unconnected 0
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set others 1
    } else {
      set net [get_nets -quiet $name]
      set others 0
      if {$net eq ""} {
        lappend unresolved $name
        continue
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      incr unconnected
    } elseif {[llength [get_pins -quiet -of_objects $net]] > $others} {
      lappend missing "$name ($section)"
    } else {
      incr unloaded
    }
  } elseif {$section ne "" && [string trim $line] ne ""} {
    lappend unresolved "line: $line"
  }
}
puts "parasitic annotation: $unconnected listed pins on no net, $unloaded listed drivers with no load"
verdict [expr {$section ne "" && [llength $unresolved] == 0}] "[llength $unresolved] listed names that are neither a pin nor a net [lrange $unresolved 0 4]"
verdict [expr {$section ne "" && [llength $missing] == 0}] "[llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"

# Each block port's net must carry at least the wire capacitance that the block's parasitics and the
# level above's give it (the two D_NETs' totals, which leave out pin capacitance): a smaller figure
# means that parasitics of the port node were lost in the reading.
set scene [sta::cmd_scene]
set short {}
set unknown {}
set ports_checked 0
set shared 0
foreach {instance out} $blocks {
  foreach {port total} [dict get $port_caps $out/parasitics/$tag.spef] {
    set net [get_nets -quiet $instance/$port]
    if {$net eq ""} {
      lappend unknown $instance/$port
      continue
    }
    incr ports_checked
    set flat [$net wire_capacitance $scene max]
    if {[dict exists $pin_caps $instance/$port]} {
      incr shared
      foreach above [dict get $pin_caps $instance/$port] {
        set total [expr {$total + $above}]
      }
    }
    if {$flat < 0.999 * $total} {
      lappend short [format "%s/%s %.2f fF of %.2f fF" $instance $port [expr {$flat * 1e15}] [expr {$total * 1e15}]]
    }
  }
}
puts "block ports: $ports_checked port nets compared with their block's parasitics, $shared of them with the level above's too"
verdict [expr {[llength $unknown] == 0}] "[llength $unknown] block port nets of the parasitics not found in the netlist [lrange $unknown 0 4]"
verdict [expr {[llength $short] == 0}] "[llength $short] block port nets with less capacitance than their block's parasitics give [lrange $short 0 4]"

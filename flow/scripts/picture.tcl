# Boxes of a level for its picture: die, macros, standard cells and pins, in microns
source $::env(PROJECT_ROOT)/flow/scripts/util.tcl
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_db $::env(PICTURE_DB)
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

proc emit {kind box} {
  global out units
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

emit die [[block] getDieArea]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit macro [$inst getBBox]
  } elseif {[string match SDF* [$master getName]]} {
    emit flop [$inst getBBox]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    emit cell [$inst getBBox]
  }
}
# clock trunk: from each clock net's driver to every buffer it drives over 20 um or more, as a
# horizontal and a vertical stroke
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found from_x from_y
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
      continue
    }
    lassign [$load getAvgXY] found to_x to_y
    if {abs($to_x - $from_x) + abs($to_y - $from_y) < 20 * $units} {
      continue
    }
    puts $out [format "trunk %.3f %.3f %.3f %.3f" [expr {double(min($from_x, $to_x)) / $units}] [expr {double($from_y) / $units}] \
      [expr {double(max($from_x, $to_x)) / $units}] [expr {double($from_y) / $units}]]
    puts $out [format "trunk %.3f %.3f %.3f %.3f" [expr {double($to_x) / $units}] [expr {double(min($from_y, $to_y)) / $units}] \
      [expr {double($to_x) / $units}] [expr {double(max($from_y, $to_y)) / $units}]]
  }
}
foreach term [[block] getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    emit pin [$term getBBox]
  }
}
close $out

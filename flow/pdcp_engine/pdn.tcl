# Top grid: M1 and M2 rails, M5 and M6 straps outside the lanes (the lanes' abstracts block both),
# minimum-width M7 straps clear of the reserved M7 tracks, and an M8 and M9 mesh whose M9 straps
# are the block's supply pins. The M7 straps land on the lanes' M6 supply pins.
# Each M6 strap has an M8 strap of its own net right above it, so at every M7 crossing the current
# steps from M8 to M6 through a via stack. Minimum-width M7 has 12.5 ohm/um, and with M8 only
# every 21.6 um the current reached the completion reorder register file along M6 from up to
# 160 um west of it (4.6% drop in top-signoff-1).
define_pdn_grid -name top -voltage_domains {CORE}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# A pair every 2.7 um keeps the rails short. The offset puts a pair just inside the row ends
# by the lanes' west halo (x 57.83 um), where a row is fed from one side only.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.31

# VSS half a pitch from VDD, so that the M8 straps above them keep the 1 um that the deck wants
# between wide M8 wires
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# SRAMs: denser M5 over them, from their M4 supply pins up to the M6 straps
define_pdn_grid -name top_sram -voltage_domains {CORE} -macro -cells {fakeram7_128x64 fakeram_256x128 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid top_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid top_sram -layers {M4 M5}
add_pdn_connect -grid top_sram -layers {M5 M6}

# The completion reorder register file is the densest load of the block (an estimated 7.3 mW on
# 8.4 x 33.6 um), so its M5 pairs stand twice as close.
define_pdn_grid -name top_regfile -voltage_domains {CORE} -macro -cells {fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid top_regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.300
add_pdn_connect -grid top_regfile -layers {M4 M5}
add_pdn_connect -grid top_regfile -layers {M5 M6}
pdngen

# M7 straps on track 2 of every four, so they keep off the reserved tracks (0 of every four):
# VDD every 21 groups of four tracks (5.376 um), VSS 10 groups to the right
set die [[block] getDieArea]
add_straps VDD M7 [track_centres M7 2 84] [$die yMin] [$die yMax]
add_straps VSS M7 [track_centres M7 42 84] [$die yMin] [$die yMax]

# more M7 over the SRAMs, from 2.7 um below to 2.7 um above each: a strap of each net every 8
# groups of four tracks (2.048 um), every 4 groups over the register file
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round(2.7 * $units)}]
set taken {}
foreach net {VDD VSS} {
  foreach box [strap_boxes $net M7] {
    lappend taken [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  }
}
foreach inst [insts_of_master fake*] {
  set box [$inst getBBox]
  set step [expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? 16 : 32}]
  set low [expr {max([$die yMin], [$box yMin] - $reach)}]
  set high [expr {min([$die yMax], [$box yMax] + $reach)}]
  foreach {net first} {VDD 2 VSS 10} {
    set centres {}
    foreach centre [track_centres M7 $first $step [$box xMin] [$box xMax]] {
      if {$centre ni $taken} {
        lappend centres $centre
      }
    }
    add_straps $net M7 $centres $low $high
  }
}

# M8 straps 1.6 um wide over the M6 strap rows of their net, M9 straps 1.6 um every 21.6 um.
# The rows are taken on the M6 pitch from the longest one, because pdngen also draws M6 pieces
# off the pitch in the channels between the west column's SRAMs, and an M8 strap over such a
# piece would short the other net's strap.
set half_width [expr {round(0.8 * $units)}]
set m6_pitch [expr {round(5.4 * $units)}]
set m8 [[[ord::get_db] getTech] findLayer M8]
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net {VDD VSS} {
  set swire [supply_swire $net]
  set lengths [dict create]
  foreach box [strap_boxes $net M6] {
    dict incr lengths [expr {([lindex $box 1] + [lindex $box 3]) / 2}] [expr {[lindex $box 2] - [lindex $box 0]}]
  }
  set longest [lindex [lsort -stride 2 -index 1 -integer -decreasing $lengths] 0]
  for {set y [expr {[$die yMin] + ($longest - [$die yMin]) % $m6_pitch}]} {$y + $half_width <= [$die yMax]} {incr y $m6_pitch} {
    if {$y - $half_width >= [$die yMin]} {
      odb::dbSBox_create $swire $m8 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] STRIPE
    }
  }
}
set mesh_pitch [expr {round(21.6 * $units)}]
foreach {net offset} [list VDD [expr {round(5.4 * $units)}] VSS [expr {round(16.2 * $units)}]] {
  set swire [supply_swire $net]
  for {set x [expr {[$die xMin] + $offset}]} {$x + $half_width <= [$die xMax]} {incr x $mesh_pitch} {
    odb::dbSBox_create $swire $m9 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax] STRIPE
  }
}

# cut positions across one side of an overlap: an array centred at pitch, or one cut where the
# overlap is narrower than the pitch (a minimum-width M7 strap)
proc cut_positions {low high pitch} {
  if {$high - $low < $pitch} {
    return [list [expr {($low + $high) / 2}]]
  }
  set count [expr {($high - $low) / $pitch}]
  set first [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$first + $index * $pitch}]
  }
  return $positions
}

proc via_arrays {net_name lower_boxes upper_boxes via_name cut_pitch} {
  set via [[[ord::get_db] getTech] findVia $via_name]
  set swire [supply_swire $net_name]
  set made 0
  foreach low $lower_boxes {
    lassign $low lx0 ly0 lx1 ly1
    foreach high $upper_boxes {
      lassign $high hx0 hy0 hx1 hy1
      set x0 [expr {max($lx0, $hx0)}]
      set y0 [expr {max($ly0, $hy0)}]
      set x1 [expr {min($lx1, $hx1)}]
      set y1 [expr {min($ly1, $hy1)}]
      if {$x0 >= $x1 || $y0 >= $y1} {
        continue
      }
      foreach x [cut_positions $x0 $x1 $cut_pitch] {
        foreach y [cut_positions $y0 $y1 $cut_pitch] {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr made
        }
      }
    }
  }
  return $made
}

# vias: top M6 and every lane's M6 supply pins to M7, M7 to M8, and M8 to M9, in arrays at the
# deck's cut spacing (0.045 um between V6 and between V7 cuts, 0.057 um between V8 cuts)
set lanes [insts_of_master pdcp_lane]
set cut_pitch_67 [expr {round(0.078 * $units)}]
set cut_pitch_78 [expr {round(0.078 * $units)}]
set cut_pitch_89 [expr {round(0.114 * $units)}]
foreach net {VDD VSS} {
  set lane_pins {}
  foreach lane $lanes {
    lappend lane_pins {*}[instance_pin_boxes $lane $net M6]
  }
  set m7_straps [strap_boxes $net M7]
  set made [via_arrays $net [strap_boxes $net M6] $m7_straps VIA67 $cut_pitch_67]
  set landed [via_arrays $net $lane_pins $m7_straps VIA67 $cut_pitch_67]
  set stacked [via_arrays $net $m7_straps [strap_boxes $net M8] VIA78 $cut_pitch_78]
  set fed [via_arrays $net [strap_boxes $net M8] [strap_boxes $net M9] VIA89 $cut_pitch_89]
  puts "$net vias: M6-M7 $made, lane pins-M7 $landed, M7-M8 $stacked, M8-M9 $fed"
  require {$landed > 0} "no M7 strap of $net lands on a lane supply pin"
}
add_supply_pins VDD M9
add_supply_pins VSS M9

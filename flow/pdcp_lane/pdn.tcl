# Lane grid: M1 and M2 rails, M5 straps, and minimum-width M6 straps that are also the supply pins.
# The kit generates an M5-M6 via only between wide wires, and a wide M6 wire needs more space than
# lies between two reserved tracks, so the M6 straps and their vias are drawn by script below.
# The M5 straps are dense (a pair every 2.16 um) because the M1 and M2 rails between them carry most
# of the drop: a first estimate at SS with 10% activity gave 1.95% at a 2.7 um pitch and 1.15% at 1.35 um.
define_pdn_grid -name lane -voltage_domains {CORE}
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.300
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# SRAMs: their M4 supply pins meet the M5 straps
define_pdn_grid -name lane_sram -voltage_domains {CORE} -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lane_sram -layers {M4 M5}
pdngen

# M6 straps on the middle track between two reserved tracks (track 2 of every five), three of each
# net in every 17 groups of five (5.44 um): VDD on tracks 22, 52 and 77, VSS on 7, 37 and 62.
# Each M5 crossing has a single VIA56 cut of about 12 ohm, and with one strap a net these cuts
# carried most of the drop at the register files (0.7 mA a cut beside the round-key cache).
# Tracks 22 and 62 are the first straps, on which the top lands its grid.
# Over the state RAM only M5 and M6 are free for signals, and with the added straps there its
# north-east corner overflowed in global routing, so these start east of it (2 um off) at its rows.
set core [[block] getCoreArea]
set inside [list [expr {[$core yMin] + 1000}] [expr {[$core yMax] - 1000}]]
set ram [[lindex [insts_of_master fakeram7_64x256] 0] getBBox]
set ram_low [expr {[$ram yMin] - 2000}]
set ram_high [expr {[$ram yMax] + 2000}]
set ram_east [expr {[$ram xMax] + 2000}]
foreach {net_name first added} {VDD 22 {52 77} VSS 62 {7 37}} {
  add_straps $net_name M6 [track_centres M6 $first 85 {*}$inside] [$core xMin] [$core xMax]
  foreach track $added {
    foreach centre [track_centres M6 $track 85 {*}$inside] {
      set from [expr {$centre > $ram_low && $centre < $ram_high ? $ram_east : [$core xMin]}]
      add_straps $net_name M6 [list $centre] $from [$core xMax]
    }
  }
}
puts "M5-M6 vias: [connect_straps VDD M5 M6 VIA56] VDD, [connect_straps VSS M5 M6 VIA56] VSS"
add_supply_pins VDD M6
add_supply_pins VSS M6

# Block outline, 2:1: 56 by 28 steps of the 8.64 um grid. Lane origins sit on that grid so the lanes'
# reserved M6 tracks fall on the top's own tracks. The west column is 60.48 um wide, the south band
# 60.48 um tall, and the lanes stand 103.68 um apart with 5.184 um channels, 13.82 um from the east
# edge, leaving an 8.64 um strip of top rows above them. The first top placement, on a 449.28 x 224.64
# um outline, had 16,875 um2 of cells in 22,217 um2 of free area and could not be legalized.
set die_width 483.84
set die_height 241.92
set lane_origin_x 60.48
set lane_origin_y 60.48
set lane_pitch 103.68
# the margin keeps the outer rails inside the die
set core_margin_x 1.08
set core_margin_y 1.08

# M7 tracks kept for the chip: every fourth, across the whole block
set reserved_layer M7
set reserved_every 4

# placement density target, and the lanes' 32 chains that pass through to scan_in/scan_out[31:0]
set place_density 0.45
set block_chains 32

# The scan pins are on the west edge, so the top's own chains run east and back along horizontal
# strips and start and end by that edge.
set scan_pin_edge west

# routing layers for signals
set min_routing_layer M2
set max_routing_layer M7

# rows stop 2.6 um from every macro, so none is left in the 5.184 um channels between lanes
set macro_halo_x 2.6

# scan_en tree at every repair: fanout limit and slew margin (%). With the default repair alone the
# routed top had 3,792 scan-enable pins over the 320 ps limit.
set scan_enable_max_fanout 24
set scan_enable_slew_margin 35

# hold repair margin (ps) at the fast corner, for the 4 to 6 ps that flat timing adds inside a block
set hold_margin 10

# clock trunks, root to the last buffer level
set trunk_layers M6-M7

# Trunk guides rewritten before detailed routing, as in the lane: pin stacks on the tree cells' own
# footprints and the rest on M6 and M7. The lane's trunk wire off its layers fell from 514 to 232 um
# at routing with them (lane-route-3).
set trunk_guides 1

# global routing capacity kept back on every signal layer
set routing_adjustment 0.25

# The tree builder reads each lane's insertion delay from its timing view. The balance walk below
# counts a lane as its registers' spread around the pin arrival plus this insertion delay (mean
# at the slow corner of the routed lane, lane-signoff-3), about 50 ps wide (59 ps end to end).
set block_insertion 245
set block_spread 50

# The core clock runs on our own trunk (clock_trunk.tcl): an H-tree of this many levels along the
# line through the column and the band, a tap at each of its leaves, and a small H below the lanes'
# pins. The tree builder's own tree spanned the lanes, where no buffer may stand, and clocked the
# registers at 514 to 662 ps.
set clock_trunk_clock core_clk
set clock_trunk_levels 3

# Gates of up to 288 registers had four buffer levels below them and clocked their registers about
# 125 ps after the free ones beside them. A gate is split above this many registers, or where its
# registers span more than this half perimeter (um). At 32 registers an ICGx4 gave 80 to 100 ps of
# clock slew at SS (top-cts-8), too much for the 60 ps limit at TT, so a gate takes 20 at most.
set clock_gate_max_sinks 20
set clock_gate_max_span 60

# The fabric clock keeps the tree builder's tree, and its branches are pulled into a 60 ps window
# that ends at the 97th percentile of their first arrivals. Its branches are few and high, so it
# gets delay buffers only.
set clock_balance_width 60
set clock_balance_percentile 97
set clock_balance_up {}

# On the balanced tree 21,236 endpoints still missed hold at the fast corner, most of them scan
# inputs between neighbours on different branches, where the tree's 5% derate on 700 ps of
# latency outweighs a flop's clock to output. The chains are therefore reordered by clock leaf
# once the tree is built, and hold is repaired after that.
set scan_reorder 1

# On the own trunk (top-cts-7) 3,355 of the 6,178 hold buffers still went on scan inputs, where a
# chain steps from leaf to leaf. The leaves of a chain now run from the latest clock to the
# earliest, taps in order of their mean arrival.
set scan_reorder_by_arrival 1
set tree_hold_repair 1

# With double spacing on the roots of the 549 gated branches as well as the main tree, trunks held
# to M6 and M7 and every fourth M7 track reserved, global routing did not converge in 129 iterations.
# Without the rule it routed with no overflow, so this pass leaves it off.
set trunk_double_spacing 0

# Register clock pins must stay under 60 ps of slew at TT. On top-cts-11, with placement estimates,
# 703 of 25,629 were over it, and the same pins read 0.65 to 0.81 times their SS slew at TT; none
# over 60 ps at TT was under 80 ps at SS. Global routing read more: 7,719 pins over 75 ps at SS,
# where placement estimates had 4,604 over 75 ps and 8,398 over 70 ps. Leaf drivers are sized up,
# before global routing, until no register pin reads over 70 ps at SS with placement estimates.
set clock_sink_slew 70

# Repair on global-route parasitics, with the nets of every move rerouted. On the first tops it made
# no progress past its first iteration in 20 minutes, twice, with setup missed by 365 ps. On the own
# trunk global routing read -109.6 ps on 166 endpoints, and the repair there met setup in a few
# minutes after 20 minutes of slew repair (top-groute-6).
set groute_repair 1

# The reroute at the end of that repair put one 110 um net of the gather engine on 363 um of M2 and
# M3 guides, and setup went from +1.1 to -140 ps (top-groute-7). A second pass repairs on the final
# routes.
set groute_repair_passes 2

# The nets into the lanes' clock pins get direct guides on M6 and M5 after detailed routing, and the
# first ECO round routes them there (flow/scripts/block_clock_routes.tcl). Routed as leaf nets,
# the net into u_lane0 and u_lane1 ran 184.2 um with 76 vias on M2 to M6 for two 52 um spans, and
# u_lane1's pin came 42 ps later than on the route before (top-route-5).
set block_clock_master pdcp_lane

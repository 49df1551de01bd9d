# Lane outline: 98.496 um wide so that a lane and a 5.184 um channel make 103.68 um (twelve 8.64 um
# grid steps), and 172.8 um (20 grid steps, 640 rows) tall. Both are multiples of the site and the row.
# The first synthesis gave 5,005 um2 of cells and 2,254 um2 of macros, 13,700 um2 of core at 53%;
# the 16,439 um2 core is 20% above that for the scan flops and the growth to the routed layout.
set die_width 98.496
set die_height 172.8
set core_margin_x 1.08
set core_margin_y 1.08

# M6 tracks kept for top nets: every fifth, from the first
set reserved_layer M6
set reserved_every 5

# placement density target, and scan chains that come from blocks below
set place_density 0.62
set block_chains 0

# routing layers for signals
set min_routing_layer M2
set max_routing_layer M6

# rows stop 2 um from every macro, room for its hold buffers
set macro_halo_x 2.0

# scan_en tree at every repair: fanout limit and slew margin (%), because routed nets of 70 loads
# had 2.6 times the slew that placement estimated
set scan_enable_max_fanout 24
set scan_enable_slew_margin 35

# hold repair margin (ps) at the fast corner, for the 4 to 6 ps that flat timing adds inside a block
set hold_margin 10

# clock trunks, root to the last buffer level
set trunk_layers M5-M6

# global routing capacity kept back on every signal layer. At 0.25 the netlist that keeps its
# registers left 38 overflows over the state RAM's north-east corner after 100 iterations;
# at 0.15 it routes without overflow in 14.
set routing_adjustment 0.15

# hold repair once the tree is built
set tree_hold_repair 1

# double spacing on the tree's root nets, as the tree builder gives it
set trunk_double_spacing 1

# Trunk guides rewritten before detailed routing: pin stacks on the tree cells' own footprints and
# everything else on the trunk layers, a gcell wider, so that the router keeps the trunk on M5 and M6
set trunk_guides 1

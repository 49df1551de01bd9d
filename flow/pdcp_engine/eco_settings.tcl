# ECO rounds (flow/scripts/eco.tcl)

# Every signal net is routed again in each ECO round. The first ECO round of top-route-3 stopped
# in detailed routing on a flop's SE pin (DRT-1231) on an old scan-enable net that a worker had
# ripped up, twice, the second time with the cells beside every pin of a rerouted net rerouted too.
set eco_reroute_signals 1

# Ports that meet logic directly get a buffer of their own in each ECO round: the
# flow inserts none, and nine handshake and reset ports met logic directly (top-signoff-2).
set eco_buffer_ports 1

# Each ECO round delays the clock cells of the registers whose arrival at SS without derate lies
# more than this many ps before the latest sink of the core clock (flow/scripts/clock_floor.tcl), 90
# against the 100 ps limit on the spread of mean arrivals: routed, the top's earliest registers came
# 40 ps before the tree stage's figure (top-signoff-2) and the block spread read 126.5 ps at SS
# (top-signoff-3), the top's own registers from 380.4 ps and the lanes' to 506.8 ps.
set eco_clock_floor_window 90
# The lanes' latest register clock arrival after their pin at SS without derate: 261.7 to 266.9 ps
# over the four lanes on top-signoff-3, their flat latest arrival less their pin's late arrival
# divided by the late derate.
set eco_block_latest 267
# the functional SDC's late derate, by which the floor divides the latest arrivals
set eco_clock_late_derate 1.05

# Each ECO round sizes up the leaf drivers of register clock pins over this slew (ps) at SS on the
# extraction. Sign-off's limit is 60 ps at TT, and 72 pins read up to 83.9 ps there after the
# placement-estimate repair at global routing (top-signoff-3); those pins read 0.65 to 0.81 times
# their SS slew at TT (top-cts-11).
set eco_clock_sink_slew 70
# Leaf drivers at the largest size that still drive pins over it are copied, each copy taking the
# far half of the sinks (clock_sinks.tcl).
set eco_clock_sink_copies 1

# Each ECO round repairs setup to this margin (ps). The second round of top-signoff-4 read +7.1 ps
# on its input's extraction after its repair, by sizing alone, and -12.4 ps after routing every
# signal net again, so the margin covers the 19.5 ps that a reroute moved.
set eco_setup_margin 20

# The third ECO round times the nets that it changes on wire estimates read over its input's
# extraction (flow/scripts/eco_wires.tcl). The second round of top-signoff-5 timed its own new nets
# with their pin capacitance alone: a slew-repair buffer read 34.8 ps there and 110.6 ps routed, setup
# went from +20.4 to -42.2 ps, and a lane input read 147.7 ps of slew against 120 ps. The estimates
# carry the kit's signal wire RC times 1.30, the ratio of extracted to estimated wire capacitance on
# the first 3,000 two-pin nets over 20 um of that routed top (median 1.29, quartiles 1.09 and 1.45).
# The first two rounds time on the extraction alone, as top-signoff-5 ran them.
set eco_wire_detour 1.30
set eco_wire_rounds {5_eco3}
# In that round the repair itself drops the extraction of the nets whose drivers it resizes and
# times them with no wire: with the estimates it read +20.0 ps at its end and -15.6 ps once the
# extraction and the estimates were read again (first try of top-signoff-6). It repairs to 40 ps.
set eco_wire_setup_margin 40

# Each ECO round repairs hold in shift mode as well as in the functional mode.
set eco_shift_hold 1

# Each ECO round puts a buffer halfway along each net of at least eco_split_length um whose loads
# read over eco_split_slew ps on the extraction after repair_design, which plans with estimated
# wires: three nets of 130 to 158 um stayed at 398 to 495 ps through both rounds of top-signoff-4.
# 272 ps is the 320 ps limit less repair_design's 15% margin.
set eco_split_slew 272
set eco_split_length 60
# 102 ps is the lanes' 120 ps input limit less the same margin.
set eco_block_master pdcp_lane
set eco_block_input_slew 102

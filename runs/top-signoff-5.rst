top-signoff-5: direct routes for the lanes' clock nets, two ECO rounds, final stage and sign-off
=================================================================================================

The top from top-route-5's routed database (top-cts-13, top-groute-12, detailed routing with no
marker), built on by make at 12 threads a stage with the flow of this record's commit.

Cause and change
----------------

On top-route-5 the net from ``clock_lanes_0`` to the clock pins of u_lane0 and u_lane1 ran
184.2 um with 76 vias on M2 to M6, down to y = 30.5 um and back, where the pins lie 52 um either
side of the driver at the lanes' south edge; ``clock_lanes_1``'s net to u_lane2 and u_lane3 ran
113.5 um, mostly on M4 and M2. Global routing holds trunk nets to M6 and M7, but a net whose loads
are block clock pins is a leaf net to it. The lanes' pins read 254.6, 270.4, 230.4 and 220.8 ps at
SS, with up to 235 ps of slew, and u_lane1's raised the first ECO round's clock floor for the whole
top (229 delay buffers on 206 clock cells).

A stage after detailed routing (flow/scripts/block_clocks.tcl, with block_clock_routes.tcl) now
gives each net that drives a lane clock pin guides of its own: a stack over the driver from M1 to
M6, one M6 band from the driver's row to the lanes' edge across its pins, and an M5 and M6 strip
from the band up to each pin. It replaces the net's wire by a proxy on them (an M6 run at the
driver's pin height and an M5 drop to each pin) and marks the net. Its database is extracted like
a routed one; the first ECO round times the top on that, takes the proxy out after its
incremental global route and routes the net in the guides with every signal net. Detailed routing
keeps the wires of clock nets, so the second round keeps the first round's route.

- Proxy (5_block_clocks): 115.4 and 115.9 um. On its extraction the lanes' pins read 197.6, 197.6,
  200.1 and 200.1 ps with 32 ps of slew; the tree stage had balanced them for 204 to 205 ps with
  placement estimates. The flow's timing read setup -81.6 ps (into u_lane3's inputs, whose pin came
  20.7 ps earlier) and hold -20.2 ps (the packer's flops behind u_lane1's outputs), where
  top-route-5's extraction read -62.9 and -0.6 ps.

ECO round 1
-----------

- 11 ports buffered; clock sinks: 1,794 register clock pins over 70 ps, 124 leaf drivers sized
  up, 19 copied.
- Clock floor: latest sink 508.9 ps (a top register), floor 418.9 ps; 21 clock cells delayed by
  24 buffers (229 on 206 cells in top-route-5's first round), mean rise 27.4 ps.
- Slew and capacitance: 277 and 65 buffers; 6 long nets split; one lane driver sized up.
- Setup repaired from -81.6 ps on 180 endpoints to +20.1 ps by sizing (223 cells); hold: 1,197
  buffers from 701 endpoints.
- 1,881 cells added or resized; every signal net and the two lane clock nets routed again:
  1 h 29 min, 36.8 GB peak, 52,586 violations after the first iteration and none at the end.
- The lane clock nets as routed: 120.7 um (M6 103.1, M5 16.3 um) and 116.5 um (M6 103.7, M5
  12.4 um).

On the round's extraction the lanes' pins read 220.9, 218.0, 214.3 and 213.9 ps at SS with 75 to
82 ps of slew, and the flow's timing read setup -48.5 ps on 19 endpoints (u_lane3/rk_inval, over a
BUFx2 driving a long net that the round had timed with no wire) and hold -19.5 ps on 7 (an SRAM's
write data in the parser); top-route-5's first round read -61.7 ps (TNS -1,793 ps) and -12.9 ps.

ECO round 2
-----------

- Clock sinks: 127 pins over 70 ps, 13 drivers sized up, 3 copied. Clock floor: latest sink
  507.7 ps, no cell below the floor.
- Slew and capacitance: 54 and 22 buffers; one long net split.
- Setup repaired from -13.1 ps on 93 endpoints to +20.4 ps (29 cells resized); hold: 211 buffers
  from 181 endpoints.
- 329 cells added or resized; every signal net routed again.

Final stage and sign-off
------------------------

Final stage: supply pins tied, supply vias centred (261 crossings, 117 single vias removed), GDS.
The flow's own timing on the final extraction read setup -42.2 ps (TNS -186.5 ps) and hold +6.3 ps.

``signoff run signoff/pdcp_engine.toml -j 12 --out build/signoff/pdcp_engine --record`` (about
48 min): SIGNOFF FAIL. equiv, rtl, gatesim, clocks and drc now pass every item of their own and
failed only on their pending rows, which are removed. Open: slack (setup -42.2 ps on 21 of 54,304
endpoints, from the dispatcher's rk_inval[3] to u_lane3/rk_inval; hold +6.3 ps) and electrical
(u_lane0/wo_integ_entry[1] at 147.7 ps against the lane's 120 ps). 22 checks pass.

Own checks on this layout (``make -k measure-trunk-top measure-reserved-top measure-slvt-top
measure-channels check-scan-top check-xprop-top measure-skew measure-flat-timing
measure-clock-slew MEASURE_THREADS=4``, run in the session after the sign-off run):

- Flat timing across the hierarchy: functional setup -45.4 ps at SS, ending at
  u_lane3/u_ports.rk_inval_q (the same path as sign-off's slack item), FAIL; functional hold
  +5.2 ps (SS) and +4.0 ps (FF); shift setup +1,240.4 ps (SS), shift hold +5.3 ps (SS) and
  +4.0 ps (FF).
- Skew: core_clk arrival spread 92.5 ps at SS and 59.5 ps at FF, against 100 ps; pass.
- Clock trunk: 1,572 trunk nets, 5,491.0 um on M6 and 4,969.0 um on M7, and 7,502 shapes off
  those layers outside pin access (172.2 um on M2, 713.8 um on M3, 159.3 um on M4, 186.7 um on
  M5); FAIL, the listed miss.
- Reserved tracks: none of 1,890 reserved M7 tracks occupied, no M6 shape over a lane off its
  reserved tracks; pass. SLVT: 520 of 108,400 cells (0.48%); pass. Channels: 5.184 um; pass.
- Scan shift: 64 of 64 chains (with the lane's 8 of 8). Four-state reset: 1,500 and 500 checks,
  no unknown value. Clock-path slew: pass.

The picture of this layout was not made.

top-signoff-4: the top rebuilt on lane-signoff-6's views, routed, two ECO rounds and sign-off
==============================================================================================

The top built by make on the lane views and GDS that lane-signoff-6 judged (the lanes' supply
straps in pieces, a 120 ps slew limit at every lane input): floorplan, grid, placement and clock
stage as in top-place-6 and top-cts-12, global routing as in top-groute-11, then the stages below.
12 threads for each.

Detailed routing (top-route-4)
------------------------------

From top-groute-11's database, whose last incremental reroute had ended congested: 51 min 27 s,
32.0 GB peak, 35,139 violations after the first iteration and none after the last;
1,142,714 um of wire, 1,336,141 vias.

ECO round 1
-----------

On top-route-4's extraction: setup -54.8 ps and hold +1.5 ps (the flow's own timing at the slow and
fast corners) before the round.

- Every port that met logic directly got a buffer (11 ports, scan_en and test_mode among them);
  slew and capacitance repair then put in 294 and 58 buffers. The lane inputs' 120 ps limit showed
  test_mode at 1.36 to 1.60 ns at three lanes before the round.
- Clock sinks (clock_sinks.tcl, 70 ps at SS on the extraction): 1,730 register clock pins over,
  124 of 144 leaf drivers sized up; a second pass found 172 pins on 20 drivers that the ladder
  could not size further.
- Clock floor (clock_floor.tcl): the core clock's latest sink read 495.9 ps without derate (a
  lane's latest register), the floor 405.9 ps; the top's own registers read 399.5 to 487.5 ps, so
  7 clock cells took a buffer each, and their registers read 21.8 ps later on average
  (earliest 403.8 ps, before the new nets had parasitics).
- Setup repaired from -54.8 ps on 87 endpoints to +5.1 ps; hold: 539 buffers in the functional
  mode (from -9.3 ps), none needed in shift mode.
- 1,109 cells added or resized; every signal net routed again.

Detailed routing of every signal net: 58 min 4 s, 36.6 GB peak, one marker left (M2 spacing
between a rerouted net and u_lane0's west edge, at 61.55, 91.98 um). On the round's extraction the
flow read setup -29.8 ps and hold -4.1 ps; test_mode still reached three lanes with 1.7 to 1.9 ns
of slew against their 120 ps input limit, its net being constant in both modes.

The second round first stopped in the clock floor: its first buffer took the first round's name,
which dbInst_create refused. Buffers now carry the round's name, and the round was started again.

ECO round 2
-----------

On round 1's extraction, setup -29.8 ps and hold -4.1 ps before the round.

- Slew and capacitance: 43 and 6 buffers. Clock sinks: 345 pins over 70 ps, 16 drivers sized
  up; 172 pins on 20 drivers at the top of the ladder stay.
- Clock floor, now reading the first round's buffers with parasitics: the latest sink 495.2 ps,
  the top's own registers 402.9 to 487.4 ps; one more clock cell delayed (its registers 24.6 ps
  later).
- Setup repaired on 29 endpoints to +7.1 ps (25 cells resized); hold: 172 buffers in the
  functional mode, none needed in shift mode.
- 258 cells added or resized; every signal net routed again: 1 h 05 min, 36.6 GB peak, no marker.

Final stage: supply pins tied (11 dont-touch cells among them), extraction, GDS. The flow's own
timing on the final extraction read setup -12.4 ps (TNS -76.2 ps) and hold +4.5 ps; its worst path
runs from a distributor buffer flop (clock at 504.1 ps) into u_lane2's pins (clock at 197.5 ps at
the pin, with the lane's setup time from its view).

Own checks on the final top
---------------------------

- Skew across the hierarchy (flat block, sign-off's extraction): 90.4 ps at SS, the earliest
  397.7 ps at a distributor buffer flop and the latest 488.1 ps in u_lane0; 90.6 ps at FF. Passes
  (126.5 and 118.8 ps on top-signoff-3).
- Flat timing with the four lanes: functional setup -15.5 ps at SS into u_lane3's
  ``u_ports.rk_data_q[27]`` (fails), functional hold +1.6 ps at FF into u_lane0's
  ``u_ports.in_data_q[24]``; shift mode passes at both corners (hold +6.0 ps at FF).
- Clock-path slew limits in the mode constraints: none set, passes.
- Trunk wire off M6 and M7: 1,156.5 um (M2 168.2, M3 675.0, M4 136.4, M5 176.9 um) against
  10,190 um on M6 and M7; fails, as listed.
- Reserved tracks: none of the 1,890 reserved M7 tracks occupied and no M6 shape over a lane off
  its tracks; passes. SLVT 540 of 106,921 cells (0.51%); channels 5.184 um; scan shift 64 of 64
  chains; four-state reset, no unknown value after any of the three resets: all pass.

Sign-off
--------

``signoff run signoff/pdcp_engine.toml -j 12 --out build/signoff/pdcp_engine --record``, 41 min:
SIGNOFF FAIL, 21 checks pass (grid, lvs, ir, power, macros, levels, parasitics, corners, sdc,
constrained, routing among them); the row went to ``runs/signoff.csv``.

- equiv, rtl and gatesim fail. equiv finds the register ``u_control.u_dispatcher.entry_count[2][8]``
  different from the RTL, and the stalls bench fails on the final netlist at every seed (lane 2
  took one of the eight PDUs that pin the round-key entries). Read stage by stage in the
  databases: on 4_place the XNOR ``_143450_`` reads entry_count[2][8] through placement's buffer
  ``load_slew13876``; on 5_cts that buffer's input is on ``eval_wins[3][0]``. The buffer fed both
  logic and the path to scan_out[...] from the chain's old last flop, and the tree stage's scan
  reorder re-pointed it to the chain's new last flop. scan_reorder.tcl now walks back from the port
  only through buffers whose output serves the scan path alone (commit a37100e, not yet run); the
  top must be built again from the tree stage.
- drc: 24 markers of M7.AUX.3 (M7 may not bend) at 204.42 to 204.45, 63.80 to 63.85 um, over
  u_lane1 near its south edge; the router reported none. Cause not read.
- slack (open): setup -12.4 ps at SS on 10 of 54,282 endpoints (TNS -76.2 ps), the worst from the
  key schedule's ``rdata[27]`` to ``u_lane3/rk_data[27]``; hold +8.1 ps at FF.
- electrical (open): 7 pins over at SS, the worst wire14341/A at 428 ps and wire13791/A at 421 ps
  (both over it before the second round as well), three clock-gate SE pins at 331 to 338 ps, and
  u_lane1/in_data[40] at 124 ps against the lane's 120 ps.
- clocks (open): 106 of 25,623 register clock pins over 60 ps at TT, up to 80.6 ps.
- ir: passes, 0.32% on VDD and 0.58% on VSS (estimates: the SRAMs' power is Liberty's and the
  stated 1.5 mW); its pending row is removed.

After the fix
-------------

The tree stage was run again by make with the fixed reorder (top-cts-13, 8 threads, 14 min):
setup +0.16 ps, hold +10.0 ps, 3,246 hold buffers, as on top-cts-12. The XNOR ``_143450_`` again
reads entry_count[2][8] through ``load_slew13876``. Both netlists were written from the databases
(4_place and 5_cts) and every input pin of every logic cell other than SI, SE and clock pins was
traced back through buffers to its first logic driver: of 183,557 pins, 14 differ, all in seven
pairs on the same cell (OA211 B/C, NOR2 A/B, OR4 A/D, OR3 A/B and three AOI21 A1/A2), which are
the repair's swaps of commutative inputs; one more row is an SRAM's bus that the script does not
split. Global routing and the stages after it were not run.

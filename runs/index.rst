Runs
====

One row a run that decided something. Figures are at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and the stated uncertainty; before the clock tree the clocks are ideal. Figures that rest on
the SRAMs' typical-only model are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lane-synth-1
     - pdcp_lane
     - synthesis
     -
     -
     -
     -
     -
     - 5,005 (38,317 cells)
     - :doc:`lane-synth-1`
   * - lane-place-1
     - pdcp_lane
     - global placement, repair, legal
     - +51.0
     - 0
     - -10.1
     - not routed
     - not routed
     - 5,840 placed
     - :doc:`lane-place-1`
   * - lane-place-2
     - pdcp_lane
     - global placement, repair, legal
     - +59.5
     - 0
     - -14.2
     - not routed
     - not routed
     - 5,840 placed, 47% of the core
     - :doc:`lane-place-2`
   * - top-synth-1
     - pdcp_engine
     - synthesis
     -
     -
     -
     -
     -
     - about 13,600 (96,346 cells)
     - :doc:`top-synth-1`
   * - mutants-1
     - both
     - mutation check
     -
     -
     -
     -
     -
     - top 76.7% (missed), then 86.7% with better tests; lane passed
     - :doc:`mutants-1`
   * - top-place-1
     - pdcp_engine
     - timing repair after placement; legal check failed, not saved
     - -228.3
     - -3,717
     - not read
     - not routed
     - not routed
     - 16,714 placed, 45% of the free area
     - :doc:`top-place-1`
   * - top-place-2
     - pdcp_engine
     - global placement, repair, legal
     - +0.5 (fabric +194.5)
     - 0
     - -9.9 before the tree
     - not routed
     - not routed
     - 15,760 placed, 36% of the free area
     - :doc:`top-place-2`
   * - lane-cts-1
     - pdcp_lane
     - clock tree, repair; global route, repair
     - +5.5 (tree), -0.4 (global route)
     - 0, -0.4
     - +8.1, -2.6
     - 0
     - not routed
     - 8,414 (51% of the core)
     - :doc:`lane-cts-1`
   * - lane-route-1
     - pdcp_lane
     - detailed route, extraction, GDS
     - -0.6
     - -0.6
     - +1.5
     - 0
     - 0 router markers
     - 8,524 (52% of the core)
     - :doc:`lane-route-1`
   * - coverage-1
     - both
     - coverage
     -
     -
     -
     -
     -
     - lines 99.9% and 99.9%, branches 99.9% and 99.9%
     - :doc:`coverage-1`
   * - lane-signoff-1
     - pdcp_lane
     - full sign-off run
     - -0.6
     - -0.6
     - +1.5
     - 0
     - 0
     - 51.9% of the core; FAIL on 9 checks
     - :doc:`lane-signoff-1`
   * - top-cts-1
     - pdcp_engine
     - clock tree, stopped in hold repair
     - not read
     -
     - -169 (22,171 endpoints)
     - not routed
     - not routed
     - register clock spread 475 ps
     - :doc:`top-cts-1`
   * - lane-signoff-2
     - pdcp_lane
     - ECO round, full sign-off run
     - +7.9
     - 0
     - -3.2 (one endpoint)
     - 0
     - 0
     - 52.0% of the core; FAIL on 4 checks
     - :doc:`lane-signoff-2`
   * - top-groute-1
     - pdcp_engine
     - global route; repair stopped
     - -365 (before repair)
     - -44,365
     - -267, not repaired
     - 129 iterations without converging, then 0 with the clock spacing rule off
     - not routed
     -
     - :doc:`top-groute-1`
   * - lane-signoff-3
     - pdcp_lane
     - second ECO round, full sign-off run
     - +8.4
     - 0
     - +8.5
     - 0
     - 0
     - 52.0% of the core; open on rtl and ir, 16 slew pins
     - :doc:`lane-signoff-3`
   * - top-cts-2
     - pdcp_engine
     - balanced tree, chains by clock leaf, setup and hold repair
     - -118.4
     - -2,002
     - -67.1, after 15,915 hold buffers
     - not routed
     - not routed
     - core registers clocked 570 to 740 ps
     - :doc:`top-cts-2`
   * - top-groute-2
     - pdcp_engine
     - global route, no repair
     - -211.7
     - -42,442
     - -103.5
     - 0
     - not routed
     - 28.7% of routing resources used
     - :doc:`top-groute-2`
   * - lane-route-2
     - pdcp_lane
     - rebuild from synthesis to detailed route; ir, electrical and slack checks
     - -11.2
     - -19.2
     - +3.8
     - 0
     - 0 router markers
     - 51.5% of the core; ir 0.72%, rtl passes on the placed lane
     - :doc:`lane-route-2`
   * - lane-signoff-4
     - pdcp_lane
     - rebuild from synthesis, two ECO rounds, GDS, views, full sign-off run with --record
     - +2.5
     - 0
     - +10.0
     - 0
     - 0 (router and deck)
     - 6,123 of cells, 51.6% of the core; SIGNOFF PASS
     - :doc:`lane-signoff-4`
   * - mutants-3
     - both
     - bench, mutants and coverage with the new tests
     -
     -
     -
     -
     -
     - lane 96.7% / 85%, top 90% / 100% of mutants caught
     - :doc:`mutants-3`
   * - mutants-4
     - pdcp_engine
     - k-induction of the two surviving mutants against the RTL
     -
     -
     -
     -
     -
     - SRAM read flag equivalent where its data is used; lane phase gate not proved
     - :doc:`mutants-4`
   * - top-grid-2
     - pdcp_engine
     - grid stage and static analysis on the top-signoff-1 cells
     -
     -
     -
     -
     -
     - estimated drop 0.37% VDD, 0.58% VSS
     - :doc:`top-grid-2`
   * - top-signoff-1
     - pdcp_engine
     - detailed route (no ECO round), GDS, full sign-off run
     - -236.9
     - -42,332
     - -102.1
     - 0
     - 0 (router and deck)
     - 18,509 of cells, 119,550 placed; 17 checks pass, 12 fail
     - :doc:`top-signoff-1`
   * - top-place-3
     - pdcp_engine
     - synthesis keeping registers, placement with the lanes' strips out of the rows
     - +3.3
     - 0
     - -19.7 before the tree
     - not routed
     - not routed
     - 96,281 cells at synthesis
     - :doc:`top-cts-3`
   * - top-cts-7
     - pdcp_engine
     - own H-tree trunk along column and band, gates split, balance, repair
     - -0.6
     - -1
     - +9.8, after 6,178 hold buffers
     - not routed
     - not routed
     - core registers clocked 415 to 522 ps
     - :doc:`top-cts-7`
   * - top-groute-3
     - pdcp_engine
     - global route of top-cts-7
     - -38.7
     - -3,016
     - -12.2
     - 0
     - not routed
     - 88,374 um2 of cells at 77% of the rows
     - :doc:`top-cts-7`
   * - top-cts-8
     - pdcp_engine
     - as top-cts-7, chains ordered by clock arrival
     - +0.1
     - 0
     - +10.0, after 3,955 hold buffers
     - not routed
     - not routed
     - 88,221 um2 of cells at 76% of the rows
     - :doc:`top-cts-7`
   * - top-groute-4
     - pdcp_engine
     - global route of top-cts-8
     - -83.4
     - -13,116
     - -12.1
     - 0
     - not routed
     - 88,221 um2 of cells
     - :doc:`top-cts-7`
   * - lane-route-3
     - pdcp_lane
     - detailed route with trunk guides; first ECO round stopped (DRT-1231)
     - -30.7
     -
     - +3.0
     - 0
     - 0 after routing
     - trunk off M5/M6 232 um (was 514)
     - :doc:`lane-route-3`
   * - lane-route-4
     - pdcp_lane
     - trial: M3/M4 keep-outs around the trunk cells, routing stopped in its first iteration
     -
     -
     -
     -
     - 67,282 markers at 80% of the first iteration
     -
     - :doc:`lane-route-4`
   * - lane-route-5
     - pdcp_lane
     - trial: the trunk nets routed alone
     -
     -
     -
     -
     - 0 markers
     - trunk off M5/M6 235 um
     - :doc:`lane-route-4`
   * - lane-signoff-5
     - pdcp_lane
     - two ECO rounds, final, GDS, views; signoff --record: SIGNOFF PASS
     - +5.1
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 6,127
     - :doc:`lane-signoff-5`
   * - top-cts-9
     - pdcp_engine
     - as top-cts-8, gates of at most 20 registers, up to ICGx3
     - +0.9
     - 0
     - +9.8, after 3,676 hold buffers
     - not routed
     - not routed
     - core registers clocked 420 to 538 ps
     - :doc:`top-cts-7`
   * - top-groute-5
     - pdcp_engine
     - global route of top-cts-9
     - -109.6
     - -4,239
     - -7.7
     - 0
     - not routed
     - 88,255 um2 of cells
     - :doc:`top-cts-7`
   * - top-groute-6
     - pdcp_engine
     - global route of top-cts-9 with repair
     - -4.3
     - -10
     - +4.7
     - 0
     - not routed
     - 2,886 slew and 239 hold buffers added
     - :doc:`top-cts-10`
   * - top-place-5
     - pdcp_engine
     - floorplan, grid and placement on lane-signoff-5's views
     - +1.0
     - 0
     - -26.7 before the tree
     - not routed
     - not routed
     - 87,255 um2 of cells
     - :doc:`top-cts-10`
   * - top-cts-10
     - pdcp_engine
     - clock stage with gates lifted off late leaves
     - -370.5
     - -1,721
     - +9.7
     - not routed
     - not routed
     - core registers clocked 424 to 566 ps
     - :doc:`top-cts-10`
   * - top-cts-11
     - pdcp_engine
     - clock stage, leaf delay in front of registers only
     - +0.07
     - 0
     - +9.7, after 3,638 hold buffers
     - not routed
     - not routed
     - core registers clocked 424 to 497 ps
     - :doc:`top-cts-10`
   * - top-groute-7
     - pdcp_engine
     - clock-pin sizing, global route and one repair pass
     - -140.0
     - -13,779
     - +8.1
     - 0
     - not routed
     - 552 clock drivers sized up
     - :doc:`top-cts-10`
   * - top-groute-8
     - pdcp_engine
     - as top-groute-7, sized cells legalized, two repair passes
     - +0.015
     - 0
     - +9.05
     - 0
     - not routed
     - 2,840 slew and 292 hold buffers added
     - :doc:`top-cts-10`
   * - top-route-2
     - pdcp_engine
     - detailed route of top-groute-7, own extraction
     - -140.9
     - -14,266
     - -7.6
     - 0
     - 0 markers
     - trunk off M6/M7 1,136 um; reserved tracks clear
     - :doc:`top-cts-10`
   * - top-groute-9
     - pdcp_engine
     - global route with two repair passes, by make
     - +0.015
     - 0
     - +9.05
     - 0
     - not routed
     - same figures as top-groute-8
     - :doc:`top-signoff-2`
   * - top-route-3
     - pdcp_engine
     - detailed route, 12 threads, 1 h 15 min, extraction
     - -42.5
     - -639
     - -13.1 at the flow's fast corner
     - 0
     - 0 markers
     -
     - :doc:`top-signoff-2`
   * - top-eco-1
     - pdcp_engine
     - ECO round (585 cells); detailed routing stopped twice on DRT-1231
     -
     -
     -
     -
     - stopped
     -
     - :doc:`top-signoff-2`
   * - top-route-4
     - pdcp_engine
     - trial: the trunk nets routed alone from top-groute-9
     -
     -
     -
     -
     - 0 markers
     - trunk off M6/M7 1,097 um
     - :doc:`top-signoff-2`
   * - top-signoff-2
     - pdcp_engine
     - final stage on top-route-3, GDS, full sign-off run without --record
     - -42.5
     - -639
     - -6.7
     - 0
     - 0 (router and deck)
     - 17,110 um2 of cells (the command's figure); 18 checks pass; skew 124.6 ps, trunk off M6/M7 1,229.6 um
     - :doc:`top-signoff-2`
   * - top-eco-2
     - pdcp_engine
     - first ECO round on top-route-3, every signal net routed again
     - -14.2 (next extraction)
     -
     - -13.0
     - none
     - 0
     - 595 cells added or resized
     - :doc:`top-signoff-3`
   * - top-eco-3
     - pdcp_engine
     - second ECO round, every signal net routed again
     - -5.9 (final extraction)
     - -17
     - -13.2 (flow's fast corner)
     - none
     - 0
     - 96 cells added or resized
     - :doc:`top-signoff-3`
   * - top-signoff-3
     - pdcp_engine
     - final, GDS, sign-off with --record
     - -5.9
     - -17
     - +9.0 at FF
     - none
     - 0 (drc passes)
     - 17,164 (105,833 cells); SIGNOFF FAIL: record (row written), open ir, slack, clocks, electrical
     - :doc:`top-signoff-3`
   * - top-ir-1
     - pdcp_engine
     - static drop trial on top-signoff-2's layout
     -
     -
     -
     -
     -
     - VDD 1.92% as the abstract gives the lanes' pins, 0.35% with pieces (estimates)
     - :doc:`top-ir-1`
   * - lane-signoff-6
     - pdcp_lane
     - sign-off with --record on the changed views
     - +5.1
     - 0
     - +10.0
     - none
     - 0
     - SIGNOFF PASS
     - :doc:`lane-signoff-6`
   * - top-place-6
     - pdcp_engine
     - floorplan, grid and placement on lane-signoff-6's views
     - -3.6
     -
     - -29.4 before the tree
     - not routed
     - not routed
     - 87,383 um2; static drop 0.31% VDD, 0.58% VSS on the placed cells (estimates)
     - :doc:`top-place-6`
   * - top-cts-12
     - pdcp_engine
     - clock stage on top-place-6
     - +0.16
     - 0
     - +10.0, after 3,246 hold buffers
     - not routed
     - not routed
     - core registers clocked 420 to 499 ps (placement parasitics)
     - :doc:`top-place-6`
   * - top-groute-10
     - pdcp_engine
     - global routing on top-cts-12, two repair passes: stopped
     - -170.8 first route, +0.026 after the second pass
     - -6,562 first route
     - -6.6, then met
     - congestion in the second pass's reroute (GRT-0116)
     - not routed
     - 1,426 slew buffers, 263 hold buffers in the first pass
     - :doc:`top-place-6`
   * - top-groute-11
     - pdcp_engine
     - global routing on top-cts-12, two repair passes, last reroute allowed to end congested
     - -170.8 first route, -0.25 saved
     - -0.25 saved
     - +10.0
     - congestion in the second pass's reroute (GRT-0115, size not reported); a full route of the same netlist had none but read -105.2 ps
     - not routed
     - 1,426 slew, 1,235 scan-enable and 268 hold buffers
     - :doc:`top-groute-11`
   * - top-route-4
     - pdcp_engine
     - detailed routing of top-groute-11, then two ECO rounds (clock sinks, clock floor, hold in both modes), final
     - -54.8 routed, -29.8 after round 1, -12.4 final (flow)
     - -76.2 final (flow)
     - +1.5 routed, +4.5 final (flow)
     - 
     - 0 after routing, 1 after round 1, 0 after round 2
     - 1,109 and 258 cells added or resized in the rounds
     - :doc:`top-signoff-4`
   * - top-signoff-4
     - pdcp_engine
     - ``signoff run --record`` on top-route-4's GDS
     - -12.4
     - see record
     - +8.1 at FF
     - 
     - see record
     - equiv, rtl and one gate-level run fail (scan reorder re-pointed a buffer that fed logic); skew across the hierarchy 90.4 ps SS / 90.6 ps FF, passes
     - :doc:`top-signoff-4`
   * - top-cts-13
     - pdcp_engine
     - clock stage on top-place-6 again, with the fixed scan reorder
     - +0.16
     - 0
     - +10.0, after 3,246 hold buffers
     - not routed
     - not routed
     - logic connections of placement kept but for 7 commutative swaps
     - :doc:`top-signoff-4`
   * - top-groute-12
     - pdcp_engine
     - global routing on top-cts-13, two repair passes
     - -118.4 first route, -13.0 saved
     - -26.2 saved
     - +10.0
     - none in the first route; the second pass's incremental reroute gives no size
     - not routed
     - 1,475 slew, 1,218 scan-enable and 69 hold buffers
     - :doc:`top-route-5`
   * - top-route-5
     - pdcp_engine
     - detailed routing of top-groute-12, first ECO round (long-net splits, clock leaf copies, 20 ps setup margin); second round stopped
     - -62.9 routed, -61.7 after round 1 (flow)
     - -1,793 after round 1 (flow)
     - -0.6 routed, -12.9 after round 1 (flow)
     - 
     - 0 after routing, 0 after round 1
     - 1,880 cells added or resized in round 1, 229 of them clock-floor buffers raised by u_lane1's clock pin, 42 ps late on a wandering route
     - :doc:`top-route-5`
   * - top-signoff-5
     - pdcp_engine
     - lane clock nets on direct M6/M5 guides after routing, two ECO rounds, final stage, ``signoff run --record``
     - -42.2 (21 endpoints into u_lane3/rk_inval)
     - -186.5 (flow)
     - +6.3
     - 
     - 0 after each round; drc passes
     - 22 checks pass, slack and electrical (one lane input at 147.7 ps) open; skew 92.5 ps SS, flat setup -45.4 ps
     - :doc:`top-signoff-5`
   * - top-signoff-6
     - pdcp_engine
     - third ECO round on top-signoff-5's second, timing its changed nets on wire estimates merged into the extraction; final stage, ``signoff run --record``
     - +6.2
     - 0
     - +7.0 at FF
     - 
     - 0 after the round; drc passes
     - SIGNOFF PASS (29 checks); own: skew 93.9 ps SS, flat hold -1.2 ps FF, trunk 1,261.8 um off M6/M7, timing model open
     - :doc:`top-signoff-6`
   * - top-flat-1
     - pdcp_engine
     - top-signoff-6 timed flat again with the lanes' port coupling kept (``measure_flat_design.tcl``), and its timing model written again with the inputs' derates
     - +5.1 flat
     - 0
     - +7.0 flat at FF
     -
     -
     - flat timing passes in both modes and corners; skew 93.9 ps SS, 60.6 ps FF; timing model with the inputs' derates: 1,084 (SS) and 448 (FF) of 3,398 port slacks over 10 ps
     - :doc:`top-flat-1`
   * - top-model-1
     - pdcp_engine
     - top-signoff-6's timing model written again: an early-side model for output hold, the resets' latency-free setup, each input's drive out of its checks
     -
     -
     -
     -
     -
     - timing model: 73 (SS) and 82 (FF) of 3,400 port slacks over 10 ps, all ``scan_in`` hold
     - :doc:`top-model-1`
   * - release-build-1
     - pdcp_lane
     - ``make signoff`` from a clean checkout: stopped in the lane's second ECO round (DRT-1231)
     -
     -
     -
     -
     - stopped
     - every ECO round now routes every signal net again
     - :doc:`release-build-1`
   * - release-build-2
     - pdcp_lane
     - ``make signoff`` resumed: the lane through three ECO rounds and its final stage, the top to
       global route; stopped by hand
     - -31.7 (lane, after the third round)
     -
     - +2.8 (lane, after the second round)
     -
     - stopped
     - every lane round now times its changed nets on estimates and repairs to +30 ps, and the
       last rounds repeat until the routed lane meets timing
     - :doc:`release-build-2`
   * - tags-1
     - pdcp_engine
     - bench and function sign-off after the tag count moved to the port
     -
     -
     -
     -
     -
     - 130 PDUs taken with completions held (139 before); top 90% / 100% of mutants caught
     - :doc:`tags-1`
   * - release-build-3
     - pdcp_lane
     - ``make signoff`` from a clean checkout: the lane through two ECO rounds; sign-off of the
       first round fails on slew (5 pins at up to 355.3 ps); the build was lost with its machine
       before the second round was judged
     - +31.9 after the second round (0.0 after the first, -22.3 before ECO)
     -
     - +2.8 after the second round (+3.2 after the first, +3.8 before ECO)
     -
     - 0 after each detailed route
     - 38,129 cells at synthesis; the top synthesized at 96,550; first round signed off in 27
       groups, electrical failed
     - :doc:`release-build-3`
   * - release-build-4
     - pdcp_lane
     - ``make signoff`` from a clean checkout on a new machine: the lane through two ECO rounds,
       its final stage and views; its ``signoff run`` stopped with the machine after 11 groups
       passed; the top reached its global route
     - +31.8 after the second round (-4.3 after the first)
     -
     - +2.9 after the second round (+3.6 after the first)
     -
     - 0 after each detailed route
     - 38,129 cells at synthesis, 44,604 at final; utilization 51.7%, SLVT 0.54%, trunk 283.8 um
       off M5/M6; the top synthesized at 96,550
     - :doc:`release-build-4`
   * - release-build-5
     - pdcp_lane
     - ``make signoff`` from a clean checkout on another new machine: the lane through its first
       ECO round, as release-build-4's; stopped in the second round
     - -4.3 after the first round
     -
     - +3.6 after the first round
     -
     - 0 after the detailed route (532,900 vias)
     - 38,129 cells at synthesis; the top synthesized at 96,550
     - :doc:`release-build-5`
   * - release-build-6
     - pdcp_lane
     - ``make signoff`` from a clean checkout on a third new machine: the lane through its
       detailed route and its first ECO round's DRT-1231 at the same pin as release-build-5's;
       stopped in that round's second try
     - +4.8 at global route
     -
     - +8.4 at global route
     -
     - 0 after the detailed route (532,900 vias)
     - 38,129 cells at synthesis; the top synthesized at 96,550
     - :doc:`release-build-6`
   * - release-build-7
     - pdcp_lane
     - ``make signoff`` from a clean checkout on a fourth new machine: the lane through its
       first ECO round (DRT-1231 retried), as release-build-5's; stopped in the second round
     - -4.3 after the first round
     -
     - +3.6 after the first round
     -
     - 0 after the detailed route (532,900 vias)
     - 38,129 cells at synthesis; the top synthesized at 96,550
     - :doc:`release-build-7`
   * - top-porthold-1
     - pdcp_engine
     - trial top on the lane's tree-stage views with placement estimates, to its tree stage by
       ``make``; the first ECO round's repairs by a copy of the round's script, unrouted
     - +2.7 at the tree stage (estimate)
     -
     - -56.2 before the round's hold repair; +10.0 after ``repair_hold_ports``; RSZ-3009 at
       ``m_axi_awready`` with ``repair_timing -hold`` alone
     - not routed
     - not routed
     - 96,550 cells at synthesis; 34 ports buffered in the round
     - :doc:`top-porthold-1`
   * - top-porthold-2
     - pdcp_engine
     - top-porthold-1's trial top and copy of the first ECO round, with the round's setup repair
       kept; unrouted
     - -14.55 before the round, +20.1 after its setup repair, +15.0 after its hold repair
       (estimates)
     -
     - -55.8 before the round; +10.0 after ``repair_hold_ports``; RSZ-3009 at ``m_axi_awready``
       with ``repair_timing -hold`` alone
     - not routed
     - not routed
     - 34 ports buffered, 1,880 hold buffers
     - :doc:`top-porthold-2`
   * - release-build-8
     - pdcp_lane
     - ``make signoff`` from a clean checkout of ``0d50d85`` (completion-tag RTL and the ECO rounds'
       port-buffer hold repair): the lane through two ECO rounds (DRT-1231 retried in the
       first), as release-build-4's; stopped in its final stage
     - +31.8 after the second round
     -
     - +2.9 after the second round (shift +10.1)
     -
     - 0 after the detailed route (532,900 vias)
     - 38,129 cells at synthesis; the top synthesized at 96,550
     - :doc:`release-build-8`
   * - top-cts-3
     - pdcp_engine
     - tree with the lanes' insertion delay from their view, walk, repair
     - -323.2 (scan ports), -86 with the new constraints
     - -1,273
     - -43.4, after 17,341 hold buffers
     - not routed
     - not routed
     - core registers clocked 514 to 662 ps
     - :doc:`top-cts-3`
   * - top-cts-4
     - pdcp_engine
     - tree with the lanes fed after it, walk, repair; stopped at check_placement
     - not written
     -
     - 14,544 hold buffers
     - not routed
     - not routed
     - core registers clocked 347 to 699 ps
     - :doc:`top-cts-3`
   * - top-cts-5
     - pdcp_engine
     - tree with the clock gates moved to the leaf level, repair
     -
     -
     - 16,875 hold buffers
     - not routed
     - not routed
     - core registers clocked 346 to 617 ps
     - :doc:`top-cts-3`
   * - top-cts-6
     - pdcp_engine
     - tree with the clock gates moved to their target arrival, repair
     - -33.4
     - -33
     - -214.1, after 16,451 hold buffers
     - not routed
     - not routed
     - core registers clocked 342 to 623 ps
     - :doc:`top-cts-3`
   * - top-place-4
     - pdcp_engine
     - floorplan, strengthened grid and placement on lane-signoff-4's views
     - +0.2
     - 0
     - -24.0 before the tree
     - not routed
     - not routed
     - 96,281 cells at synthesis
     - :doc:`top-cts-3`

RTL freeze
----------

The RTL is frozen as of commit ``e73811c`` (the last change to ``rtl/``), declared here after the
first full pass: the routed lane and its sign-off runs, the placed top with its first clock tree, a
bench covering over 99% of lines and branches at both levels, and both mutant bars met. From here
on a change to ``rtl/`` needs a reason from a report, a review or a failing test, and CI runs the
coverage check. The outline joins the limits from the routed lane: at 53% utilization the lane's
8,547 um2 of cells, taps and SRAMs need a 16,126 um2 core, 96.6 x 172.8 um with the same height,
which still takes 12 steps of the 8.64 um grid with its channel, so the block stays 483.84 x 241.92
um (2:1).

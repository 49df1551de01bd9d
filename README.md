# Suwannee-PDCP

Suwannee-PDCP is the uplink PDCP ciphering and integrity engine of a 5G handset modem, built in
ASAP7 for a 1.06 GHz core clock. A command stream brings PDU descriptors, keys and bearer contexts;
the engine gathers plaintext over an AXI4 read port, ciphers it (EEA0/1/2) and protects it
(EIA0/1/2) in four cipher lanes, writes ciphertext over an AXI4 write port and returns one
completion per PDU, in order, with its MAC-I. The top, `pdcp_engine`, holds the command parser, key
expander, descriptor pool, dispatcher, data movers, completion reorder and the fabric crossings;
each lane, `pdcp_lane`, holds an AES-128 round datapath, a SNOW 3G generator with EIA1, and a
sequencer that suspends a PDU whose data has not arrived. Both levels are hardened.

![Routed top with its four lanes](runs/top-signoff-6.png)

The specification is in [doc/specification.rst](doc/specification.rst), what is seen at the ports
in [doc/interface.rst](doc/interface.rst), and the runs in [runs/index.rst](runs/index.rst).

## Status

The lane's layout, routed with the trunk's guides held to the tree cells, gives SIGNOFF PASS with
every check of the command (lane-signoff-5, and again on its changed views, lane-signoff-6), and its own checks pass but one, the clock trunk,
which still has 281 um of wire on M2 to M4 beside the tree buffers' pins, so the lane is not done
either. Three attempts have missed it (trunk guides, keep-outs around the tree cells, the trunk routed alone), and it stays
listed: the router steps between the lane's M3 and M5 tracks, which never line up, on either side
of a pin (runs/lane-route-4.rst).

The top, built by `make` from the fixed tree stage (top-cts-13) with the lanes' clock nets on direct
M6 routes, two ECO rounds (top-signoff-5) and a third that times the nets it changes on wire
estimates merged into its input's extraction (flow/scripts/eco_wires.tcl), then the final stage
and the GDS, gives setup +6.2 ps at SS and hold +7.0 ps at FF in the command's own timing, with no
slew, capacitance or fanout violation (top-signoff-6, runs/top-signoff-6.rst). `signoff run --record` gives **SIGNOFF PASS** at the top
with all 29 checks, as it does at the lane (lane-signoff-6).
Its own checks: scan shift 64 of 64 chains, four-state reset, reserved tracks, SLVT share, channels,
skew across the hierarchy (93.9 ps at SS, 60.6 ps at FF) and flat timing with the
four lanes' netlists and parasitics (setup +5.1 ps at SS, hold +7.0 ps at FF, both modes) pass. No
mode sets a clock-path slew limit, so the clock-pin slew is judged by the sign-off command alone. The
clock trunk (1,261.8 um off M6 and M7) and the timing model against the flat block (73 of 3,400
port slacks over 10 ps at SS, all of them `scan_in` hold; top-model-1) miss, and are listed, so the block is **not signed
off**. The flat timing's earlier hold miss of 1.2 ps came from the flat reading, which dropped the
coupling capacitance on the lanes' port nodes; the reading now keeps it and checks every port net
against both levels' extractions (top-flat-1, runs/top-flat-1.rst).

A build from a clean checkout (`make signoff`, the run for release 1.0) has not finished yet. Its
first attempt stopped in the lane's second ECO round on a pin that the router gave no access point
(DRT-1231), so every ECO round now routes every signal net again at both levels, as the top's
rounds already did; the lane's rounds of lane-signoff-6 did not, so the rebuilt lane will differ
from it. The figures below are those of lane-signoff-5/6 and top-signoff-6 until that run is
recorded.

Targets against measured results, at the slow corner (SS, 0.63 V, 100 C) unless stated. Every
figure names the run record it comes from, in the commit that added that record. Figures before
the clock tree have ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 943 ps, every mode and corner | +5.1 ps setup at SS, +10.0 ps hold at FF, extracted | lane-signoff-5 |
| Core and fabric clocks, top | 943 ps and 1250 ps | after three ECO rounds: setup +6.2 ps at SS, hold +7.0 ps at FF, extracted, in both modes; flat with the four lanes: setup +5.1 ps at SS, hold +7.0 ps at FF, in both modes | top-signoff-6, top-flat-1 |
| Clock skew across the hierarchy | 100 ps | 93.9 ps at SS, 60.6 ps at FF over every register and macro of the flattened block; the lane alone 48.4 ps | top-flat-1, lane-signoff-5 |
| Slew, capacitance, fanout | Liberty's limits | lane: none over; top: none over at any corner, lane inputs within their 120 ps; every port has a buffer | lane-signoff-4, top-signoff-6 |
| AES rate at 16 S-boxes | at most 22 cycles a block | 22 (`aes_cycles_per_block`) | bench `+test=workload` |
| S-boxes per round | 8 to 16 | 16; 8 misses 943 ps by 383 ps in the AES unit | lane-synth-1 |
| SNOW 3G rate | 1 cycle a 32-bit word | 1.0 within the 200-cycle read latency; 2.05 at 400 ns | bench `+test=workload` |
| EIA1 rate | 4 cycles a 64-bit block | 4.0 | bench `+test=workload` |
| Lane size | about 26,000 cells (52,000 allowed) | 38,125 cells at synthesis | lane-signoff-4 |
| Top size | 90,000 cells, corrected at trial synthesis (135,000 allowed) | 96,272 cells at synthesis | top-place-3 (`signoff run --only size`) |
| Lane utilization | 53% routed | 51.7% | lane-signoff-5 |
| Outline | 2:1 | 483.84 x 241.92 um, lanes 98.496 x 172.8 um | runs/index.rst (RTL freeze) |
| Channels between lanes | at most 12 um | 5.184 um | top-place-2 (floorplan check), top-signoff-6 |
| SLVT share | at most 35% | lane 0.42%, top 0.51% of 108,466 cells (routed) | lane-signoff-5, top-signoff-6 |
| Clock trunks on M5/M6 (lane), M6/M7 (top) | all trunk wire | lane: 281 um on M2 to M4 beside pin access, 5,161 um on M5 and M6, three attempts missed; top: 1,261.8 um on M2 to M5 (M2 175.4, M3 715.5, M4 167.4, M5 203.6 um) against 10,437 um on M6 and M7, three attempts missed: **missed** | lane-signoff-5, lane-route-4, top-signoff-6 |
| Reserved tracks | no wire on them | lane: none on the 540 reserved M6 tracks; top: none on the 1,890 reserved M7 tracks and no M6 shape over a lane off its tracks | lane-signoff-5, top-signoff-6 |
| Top timing model against the flat block | within 10 ps (own bound) | with an early-side model for output hold, the resets' latency-free setup and the inputs' drives out of their checks: 73 of 3,400 port slacks over 10 ps at slow, 82 at fast, all at `scan_in` hold, up to 37.1 ps optimistic (the lanes' chains) and 22.8 ps pessimistic; every output, data input and reset within 10 ps: **missed**; clock insertion within 13.8 ps of the flat at slow and equal at fast | top-model-1 |
| Static IR drop | 1% a level, 1.5 mW a SRAM | lane 0.72% VDD; top 0.32% VDD and 0.58% VSS (1.92% and 1.91% on top-signoff-3, 4.58% and 4.71% on top-signoff-1); estimates, as the SRAMs' power is Liberty's and the stated 1.5 mW | lane-signoff-4, top-signoff-6 |
| RTL against netlist | proved | lane: passes on the final netlist; top: passes on the final netlist (`equiv`) | lane-signoff-4, top-signoff-6 |
| Coverage | 90% of lines and branches | top 99.93% and 99.94%, lane 100% and 100% with its unit bench | mutants-3, lane-signoff-4 |
| Mutants caught | 85% of 30, 70% of 20 | top 90% and 100%, lane 96.7% and 85% | mutants-3, lane-signoff-4 |
| Scan shift, four-state reset | every chain, no unknown control output | lane 8 of 8 on the final lane, top 64 of 64 on the final top; no unknown output after any reset | lane-signoff-5, top-signoff-6, CI (`check-scan-*`, `check-xprop-*`) |

## RTL freeze

The RTL is frozen from the commit that declares it in `runs/index.rst`. Later changes need a reason
from a report, a review or a failing test, and coverage runs in CI from here on.

## Building and testing

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
slang, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`, and the mutant proofs need SymbiYosys (`sby`).

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane through placement, the floorplan check and its bad-input case, `signoff run --early` at both levels, the four-state and scan shift checks with their bad inputs, and the merge of an ECO round's wire estimates into an extraction with its bad input |
| `make final-lane`, `make final-top` | a level from synthesis to its routed database and GDS in `build/LEVEL/` |
| `make views-lane` | the lane's hand-off views, as `make views` writes them for each level; the top's floorplan reads its abstract LEF and Liberty files |
| `make views` | each level's hand-off in `build/LEVEL/views/`: GDS, abstract LEF, Liberty at slow, fast and typical (the top's with an early-side model at each), netlist, SPEF and the SDC of each mode, with the abstract checked against the layout and the top's Liberty against the flat block at slow and fast (`build/LEVEL/reports/abstract.txt`, `build/pdcp_engine/reports/timing_model_CORNER.txt`); `make views-fails` runs both checks on their bad inputs |
| `make reports` | each level's clock trunk wire by layer and reserved-track occupancy from its final database, in `build/LEVEL/reports/`, and the two hand-off figures in `handoff_figures.txt`, which must both be zero; `make reports-fails` runs the bad inputs |
| `make signoff` | every level to GDS, `signoff run` at both levels, and every own check with its bad input |
| `make measure`, `make check-scan-top`, `make check-xprop-top` | the own checks: utilization, channels, SLVT share, trunk wire by layer, reserved tracks, skew and flat timing across the hierarchy, scan shift, four-state reset |
| `make model` | the Murphi models of the ordering rules |
| `tests/unit/*/run.sh` | the unit benches of the lane cores, the lane, the fabric side and the data path |
| `tests/formal/mutant_equivalence.sh [PATCH...]` | k-induction of a mutant patch against the RTL (by default the two surviving top mutants); ends `FORMAL FAIL` while the lane's phase-gate mutant is not proved (runs/mutants-4.rst) |

The flow's stages are synthesis, floorplan, power grid, placement, clock tree, global route,
detailed route, ECO and final, each saving a database. `build/` may be a link to a cache folder;
each stage redoes its work only when the content of its inputs changes.

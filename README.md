# Suwannee-PDCP

Suwannee-PDCP is the uplink PDCP ciphering and integrity engine of a 5G handset modem, built in
ASAP7 for a 1.06 GHz core clock. A command stream brings PDU descriptors, keys and bearer contexts;
the engine gathers plaintext over an AXI4 read port, ciphers it (EEA0/1/2) and protects it
(EIA0/1/2) in four cipher lanes, writes ciphertext over an AXI4 write port and returns one
completion per PDU, in order, with its MAC-I. The top, `pdcp_engine`, holds the command parser, key
expander, descriptor pool, dispatcher, data movers, completion reorder and the fabric crossings;
each lane, `pdcp_lane`, holds an AES-128 round datapath, a SNOW 3G generator with EIA1, and a
sequencer that suspends a PDU whose data has not arrived. Both levels are hardened.

![Routed top with its four lanes](runs/top-signoff-1.png)

The specification is in [doc/specification.rst](doc/specification.rst), what is seen at the ports
in [doc/interface.rst](doc/interface.rst), and the runs in [runs/index.rst](runs/index.rst).

## Status

The lane is signed off: its layout, routed with the trunk's guides held to the tree cells, gives
SIGNOFF PASS with every check (lane-signoff-5), and its own checks pass but one, the clock trunk,
which still has 281 um of wire on M2 to M4 beside the tree buffers' pins (514 um before the guides,
lane-signoff-4).

The top is **not signed off**. Its last routed layout (top-signoff-1) was judged before this pass.
It has since been built again by `make` on the views and GDS that lane-signoff-5 judged, with its
registers kept in synthesis and its logic out of the strips around the lanes, and with a clock
trunk of its own: an H-tree placed by script along the west column and the south band, the tree
builder working only below its taps, clock gates split, sized and lifted off late leaves, and
leaf delay buffers in front of the registers that come early (top-cts-11). The core registers are
clocked at 424 to 497 ps (placement parasitics, SS) in place of 514 to 662 ps with the tree
builder's own tree, and the clock stage needs 3,638 hold buffers in place of 17,341, about 2,200
of them behind the AXI and command input ports, whose hold budget counts from the mean fabric clock
arrival. Leaf drivers are sized up before global routing so that register clock pins stay under
the 60 ps limit at TT, and global routing repairs timing in two passes: a trial of that stage ends
at +0.015 ps setup and +9.05 ps hold with no overflow (top-groute-8). The top routed in this
pass (top-route-2) started from the stage's one-pass form and reads -140.9 ps on its own
extraction. It routed with no marker and clears the reserved tracks, but is not carried on, and
no top has been given an ECO round or judged by the command since top-signoff-1. Every open item stands
in `signoff/pending` with its figure and cause. The RTL is frozen (see below). Of our own checks,
the scan shift, four-state, utilization, channel, SLVT and reserved-track checks pass on the lane;
the trunk checks of both levels, the top's reserved-track check and the skew across the hierarchy
fail on the last routed top.

Targets against measured results, at the slow corner (SS, 0.63 V, 100 C) unless stated. Every
figure names the run record it comes from, in the commit that added that record. Figures before
the clock tree have ideal clocks and estimated wires. Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 943 ps, every mode and corner | +5.1 ps setup at SS, +10.0 ps hold at FF, extracted | lane-signoff-5 |
| Core and fabric clocks, top | 943 ps and 1250 ps | routed, no ECO round: setup -236.9 ps at SS, hold -102.1 ps at FF: **missed**; rebuilt top (not yet routed to the end): +0.07 ps setup after the clock stage with 3,638 hold buffers, +0.015 ps setup and +9.05 ps hold after global routing with two repair passes | top-signoff-1, top-cts-11, top-groute-8 |
| Clock skew across the hierarchy | 100 ps | 208.0 ps at SS, 182.7 ps at FF over every register and macro of the flattened block: **missed**; the lane alone 48.4 ps (lane-signoff-5); on the rebuilt top's own trunk (placement parasitics, not routed) the core registers span 424 to 497 ps and the lanes' registers about 450 ps at SS | top-signoff-1, lane-signoff-5, top-cts-11 |
| Slew, capacitance, fanout | Liberty's limits | lane: none over; top: 4,134 pins over (no ECO round): **missed** | lane-signoff-4, top-signoff-1 |
| AES rate at 16 S-boxes | at most 22 cycles a block | 22 (`aes_cycles_per_block`) | bench `+test=workload` |
| S-boxes per round | 8 to 16 | 16; 8 misses 943 ps by 383 ps in the AES unit | lane-synth-1 |
| SNOW 3G rate | 1 cycle a 32-bit word | 1.0 within the 200-cycle read latency; 2.05 at 400 ns | bench `+test=workload` |
| EIA1 rate | 4 cycles a 64-bit block | 4.0 | bench `+test=workload` |
| Lane size | about 26,000 cells (52,000 allowed) | 38,125 cells at synthesis | lane-signoff-4 |
| Top size | 90,000 cells, corrected at trial synthesis (135,000 allowed) | 96,272 cells at synthesis | top-place-3 (`signoff run --only size`) |
| Lane utilization | 53% routed | 51.7% | lane-signoff-5 |
| Outline | 2:1 | 483.84 x 241.92 um, lanes 98.496 x 172.8 um | runs/index.rst (RTL freeze) |
| Channels between lanes | at most 12 um | 5.184 um | top-place-2 (floorplan check) |
| SLVT share | at most 35% | lane 0.42%, top 0.63% of 119,550 cells (routed) | lane-signoff-5, top-signoff-1 |
| Clock trunks on M5/M6 (lane), M6/M7 (top) | all trunk wire | lane: 281 um on M2 to M4 beside pin access, 5,161 um on M5 and M6 (514 um before the trunk guides); top: 9,680 um on M2 to M5 on its last routed layout, 1,136 um against 10,543 um on M6 and M7 on the rebuilt top (routed, not carried on): **missed** | lane-signoff-5, lane-signoff-4, top-signoff-1, top-route-2 |
| Reserved tracks | no wire on them | lane: none on the 540 reserved M6 tracks; top: 8 M6 shapes over the lanes off their tracks on its last routed layout: **missed**; none off the lanes' tracks and none on the 1,890 reserved M7 tracks on the rebuilt top (routed, not carried on) | lane-signoff-5, top-signoff-1, top-route-2 |
| Static IR drop | 1% a level, 1.5 mW a SRAM | lane 0.72% VDD; top 4.58% and 4.71%: **missed**, on the strengthened grid an estimated 0.37% and 0.58% (not yet built into a layout) | lane-signoff-4, top-signoff-1, top-grid-2 |
| RTL against netlist | proved | lane: passes on the final netlist; top: open in its last routed run, its synthesis now keeps registers as the lane's does | lane-signoff-4, top-signoff-1 |
| Coverage | 90% of lines and branches | top 99.93% and 99.94%, lane 100% and 100% with its unit bench | mutants-3, lane-signoff-4 |
| Mutants caught | 85% of 30, 70% of 20 | top 90% and 100%, lane 96.7% and 85% | mutants-3, lane-signoff-4 |
| Scan shift, four-state reset | every chain, no unknown control output | lane 8 of 8 on the final lane, top 64 of 64 on the last routed top; no unknown output after any reset | lane-signoff-5, top-signoff-1, CI (`check-scan-*`, `check-xprop-*`) |

## RTL freeze

The RTL is frozen from the commit that declares it in `runs/index.rst`. Later changes need a reason
from a report, a review or a failing test, and coverage runs in CI from here on.

## Building and testing

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
slang, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`, and the mutant proofs need SymbiYosys (`sby`).

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane through placement, the floorplan check and its bad-input case, `signoff run --early` at both levels, and the four-state and scan shift checks with their bad inputs |
| `make final-lane`, `make final-top` | a level from synthesis to its routed database and GDS in `build/LEVEL/` |
| `make views-lane` | the lane's hand-off views, as `make views` writes them for each level; the top's floorplan reads its abstract LEF and Liberty files |
| `make views` | each level's hand-off in `build/LEVEL/views/`: GDS, abstract LEF, Liberty at slow, fast and typical, netlist, SPEF and the SDC of each mode, with the abstract checked against the layout and the top's Liberty against the flat block at slow and fast (`build/LEVEL/reports/abstract.txt`, `build/pdcp_engine/reports/timing_model_CORNER.txt`); `make views-fails` runs both checks on their bad inputs |
| `make reports` | each level's clock trunk wire by layer and reserved-track occupancy from its final database, in `build/LEVEL/reports/`, and the two hand-off figures in `handoff_figures.txt`, which must both be zero; `make reports-fails` runs the bad inputs |
| `make signoff` | every level to GDS, `signoff run` at both levels, and every own check with its bad input |
| `make measure`, `make check-scan-top`, `make check-xprop-top` | the own checks: utilization, channels, SLVT share, trunk wire by layer, reserved tracks, skew and flat timing across the hierarchy, scan shift, four-state reset |
| `make model` | the Murphi models of the ordering rules |
| `tests/unit/*/run.sh` | the unit benches of the lane cores, the lane, the fabric side and the data path |
| `tests/formal/mutant_equivalence.sh [PATCH...]` | k-induction of a mutant patch against the RTL (by default the two surviving top mutants); ends `FORMAL FAIL` while the lane's phase-gate mutant is not proved (runs/mutants-4.rst) |

The flow's stages are synthesis, floorplan, power grid, placement, clock tree, global route,
detailed route, ECO and final, each saving a database. `build/` may be a link to a cache folder;
each stage redoes its work only when the content of its inputs changes.

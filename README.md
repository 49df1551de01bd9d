# Suwannee-PDCP

Suwannee-PDCP is the uplink PDCP ciphering and integrity engine of a 5G handset modem, built in
ASAP7 for a 1.06 GHz core clock. A command stream brings PDU descriptors, keys and bearer contexts;
the engine gathers plaintext over an AXI4 read port, ciphers it (EEA0/1/2) and protects it
(EIA0/1/2) in four cipher lanes, writes ciphertext over an AXI4 write port and returns one
completion per PDU, in order, with its MAC-I. The top, `pdcp_engine`, holds the command parser, key
expander, descriptor pool, dispatcher, data movers, completion reorder and the fabric crossings;
each lane, `pdcp_lane`, holds an AES-128 round datapath, a SNOW 3G generator with EIA1, and a
sequencer that suspends a PDU whose data has not arrived. Both levels are hardened.

![Routed top with its four lanes, top-signoff-6, from an earlier commit](runs/top-signoff-6.png)

The specification is in [doc/specification.rst](doc/specification.rst), what is seen at the ports
in [doc/interface.rst](doc/interface.rst), and the runs in [runs/index.rst](runs/index.rst).

## Status

The block is **not signed off**. Release 1.0 needs a clean build of both levels from this checkout,
judged by `signoff run` at each level, and that build has not finished.

- The RTL passes its function sign-off on this checkout (`signoff run --only
  lock,design,bench,mutants,coverage`, tags-1), as CI runs it on every landing.
- The lane was built from a clean checkout of this flow through its final stage and views
  (release-build-4, at `839c3a3`). This checkout differs from that commit in records, the
  Makefile's dependencies, two checks, the ECO loop (`flow/scripts/eco_final.sh`), which from
  `0145610` keeps the pins of a round's DRT-1231 tries and begins a round again on the same inputs
  from its last try (from an empty build folder it runs the same tries as before), and the ECO
  rounds' hold repair, which from `ad3426e` lifts the port buffers' dont-touch mark (the lane has
  no port buffers, so its repair is the same). Each detailed route ended with no DRC marker. After two ECO rounds its
  final database reads setup +31.8 ps at SS and hold +2.9 ps. Its `signoff run` passed eleven
  groups, equivalence, LVS, placement, slack, corners, bench and rtl among them, and then stopped
  with its machine before electrical, drc and the others reported, so it gave no verdict. That
  database was lost with its machine. Its repeat, release-build-5, gave the same figures through
  the lane's first ECO round and was lost with the next machine. Release-build-6 repeated them
  again through the lane's detailed route (no marker, 532,900 vias) and stopped in its first ECO
  round. Release-build-7, from a clean checkout of `b443c4c`, has repeated them through the lane's
  first ECO round (setup -4.3 ps, hold +3.6 ps, five pins over the slew limit, as before) and the
  top's synthesis, and stopped in the lane's second round. Release-build-8, from a clean checkout
  of `0d50d85`, has repeated the lane's figures through its global route (setup +4.8 ps, hold
  +8.4 ps, estimates), its detailed route (no marker, 532,900 vias), its first ECO round (setup
  -4.3 ps, hold +3.6 ps, five pins over the slew limit), its second ECO round (setup +31.8 ps,
  hold +2.9 ps, shift hold +10.1 ps, no pin over the slew or capacitance limit, extracted) and the
  top's synthesis, and stopped in the lane's final stage. No stage of the top after its synthesis
  has run in it.
- The top of this checkout, built on the rebuilt lane's views, reached its global route in
  release-build-4 and has not been judged. Its synthesis gives 96,550 cells.
- The top's ECO rounds repair hold with the dont-touch mark of the port buffers lifted for the
  while (`repair_hold_ports` in `flow/scripts/port_buffers.tcl`), since the hold repair stops with
  RSZ-3009 when a port buffer is the only load past a driver that misses hold. CI checks this on a
  small case of its own (`check-port-hold`). On a trial top, built to its tree stage over lane
  views from the lane's tree and timed on placement estimates, a copy of the first round's repairs
  stopped with RSZ-3009 at `m_axi_awready` when run with `repair_timing -hold` alone, and with
  `repair_hold_ports` reached hold +10.0 ps (an estimate) with its 34 port buffers kept
  (top-porthold-1). With the round's setup repair kept ahead of it (setup -14.6 to +20.1 ps), the
  plain repair stopped at the same port and `repair_hold_ports` again reached +10.0 ps, after
  1,880 hold buffers (top-porthold-2). No top layout of this checkout has run an ECO round
  through its route.

Layouts of earlier commits, with ECO rounds and RTL that the checkout no longer runs, gave SIGNOFF
PASS at both levels (lane-signoff-6 at `d6258e1`, top-signoff-6 at `047a4e1`), with the clock trunk
rule missed at both levels and the top's timing model off the flat block. Their records stay in
runs/, and their figures are not quoted below. The clean build of release-build-2 showed that the
lane's ECO rounds of that time moved setup by 30 to 100 ps each time they routed the lane again.
The open items are listed in `signoff/pending` with the runs that last measured them.
`runs/signoff.csv`, the figures that `signoff run` holds a build to, are those recorded by
lane-signoff-6 and top-signoff-6; no build of this checkout has recorded any.

Targets against measured results, at the slow corner (SS, 0.63 V, 100 C) unless stated. Every
figure names the run record it comes from. Figures before the clock tree have ideal clocks and
estimated wires. Figures that rest on the SRAMs' typical-only model are estimates. A row reads "not
measured" where no layout of this checkout has reached the check yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 943 ps, every mode and corner | after two ECO rounds: setup +31.8 ps, hold +2.9 ps (shift +10.1 ps), extracted; `signoff run`'s slack (36 of 36) and corners (11 of 11) groups passed, with no verdict for the run | release-build-4 |
| Core and fabric clocks, top | 943 ps and 1250 ps | not measured | |
| Clock skew across the hierarchy | 100 ps | not measured | |
| Slew, capacitance, fanout | Liberty's limits | lane after two ECO rounds: no pin over the slew or capacitance limit on the ECO loop's count, not judged by `signoff run` (its electrical group did not report); top not measured | release-build-4 |
| AES rate at 16 S-boxes | at most 22 cycles a block | 22 (`aes_cycles_per_block`) | tags-1 (bench `+test=workload`) |
| S-boxes per round | 8 to 16 | 16; 8 misses 943 ps by 383 ps in the AES unit | lane-synth-1 (the lane's RTL is unchanged since) |
| SNOW 3G rate | 1 cycle a 32-bit word | 1.0 within the 200-cycle read latency; 2.05 at 400 ns | tags-1 (bench `+test=workload`) |
| EIA1 rate | 4 cycles a 64-bit block | 4.0 | tags-1 (bench `+test=workload`) |
| Lane size | about 26,000 cells (52,000 allowed) | 38,129 cells at synthesis, 44,604 in the final database | release-build-4 |
| Top size | 90,000 cells, corrected at trial synthesis (135,000 allowed) | 96,550 cells at synthesis | release-build-4 |
| Lane utilization | 53% routed | 51.7% (`make measure-lane`) | release-build-4 |
| Outline | 2:1 | 483.84 x 241.92 um, lanes 98.496 x 172.8 um, set by the floorplan settings | runs/index.rst (RTL freeze) |
| Channels between lanes | at most 12 um | 5.184 um in the floorplan settings; not measured on a layout | |
| SLVT share | at most 35% | lane 0.54% (241 of 44,604 cells); top not measured | release-build-4 |
| Clock trunks on M5/M6 (lane), M6/M7 (top) | all trunk wire | lane: 283.8 um on M2 to M4 outside pin access (M2 28.0, M3 76.8, M4 179.1 um), failed, open in `signoff/pending`; top not measured | release-build-4 |
| Reserved tracks | no wire on them | lane: 0 of 540 reserved M6 tracks occupied; top not measured | release-build-4 |
| Top timing model against the flat block | within 10 ps (own bound) | not measured; open in `signoff/pending` | |
| Static IR drop | 1% a level, 1.5 mW a SRAM | not measured | |
| RTL against netlist | proved | lane: `signoff run`'s equiv and rtl (7 of 7) groups passed, 4 of 18,998 compare points resting on random cycles by the command's own note; top not measured | release-build-4 |
| Coverage | 90% of lines and branches | top 99.93% and 99.94%; lane 100% and 100% with its unit bench | tags-1, release-build-3 |
| Mutants caught | 85% of 30, 70% of 20 | top 90% and 100%; lane 96.7% and 85% | tags-1, release-build-3 |
| Scan shift, four-state reset | every chain, no unknown control output | lane 8 of 8 on its placed netlist, no unknown output after any reset at either level | CI (`check-scan-lane`, `check-xprop-*`) |

## RTL freeze

The RTL is frozen from the commit that declares it in `runs/index.rst`. Later changes need a reason
from a report, a review or a failing test, and coverage runs in CI from here on.

## Building and testing

The tools are those of the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with
slang, Verilator, Icarus Verilog, KLayout and the `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`, and the mutant proofs need SymbiYosys (`sby`).

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane through placement, the floorplan check and its bad-input case, `signoff run --early` at both levels, the four-state and scan shift checks with their bad inputs, the merge of an ECO round's wire estimates into an extraction with its bad input, the naming of the pins that an ECO round's next try routes again, the ECO loop's retry and its resume after a stop, on a stand-in for openroad, and the ECO rounds' hold repair through port buffers with its bad input |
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
detailed route, ECO and final, each saving a database. `build/` may be a link to a cache folder.
Each stage, extraction, lane view and picture redoes its work only when the content of its inputs
changes. The hand-off views and the own checks in `mk/` depend on their scripts by date, so a new
checkout over an old build folder writes them again; none of them feeds a layout stage.

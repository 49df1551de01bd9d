top-signoff-6: a third ECO round on wire estimates, final stage and sign-off
=============================================================================

The top from top-signoff-5's second ECO round (5_eco2, its databases reused: the change below
touches the third round only, by setting), built on by make at 12 threads with the flow of this
record's commit: the third round (5_eco3), the final stage, the GDS and ``signoff run --record``.

Cause
-----

top-signoff-5 missed setup by 42.2 ps (rk_inval[3] into u_lane3) and one lane input's slew
(u_lane0/wo_integ_entry[1], 147.7 ps against 120 ps). Both were made by the second ECO round's own
slew repair, which timed its new nets with their pin capacitance alone, since an ECO round reads
its input's extraction and that knows nothing of nets made after it:

- ``wire23111`` (BUFx2, SLVT), put on the 37.9 fF net after ``wire21597``: its output net read
  2.3 fF and 34.8 ps in the round, and 16.3 fF and 110.6 ps routed. The path read +57.9 ps in the
  round and -42.2 ps routed, 99 ps apart; the nets that the round did not touch moved by less than
  2 ps (the same path timed on the final database with the round's input extraction and with the
  final extraction).
- ``wire23137`` (BUFx3, SLVT), put 60 um from its two loads, one of them the lane input: 24.9 fF
  routed, and the slew rose from 98.0 ps at the driver to 147.7 ps at the pin.

Change
------

- flow/scripts/eco_wires.tcl: a round snapshots the pins of every signal net before its first
  change, and before each check and repair writes a SPEF of estimates for every net whose pins it
  has changed: a branch from the driver to each load over their Manhattan distance, with the kit's
  signal wire RC times 1.30. 1.30 is the ratio of extracted to estimated wire capacitance over the
  first 3,000 two-pin nets of at least 20 um on top-signoff-5's final database (median 1.29,
  quartiles 1.09 and 1.45).
- flow/scripts/spef_merge.py: the timer keeps one set of parasitics per corner, so a second
  ``read_spef`` replaces the first (seen: after reading a four-net file every other net had lost
  its wire). The estimates are therefore merged into the extraction, in place of the changed nets'
  extracted parasitics, and the merged file is read. Matching goes through the extraction's name
  map with escapes left out, since the database keeps some net names with escapes of their own.
  ``make check-spef-merge`` (in CI) checks it on a small case and on a bad input.
- The third round (``eco_wire_rounds``) repairs on that, sizes the lane-input drivers and repairs
  setup and hold once more after the hold buffers are in, and reports its worst paths.
- Also seen, and not fixed: the repair itself drops the extraction of the nets whose drivers it
  resizes. With a 20 ps setup margin it read +20.0 ps at its end and -15.6 ps once the extraction
  and estimates were read again (that first try was stopped before routing); the round now repairs
  to 40 ps, and read the same -15.6 ps after the first repair, so this loss is not what the margin
  buys back.

ECO round 3
-----------

- Input (5_eco2 extraction): setup -42.2 ps, hold +6.3 ps, one lane input at 147.7 ps.
- Clock sinks: 65 pins over 70 ps, 9 leaf drivers sized up. Clock floor: one cell delayed by one
  buffer.
- Slew: 14 buffers on 21 nets; scan-enable tree 8 buffers on 5 nets; no long net split; one lane
  driver sized up (BUFx2 to BUFx3, and to BUFx4 after the hold repair).
- 39 changed nets estimated before the setup repair. Setup from 327 endpoints under the 40 ps
  margin: 148 cells resized, 24 pin swaps; hold: 43 buffers from 41 endpoints.
- With 166 changed nets estimated: setup -15.6 ps, hold +10.0 ps; the second repair resized 3
  cells; at the end, with 159 changed nets estimated: setup -2.4 ps, hold +10.0 ps, no slew or
  capacitance violation.
- 194 cells added or resized; every signal net routed again: 1 h 10 min, 42.9 GB peak, 51,365
  violations after the first iteration and none at the end.

Final stage
-----------

Supply pins tied, 261 supply crossings centred and 117 single vias removed, GDS. The flow's own
timing on the final extraction: setup +6.2 ps, hold +7.0 ps.

Sign-off
--------

``signoff run signoff/pdcp_engine.toml -j 12 --out build/signoff/pdcp_engine --record`` (48 min):
**SIGNOFF PASS**, 29 checks passed; not applicable: frozen, antenna, rebuilt, faults, record.
A first run of the same database, stopped after about 15 minutes, had slack and electrical fail only on
their pending rows, which were then removed. Excerpt:

- slack: setup +6.2 ps at SS (func; +201.3 ps at TT, +286.2 ps at FF), hold +7.0 ps at FF and
  +16.0 ps at SS; shift mode setup +1,226.9 ps, hold +7.0 ps.
- electrical: no pin over its slew, capacitance or fanout limit at any corner, the lanes' 120 ps
  inputs included.
- ir: 0.32% on VDD and 0.58% on VSS (estimates: the SRAMs' power is Liberty's and the stated
  1.5 mW).
- equiv, rtl, gatesim, lvs, drc (3 of 3; the deck ran on 245 of 1,225 windows), clocks, mutants
  and coverage pass. Power 204.7 mW at TT (estimate). The record row is in runs/signoff.csv.

Own checks
----------

Run on this layout (``make -k measure-trunk-top measure-reserved-top measure-slvt-top
measure-channels measure-clock-slew check-scan-top check-xprop-top``, then ``measure-skew
measure-flat-timing`` on the sign-off run's output, ``MEASURE_THREADS=2``), and ``make views-top
reports-top``:

- Flat timing with the four lanes: func setup +5.1 ps at SS (u_lane1's EIA1 register), func hold
  +12.0 ps at SS and **-1.2 ps at FF** into the packer's ``g_lane[3].u_buffer.port_data[53]`` from
  u_lane3, the same in shift mode: FAIL. The command's timing on the lanes' views reads every hold
  at +7.0 ps or more, so the flat path takes about 8 ps more inside the lane than its view gives.
- Skew across the hierarchy: 93.9 ps at SS, 60.6 ps at FF, against 100 ps: pass.
- Clock trunk: 1,261.8 um off M6 and M7 (M2 175.4, M3 715.5, M4 167.4, M5 203.6 um) against
  10,437 um on them: FAIL, the listed miss.
- Reserved tracks: none of the 1,890 M7 tracks occupied, no M6 shape over a lane off its tracks:
  pass. SLVT 551 of 108,466 cells (0.51%): pass. Channels 5.184 um: pass. Clock-pin slew: pass.
- Scan shift 64 of 64 chains (the lane's 8 of 8); four-state reset 1,500 and 500 checks, no unknown
  value: pass.
- Views: the abstract check passes; the timing model misses its 10 ps bound on 2,444 of 3,398 port
  slacks at SS (up to 298.8 ps optimistic) and 1,774 at FF, with the core clock's earliest insertion
  11.7 ps (rise) and 13.8 ps (fall) under the flat at SS: FAIL, listed. ``make pin-order`` writes
  the same pin tables as before.

The block is therefore not signed off: the command passes at both levels, and the flat hold, the
two trunk figures and the timing model stay open in signoff/pending.

The flat hold miss above came from the flat reading, which dropped the coupling capacitance on the
lanes' port nodes; measured again with that capacitance kept, the flat timing of this layout passes
(+7.0 ps hold at FF) and the skew is unchanged (runs/top-flat-1.rst).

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

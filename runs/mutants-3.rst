mutants-3: better tests for the survivors
=========================================

``signoff run signoff/NAME.toml --only design,bench,mutants,coverage -j 3`` at both levels, before
and after the new tests (commit ``dc3a6af``), on the RTL of the freeze. At the top the draw leaves
four survivors; at the lane, where the lane netlist stands in for all four lanes of the top's
bench, seven.

.. list-table::
   :header-rows: 1

   * - Level
     - before (all / control)
     - after (all / control)
     - lines, branches after
   * - lane
     - 27 of 30 (90%) / 16 of 20 (80%)
     - 29 of 30 (96.7%) / 17 of 20 (85%)
     - 100%, 100%
   * - top
     - 26 of 30 (86.7%) / 20 of 20
     - 27 of 30 (90%) / 20 of 20
     - 99.93%, 99.94%

What was added, each seen failing on its mutant as a patch in ``tests/cases``:

- a phase at the end of ``+test=stalls`` that holds the header in descriptor pool entry 143 while
  the stream stalls, and counts the words the port then takes (11, and 12 with the
  ``entry_busy`` clear inverted at ``pdcp_descriptor_pool.sv:156``);
- the lane's unit bench as an extra bench of the lane's configuration, with a run past the 16 KiB
  word index (16,384 + k bytes against a length of k must end with status 3, 16,383 bytes with
  status 0), which catches both mutants of the wrap at ``pdcp_lane_framing.sv:126``, and a run
  that sweeps a round-key refill across a subkey derivation followed at once by an EIA2 PDU on
  that entry (``pdcp_lane_key_cache.sv:133``, behind the line 139 that no bench had reached).

Still surviving, with no test added:

- top, ``pdcp_lane.sv:220`` (``phase_run || phase_drain`` stuck at 1) and ``pdcp_sram_sp.sv:66``
  (``!we`` stuck at 1 in the read-pending flag). Both look equivalent: outside the phases nothing
  that reads the flag can act, and the macro models keep their read word through a write. With
  each mutation in a copy of the RTL the unit bench and all eleven top runs pass. Neither is
  proved equivalent.
- top, the framing wrap in ``u_lane1``: the engine hands a lane at most 9,216 bytes, so the word
  index never passes 1,151 there. The lane-level test above catches it.
- lane, four mutants that change no result the specification bounds: an idle read of the high half
  of the round-key cache, an extra read of row 11 in the last round, a flag that only EEA1 sets,
  and spare CTR blocks at the end of a PDU, which delay ``done_`` by up to 22 cycles.

One weakness came up on the way: for input that runs past 16,384 bytes, the lane reuses word index
0 at word 2,048, re-applies the header bypass and, after a resume, restarts the CTR block from the
wrapped index, so the bytes beyond 16 KiB are not the continued ciphering. The PDU ends with status 3
and the specification defines no ciphertext for it, so the test compares only the first 16,384
bytes.

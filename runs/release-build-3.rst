release-build-3: the lane from a clean checkout, with ECO rounds that route only what they touch
===============================================================================================

``make signoff THREADS=14`` in a clean clone, with ``build/`` a link to an empty cache folder on a
new machine (15 cores of 2.0 GHz, 47 GB). The lane's stages to the detailed route ran at 12 threads
from ``21a6789``; the clone was then brought to ``bf232b7``, which changes only the ECO rounds and
the top's RTL, so the lane's earlier stages were kept. The top's synthesis ran from ``51d39ea``.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - lane, synthesis to global route (19:18 to 19:39 UTC)
     - 38,129 cells at synthesis; placement at 47% (7,691 um2 of cells)
   * - lane, detailed route (19:39 to 22:03)
     - no marker after 11 iterations, 2 h 23 min at 12 threads (the same stage took 1 h 06 min on
       the machine of release-build-1); 532,900 vias
   * - lane, extraction and timing before ECO (``flow/scripts/eco_slack.tcl``)
     - setup -22.3 ps at SS (``u_sequencer.state[2]`` into ``u_eia1.eval_q[11]``), hold +3.8 ps,
       shift hold +3.9 ps
   * - top, synthesis on the lane's placed port views
     - 96,550 cells
   * - lane, first ECO round, first try
     - stopped before routing::

           spef_merge: 1 estimated nets are neither in .../5_route.spef nor new, first u_snow3g.u_s2/net9272

       The new nets were listed as a Tcl list, which braced a name with escapes. Once that was
       mended the round read its estimates, but sta found no net ``u_snow3g.u_s2\/net9272``: a
       net that the repair makes inside a kept module has a hierarchical name, which the
       extraction writes with ``/`` unescaped. Both are mended in ``flow/scripts/eco_wires.tcl``
       and the round was started again.
   * - lane, first ECO round (from 22:15)
     - on estimates: setup +30.8 ps, hold +10.0 ps; 215 cells added or resized, 193 net pins and
       3,556 nets beside the touched cells routed again. Detailed routing began with 20,824
       violations after its first iteration, about as many as the lane's first route.

Function sign-off of the lane
-----------------------------

``signoff run signoff/pdcp_lane.toml --only lock,design,bench,mutants,coverage -j 1`` on
``f51a30b`` (the lane's RTL is that of the build): PASS, lines and branches 100%, mutants 96.7%
(29 of 30) and 85% of control (17 of 20), the survivors those of earlier runs.

Result of the first ECO round
-----------------------------

Routed with no marker after 11 iterations (22:15 to about 01:00), extracted and timed by
``eco_slack.tcl``::

    eco_final: round 1, eco_slack: 5_eco_1 setup 0.0 hold 3.2 shift_hold 10.2
    eco_final: 5_eco is 5_eco_1

.. list-table::
   :header-rows: 1

   * - Lane, extracted
     - Routed, before ECO
     - After the first round
   * - setup at SS (ps)
     - -22.3
     - 0.0 (``u_mac.eia1_valid`` into ``u_eia1.eval_q[19]``)
   * - hold, functional (ps)
     - +3.8
     - +3.2
   * - hold, shift (ps)
     - +3.9
     - +10.2

One round met setup and hold in both modes, so the loop stopped after it. The +30.8 ps that the
round read on its estimates came down to 0.0 ps once routed, which leaves no margin.

Final stage, views and sign-off of the first round
--------------------------------------------------

The final stage, the GDS and the lane's views ran on ``5_eco_1`` (00:12 to 00:22), and the
abstract check passed. ``signoff run signoff/pdcp_lane.toml -j 3 --record`` then ran in the clone
(02:16 to 03:35, 3,954 s)::

    FAIL  electrical   11 of 13 items passed, 1935 s
            fail slew/func/SS: 5 pins over; worst u_state_ram.snow_row0[86]$_DFFE_PP_/D 0.3553 ns (at most 0.32), u_state_ram.snow_row1[86]$_DFFE_PP_/D 0.3535 ns (at most 0.32)
            fail slew/shift/SS: 5 pins over; worst u_state_ram.snow_row0[86]$_DFFE_PP_/D 0.3553 ns (at most 0.32), u_state_ram.snow_row1[86]$_DFFE_PP_/D 0.3535 ns (at most 0.32)
    SIGNOFF FAIL pdcp_lane (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other group passed, DRC, LVS, equivalence, crossings and gate-level simulation among them:
setup +0.02 ps at SS, hold +7.7 ps at FF, 6,123.0 um2 of cells, 37.67 mW. The five pins are the
loads of ``net9278``, which the round's own slew repair made and drives with a BUFx2 (``wire9279``).
Timed on its estimate the net was under the limit; routed it reads 355.3 ps. The loop had judged
setup and hold alone, so it took this round as done. The figures were not kept in
``signoff.csv``, since a later round replaces this lane.

Fix: ``eco_slack.tcl`` now also counts the pins over the slew and capacitance limits in both modes
at both corners, and ``eco_final.sh`` stops only when both counts are zero. On ``5_eco_1`` it reads
``setup 0.0 hold 3.2 shift_hold 10.2 slew 5 cap 0``, so the loop goes on to a second round. Each
round now also writes a key of its inputs' content (input database and extraction, the flow files
other than the loop and its timing script, the OpenROAD version). A round with a matching key is
judged again, not routed again. The key of ``5_eco_1`` was written once by hand, with the same
function, from ``5_route`` and the flow files of ``bf232b7``, which the round ran on and which the
change leaves as they were; the loop then kept the round (``eco_final: round 1 has the inputs of
5_eco_1, which is kept``).

The top's tree stage
--------------------

The top was placed on the first round's views (00:23 to 01:00). Its tree stage was running when
the previous session stopped, and on the restart it stopped with::

    Error: cts.tcl, 337 unmatched open brace in list

``scan_reorder.tcl`` reads the chain list that placement wrote and writes its new order to the
same file. The stopped run had been killed while it wrote the list, and the restart read half a
line. A rerun also reordered the last run's order rather than the placement's, so a resumed build
could differ from one built from scratch. The placement stage now keeps its list as
``scan_chains_place.txt``, and the tree stage copies it back before it runs. The top's placement
is built again for that copy.

Second round
------------

Make was started again at ``72bd8b0`` (03:02, 12 threads). The second round repaired 8 slew
violations and setup to +31.6 ps on its estimates, with 15 hold buffers: 55 cells added or
resized, 102 net pins and 1,007 nets beside them routed again. Detailed routing stopped on the pin
of earlier builds::

    [ERROR DRT-1231] Pin u_in_buffer.side\[124\]\[0\]$_DFFE_PP_/SE does not have access point

so the round runs again with every signal net routed (from 03:24).

Result of the second round
--------------------------

The rerun with every signal net routed ran from 03:24 to 06:38, about 3 h 15 min at 12 threads
with a peak of about 24 GB. The stubborn iterations went from 16 violations to 7 and the last one
ended with none. Extracted and timed by ``eco_slack.tcl``::

    eco_final: round 2, eco_slack: 5_eco_2 setup 31.9 hold 2.8 shift_hold 9.9 slew 0 cap 0

.. list-table::
   :header-rows: 1

   * - Lane, extracted
     - After the first round
     - After the second round
   * - setup at SS (ps)
     - 0.0
     - +31.9
   * - hold, functional (ps)
     - +3.2
     - +2.8
   * - hold, shift (ps)
     - +10.2
     - +9.9
   * - pins over the slew limit
     - 5
     - 0

The loop took ``5_eco_2`` as ``5_eco``, and make went on to the lane's final stage and views. The
session stopped soon after, while make ran. The machine was then replaced, and the cache folder
went with it, so ``5_eco_2``, its final stage and its views were never judged by ``signoff run``,
and the top was never laid out on them. This build ends here; release-build-4 starts again from a
clean checkout.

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

One round met setup and hold in both modes, so no second round ran. The +30.8 ps that the round
read on its estimates came down to 0.0 ps once routed, which leaves no margin. The final stage was
running when this record was written.

What is open
------------

The lane's final stage, views and ``signoff run``, and the top on those views. A round that routes
3,749 nets again took about as long as routing the lane, since the router's first iterations
still visit the whole lane.

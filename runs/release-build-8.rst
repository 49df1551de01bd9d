release-build-8: both levels from a clean checkout of the ECO rounds' port-buffer hold repair
=============================================================================================

``make signoff THREADS=12`` was started at ``0d50d85`` in a clean clone, with ``build/`` a link to
an empty cache folder (15 cores, 47 GB), at 00:47 UTC. ``0d50d85`` carries the completion-tag RTL
of ``51d39ea`` and the ECO rounds' hold repair of ``ad3426e`` (``repair_hold_ports``). The flow
under ``flow/`` differs from release-build-7's only in that hold repair, which leaves the lane's
repair the same call, so the lane's stages are expected to repeat that build's figures. Since
``flow/scripts/eco.tcl`` is part of the key of each of the lane's ECO rounds, those rounds run again.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - lane, synthesis to global route (00:47 to 01:10 UTC)
     - 38,129 cells at synthesis; global route saved at +4.8 ps setup and +8.4 ps hold on its
       estimates, as in release-build-4 to -7
   * - top, synthesis on the lane's placed port views (a second make, 3 threads, 01:11 to 01:16)
     - 96,550 cells, as in release-build-4 to -7
   * - lane, detailed route (01:10 to 03:44)
     - no marker after the last iteration: violations 26,827, 8,499, 7,056, 651, 161, 55, 15, 10,
       10, then 0, as in release-build-5 to -7; 532,900 vias, as in release-build-4 to -7;
       2 h 31 min in the router, peak 21.2 GB
   * - lane, first ECO round, first try (03:45 to 04:19)
     - 215 cells added or resized; violations 3,724, then 728; then DRT-1231 at
       ``u_state_ram.snow_row0\[189\]$_DFFE_PP_/SE``, as in release-build-4 to -7
   * - the same round, second try with that pin's net routed too (04:19 to 05:35)
     - no marker: violations 3,731, 724, 572, 90, 26, 15, 15, then 0, as in release-build-4, -5
       and -7
   * - lane, second ECO round (05:36 to 06:28)
     - 45 cells added or resized; no marker: violations 1,102, 227, 161, 15, 3, 1, then 0;
       extracted and timed: setup +31.8 ps, hold +2.9 ps, shift hold +10.1 ps, no pin over the
       slew or capacitance limit, the figures of release-build-4's second round; the loop ends
       there and ``5_eco`` is ``5_eco_2``
   * - lane, final stage (from 06:28)
     - running when this record was last written (06:29 UTC); the session's stop ends the run

Result of the first round, extracted and timed by ``eco_slack.tcl``::

    eco_final: round 1, eco_slack: 5_eco_1 setup -4.3 hold 3.6 shift_hold 10.1 slew 5 cap 0

the figures of release-build-4's, -5's and -7's first round, so the loop goes on to a second round,
which ends it::

    eco_final: round 2, eco_slack: 5_eco_2 setup 31.8 hold 2.9 shift_hold 10.1 slew 0 cap 0

Each round's key (``5_eco_1.key``, ``5_eco_2.key``) was written beside its extraction, so a later
run of ``make signoff`` on the same cache folder judges the rounds again and does not route them
again; the pin of the first round's first try is kept in ``5_eco_1.ripup_pins``.

What is not shown
-----------------

The run has not finished the lane's final stage, nor reached its views or its ``signoff run``,
nor any stage of the top after synthesis. The top's first ECO round, where the
build of ``9ea4032`` stopped, has not run in this build, so the mend of ``ad3426e`` is still seen
only on its own check and on the trial tops of top-porthold-1 and -2. Both levels are without a
verdict.

release-build-5: both levels from a clean checkout, again on a new machine
=========================================================================

The machine of release-build-4 was replaced, and the cache folder with the lane's final database
and views went with it. ``make signoff THREADS=12`` was started again at ``efae0e0`` in a clean
clone, with ``build/`` a link to an empty cache folder (15 cores, 47 GB), at 04:41 UTC. The flow
under ``flow/`` is that of release-build-4 (``839c3a3``), and the thread count is the same, so the
lane's stages are expected to repeat that build's figures.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - lane, synthesis to global route (04:41 to 05:00 UTC)
     - 38,129 cells at synthesis; global route saved at +4.8 ps setup on its estimates, as in
       release-build-4
   * - top, synthesis on the lane's placed port views (a second make, 3 threads, 04:52 to 05:05)
     - 96,550 cells, as in release-build-4
   * - lane, detailed route (05:00 to 07:28)
     - no marker after the last iteration (26,827 violations after the first, 10 in three
       iterations before the last); 532,900 vias, as in release-build-4; 2 h 25 min, peak 21.2 GB.
       A local CI run at 3 threads shared the machine from 04:56 to 06:06.
   * - lane, first ECO round, first try (07:30 to 08:13)
     - 215 cells added or resized, 193 net pins routed again, 0 nets beside the touched cells;
       violations 3,724, then 728; then DRT-1231 at ``u_state_ram.snow_row0\[189\]$_DFFE_PP_/SE``,
       as in release-build-4
   * - the same round, second try with that pin's net routed too (08:14 to 10:00)
     - no marker: violations 3,731, 724, 572, 90, 26, 15, 15, then 0, as in release-build-4;
       detailed route 1 h 39 min (1 h 23 min there), peak 24.1 GB
   * - lane, second ECO round (from 10:02)
     - stopped unfinished at 10:10, with the session; the machine was then replaced and the cache
       folder lost, so the build went on as release-build-6

Result of the first round, extracted and timed by ``eco_slack.tcl``::

    eco_final: round 1, eco_slack: 5_eco_1 setup -4.3 hold 3.6 shift_hold 10.1 slew 5 cap 0

the figures of release-build-4's first round, so the loop goes on to a second round. Every figure
that this build has reached so far equals release-build-4's. A later session resumes from the
saved ``5_eco_1`` if the cache folder is kept: the round's key (``5_eco_1.key``) matches its inputs,
so it is judged again and not routed again.

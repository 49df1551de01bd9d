release-build-7: both levels from a clean checkout, on a fourth new machine
===========================================================================

The machine of release-build-6 was replaced, and its cache folder, with the lane's detailed route
and the first try of its first ECO round, went with it. ``make signoff THREADS=12`` was started
again at ``b443c4c`` in a clean clone, with ``build/`` a link to an empty cache folder (15 cores,
47 GB), at 22:26 UTC. The flow under ``flow/`` is that of release-build-6, with the ECO loop of
``0145610``, which from an empty build folder runs the same tries as the loop before it, and the
thread count is the same, so the lane's stages are expected to repeat those builds' figures.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - lane, synthesis to global route (22:26 to 22:50 UTC)
     - 38,129 cells at synthesis; global route saved at +4.8 ps setup and +8.4 ps hold on its
       estimates, as in release-build-4, -5 and -6
   * - top, synthesis on the lane's placed port views (a second make, 3 threads, 22:54 to 22:59)
     - 96,550 cells, as in release-build-4, -5 and -6
   * - lane, detailed route (22:50 to 01:21)
     - no marker after the last iteration: violations 26,827, 8,499, 7,056, 651, 161, 55, 15, 10,
       10, then 0, as in release-build-5 and -6; 532,900 vias, as in release-build-4, -5 and -6;
       2 h 31 min, peak 21.4 GB
   * - lane, first ECO round, first try (01:22 to 02:11)
     - 215 cells added or resized; violations 3,724, then 728; then DRT-1231 at
       ``u_state_ram.snow_row0\[189\]$_DFFE_PP_/SE``, as in release-build-4, -5 and -6
   * - the same round, second try with that pin's net routed too (02:11 to 03:53)
     - no marker: violations 3,731, 724, 572, 90, 26, 15, 15, then 0, as in release-build-4 and
       -5; 1 h 40 min
   * - lane, second ECO round (from 03:54)
     - running when the session stopped, at about 04:20

Result of the first round, extracted and timed by ``eco_slack.tcl``::

    eco_final: round 1, eco_slack: 5_eco_1 setup -4.3 hold 3.6 shift_hold 10.1 slew 5 cap 0

the figures of release-build-4's and release-build-5's first round, so the loop goes on to a second
round. A later session resumes from the saved ``5_eco_1`` if the cache folder is kept: its key
(``5_eco_1.key``) matches its inputs, so it is judged again and not routed again.

The key that the ECO loop wrote for the first round's inputs (``5_eco_1.ripup_key``,
``bc6b4ee7d476c7d9bbccc207e091b21c``) is not the one that release-build-6's route gave
(``7d44ccdf6a9424c77910aadbd04507a4``) with the same files under ``flow/`` and the same OpenROAD.
So the routed database or its extraction differs in its bytes from release-build-6's while every
count above is equal; this record did not find where. A round's key is only matched against files
of the same cache folder, so the resume of ``0145610`` does not rest on it.

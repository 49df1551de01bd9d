release-build-7: both levels from a clean checkout, on a fourth new machine
==========================================================================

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
   * - lane, detailed route (from 22:50)
     - running; its first iteration ended with 26,827 violations, as in release-build-5 and -6

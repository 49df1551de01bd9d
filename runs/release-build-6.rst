release-build-6: both levels from a clean checkout, on a third new machine
==========================================================================

The machine of release-build-5 was replaced, and its cache folder, with the lane's first ECO
round, went with it. ``make signoff THREADS=12`` was started again at ``24437d2`` in a clean clone,
with ``build/`` a link to an empty cache folder (15 cores, 47 GB), at 15:09 UTC. The flow under
``flow/`` is that of release-build-4 (``839c3a3``) and release-build-5, and the thread count is the
same, so the lane's stages are expected to repeat those builds' figures.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - lane, synthesis to global route (15:09 to 15:31 UTC)
     - 38,129 cells at synthesis; global route saved at +4.8 ps setup and +8.4 ps hold on its
       estimates, as in release-build-4 and release-build-5
   * - top, synthesis on the lane's placed port views (a second make, 3 threads, 15:39 to 15:56)
     - 96,550 cells, as in release-build-4 and release-build-5
   * - lane, detailed route (from 15:31)
     - running when this was written

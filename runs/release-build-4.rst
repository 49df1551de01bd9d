release-build-4: both levels from a clean checkout on a new machine
===================================================================

The machine of release-build-3 was replaced, and its cache folder, with the lane's second ECO
round, went with it. ``make signoff THREADS=12`` was started again at ``85151dc`` in a clean clone,
with ``build/`` a link to an empty cache folder (15 cores, 47 GB), at 18:26 UTC.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - lane, synthesis to global route (18:26 to 18:47 UTC)
     - 38,129 cells at synthesis, as in release-build-3; global route saved at +4.8 ps setup and
       +8.4 ps hold on its estimates
   * - top, synthesis on the lane's placed port views (a second make, 3 threads, 18:44 to 18:48)
     - 96,550 cells, as in release-build-3
   * - lane, detailed route (18:47 to 21:09)
     - no marker, 532,900 vias, the same count as release-build-3's route at the same 12 threads;
       2 h 22 min
   * - lane, first ECO round (from 21:15)
     - running when this was written

.. figure:: release-build-4-lane-route.png

   The lane after its detailed route (``5_route.odb``), drawn by ``make build/pdcp_lane/5_route.png``
   (``flow/scripts/picture.tcl`` and ``picture.py``): cells in light blue, flops in dark blue, the
   clock trunk wire in orange, the SRAMs in dark grey.

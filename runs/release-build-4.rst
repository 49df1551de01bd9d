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
   * - lane, first ECO round at ``85151dc`` (21:15 to 22:27, stopped by hand)
     - the same repair as release-build-3 (215 cells, 193 net pins and 3,556 nets beside them
       routed again); 1,463 violations at 70% of the third pass. Stopped for the change below.
   * - lane, first ECO round at ``839c3a3`` (from 22:28)
     - only the nets that the round changes are routed again: 0 nets with changed pins, 0 beside
       the touched cells. No DRT-1231. Violations after each pass: 3,724, then 728, then 664 at
       40% of the third pass at 23:10. The log then stopped growing. That was its state when this
       was written, so the round has no result.

The first pass of a detailed route visits the whole block, whatever it routes. Three runs on the
routed lane at 3 threads, outside the build:

- 21 nets routed again gave 105 violations at 30% of the first pass.
- Three buffers taken out with no wire destroyed gave 61 violations at 50% of the first pass. The
  router then stopped on DRT-1231 at ``u_in_buffer.side\[124\]\[0\]$_DFFE_PP_/SE``, the pin of
  earlier builds.
- The run that also routed that pin's net again was stopped before its route.

So the ECO rounds now route only the nets that they change, nets whose pins changed included.
A round that stops on DRT-1231 is tried again with the named pin's net routed again too
(``flow/scripts/eco_final.sh``, ``ripup_pins.tcl``).

.. figure:: release-build-4-lane-route.png

   The lane after its detailed route (``5_route.odb``), drawn by ``make build/pdcp_lane/5_route.png``
   (``flow/scripts/picture.tcl`` and ``picture.py``): cells in light blue, flops in dark blue, the
   clock trunk wire in orange, the SRAMs in dark grey.

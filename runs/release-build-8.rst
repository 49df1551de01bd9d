release-build-8: both levels from a clean checkout of the ECO rounds' port-buffer hold repair
============================================================================================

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
   * - the same round, second try with that pin's net routed too (from 04:19)
     - running

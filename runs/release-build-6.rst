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
   * - lane, detailed route (15:31 to 18:32)
     - no marker after the last iteration: violations 26,827, 8,499, 7,056, 651, 161, 55, 15, 10,
       10, then 0, as in release-build-5; 532,900 vias, as in release-build-4 and release-build-5;
       2 h 58 min (2 h 25 min in release-build-5, on another machine of the same kind), peak
       21.2 GB
   * - lane, first ECO round, first try (18:34 to 19:33)
     - 215 cells added or resized, 193 net pins routed again, 0 nets beside the touched cells;
       violations 3,724, then 728; then DRT-1231 at ``u_state_ram.snow_row0\[189\]$_DFFE_PP_/SE``,
       as in release-build-4 and release-build-5
   * - the same round, second try with that pin's net routed too (from 19:45)
     - running when this build stopped with the session

Every figure that this build reached equals release-build-5's, on a machine whose detailed route ran
about a fifth slower. The build was started at ``24437d2``, whose ECO loop clears the pins of a
round's earlier tries whenever the round begins. From ``0145610`` on, the loop keeps those pins with
the md5 key of the round's inputs and begins a round on the same inputs from its last try. So that a
resumed build starts this round from its second try, the key of the round's inputs
(``7d44ccdf6a9424c77910aadbd04507a4``, from ``5_route`` and ``flow/`` as that loop computes it) was
written as ``5_eco_1.ripup_key`` beside the kept pin in the cache folder. A later session resumes
from the cache folder if it is kept, with ``git pull`` and ``make signoff THREADS=12``: the stages up
to ``5_route`` are kept by content, and the first ECO round begins at its second try.

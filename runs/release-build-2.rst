release-build-2: the clean build's lane misses setup once every net is routed again
===================================================================================

This is the build from a clean checkout for release 1.0 (``runs/release-build-1.rst``), resumed
from make's stamps in the same folder. Each start kept the stages that had finished. The clone was
brought to ``3b28aee`` while the lane ran and to ``21a6789`` before the last start. The commits
between ``07c9e3c`` and ``3b28aee`` change only the top's views, the timing model check and the
records, which this build had not reached.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - lane, first ECO round (every signal net routed again, 00:42 to 01:42 UTC)
     - 98 cells added or resized; routed, its extraction reads setup -91.1 ps and hold +1.6 ps at
       SS
   * - lane, second ECO round (every signal net, 02:24 to 03:21; the first try of this round ended
       with the session)
     - repaired to its +5 ps target on the first round's extraction; routed and extracted, setup
       -24.2 ps and hold +2.8 ps (``u_mac.eia1_valid`` into ``u_eia1.eval_q[26]``)
   * - lane, final stage and views
     - the lane's setup -24.2 ps at SS in the final stage's timing; the lane's views written
   * - top, synthesis to global route (03:25 to 04:58)
     - tree stage: hold +9.7 ps after 3,540 hold buffers, setup +0.8 ps; global route with no
       overflow on any layer, then setup +1.2 ps at SS after its two repair passes
   * - top, detailed route (from 04:58)
     - stopped by hand at about 05:50 in its second iteration, once the lane's miss was read
   * - lane, a third ECO round added (``flow/scripts/eco_final.tcl``, 05:52 to 06:31)
     - repaired to +33.0 ps on wire estimates over the second round's extraction, 27 cells touched,
       365 nets beside them routed again, no other net; routed, the final stage reads setup
       -31.7 ps at SS (``u_mac.eia1_valid`` into ``u_eia1.eval_q[4]``)
   * - top, floorplan to placement again on that lane
     - stopped by hand at 06:36, since the lane misses

Why the lane misses
-------------------

lane-signoff-5 and lane-signoff-6 came through two rounds that routed only the touched nets and
those beside them, and they met setup (+5.1 ps). Since release-build-1 every round routes every
signal net again, to avoid the router's stop on a pin without access (DRT-1231). That gives each
round a new routing of the whole lane, and its result is not what the round timed: -91.1 ps after
the first round and -24.2 ps after the second, against a +5 ps target. The lane has no margin
setting for its rounds. The top's rounds repair to +20 ps for the same reason
(``eco_setup_margin``).

The third round touched few cells, and it too moved a net that it had not timed. Both misses run
through the net ``net9244`` that ``wire9245`` (BUFx6f) drives. That net has 14 loads, 32 fF of wire
and 42 to 45 fF in all. In the final stage, the AOI221x1 ``_55939_`` on it drives 9.2 fF at
217 ps of slew and takes 244 ps. The round timed its 21 changed nets on estimates. The 365 nets
beside its touched cells kept their old extraction in its timing, yet they were routed again. The
round cannot see what their new routes do.

What followed
-------------

A fourth round on the third's extraction was started outside the build, in a scratch folder, to see
whether rounds that route only what they touch converge. It read +34.85 ps on its estimates after
repair and was still routing when the session ended. The machine was then replaced, and the build
folder and the scratch folder went with it, so that round was never judged.

The lane's ECO flow was changed from these figures (``flow/pdcp_lane/eco_settings.tcl``,
``flow/scripts/eco_final.sh``):

- Every lane round now times the nets that it changes on wire estimates, as the third did. The
  first round's -91.1 ps against its +5 ps target came from new and resized nets timed on pin
  capacitance alone, the fault that the top's third round was built for (top-signoff-5).
- Every lane round repairs setup to +30 ps on those estimates.
- The rounds that routed every signal net are gone from the lane. Each round routes again only the
  nets that it touches and those beside the touched cells, from the routed lane on, and the rounds
  repeat until the routed extraction meets setup and hold in both modes, four at most. The untimed
  reroute of the nets beside the touched cells, which the third round's miss points to, is then
  judged on the next round's extraction instead of being left for sign-off. A round whose router
  stops on DRT-1231 runs again with every signal net routed, as release-build-1's stop required.

Neither level was judged by the ``signoff`` command in this build. The next clean build runs the
lane through the changed rounds.

release-build-1: the first build from a clean checkout stops in the lane's second ECO round
==========================================================================================

``make signoff THREADS=12`` from a clean clone of commit ``1132a0f``, with ``build/`` a link to an
empty cache folder, started at 21:08 UTC on 2026-12-28 (the clone was brought to ``72ae46d`` while
the lane ran; that commit changed only the flat timing check). It is the run meant for release 1.0.

.. list-table::
   :header-rows: 1

   * - Stage of the lane
     - Result
   * - synthesis to global route
     - 12 minutes
   * - detailed route
     - 1 h 06 min, 21.1 GB peak, no marker
   * - first ECO round
     - 193 cells added or resized, 3,291 nets beside them routed again; 54 minutes
   * - second ECO round
     - 66 cells added or resized (6 and 2 slew buffers, 73 cells resized, 9 hold buffers), the wires
       of 153 net pins and of 1,016 nets beside the touched cells destroyed; detailed routing
       stopped in its first iteration::

           [ERROR DRT-1231] Pin u_in_buffer.side\[124\]\[0\]$_DFFE_PP_/SE does not have access point

The make run stopped there. The lane of lane-signoff-6 had come through its two rounds, on a database
built in earlier sessions, without this stop.

Cause
-----

The round was run again from the saved ``5_eco.odb`` with a copy of ``eco.tcl`` that wrote the
database just before detailed routing: the same 66 cells and 1,016 nets, and the same stop. Neither
the flop nor any cell within 1 um of it had moved in the round (its neighbours' places compared
between the two databases). The flop's scan-enable net kept its wire, so the router found no
access point for that pin and a worker that ripped the net up could not route it again, as on the
top before (top-route-3, ``runs/index.rst``). Running ``pin_access`` before ``detailed_route`` gave
the same stop in the same place.

Fix
---

``flow/scripts/eco.tcl`` now destroys the wires of every signal net in every round unless a level
sets ``eco_reroute_signals`` to 0, as the top's settings already did; clock nets keep their wires.
The lane's rounds thus take about as long as its first detailed route. ``make signoff`` was started
again in the same folder at 00:42 UTC on 2026-12-29; it kept the lane's stages to the detailed route
and began with the first ECO round.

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
   * - lane, first ECO round at ``839c3a3`` (22:28 to 23:10)
     - only the nets that the round changes are routed again: 0 nets with changed pins, 0 beside
       the touched cells. Violations after each pass: 3,724, then 728. In the third pass the
       router stopped on DRT-1231 at ``u_state_ram.snow_row0\[189\]$_DFFE_PP_/SE``.
   * - the same round tried again with that pin's net (``net8859``) routed too (23:10 to 00:43)
     - no marker: violations 3,731, 724, 572, 90, 26, 15, 15, then 0; detailed route 1 h 23 min,
       peak 24.4 GB
   * - lane, second ECO round (00:45 to 01:41)
     - 45 cells, 108 net pins and 8 nets with changed pins routed again, no DRT-1231; violations
       1,102, 227, 161, 15, 3, 1, then 0; detailed route 47 min 50 s
   * - lane, final stage, GDS and views (01:43 to 01:49)
     - setup +31.8 ps, hold +2.9 ps; each Liberty corner in a session of its own; the abstract
       check passed
   * - top, floorplan to clock tree on those views (01:50 to 02:34)
     - its global route was running when the machine stopped (about 03:40)

An earlier text of this record, written at 23:10, read the round's first log as stalled. The round
had stopped on DRT-1231, and ``eco_final.sh`` had started its retry, which writes
``logs/5_eco_1_try2.log``.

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

Result of the ECO rounds
------------------------

Extracted and timed by ``eco_slack.tcl`` after each round::

    eco_final: round 1, eco_slack: 5_eco_1 setup -4.3 hold 3.6 shift_hold 10.1 slew 5 cap 0
    eco_final: round 2, eco_slack: 5_eco_2 setup 31.8 hold 2.9 shift_hold 10.1 slew 0 cap 0

.. list-table::
   :header-rows: 1

   * - Lane, extracted
     - After the first round
     - After the second round
   * - setup at SS (ps)
     - -4.3
     - +31.8
   * - hold, functional (ps)
     - +3.6
     - +2.9
   * - hold, shift (ps)
     - +10.1
     - +10.1
   * - pins over the slew limit
     - 5
     - 0
   * - pins over the capacitance limit
     - 0
     - 0
   * - cells changed, net pins destroyed, nets with changed pins
     - 215, 193, 0
     - 45, 108, 8
   * - detailed route
     - 1 h 23 min (after a first try of 42 min that stopped on DRT-1231)
     - 47 min 50 s

The second round met every count, so ``5_eco`` is ``5_eco_2``. The first round, with the same
repair as release-build-3's, read -4.3 ps where release-build-3 read 0.0 ps: routing only the
changed nets leaves the rest of the lane's wire as the detailed route drew it. The DRT-1231 retry
(``ripup_pins.tcl``) ran once here, at the lane, and worked.

Sign-off run of the lane
------------------------

The work stopped at about 03:40; the cache folder was kept and the clone was lost. The clone
was made again from ``efae0e0``, which changes nothing under ``flow/`` or ``rtl/`` since
``839c3a3``. The Makefile makes the views, the extractions and the pictures depend on their scripts
by date, so a new clone would have built them again; every file of the clone was dated back to
before the build with ``touch``, which is right only because their content had not changed. A first
make of the top, stopped at once, had already written the lane's port views again; the top's
synthesis takes them as an order-only input, so nothing after it ran again.

``signoff run signoff/pdcp_lane.toml -j 3 --record`` then ran on the lane's final database from
03:49, beside the top's global route at 12 threads. These groups had passed when the work stopped at
about 04:30:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
     - Time (s)
   * - lock, design
     - pass
     -
   * - size
     - pass
     - 41
   * - structure
     - pass
     - 44
   * - equiv
     - pass
     - 63
   * - lvs
     - 7 of 7
     - 253
   * - placement
     - pass
     - 755
   * - slack
     - 36 of 36
     - 1,202
   * - corners
     - 11 of 11
     - 1,202
   * - bench
     - 14 of 14
     - 1,512
   * - rtl
     - 7 of 7; the command notes that 4 of 18,998 compare points rest on random cycles
     - 2,164

Electrical, drc and the other groups had not reported, so the run gave no verdict and wrote no
record row. The top's global route stopped with it.

Own checks on the final lane
----------------------------

``make measure-lane MEASURE_THREADS=1`` on ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measured
     - Result
   * - utilization
     - at most 53%
     - 51.7%
     - pass
   * - SLVT share
     - at most 35%
     - 241 of 44,604 cells, 0.54%
     - pass
   * - reserved M6 tracks
     - no wire
     - 0 of 540 occupied
     - pass
   * - clock trunk on M5 and M6
     - all trunk wire outside pin access
     - 2,813 shapes outside M5/M6: M2 27.96, M3 76.78, M4 179.09 um, 283.8 um in all
     - fail (open item ``trunk_lane``)

End
---

The machine was replaced again before the next session, and the cache folder went with it. The
build starts again from a clean checkout as release-build-5.

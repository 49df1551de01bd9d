lane-route-2: the lane rebuilt with a stronger grid and named registers
======================================================================

A rebuild of the lane from synthesis (commit ``d15adf2``) at 6 threads, for the three misses of
lane-signoff-3: the static drop at the round-key register files, the registers that rtl could not
match, and the ``scan_en`` pins over the slew limit. The rebuild reached detailed routing. Neither
ECO round ran, so there is no GDS, no set of views and no full sign-off run. We judged the routed
database with ``signoff run --only ir,electrical,slack`` and the placed one with ``--only rtl``.

.. image:: lane-route-2.png

Synthesis
---------

The lane sets ``SYNTH_KEEP_REGISTERS`` in its ``config.mk``, and ``flow/synth/synth.tcl`` then runs
the generic synthesis with ``-nofsm -nordff`` and puts a keep on every flop before it, so that
``opt_merge`` shares none. The top does not set it, and its script is unchanged. With ``-nofsm``
and the keep alone, rtl still found four RTL registers without a partner (``u_in_buffer.queue_read``
and ``u_keystream.word_count``), because ``memory_dff`` had folded them into memory read ports and
``memory_map`` rebuilt them under generated names. With ``-nordff`` as well, every item of rtl on the placed lane passes,
and only the pending row, which no longer matches a miss, fails::

    FAIL  rtl          7 of 8 items passed, 140 s
            fail pending/*: nothing fails under the pending row pdcp_lane:rtl: remove the row
            note: not a full proof: 4 of 18998 compare points rest on 20000 random cycles

The sequencer state is now four flops in its own binary code, where synthesis had made 15 one-hot
flops, so the netlist has 6,058 flops and 38,129 cells against 6,069 and 38,317. The
``[[retimed]]`` entry of the sign-off configuration is gone.

Grid
----

The drop of lane-signoff-3 sat mostly in the VIA56 cuts under the M6 straps. Each M5 and M6
crossing has a single cut of about 12 ohm, and next to the round-key cache each cut carried 0.7 mA
(``ir/VDD.current.csv``), so 8 of the 10.4 mV were in those cuts. The lane now has three M6 straps
of each net in every 17 groups of five tracks (VDD on tracks 22, 52 and 77, VSS on 7, 37 and 62),
all on the middle track between two reserved ones. The straps on tracks 22 and 62, where the top
lands its grid, stay where they were. The added straps in the rows of the state RAM start 2 um east
of it. Every strap is a supply pin, 93 of each net.

We first judged the grid on the placed database with the same static analysis that sign-off runs,
fed with the power of lane-signoff-3. On lane-signoff-3's own layout it gives 1.48% and 1.25%, as
sign-off did, and on the placed lane with the new grid 0.72% and 0.69%. Sign-off on the routed lane
then gave::

    drop/VDD pass 0.71529 % (at most 1), 5.01 mV at u_key_cache.u_low.g_64x64.u_macro (93.172, 111.12)
    drop/VSS pass 0.69029 % (at most 1), 4.83 mV at u_key_cache.u_high.g_64x64.u_macro (93.172, 78.72)

The round-key register files still draw 7.35 mW each in that analysis, their Liberty power plus the
1.5 mW of ``[power] macro_mw``.

Scan enable
-----------

A routed ``scan_en`` net of 69 loads had 357 ps in lane-signoff-3, where placement had estimated
136 ps for it, so a margin on the placement estimate alone does not hold. The new
``repair_scan_enable`` (``flow/scripts/scan_enable.tcl``) repairs the ``scan_en`` tree alone, with
every other net held, at a fanout of 24 and a slew margin of 35% (``scan_enable_max_fanout`` and
``scan_enable_slew_margin`` in the lane's settings). It runs after the clock tree, after global
routing with its parasitics, and in each ECO round with the round's extraction. Levels without the
settings skip it. The tree stage split 60 nets with 306 buffers, and the global-route stage found 52
slew violations at that margin and added 100 buffers. On the routed lane the worst ``scan_en`` load is at 228 ps
(the SE pin of a clock gate) and none is over 272 ps. The repair first ran ahead of the clock tree,
but the tree builder sizes its sink clusters by the design's fanout limit, and with the limit that
the repair leaves behind it stopped on an assertion in ``SinkClustering::findBestMatching``.

Global routing
--------------

With the new netlist and the capacity adjustment of 0.25, global routing ended with 38 overflows
over the north-east corner of the state RAM after 100 iterations, with or without the added M6
straps there. At 0.15 it converged in 4 iterations with 27% usage and no overflow. Detailed routing
then took 105 minutes at 6 threads, from 26,080 markers after its first iteration to none, with no
antenna violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-3 (two ECO rounds)
     - lane-route-2 (routed, no ECO round)
   * - cells after synthesis
     - 38,317
     - 38,129
   * - static IR drop, VDD / VSS
     - 1.48% / 1.25%
     - 0.72% / 0.69%
   * - rtl
     - open, 36 RTL registers without a partner
     - pass (placed lane)
   * - worst ``scan_en`` load slew
     - 357 ps (FF)
     - 228 ps
   * - pins over the slew limit, SS / FF
     - 16 / 23, all ``scan_en``
     - 51 / 77, none ``scan_en``
   * - worst setup slack SS, hold slack FF (ps)
     - +8.4 / +8.5
     - -11.2 / +3.8
   * - utilization
     - 52.0%
     - 51.5%

The routed lane has 44,239 cells besides its 2,129 taps and 4 SRAMs. Slack and slew are those of a
lane before its ECO rounds, which is where lane-signoff-1 stood too (-0.6 ps setup, 163 pins over
the slew limit). The 51 pins over the limit at SS (worst ``_32268_/A`` at 338 ps) and the one pin
over the capacitance limit at TT and FF (``_32108_/Y``, 23.7 fF against 23.04) are logic nets that
the first ECO round repairs, and setup misses by 11.2 ps on 3 endpoints
(``u_mac.eia1_valid`` to ``u_eia1.eval_q[11]``).

Not done
--------

- Neither ECO round ran, so the lane has no final database, GDS or views, and no full sign-off run
  was made. Every check besides ir, electrical, slack and rtl is unchecked on this netlist, and rtl
  was run on the placed lane only.
- The ``scan_en`` margin was not tried against an ECO round's routing, which is where lane-signoff-3
  lost it.
- The added M6 straps in the rows of the state RAM run only the 61 um from 2 um east of the RAM to
  the core's east edge. The top can only land on them where its straps cross them.
- ``--record`` was not run, so ``runs/signoff.csv`` keeps the row of lane-signoff-3.
- Commit ``b5d3cfc``, made after this build, runs the tree stage's ``scan_en`` steps only at a
  level that sets them, so the lane's steps are as built here. The stage's script changed, though,
  so ``make`` redoes the lane from the tree stage.

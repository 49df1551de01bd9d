top-cts-10 to top-groute-7: the top on lane-signoff-5's views
==============================================================

The top was built again by make from synthesis on the views and GDS of lane-signoff-5, the lane
run recorded with ``--record``. Floorplan, grid and placement (top-place-5, 8 threads, 27 minutes)
are unchanged in their scripts since top-place-4 and end at +1.0 ps setup with ideal clocks and
87,255 um2 of cells (76% of the rows). The clock stage then ran twice from that placement, and one
global route with repair ran on the older top-cts-9 database first, to judge the repair there.

Repair at global route (top-groute-6)
-------------------------------------

top-groute-5 had read -109.6 ps on 166 endpoints of top-cts-9, most of them on one path from the
bearer table at the band's west end to the completion reorder at its east end, where the repair
buffers across the band took 125 ps more at global route than with placement estimates. The
global-route stage was run again on that database with its repair on (commit ``2d81a4a`` with
``groute_repair`` set, 6 threads, outside ``build/``). The slew and fanout repair took 20 minutes
(2,886 buffers, the scan-enable tree included), and the setup repair then met setup in a few
minutes::

       0* | ... | -109.631 |  -2284.7 |  -3645.8 |  166 | u_control.u_reorder.bad_tag_q\[1\]$_DFFE_PP_/D
    final | ... |    0.039 |      0.0 |      0.0 |    0 | u_control.u_pool.u_pool_low.g_256x64.u_macro/wd_in[6]

Hold repair added 239 buffers in both modes, and after the incremental reroute global routing
read -4.3 ps setup (TNS -10.1 ps) and +4.7 ps hold, with no overflow, 47 minutes in all. The top
now repairs at global route (``groute_repair``). The first tops had stalled there with setup
missed by 365 ps.

The clock stage (top-cts-10, top-cts-11)
----------------------------------------

top-cts-10 ran with one change to the balance: clock gates that the tree builder had hung on a leaf
buffer beside free registers, and which therefore clocked their registers a gate's delay (about
50 ps) after them, were moved up to the net in front of that leaf buffer. In top-cts-9 these were
70 of 1,452 gates, with their clock pins at 454 ps against 384 ps for the rest. The stage moved 9.
Its summary showed the spread growing instead::

    clock summary core_clk: 22042 registers, depth 3 to 12, arrival min 350.4 mean 444.2 max 486.8 ps   (before the balance)
    clock summary core_clk: 22042 registers, depth 3 to 15, arrival min 424.1 mean 467.2 max 565.8 ps   (after it)

The leaf balance measures every leaf first and then puts delay buffers in front of each early
leaf's driver. Where a leaf buffer drove free registers and gates together, the buffers in front of
it delayed the gates as well, whose own leaves had been padded already, so about 1,000 gated
registers ended 50 to 90 ps after the rest. The balance now puts the delay buffers in front of the
registers alone where a leaf buffer also drives gates. The stage ended with -370.5 ps setup, on the
enable of 22 copies of one split gate driven by a single inverter across the band, with 1.9 ns of
slew. The copies' enable nets are now repaired for slew right after the gates are split.

The stage also read its chain list from ``reports/scan_chains.txt``, which its own first run had
rewritten, and took the chain's first flop from that list as the head. On a rerun from the placed
database that head lies mid-chain. The reorder now finds the head from the ``scan_in`` port.

top-cts-11, with these three changes (commit ``213504f``), at the slow corner with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-9 (lane-signoff-4 views)
     - top-cts-10
     - top-cts-11
   * - core registers, before the balance
     - 358 to 482 ps
     - 350 to 487 ps
     - 350 to 487 ps
   * - core registers, balanced
     - 420 to 538 ps (mean 459)
     - 424 to 566 ps (mean 467)
     - 424 to 497 ps (mean 457)
   * - lane pins
     - 203 ps
     - 204 to 206 ps
     - 204 to 206 ps
   * - fabric registers
     - 288 to 362 ps
     - 289 to 356 ps
     - 289 to 356 ps
   * - hold endpoints, functional mode
     - 1,840
     - 1,825
     - 1,604
   * - hold buffers
     - 3,676
     - 4,142
     - 3,638
   * - setup after the stage
     - +0.9 ps
     - -370.5 ps
     - +0.07 ps

.. image:: top-cts-11.png

A lane's registers come about 245 ps after its pin, so the lanes' registers lie near 450 ps, inside
the top's window.

Clock-pin slew
--------------

Sign-off holds register clock pins to 60 ps of slew at TT. Read on top-cts-11 with placement
estimates, in sessions of one corner each, 703 of the 25,629 register and SRAM clock pins were
over 60 ps at TT (46 over 70 ps, the worst 100 ps behind a gate of the distributor), and each pin
read 0.65 to 0.81 times its SS slew at TT. No pin over 60 ps at TT was under 80 ps at SS.

The global-route stage now sizes up the driver of every register clock pin over a slew limit at SS
(``clock_sink_slew``), a step a round. The first form ran after global routing on its parasitics:
there 7,719 pins read over 75 ps at SS, where placement estimates had 4,604, and three rounds sized
479, 52 and 1 drivers. Both runs of that form then stopped in the repair that follows with
``EST-0104 inconsistent parasitics state``, once with the cells swapped inside the incremental
session and once with each round rerouted before the next, so the sizing now runs before global
routing, with placement estimates, at 70 ps, where placement estimates count 8,398 pins, about as
many as global routing counted over 75 ps. In top-groute-7 it sized 502 drivers and then 50, and
left 9 pins over 70 ps behind two drivers already at the largest size.

Global route (top-groute-7)
---------------------------

``make`` ran the global-route stage on top-cts-11 with the clock-pin sizing and the repair on
(commit ``d82495d``, 8 threads, 47 minutes). Global routing had no overflow (demand 29.58%) and read
-111.5 ps setup and -12.7 ps hold before the repair. The repair added 1,564 buffers for slew and
fanout, met setup on its own parasitics (+1.1 ps) and added 247 hold buffers, but the reroute at its
end moved some repaired nets onto long detours on M2 and M3, and the stage ended at -140.0 ps setup
(TNS -13,779 ps) and +8.1 ps hold::

    Startpoint: u_data_path.u_gather.open_lane[1]$_SDFFE_PN0P_
    Endpoint: u_data_path.u_gather.fetch_entry[3][7]$_DFFE_PP_
     219.8 1006.7 v place7144/Y (BUFx12f_ASAP7_75t_SL)
            -140.0   slack (VIOLATED)

The net behind ``place7144`` joins two buffers 110 um apart on the band and was given 363 um of
guides, 137 of its 268 guide boxes on M2 and 73 on M3. The top now repairs a second time on the
final routes while setup is missed (``groute_repair_passes``).

Detailed routing of this database first stopped on the placement check: 81 of the clock cells sized
up before global routing overlapped their neighbours or a tap, since the tree's cells are FIRM and
the legalizer left them in place. The stage now frees the sized cells for legalization and makes
them FIRM again. For this run the saved database was legalized by a one-off script, with all 3,803
FIRM cells freed (20.7 um of displacement in all, 1.0 um at most), before ``make`` went on to
detailed routing (top-route-2).

Two repair passes (top-groute-8)
--------------------------------

The stage with both fixes (commit ``d55c1e2``) ran on the same top-cts-11 database outside
``build/``, at 6 threads, while top-route-2 held 8. The clock-pin sizing gave the same 502 and 50
drivers, the legalizer placed them, and global routing, again with no overflow (29.65%), read
-193.6 ps before the repair. The first pass ended at -19.3 ps after its reroute, the second at
+0.015 ps, with +9.05 ps hold and no negative slack left, 60 minutes in all::

    global route repair pass 0: worst setup -19.27980005577136
    global route repair pass 1: worst setup 0.014988010892328749

This is the database kind that the next detailed route starts from. ``make`` builds it at 8 threads,
so its figures will differ a little from this trial's.

Detailed route of top-groute-7 (top-route-2)
--------------------------------------------

``make`` routed the one-pass database of top-groute-7 in detail at 8 threads, alone on the machine
but for the global-route trial: 1 h 54 min, 31.0 GB at its peak, 50,000 markers after the first
pass, 6,393 after the first optimization, none after the fourth, and no antenna violation. Its own
extraction (``flow/scripts/extract.tcl``) read in a session with both corners gives -140.9 ps setup
(TNS -14,266 ps) and -7.6 ps hold, as its global route foretold. The database is not carried on:
``make`` builds the top again from the two-pass global route.

The trunk and reserved-track checks were run on it (``make measure-trunk-top
measure-reserved-top MEASURE_TOP_DB=build/pdcp_engine/5_route.odb``). With the trunk guides the
wire off M6 and M7 outside pin access fell from 9,680 um (top-signoff-1) to 1,136 um, against
10,543 um on M6 and M7, so the check still fails::

    layer     wire_um    vias  pin_access  outside_shapes  outside_um
    M2         502.96       0       11289             703      177.46  (not permitted)
    M3         820.70       0        9018            2400      710.74  (not permitted)
    M4         358.89       0        5349             545       99.65  (not permitted)
    M5         220.25       0        4011            1573      148.60  (not permitted)
    M6        5552.00       0           0               0        0.00
    M7        4991.07       0           0               0        0.00

No wire lies on the 1,890 reserved M7 tracks, and no M6 wire over a lane is off the lane's reserved
tracks, so the reserved-track check passes on this layout::

    pass 0 of 1890 reserved M7 tracks occupied
    pass 0 M6 shapes over a pdcp_lane off its reserved tracks
    RESERVED TRACKS PASS

.. image:: top-route-2.png

Not run on this database: ECO rounds, the final stage, GDS, the command, and the skew, flat timing,
clock slew and scan shift checks.

top-cts-3: the top rebuilt with its logic out of the lanes' strips
==================================================================

The top was synthesized again with its registers kept (``SYNTH_KEEP_REGISTERS``), floorplanned on
the lanes' closed abstract (the lane views written by the current ``views.tcl`` from the routed
lane of lane-signoff-3), placed with the strips above and east of the lanes taken out of the rows,
and taken through the clock stage twice from the same placed database: once with the lanes on the
tree builder's net, where it reads their insertion delay from the lane's timing view (top-cts-3),
and once with the lanes fed after the tree and the tree builder's latency balancer off
(top-cts-4). Floorplan, grid and placement ran at commit ``02d9d84``, top-cts-3 at ``9ee4f51``
(6 threads) and top-cts-4 at ``f511f51`` with ``block_clock_after_tree`` set (4 threads), all
outside ``build/``, since the lane views are not yet the final ones. Neither database went on to
routing.

Synthesis and placement
-----------------------

Synthesis kept every register and state code and gave 96,281 cells, against 96,620 before
(top-synth-1 settings), in 2.5 minutes. The first placement stopped in ``check_placement``: the
strips' placement blockages lay over 1,503 taps and end caps placed at the floorplan
(``DPL-0004 Placed in rows check failed``). The floorplan now removes the rows inside a level's
keep-out boxes after ``cut_rows``, which took 187 taps with them. The second placement legalized,
and met setup with ideal clocks::

    [INFO RSZ-0042] Inserted 16 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 59 tie TIELOx1_ASAP7_75t_L instances.
    worst slack max 3.31
    worst slack min -19.67

The 75 tie cells are one for each constant load, where the last build had one of each kind. The
top's logic now sits in the south band and the west column only (picture below), and setup went
from -228 ps at the same stage of top-place-2 to +3.3 ps. The floorplan check passes on this
database, the pin order included.

.. image:: top-place-3.png

Clock stage
-----------

Arrivals at the top's 22,091 core register clock pins, at the slow corner with placement
parasitics, read by the stage's own summary before and after the balance walk:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-2 (last build)
     - top-cts-3 (lanes by timing view)
     - top-cts-4 (lanes after the tree)
   * - tree builder alone, min to max
     - 312 to 787 ps
     - 512 to 687 ps (mean 616)
     - 343 to 564 ps (mean 478)
   * - after the balance walk
     - 570 to 740 ps
     - 514 to 662 ps (mean 634)
     - 347 to 699 ps (mean 548)
   * - buffer levels from the port
     - not recorded
     - 9 to 28
     - 5 to 15, then 7 to 17
   * - lane pins (slow)
     - fed at the target
     - 302 to 319 ps, then 388 to 402 ps
     - 184 to 186 ps, target 188 ps
   * - delay buffers of the walk
     - 84
     - 43
     - 1,345
   * - hold endpoints, then hold buffers (func and shift)
     - 9,482, then 15,915
     - 9,603, then 17,341
     - 8,997, then 14,544

In top-cts-3 the tree builder put the four lanes and the 534 clock gates on the root net's macro
tree and the registers behind ``core_clk_regs``, and its latency balancer then put eight delay
buffers in front of the macro tree and eleven in front of the register tree, about 110 ps for
every sink of the core clock. A hold path of the dispatcher shows it::

    9.6  101.0 ^ delaybuf_274_core_clk/Y (BUFx12f_ASAP7_75t_L)
    ...
   10.2  152.0 ^ delaybuf_291_core_clk/Y (BUFx12f_ASAP7_75t_L)
   11.6  163.6 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
   ...
   68.8  427.6 ^ clkbuf_leaf_211_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
  -43.4   slack (VIOLATED)

Its launch flop sits behind a clock gate and is clocked at 335 ps at the fast corner, its capture
flop on a free leaf at 428 ps. The balance walk holds the slow corner's arrivals in its window, but
delay buffers and wires scale differently between the corners, so the fast corner keeps skew
between gated and free branches that the walk does not see.

In top-cts-4 the tree without the balancer is 170 ps shorter, but the balance walk no longer
converges on it: each round that delays an early branch also moves later ones, and the latest
arrival grew from 564 to 699 ps over twelve rounds with 1,345 delay buffers.

top-cts-4 then stopped in its last ``check_placement``: one delay buffer of the walk's last round
had been placed after the walk's own legalization, was fixed with the tree and overlapped a leaf
buffer (``DPL-0005 Overlap check failed (1)``). The stage now legalizes the finished tree before it
fixes its cells. Its setup figure after repair was not written.

Both stages ended with about 15,000 hold buffers, against the hundreds that the next build aims
at, so neither database is routed. Setup after the stage was -323 ps in top-cts-3 on the four
fabric chains' scan inputs, which the constraints at that commit bounded as crossings with the
core clock's input budget. The constraints now time each scan port on the clock of its chain
(found by query); read again with them, the same database gives -86 ps worst setup.

Two more clock stages
---------------------

Two further trials ran from the same placed database with the lanes fed after the tree and no
balance walk, at 6 threads, from a working copy of the clock stage that was not committed (the
options were dropped again afterwards, since neither helped). In top-cts-5 every clock gate was
moved after the tree onto the net that feeds the nearest free leaf buffer. In top-cts-6 every gate
was moved onto the tree net that arrives early by the gate's own delay and the mean depth of the
tree below it, in two rounds. Arrivals at the core registers' clock pins, slow corner, placement
parasitics, split by whether a clock gate lies on the path:

.. list-table::
   :header-rows: 1

   * - Run
     - free registers, 1st / 50th / 99th percentile
     - gated registers, 1st / 50th / 99th percentile
     - hold buffers (func and shift)
   * - top-cts-3
     - 615 / 640 / 656 ps
     - 606 / 630 / 657 ps
     - 17,341
   * - top-cts-5
     - 366 / 409 / 530 ps
     - 421 / 479 / 612 ps
     - 16,875
   * - top-cts-6
     - 360 / 396 / 568 ps
     - 461 / 493 / 616 ps
     - 16,451

A gate of 288 FIFO flops (a 256-bit write-data word and its strobes) has four buffer levels of its
own below it, about 125 ps, so its flops come late wherever the gate is fed. Moving the gates to
an earlier net did not bring them forward, because the nets that arrive early enough run far from
most gates. top-cts-3 holds the slow corner's arrivals within 50 ps (1st to 99th percentile) and
still needs as many hold buffers as the others: with 630 ps of latency, the 5% derates leave about
30 ps on each side of a path whose branches part near the root, and most of the endpoints that
fail hold are scan links and short paths between such branches. The hold storm follows the
latency, and the tree builder's latency here is set by the block's shape: the far corner of the
west column is 480 um of wire from the clock pin, and the tree builder's H-tree spans the lanes,
where it may place no buffer.

Placement on the signed-off lane
--------------------------------

Once lane-signoff-4 had written its views, the top was floorplanned, given the strengthened grid
(top-grid-2) and placed again on exactly those views and that GDS, at commit ``20c792d`` with 8
threads, outside ``build/`` (top-place-4). It meets setup with ideal clocks (+0.2 ps, hold -24.0 ps
before the tree), with the same 75 tie cells. The grid stage reported 247 places where no M4-M5 via
fits at an SRAM's pin ends (``PDN-0110``). Its clock stage was not run.

What follows
------------

The latency comes from distance and from the gates: the far corner of the west column lies about
480 um of wire from the clock pin, and every gated branch adds a gate and a subtree of its own that
the free branches do not have. Two changes are planned for the next clock stage, to be judged
again at this stage before routing:

- a trunk of our own for the core clock, placed by script: a spine of large buffers along the band
  and one up the west column, with taps every 60 um or so, each tap driving a tree that the tree
  builder builds for the registers of its region alone (``clock_tree_synthesis -clk_nets`` with the
  tap nets), so that branches part close to their registers and the latency falls towards 300 ps;
- the large clock gates split, so that none has more than one buffer level below it.

Not run on these databases: global or detailed routing, extraction, sign-off, the flat skew and
timing checks. The grid of this placement is the earlier one; the strengthened top grid (committed
since, estimated at 0.37% and 0.58% static drop on the old layout's cells) was not in this build.

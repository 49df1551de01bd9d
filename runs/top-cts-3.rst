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

What follows
------------

The latency comes from distance and from the gates: the far corner of the west column lies about
480 um of wire from the clock pin, and every gated branch adds a gate and a subtree of its own that
the free branches do not have. Two changes are planned for the next clock stage, to be judged
again at this stage before routing:

- the clock gates at the tree's leaf level, each driving its registers directly, and the free
  registers behind a buffer of the same strength at that level, so that both kinds of branch have
  the same stages at every corner;
- the balance walk limited to the leaf level, with its delays made of the same buffer as the
  leaves, or left out where the tree builder's spread is already within the window.

Not run on these databases: global or detailed routing, extraction, sign-off, the flat skew and
timing checks. The grid of this placement is the earlier one; the strengthened top grid (committed
since, estimated at 0.37% and 0.58% static drop on the old layout's cells) was not in this build.

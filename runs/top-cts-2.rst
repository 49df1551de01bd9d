top-cts-2: the balanced tree and the chains by clock leaf
=========================================================

The clock stage of the top on the placed database of top-place-2, with the lanes' views of
lane-signoff-3, at 8 threads. The stage ran with the balance walk as first written. Commit
``bd4543e`` holds the flow with the walk's two fixes described at the end, and the commit after it
the legalization fix. top-cts-1 had clocked the registers from 312 to 787 ps and left
22,171 hold endpoints. Its arrivals, read per branch, showed where the spread came from::

    core, free-running flops   4,640   577 to 809 ps   (the late ones in the rows above the lanes)
    core, behind a clock gate 17,423   470 to 721 ps   (one gate's 43 flops at 470 to 488 ps)
    core, clock gates            535   353 to 644 ps
    fabric, all registers      3,575   267 to 382 ps

Two changes went into the stage. After the tree builder and the split of mixed nets, a walk from
the root pulls every branch into a 60 ps window that ends at the 97th percentile of the first
arrivals: a branch that lies wholly early gets ``BUFx4`` delay buffers in front of it, and one that
lies late is fed from a level higher if that keeps it inside. Each lane counts as two sinks, 220
and 270 ps after its pin. In the fabric tree, moving a branch up slowed its siblings more than it
gained (315 to 517 ps in twelve rounds, seen in a first try), so that tree now gets delays only.
Then each of the top's 32 chains is reordered so that flops of one leaf net follow each other.
Links between flops of different leaves fell from 21,813 to 7,871 of 25,636::

    balance round 1, core_clk: 22078 sinks from 570 to 787 ps, window 660 to 720, 10957 outside
    balance round 7, core_clk: 22078 sinks from 655 to 729 ps, window 660 to 720, 2 outside
    balance round 7, fabric_clk: 3575 sinks from 315 to 430 ps, window 314 to 374, 107 outside
    balance: 84 delay buffers
    scan reorder: 32 chains, 7871 crossings between leaf nets
    [INFO RSZ-0046] Found 9482 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 15056 hold buffers.
    [INFO RSZ-0046] Found 253 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 859 hold buffers.

The second line pair is the shift mode's hold repair. Read again on the saved database (placement
parasitics, slow corner), the arrivals were wider than the walk's last round had seen:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1
     - top-cts-2
   * - core registers and SRAMs, min to max
     - 470 to 809 ps
     - 570 to 740 ps
   * - core registers, 1st to 99th percentile
     - 581 to 719 ps
     - 638 to 719 ps
   * - lanes' registers (pin plus 245 ps)
     - 588 to 625 ps
     - 642 to 688 ps
   * - fabric registers, min to max
     - 267 to 382 ps
     - 305 to 382 ps
   * - hold endpoints before repair
     - 22,171 (not repaired)
     - 9,482, then 15,915 hold buffers
   * - worst setup, hold after the stage
     - -346 ps (scan_in), not repaired
     - -118 ps, -67 ps

The 43 flops of one clock gate in the completion reorder, spread over 130 by 120 um, came back at
570 ps. Two causes were found. The walk had given the gate's feed a delay chain and in a later
round fed it from a level higher, which left two of its delay buffers driving nothing, so the walk
now never moves up a branch that it has delayed and removes a buffer left without loads. And the
timing that the walk reads was taken before legalization. The split buffers and the delay buffers
are created on top of their loads, and a copy of the stage in a scratch session with the arrivals
read after each step showed that the legalization after hold repair moved them::

    STATS after_balance core_clk: 22078 min 654.961945 p1 668.298767 p99 716.897461 max 728.949707
    STATS after_hold core_clk: 22078 min 654.961945 p1 668.298767 p99 716.897461 max 728.949707
    STATS after_dpl core_clk: 22078 min 567.716675 p1 637.751160 p99 720.468994 max 739.509644
    STATS after_dpl fabric_clk: 3575 min 304.515411 p1 308.205658 p99 375.796997 max 381.505310

The stage now legalizes after the split and before every round of the walk, so the walk times the
tree where it will stand. That fix has not yet been run on the top. This database goes on to
global routing as it is.

The worst setup path after the stage is a clock-gating check in the reorder (``pick_any`` to a
cloned gate's enable, -118 ps), through 10 buffers that cross the band. The 15,915 hold buffers
add to the top's size miss. The chain list (``reports/scan_chains.txt``) is rewritten with the new
order, so the scan shift check traces the reordered chains.

top-porthold-2: the top's first ECO round's repairs on the trial top, with the setup repair
===========================================================================================

top-porthold-1 ran the top's first ECO round's hold repair on a trial top with the round's setup
repair left out, so what the setup repair does ahead of the hold repair was not seen. This run
repeats it with the setup repair kept, on the same trial top (15 cores, 47 GB, OpenROAD 26Q2,
2027-01-02 UTC), with 3 threads beside release-build-8. It is not the flow.

What ran
--------

- Input: the trial top's tree-stage database of top-porthold-1 (``5_cts.odb``, kept in the cache
  folder), on the lane views timed on the lane's tree with placement estimates, in a clone of
  ``0d50d85``.
- Script: the copy of ``flow/scripts/eco.tcl`` described in top-porthold-1 (placement estimates in
  place of the extraction, clock sinks sized on them, an estimate before and after
  ``repair_design``, no incremental global route, a stop after the hold repairs with a report),
  with the round's setup repair (``repair_timing -setup``, margin and move sequence as in
  ``eco.tcl``) put back in its place. ``ECO_OUTPUT=5_eco``, so the first round's settings apply.
- Two runs, 01:18 to 01:39 and 01:53 to 02:09 UTC: "plain" times hold with ``repair_timing -hold``
  as ``9ea4032`` did, "ports" with ``repair_hold_ports`` as ``0d50d85`` does.

Results
-------

Both runs buffered the same 34 ports as top-porthold-1, and the slew and scan-enable repairs and
the setup repair gave the same counts in both.

.. list-table::
   :header-rows: 1

   * - Step
     - Result (both runs unless stated)
   * - before the round
     - setup -14.55 ps, hold -55.80 ps
   * - setup repair
     - 280 endpoints from -14.55 ps to +20.1 ps: 17 cells resized, 13 buffers, 2 pin swaps
   * - hold repair, plain
     - 1,339 endpoints missing the margin, worst -56.2 ps;
       ``[WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified``, then
       ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'm_axi_awready'``, the stop of
       top-porthold-1's plain run
   * - hold repair, ports
     - the same 1,339 endpoints; +10.0 ps after 1,880 hold buffers, in the functional mode and in
       shift mode; setup +15.0 ps after it; all 34 port buffers kept and dont-touch;
       ``m_axi_awready``, ``scan_in[58]`` and ``scan_in[59]`` meet a hold buffer in front of their
       port buffer

So the setup repair does not change where the plain hold repair stops, and with
``repair_hold_ports`` the round gets past its hold repairs with the setup repair in place. All
figures rest on placement estimates and the SRAMs' typical-only model, so they are estimates. As in
top-porthold-1, the round's changes were not placed or routed, and the second and third rounds, the
final stage and sign-off did not run.

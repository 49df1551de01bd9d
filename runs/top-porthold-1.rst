top-porthold-1: the top's first ECO round's hold repair through port buffers, on a trial top
============================================================================================

A clean build of ``9ea4032`` stopped in the top's first ECO round at ``eco.tcl`` line 112, the
functional hold repair, with ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[58]'``.
That round first gives every port that meets logic directly a dont-touch buffer
(``buffer_bare_ports``), and ``repair_timing -hold`` leaves dont-touch loads out of the buffer
that it puts after a driver. ``ad3426e`` runs the rounds' hold repairs with the port buffers'
mark lifted (``repair_hold_ports``). This run builds a trial top on this machine (15 cores, 47 GB,
OpenROAD 26Q2, 2027-01-01 UTC) to see the stop and the repair on the top's own netlist. It is not
the flow: a routed top needs the lane's final views, about 7.5 h of the lane's build, and the
session has 6 h.

What ran
--------

In a clean clone of ``9ea4032`` with ``build/`` in an empty cache folder:

.. list-table::
   :header-rows: 1

   * - Step
     - How
     - Result
   * - lane, synthesis to placement (19:21 to 19:37)
     - ``make build/pdcp_lane/4_place.odb THREADS=12``
     - placed lane, 47% utilization
   * - top synthesis (19:38 to 19:45)
     - ``make build/pdcp_engine/1_synth.v THREADS=8``, on the placed lane's port views
     - 96,550 cells, as in release-build-4 to -7
   * - first try: lane views from the placed lane, top floorplan to tree (19:39 to 21:55)
     - ``views.tcl`` by hand with ``VIEW_STAGE=4_place``, then ``make`` to the top's tree stage
       with the views held (``-o``)
     - stopped: the placed lane's views have ideal clocks, and the tree stage's setup repair
       began at -558.3 ps on 1,129 endpoints (``u_lane3/wo_integ[1]``) and gave no progress line
       in 35 min. A tree stage with that repair left out gave hold -750 ps at the lanes' inputs,
       11,469 hold buffers, setup -1,816 ps and 78% utilization, and the ECO copy below, which
       then had no estimate before ``repair_design``, stopped there with EST-0104. Nothing of
       this try is used below.
   * - lane tree (21:57 to 22:02)
     - ``make build/pdcp_lane/5_cts.odb THREADS=12``
     - lane tree stage, 51% utilization
   * - lane views from the lane's tree (22:05)
     - a copy of ``views.tcl`` outside the repository that times the tree with propagated clocks
       on placement estimates in place of the extraction, at slow, fast and typical
     - the lane's clock tree paths in the slow view: 207.7 to 307.2 ps
   * - top floorplan to tree (22:07 to 22:59)
     - ``make build/pdcp_engine/5_cts.odb THREADS=12`` with those views held (``-o``), the flow's
       scripts unchanged
     - setup +2.7 ps, hold +10.0 ps on placement estimates, 3,093 hold buffers
   * - first ECO round's repairs, twice (23:10 to 23:39)
     - a copy of ``flow/scripts/eco.tcl`` (of ``ad3426e``) outside the repository, on
       ``5_cts.odb`` with ``ECO_OUTPUT=5_eco``: placement estimates in place of the extraction,
       clock sinks sized on them, an estimate before and after ``repair_design``, no incremental
       global route, the setup repair left out, and a stop after the hold repairs with a report.
       One run times hold with ``repair_timing -hold`` as ``9ea4032`` did ("plain"), the other with
       ``repair_hold_ports`` ("ports"). The clone was moved to ``4c0a643`` for the ports run, which
       first stopped for want of the procedure at ``9ea4032``; the stages before the round have the
       same scripts at both commits
     - below

The first ECO round's repairs
-----------------------------

Both runs buffered 34 ports: ``cmd_ready``, ``core_rst_n``, ``cpl_valid``, ``fabric_rst_n``, six
AXI handshake ports, ``scan_en``, ``test_mode``, ``scan_in[32]`` to ``[53]`` and ``scan_in[59]``.
The clock floor delayed no clock cell. Before the hold repair, 1,339 endpoints missed the 10 ps
hold margin, the worst at -56.2 ps (``u_fabric.u_command_ingress.word_data[17]$_DFF_P_/SI``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - plain (``repair_timing -hold``)
     - ``[WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified``, then ``[ERROR RSZ-3009]
       insert_buffer failed on drvr_pin 'm_axi_awready'``: the stop of the clean build, at another
       input port
   * - ports (``repair_hold_ports``)
     - hold +10.0 ps in the functional mode and in shift mode after 1,881 hold buffers; all 34 port
       buffers kept and dont-touch; ``m_axi_awready`` and ``scan_in[59]`` now meet a hold buffer in
       front of their port buffer

All figures rest on placement estimates, and the SRAMs' typical-only model, so they are
estimates. The run did not place or route the round's changes, nor run the second and third
rounds, the final stage or sign-off; a layout of this checkout may still stop later in the top's
flow. The setup repair was left out, so its effect on hold before the hold repair was not seen.

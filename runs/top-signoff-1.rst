top-signoff-1: the routed top and its first full sign-off run
=============================================================

The top was routed from the global route of top-groute-2 (flow of commit ``89e4f16`` for the
stages after it), with no ECO round, and taken through the final stage, extraction and the flow's
streamer to GDS. The lanes are the views and GDS of lane-signoff-3 (their abstract as the top's
floorplan read it). Then ``signoff run signoff/pdcp_engine.toml -j 8`` ran every check, in 56
minutes.

.. image:: top-signoff-1.png

Detailed routing took 64.5 minutes at 8 threads and 29.7 GB, from 39,007 markers after the first
pass to none after the seventh. Antennas: none found. The final stage read, on extracted
parasitics, -236.9 ps of setup (TNS -42,332 ps) and -102.2 ps of hold.

The run passed 17 checks, among them bench, equiv, coverage, mutants (4 survivors, listed below),
gate-level simulation, placement, grid, routing, drc (no violation), power (53.7 mW), corners and
sdc. Its verdict::

    SIGNOFF FAIL pdcp_engine (not signed off): 17 passed; failed: rtl, structure, crossings, macros,
    ir, lvs, slack, clocks, electrical, constrained, levels, record; open: size

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - What it found
     - Cause and next step
   * - slack
     - setup -236.9 ps at SS (965 endpoints), -45.6 ps at TT; hold -102.1 ps at FF (2,887
       endpoints), -99.0 ps at SS, in both modes
     - no ECO round yet; the worst setup runs inside the completion reorder, whose flops the
       placement spread from the band to the rows above the lanes
   * - electrical
     - 4,134 pins over the 320 ps slew limit at SS (5,316 at FF): 3,792 scan-enable pins, the
       inputs of the buffers that drive the fixed AXI bits at up to 4.57 ns, and logic nets; 3
       pins over their capacitance limit (73.5 fF on a FIFO pointer)
     - one tie cell of each kind drove every fixed bit (the ECO stage now gives each load its
       own); the scan_en tree was last repaired before hold repair and legalization
   * - clocks
     - clock-pin slew 171 ps at TT against 60 ps on 55 of 25,639 pins; port registers within
       67.7 ps of the mean (passes); the top's own registers spread over 208 ps
     - legalization after hold repair moved the balance and split buffers (top-cts-2)
   * - ir
     - 4.58% on VDD and 4.71% on VSS against 1%, at the completion reorder register file in the
       south-east corner
     - the top grid needs more strength there; not yet analysed
   * - lvs
     - 3 shorts, two of them of core clock leaf nets with nets inside the lanes, one with VDD and
       VSS
     - the lanes' abstract left the M6 tracks above the last reserved one open along the lanes'
       north edge, and the top routed clock wire there (the reserved-track check found 8 such
       shapes); the abstract now closes them
   * - macros
     - the lane LEF differs from the one the top's layout was made with, in the obstructions of 9
       layers
     - the top was floorplanned on the abstract of lane-route-1 and the views were rewritten from
       lane-signoff-3; the next top build starts from the current views
   * - structure, crossings
     - 46 fixed AXI outputs and 3 unread response inputs not listed; 6,282 crossings with no
       entry
     - listed since, with their reasons; ``--only structure,crossings`` then passed both
       checks on this layout
   * - constrained
     - 4 scan inputs of the fabric chains lost their crossing bound to the fabric clock under
       the functional cut of setup from ``scan_in``
     - the fabric chains' scan ports must be timed against the fabric clock, or the cut limited
       to the core clock's flops
   * - rtl
     - 11,372 of 25,324 registers' next states differ from the RTL, and 324 RTL registers have
       no partner, after 56 minutes
     - the top's synthesis recodes and merges registers, as the lane's did; the lane's setting
       that keeps every register (lane-route-2) is not yet set for the top
   * - levels
     - no lane run has judged the lane GDS that the top merged
     - the lane's sign-off output must be from the same GDS
   * - record
     - no row for the top in ``runs/signoff.csv``
     - written only by a run with ``--record``, which this one was not
   * - size (open)
     - 89,973 cells besides buffers and ties, against 51,000
     - listed since top-place-2

Survivors of the mutant check, which passed its bar, each needing a better test:
``pdcp_descriptor_pool.sv:156`` (an ``entry_busy`` clear inverted), ``pdcp_lane_framing.sv:126``
(the word-index wrap stuck at 0, unreachable from the top, see the coverage exclusions),
``pdcp_lane.sv:220`` (``phase_run || phase_drain`` stuck at 1) and ``pdcp_sram_sp.sv:66``
(``!we`` stuck at 1 in the read-pending flag).

Own checks on this layout: the scan shift simulation passes all 64 chains through the reordered
chains; channels 5.184 um (pass); SLVT 0.63% of 119,550 cells (pass). Trunk wire: 32,472 um on M6
and M7, but 9,680 um on M2 to M5 outside pin access (M5 4,539 um), so the trunk check fails; the top
tree's upper nets were held to M6 and M7 in global routing, but the split buffers and the balance
buffers sit in the rows, and the router reached them through the lower layers. Reserved tracks: no
wire on the 1,890 reserved M7 tracks, and 8 M6 clock shapes over the lanes off their reserved
tracks (the abstract fault above).

Across the hierarchy (``make measure-flat`` on both levels' sign-off netlists and SPEFs, the lanes
from lane-signoff-3), the core clock reaches the 46,361 register and 13 macro clock pins over 208.0
ps at SS and 182.7 ps at FF, against 100 ps::

    level         earliest    latest
    pdcp_engine      551.8     759.8
    u_lane0          632.9     691.7
    u_lane1          602.9     661.7
    u_lane2          594.3     653.1
    u_lane3          626.2     685.1
    earliest 551.8 ps at u_control.u_reorder.mac_tag[8]$_DFFE_PP_/CLK
    latest   759.8 ps at u_control.u_reorder.ctx_tag[3][7]$_DFFE_PP_/CLK

The lanes sit inside the top's spread, as the balance meant them to. The extremes are both flops
of the completion reorder, whose branches the legalization after hold repair moved (top-cts-2).

Flat timing (``make measure-flat-timing``, both netlists with their SPEFs, each mode and corner)
agrees with the top's own run where the worst paths lie in the top::

    FAIL func worst setup slack -236.9 ps at slow, ending at u_control.u_reorder.status_tag[0]$_DFFE_PP_/D
    FAIL func worst hold slack -101.2 ps at slow, ending at u_control.u_parser.count_q[0]$_DFFE_PP_/SI
    pass func worst setup slack 53.4 ps at fast, ending at u_control.u_reorder.status_tag[0]$_DFFE_PP_/D
    FAIL func worst hold slack -102.1 ps at fast, ending at u_control.u_reorder.io_status[0][30]$_DFFE_PP_/SI
    FAIL shift worst hold slack -41.8 ps at slow, ending at u_control.u_reorder.ctx_tag[1][53]$_DFFE_PP_/SI
    FAIL shift worst hold slack -85.4 ps at fast, ending at u_control.u_reorder.ctx_tag[2][3]$_DFFE_PP_/D

Shift setup passes at both corners (+1,210.9 ps at slow).

An ECO round (commit ``2249121``) was started on this routed database and its own extraction while
the run went on. Its repair gave every tie load its own tie cell (16 TIEHI, 59 TIELO), mended 515
slew and 5 capacitance violations with 464 buffers, took setup from -236.9 to -169.1 ps (6
endpoints left, at the cloned reorder clock gate) and met hold with a 10 ps margin after 6,088 hold
buffers, all on estimated parasitics for the changed nets. Its detailed routing then started from
30,789 markers after the first pass and had not finished when the work stopped, so no routed ECO
database or figure after routing exists.


top-cts-7 to top-cts-9: the core clock on a trunk of our own
============================================================

The clock stage ran again from the placed top of top-place-4 (lane-signoff-4's views, the
strengthened grid), with the core clock on a trunk that the flow now places by script
(``flow/scripts/clock_trunk.tcl``, at commit ``4b6fef4``, 6 threads, outside ``build/``), and the
database then went through global routing (top-groute-3). Detailed routing was not started: the
lane's ECO rounds held the memory that it needs, and the top must be built again on the lane's
next views.

The trunk
---------

The top's registers lie in an L, the west column and the south band. The stage treats the L as one
line, down the column's centre and east along the band's centre, 665 um long, and builds an H-tree
along it: a buffer at the middle of the line, one at the middle of each half, one at the middle of
each quarter, and a tap at the registers of each eighth. Every tap is then five BUFx16f from the
clock pin, besides the repair buffers that the tree builder put on three long segments, and about
360 um of wire, and neighbouring regions part at the lowest level of the H.
The four lane pins hang on a small H of their own just below them, from one buffer at their middle
to one between each pair. The tree builder builds only the trees below the eight taps
(``clock_tree_synthesis -clk_nets``) and the fabric clock's tree.

Before the tree, clock gates with more than 32 registers, or whose registers span more than 60 um
(half perimeter), are split by halving their registers along the longer side, and every copy is
placed at its own registers. That gave 720 copies of 177 gates. Each gate is then sized for its
registers (ICGx1 to ICGx4) and drives them with no tree below it. The first trial split by count
only, and one gate of the completion reorder then drove six registers at the top of the column
over a chain of five repair buffers from the band's east end, at 682 ps. The span rule removed it.

After the tree, leaves that come early within their region get delay buffers in front of their
driver, up to the region's 90th percentile (697 buffers in front of 518 leaves, about 26 ps each
at the slow corner), then the regions, the lanes and the two H roots are held to the latest group
of their kind. Regions then lay within one buffer of each other and no region, lane or root
needed more::

    regions clock_tap_110709: 461.1 ps, target 461.1, 0 delay buffers
    regions clock_tap_710715: 439.3 ps, target 461.1, 0 delay buffers
    lanes u_lane0: 448.7 ps, target 448.7, 0 delay buffers
    roots line: 446.7 ps, target 447.7, 0 delay buffers
    roots lanes: 447.7 ps, target 447.7, 0 delay buffers

A lane counts here as its pin arrival plus 245 ps, the mean insertion of lane-signoff-4's registers
(218 to 267 ps at the slow corner in its own skew report).

.. image:: top-cts-7.png

The picture shows the placed top after the clock stage, with every clock net drawn from its driver
to each buffer that it drives 20 um or more away (orange).

Results
-------

Arrivals at the core registers' clock pins, slow corner, placement parasitics, from the stage's own
summary; hold repair at the fast corner with a 10 ps margin, functional mode then shift:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-3 (tree builder alone)
     - top-cts-7 (own trunk)
   * - core registers, before any balance
     - 512 to 687 ps (mean 616)
     - 358 to 482 ps (mean 438)
   * - core registers, balanced
     - 514 to 662 ps (mean 634)
     - 415 to 522 ps (mean 447)
   * - lane pins
     - 388 to 402 ps
     - 202 to 204 ps
   * - hold endpoints, functional mode
     - 9,603
     - 3,074
   * - hold buffers, both modes
     - 17,341
     - 6,178
   * - worst setup after the stage's repair
     - -323 ps (older constraints)
     - -0.55 ps (TNS -0.93 ps)

Global routing of that database (top-groute-3) routed with no overflow on any layer and read
-38.7 ps worst setup (TNS -3,016 ps) and -12.2 ps worst hold on its parasitics::

    Total          6612020       1676860           25.36%             0 /  0 /  0
    worst slack max -38.67
    worst slack min -12.22

Where the hold buffers went, counted at the register pin that each chain of hold buffers ends on:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Hold buffers
   * - register inputs behind the AXI and command input ports (fabric clock)
     - 2,165
   * - scan inputs of the top's registers (both clocks), 189 of them behind ``scan_in`` ports
     - 3,355
   * - other register inputs
     - 658

The largest share are scan links: a chain passes from leaf to leaf, and each step between two
leaves sees their skew with no logic between the flops. The inputs' share comes from the fabric
clock's own tree, which still clocks its registers from 226 to 354 ps against an input hold budget
counted from their mean.

Chains by arrival (top-cts-8)
-----------------------------

The same stage ran once more from the same placement with the chains' leaves ordered from the
latest clock to the earliest (``scan_reorder_by_arrival``, taps in order of their mean arrival,
leaves by their own), so that a scan path between leaves launches on the later clock, with the
scripts of commit ``bd0a41d``. Global routing followed (top-groute-4).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-7
     - top-cts-8 (chains by arrival)
   * - hold endpoints, functional mode
     - 3,074
     - 1,690
   * - hold buffers: scan inputs / port inputs / other
     - 3,355 / 2,165 / 658
     - 983 / 2,199 / 773
   * - hold buffers, both modes
     - 6,178
     - 3,955
   * - worst setup after the stage's repair
     - -0.55 ps
     - +0.06 ps
   * - global route: demand, overflow
     - 1,676,860 (25.4%), 0
     - 1,920,670 (29.1%), 0
   * - global route: worst setup, TNS
     - -38.7 ps, -3,016 ps
     - -83.4 ps, -13,116 ps

The chains are longer, since leaves of one tap no longer follow their placement order: global
routing needs 15% more track, most of it on M6 (35.9% against 25.2%), and the worst setup at global
route moved to -83.4 ps on paths inside the write packer that the extra wire pushes aside::

    Startpoint: u_data_path.u_packer.g_lane[0].u_buffer.ready_count[0]$_SDFF_PN0_
    Endpoint: u_data_path.u_packer.g_lane[2].u_buffer.write_last[6]$_DFF_P_
            -83.4   slack (VIOLATED)

The ordering stays on in the flow for the next build, which is judged again at global route; the
setup that it costs there is the first thing to read.

The port inputs now take most of the hold buffers, up to eight BUFx2 on one AXI read data bit. The
fabric clock still comes from the tree builder and the balance walk, which clock the 256 read data
registers from 280 to 341 ps against a mean of 306 ps at the slow corner. Sign-off also holds the
registers on port paths near the mean arrival, so they cannot simply be clocked early.

What follows
------------

The trunk took the hold buffers from about 17,000 to about 6,200 and the latency from about 630 to
about 450 ps, but not to the hundreds aimed at. The chains were then ordered by arrival (top-cts-8, above).
Next: the fabric clock on a trunk of the same kind along its own registers, with its port
registers held at the mean, and chains ordered by arrival at a lower cost in wire. The wire repair inside the tree builder took SLVT buffers for three trunk segments
(``max_length10729``, ``wire10727``, ``wire10728``); SLVT is now barred during the tree builder's
call.

Clock slew was read on the top-cts-8 database at SS with placement parasitics: 5,161 of the 6,387
register clock pins behind leaf buffers are under 60 ps, but behind the gates sized ICGx4 (21 to 32
registers) 3,861 of 5,443 pins are at 80 ps or more, which would not meet the 60 ps limit at TT.
Gates now take 20 registers at most and are sized ICGx1 to ICGx3. Run again from the same placement
with that change (top-cts-9, commit ``c9c26ce``), the stage split 185 gates into 902 copies and ended with 1,840 hold
endpoints, 3,676 hold buffers and +0.9 ps setup. Behind the gates, pins at 100 ps or more at SS
went from 875 to 142, and 12,054 pins lie between 60 and 80 ps. The core registers were clocked
from 419.6 to 537.9 ps (mean 459.1). The clock slew at TT, which sign-off judges, was not read. Global routing of that database
(top-groute-5) had no overflow (demand 29.6%) and read -109.6 ps worst setup, TNS -4,239 ps, on a
path from the bearer table at the band's west end to the completion reorder at its east end::

    Startpoint: u_control.u_parser.u_bearer_table.u_contexts.rdata[20]$_DFFE_PP_
    Endpoint: u_control.u_reorder.bad_tag_q[1]$_DFFE_PP_
           -109.6   slack (VIOLATED)

Not run on this database: detailed routing, extraction, sign-off, the flat skew and timing checks,
and the trunk and reserved-track reports. The balance is judged with placement parasitics and the
slow corner alone. A first trial of the balance, with a delay of 15 ps assumed for one buffer where
26 ps was measured, overshot to 552 to 766 ps and was stopped; the balance now measures the delay
of a buffer from its own first round.

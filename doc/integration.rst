Integration notes
=================

Suwannee-PDCP goes to the chip as one hard block, ``pdcp_engine``, 483.84 x 241.92 um, with four
copies of the hard partition ``pdcp_lane`` inside it. The chip sees only ``pdcp_engine``. Its ports
and formats are in *Suwannee-PDCP interface* and its design in *Suwannee-PDCP block
specification*. The block is not signed off yet. Figures below that are not targets come from the
run named with them, and figures of the final build stay open until that build exists (see
`Open items`_).

Instantiation
-------------

The block has no parameters. Every port is listed below in the order of the RTL.

.. code-block:: systemverilog

   pdcp_engine u_pdcp (
     .core_clk      (core_clk),
     .fabric_clk    (fabric_clk),
     .core_rst_n    (core_rst_n),
     .fabric_rst_n  (fabric_rst_n),
     .cmd_valid     (cmd_valid),
     .cmd_ready     (cmd_ready),
     .cmd_last      (cmd_last),
     .cmd_data      (cmd_data),        // [63:0]
     .m_axi_arid    (m_axi_arid),      // [5:0]
     .m_axi_araddr  (m_axi_araddr),    // [39:0]
     .m_axi_arlen   (m_axi_arlen),     // [7:0]
     .m_axi_arsize  (m_axi_arsize),    // [2:0]
     .m_axi_arburst (m_axi_arburst),   // [1:0]
     .m_axi_arcache (m_axi_arcache),   // [3:0]
     .m_axi_arprot  (m_axi_arprot),    // [2:0]
     .m_axi_arvalid (m_axi_arvalid),
     .m_axi_arready (m_axi_arready),
     .m_axi_rid     (m_axi_rid),       // [5:0]
     .m_axi_rdata   (m_axi_rdata),     // [255:0]
     .m_axi_rresp   (m_axi_rresp),     // [1:0]
     .m_axi_rlast   (m_axi_rlast),
     .m_axi_rvalid  (m_axi_rvalid),
     .m_axi_rready  (m_axi_rready),
     .m_axi_awid    (m_axi_awid),      // [1:0]
     .m_axi_awaddr  (m_axi_awaddr),    // [39:0]
     .m_axi_awlen   (m_axi_awlen),     // [7:0]
     .m_axi_awsize  (m_axi_awsize),    // [2:0]
     .m_axi_awburst (m_axi_awburst),   // [1:0]
     .m_axi_awcache (m_axi_awcache),   // [3:0]
     .m_axi_awprot  (m_axi_awprot),    // [2:0]
     .m_axi_awvalid (m_axi_awvalid),
     .m_axi_awready (m_axi_awready),
     .m_axi_wdata   (m_axi_wdata),     // [255:0]
     .m_axi_wstrb   (m_axi_wstrb),     // [31:0]
     .m_axi_wlast   (m_axi_wlast),
     .m_axi_wvalid  (m_axi_wvalid),
     .m_axi_wready  (m_axi_wready),
     .m_axi_bid     (m_axi_bid),       // [1:0]
     .m_axi_bresp   (m_axi_bresp),     // [1:0]
     .m_axi_bvalid  (m_axi_bvalid),
     .m_axi_bready  (m_axi_bready),
     .cpl_valid     (cpl_valid),
     .cpl_ready     (cpl_ready),
     .cpl_data      (cpl_data),        // [63:0]
     .scan_en       (scan_en),         // 0 in functional mode
     .test_mode     (test_mode),       // 0 in functional mode
     .scan_in       (scan_in),         // [63:0]
     .scan_out      (scan_out)         // [63:0]
   );

The block is meant to sit in R0 with its south edge facing the L2 data mover, whose pin order that
edge follows. Its origin should lie on a multiple of 8.64 um, the least common multiple of the row
height, the site and every routing pitch of the kit, so that the block's rows and tracks, and its
reserved M7 tracks with them, fall on the chip's own.

Clocks
------

The two clocks are asynchronous to each other and need no relation at the chip. Every port except
the clocks, resets and test pins is on ``fabric_clk``. In the ``shift`` mode both clocks run at
200 MHz (5 ns).

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Insertion delay at SS
     - at TT
     - at FF
   * - ``core_clk``
     - 943 ps
     - 28 ps, 8 ps
     - 434.0 ps
     - 331.0 ps
     - 272.9 ps
   * - ``fabric_clk``
     - 1250 ps
     - 38 ps, 8 ps
     - 288.1 ps
     - 215.1 ps
     - 174.7 ps

The insertion delay is the mean arrival of the clock at the block's port registers after its pin,
taken midway between early and late arrival, from the sign-off run of an earlier build of the top
(top-signoff-3; ``core_clk`` from the shift mode, whose tree is the functional one); it was not
measured this way on the final top. The port registers lay within 61.8 ps of that mean for
``fabric_clk`` and 45.4 ps for ``core_clk`` at SS. On the final top (top-signoff-6), timed flat
with the four lanes by the skew check, the core clock reaches the block's 46,277 registers and 13
macros from 403.9 to 497.8 ps at SS and from 257.1 to 317.8 ps at FF, a spread of 93.9 and 60.6 ps
against the specification's 100 ps (top-flat-1); the fabric clock reaches its registers from 221.7
to 312.7 ps at SS and from 137.6 to 211.0 ps at FF (top-signoff-6, rising edge, no derate). TT was
not timed flat on the final top.

The port budgets below are counted from this mean arrival. They assume that the data mover's
registers see the same edge as the block's port registers, so the chip's tree must reach each of
the block's clock pins earlier than the data mover's registers by the insertion delay.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted and released at any time,
alone or together. Each clock domain has its own synchronizer, so the chip needs no reset
synchronizer of its own for the block. Inside the block the path from each reset pin to the
synchronizers' first flops is bounded to 943 ps and has no hold check.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - Value
   * - Minimum low time of either pin, alone or with the other
     - 8.5 ns
   * - Release of the later pin to the first ``cmd_ready``, with nothing owed
     - at most 8.8 ns

A reset of either domain aborts every command, PDU and completion in both domains, invalidates
every key slot and bearer context, and resets the lanes, so every key slot and bearer context must
be written again afterwards. While either domain is in reset, ``cmd_ready`` and ``cpl_valid`` are
0. In the two or three fabric cycles after a pin falls, before the ports close, a command word may
still be taken and a completion, of a command sent before, may still leave. At power-up
``fabric_rst_n`` must be asserted, alone or with ``core_rst_n``. The two pins differ in what
happens at the AXI port.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - AXI side and command sender
   * - ``core_rst_n`` alone
     - The AXI channel logic keeps running and drains. It finishes any address it has raised and
       any write burst it has begun (with zero strobes), takes every owed R beat and B response and
       drops it. ``cmd_ready`` stays 0 until nothing is owed, so the memory side must keep
       answering and must not be reset with ``core_rst_n``. The sender finishes a packet it had
       begun, and the block drops the rest of that packet without a completion.
   * - ``fabric_rst_n``, alone or with ``core_rst_n``
     - Every owed response is forgotten, AXI outputs go idle, and ``rready`` and ``bready`` may
       drop. The memory side and the command sender must be reset with ``fabric_rst_n``, and the
       sender starts a new packet afterwards.

After a reset of ``core_rst_n`` alone with responses owed, the first ``cmd_ready`` comes at the end
of the drain if that is later than 8.8 ns, so the memory side sets it. In ``test_mode`` each domain
reset follows the pins directly.

Port budgets
------------

The budgets are the chip's share of the fabric period at each port, from the mean clock arrival
(see `Clocks`_). The block is timed with every input driven by a ``BUFx4_ASAP7_75t_R``, the clocks,
resets and ``scan_in`` included, and every output loaded with 4 fF, ``scan_out`` included. The chip
must keep to these drivers and loads or give its own. Hold is checked with no outside delay on
either side.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Ports
     - Direction
     - Chip's share
   * - ``cmd_valid``, ``cmd_last``, ``cmd_data``
     - in
     - 560 ps
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``, ``m_axi_rvalid``,
       ``m_axi_bid``, ``m_axi_bresp``, ``m_axi_bvalid``
     - in
     - 500 ps
   * - ``m_axi_arready``, ``m_axi_awready``, ``m_axi_wready``, ``cpl_ready``
     - in
     - 560 ps
   * - ``cpl_valid``, ``cpl_data``
     - out
     - 500 ps
   * - ``m_axi_ar*`` and ``m_axi_aw*`` outputs, ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``,
       ``m_axi_wvalid``
     - out
     - 625 ps
   * - ``cmd_ready``, ``m_axi_rready``, ``m_axi_bready``
     - out
     - 625 ps
   * - ``scan_in``
     - in
     - 60% of the ``core_clk`` period (565.8 ps, 3 ns in shift)
   * - ``scan_out``
     - out
     - 625 ps

The scan ports are timed against ``core_clk`` in both modes. In functional mode no flop takes its
scan input, so setup is cut between the scan ports and the core clock's flops, and hold is kept. The
ends of the fabric chains (bit 60 to 63) stay bounded there by the 943 ps between the clocks, like
every other crossing. The shift mode times every scan port at 5 ns.

Scan
----

The block has 64 scan chains, all on the west edge with ``scan_en`` and ``test_mode``. The scan
flops are ``SDFH`` cells, each of which inverts, so a chain of an odd number of flops returns its
data inverted. The lengths below are those of the routed top and its lanes (top-signoff-1; the
scan shift simulation of the final top, top-signoff-6, passes 64 of 64 chains).

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 15 15

   * - ``scan_in``, ``scan_out`` bits
     - Clock
     - Flops
     - Length
     - Inverts
   * - 8 *i* + *j*, lane *i* = 0 to 3, *j* = 0 to 6
     - ``core_clk``
     - lane *i*, chain *j*
     - 759
     - yes
   * - 8 *i* + 7
     - ``core_clk``
     - lane *i*, chain 7
     - 756
     - no
   * - 32 to 58
     - ``core_clk``
     - top
     - 788
     - no
   * - 59
     - ``core_clk``
     - top
     - 787
     - yes
   * - 60 to 62
     - ``fabric_clk``
     - top
     - 894
     - no
   * - 63
     - ``fabric_clk``
     - top
     - 891
     - yes

To shift, hold ``test_mode`` and ``scan_en`` at 1 and both resets high, and run ``core_clk`` and
``fabric_clk`` at up to 200 MHz. The clock gates take ``scan_en`` as their test enable, so every
gated clock runs. Each chain sits in one clock domain, so no chain needs a lockup latch. A full load
or unload takes 894 shift cycles, set by the fabric chains. In functional mode ``scan_en`` and
``test_mode`` are held at 0, and ``scan_out`` follows the last register of each chain with no
functional meaning.

Supply and power grid
---------------------

The supply pins are the M9 straps of the block's mesh, 1.6 um wide and running the full height of
the block. VDD straps are centred at x = 5.4 + 21.6 *k* um (23 pins) and VSS straps at x = 16.2 +
21.6 *k* um (22 pins), so VSS is 10.8 um east of VDD. The M8 straps below them are horizontal at the
same pitch. The chip's grid lands on the M9 straps along their length.

Inside the block the top has M1 and M2 rails, M5 and M6 straps outside the lanes, minimum-width M7
straps clear of the reserved M7 tracks that land on the lanes' M6 supply pins, and the M8 and M9
mesh. The specification allows a static IR drop of 2% on each rail inside the block, 1% in the lanes
and 1% at the top, because the two levels' drops add. The chip's grid must budget its own drop on
top of these 2%. Every SRAM draws at least 1.5 mW in the analysis, because sign-off adds the
specification's 1.5 mW to each SRAM's own Liberty power.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Value
     - Run
   * - static drop, top (against 1%)
     - 0.32% on VDD, 0.58% on VSS with the lanes' supply strap shapes in pieces (estimates; 1.92%
       and 1.91% on top-signoff-3, before the pieces)
     - top-signoff-6, top-ir-1
   * - static drop, lane (against 1%)
     - 0.72% on VDD, 0.69% on VSS (estimate)
     - lane-route-2
   * - power of the block at the sign-off workload, TT, each lane with its own run's power
     - 204.7 mW (estimate)
     - top-signoff-3
   * - power of one lane at its own sign-off workload, TT
     - 37.6 mW (estimate)
     - lane-signoff-3

Every figure in this table rests on the SRAMs' typical-only power model, so each is an estimate.
The lanes' timing models carry no power; the sign-off counts each lane with the power of its own
run, 37.67 mW, in the block's figure.

Reserved tracks
---------------

The block routes signals on M1 to M7 and carries power on M8 and M9. The chip may route over the
block on every fourth M7 track, across the whole block, and on nothing else. M7 runs north to south
with its tracks at x = 0.016 + 0.064 *n* um, and the reserved tracks are those with *n* a multiple
of 4, at x = 0.016 + 0.256 *m* um for *m* = 0 to 1,889 (1,890 tracks). The block's abstract opens
exactly those tracks. In top-signoff-6 no block wire lies on any of the 1,890 reserved tracks.

Pins
----

Every wide interface is on the south edge, west to east in the pin order of the L2 data mover:
command, AXI read, AXI write and completion, each bus LSB first, with the clocks and resets in the
middle between AXI read and AXI write. Scan and test pins are on the west edge, south to north.
South pins are on M5 and west pins on M4. Each pin is a 0.024 um wide shape that reaches 0.096 um
into the block from the die edge, centred on a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 16

   * - Group
     - Pins, in order
     - Count
     - Span (um)
   * - command
     - ``cmd_valid``, ``cmd_ready``, ``cmd_last``, ``cmd_data``
     - 67
     - x 39.996 to 54.012
   * - AXI read
     - the AR channel (``m_axi_arid`` to ``m_axi_arready``), then the R channel (``m_axi_rid`` to
       ``m_axi_rready``)
     - 335
     - x 55.980 to 189.996
   * - clocks and resets
     - ``core_clk``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``
     - 4
     - x 192.012 to 195.996
   * - AXI write
     - the AW, W and B channels, each in the order of the port list
     - 361
     - x 198.012 to 439.980
   * - completion
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - 66
     - x 445.020 to 469.980
   * - scan and test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 130
     - y 19.980 to 99.996

The flow places the pins from the level's pin-order file (``flow/pdcp_engine/pins.txt``). The
floorplan check holds the south edge's group order and every bus LSB first on the placed top
(``make check-floorplan-top``, with its bad input in ``make check-floorplan-top-fails``). The
tables below give every pin with its layer and the position of its centre. They were written by
``make pin-order`` from the final top of top-signoff-6 (the same as from top-signoff-3 and
top-signoff-1), and
``make pin-order`` rewrites them from ``build/pdcp_engine/6_final.odb``.

.. include:: pin_order.inc

Views
-----

The block is handed over as its routed database and the views below, all built from one checkout
into ``build/pdcp_engine/views/``. The lane's own views, which the top is built on, go to
``build/pdcp_lane/views/``. The views of the final top (top-signoff-6) and of the lane it reads
(lane-signoff-6) were built with ``make views-top`` and ``make views-lane``; none is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - View
     - Contents
     - Command
   * - GDS
     - the level's layout, with the kit's cells and macros merged and, for the block, the lanes'
       layout
     - ``make views``
   * - LEF
     - abstract with the outline, the signal pins where the routed level has them, the M9 supply
       pins, and obstructions on M1 to M7 that leave every reserved M7 track open
     - ``make views``
   * - Liberty
     - timing model at the slow, fast and typical corners, each written with that corner alone,
       with both clocks, their insertion delays and every port's arcs, with an early-side model at
       each corner (``_early.lib``) for hold at the outputs
     - ``make views``
   * - netlist
     - the routed Verilog netlist, with the scan chains in it
     - ``make views``
   * - SPEF
     - extracted parasitics of the routed level
     - ``make views``
   * - SDC
     - one file per mode, ``func`` and ``shift``, as in ``flow/constraints``
     - ``make views``
   * - reports
     - clock-trunk wire by layer, and wire on tracks reserved for another level, each with its
       figure that must be zero
     - ``make reports``
   * - pin order
     - the tables above, in ``doc/pin_order.inc``
     - ``make pin-order``

``make views-lane`` and ``make views-top`` build one level's views. The Liberty models are written
without the clock ports' driving cell, which the timing model would otherwise add to every arc.
Each data input's setup and hold values in the top's models include the block's 5% derates, which
the timing model writer leaves out, so the chip's own derates apply to its side of the path only.
Each input's check values leave out its driving cell and port net, which the chip's own driver into
the model's pin stands for. The reset inputs' setup values are those of the block's latency-free
bound (``set_max_delay -ignore_clock_latency``): the latest path from the pin's net plus the setup
at its end, with no credit for the block's clock latency. The model is a pair at each corner:
``pdcp_engine_CORNER.lib`` for the late side and ``pdcp_engine_CORNER_early.lib`` for the early
side, which differs only in its register-to-output arcs, each moved from the latest path to the
earliest. Read both, for example in OpenSTA:

.. code-block:: tcl

   read_liberty -corner slow -max pdcp_engine_slow.lib
   read_liberty -corner slow -min pdcp_engine_slow_early.lib

Like a cell's arcs, the outputs' arcs carry no derate, so the chip's derates apply to them. Read alone,
the late model times hold at the block's outputs on the latest path, which is up to about 200 ps
optimistic.

Open items
----------

The block is not signed off. Every item below stands in ``signoff/pending`` with its cause. The
top's figures are those of the final top after three ECO rounds (top-signoff-6, built at commit
``047a4e1``), whose views these notes describe; the ``signoff`` command's own checks pass on it
(``runs/top-signoff-6.rst``). No layout of the present RTL and flow has been judged yet.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Item
     - Figure
     - Run
   * - clock trunk layers, top
     - 1,261.8 um of trunk wire on M2 to M5, against 10,437 um on M6 and M7
     - top-signoff-6
   * - clock trunk layers, lane
     - 281 um of trunk wire on M2 to M4, against 5,161 um on M5 and M6
     - lane-signoff-5
   * - the top's timing model
     - 73 of 3,400 port slacks more than 10 ps from the flat block at SS and 82 at FF, all
       ``scan_in`` hold: the lanes' chain inputs up to 37.1 ps optimistic (the lanes' models carry
       no derate in their checks), nine of the top's chain inputs up to 22.8 ps pessimistic; every
       output, data input and reset within 10 ps; the core clock's earliest insertion 13.8 ps
       under the flat at SS
     - top-model-1

lane-route-3: the lane routed with its trunk guides
===================================================

The lane was routed again from the global route that the current scripts had made (placement and
clock stage as of ``fc01c7f`` plus the later row, tie and legalization changes), this time with
``trunk_guides.tcl`` on, at 8 threads, by ``make final-lane views-lane``. Detailed routing took 1 h
31 min and ended with no marker. Its extraction reads -30.7 ps setup at SS and +3.0 ps hold at the
flow's fast corner, before any ECO round.

Trunk wire
----------

``make measure-trunk-lane`` on the routed database (``MEASURE_LANE_DB=build/pdcp_lane/5_route.odb``)::

    layer     wire_um    vias  pin_access  outside_shapes  outside_um
    M2         133.70       0        2733             143       22.72  (not permitted)
    M3          99.16       0        2886             486       52.30  (not permitted)
    M4         318.05       0        2534            1054      157.22  (not permitted)
    M5        3310.11       0           0               0        0.00
    M6        1877.15       0           0               0        0.00
    FAIL 2377 trunk shapes on layers other than M5 M6 outside pin access

.. list-table::
   :header-rows: 1

   * - Trunk wire
     - lane-signoff-4 (guides as routed)
     - lane-route-3 (trunk guides)
   * - on M2 to M4 outside pin access
     - 514 um (M2 40.5, M3 164.8, M4 308.8)
     - 232 um (M2 22.7, M3 52.3, M4 157.2)
   * - on M5 and M6
     - 5,066 um
     - 5,187 um

The guides halve the wire off the trunk layers but do not remove it. What is left lies in short
pieces beside the tree cells: the router sets the via stack from M5 down to the pin one or two
tracks outside the cell's footprint, then steps in on M4 or M3. The pieces are spread over the
tree's nets: 2,138 of the 2,377 shapes are on the tree builder's ``clknet_*`` nets and 96 on its
balancer's ``delaynet_*`` nets. The check holds to the footprint, as the specification defines pin
access, so it still fails.

First ECO round
---------------

The first ECO round on this database repaired 55 and then 22 slew violations (114 buffers), resized
one cell for setup and put 77 hold buffers on 76 endpoints (193 cells added or resized), and its
detailed routing stopped in its third iteration::

    [ERROR DRT-1231] Pin u_packer.fifo_data\[1\]\[38\]$_DFFE_PP_/SI does not have access point
    Error: eco.tcl, 77 DRT-1231

The router computes access points only for pins on the nets that it routes from the start. A later
iteration ripped up an old net beside a new hold buffer, and the flop's scan input there had none.
The ECO stage now also routes again the signal nets of every cell that abuts a touched cell, in its
row or the rows above and below. A first form of that fix, with every cell within 2 um, destroyed
the wires of 17,597 nets and was stopped. The abutting cells gave 3,417 nets, and that round routed
with no marker (20,289 markers after its first iteration, none after its ninth), 70 minutes in
all. Its extraction reads +4.6 ps setup at SS and +2.4 ps hold at the flow's fast corner. The round
rerouted trunk pieces near the touched cells too, and the trunk wire off M5 and M6 grew from 232 to
284 um (M2 27.1, M3 69.5, M4 187.4 um). The second round found 6 slew and 16 hold endpoints (18 cells,
346 nets beside them).

The second round, the final stage, the GDS, the views and the sign-off run followed in
lane-signoff-5. The stages after routing were started by a script that runs them in make's order,
because make would also have redone the lane's clock stage, whose script had changed for the top
alone. lane-signoff-4's database and views were kept aside before the new rounds overwrote them.

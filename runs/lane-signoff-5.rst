lane-signoff-5: the lane with its trunk guides, signed off
==========================================================

The layout of lane-route-3 (routed with the trunk guides) went through both ECO rounds, the final
stage, the GDS and the views written one corner to a session, at 8 threads, by the stage scripts in
make's order (see lane-route-3). Then ``signoff run signoff/pdcp_lane.toml -j 14 --record`` at
commit ``554d2cb``, which wrote the lane's rows of ``runs/signoff.csv``::

    SIGNOFF PASS pdcp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-4
     - lane-signoff-5
   * - worst setup slack, SS (ps)
     - +2.5
     - +5.1
   * - worst hold slack, FF (ps)
     - +10.0
     - +10.0
   * - cell area (um2)
     - 6,123
     - 6,127
   * - utilization
     - 51.6%
     - 51.7% (44,605 cells)
   * - SLVT share
     - 0.46%
     - 0.42% (189 cells)
   * - register clock spread, SS / FF (ps)
     - 49.2 / 37.8
     - 48.4 / 36.8
   * - trunk wire on M2 to M4 outside pin access
     - 514 um
     - 281 um (M2 27.8, M3 69.5, M4 184.1)
   * - trunk wire on M5 and M6
     - 5,066 um
     - 5,161 um

The second ECO round repaired 6 slew and 16 hold endpoints (18 cells) and routed with no marker.
The final extraction gives +5.1 ps setup at SS and +3.3 ps hold at the flow's fast corner, and
sign-off reads +10.0 ps hold at FF.

Own checks on the final database: utilization 51.7% against 53%, SLVT 0.42%, no wire on the 540
reserved M6 tracks, the scan shift passes all 8 chains (``make check-scan-lane``), and the lane
alone (``make measure-skew measure-flat-timing FLAT_TOP=pdcp_lane ...``) spreads its clock over
48.4 ps at SS and 36.8 ps at FF and meets flat timing in both modes at both corners (func +5.1 ps
setup at SS, +10.0 ps hold at FF). The trunk check still fails, with 281 um off M5 and M6, about half
of lane-signoff-4's: via stacks stand one or two tracks beside the tree cells, and the ECO rounds'
rerouting near touched cells added about 50 um to the 232 um of the first route.

The top has not yet been built on these views and this GDS. The four-state check was not run on
this netlist.

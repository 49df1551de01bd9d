lane-signoff-4: the rebuilt lane, signed off
============================================

The lane was rebuilt from synthesis to GDS with the flow of lane-route-2 and the changes since
(registers kept through synthesis, three M6 straps a net, the scan_en tree with its own fanout
limit and margin, a tie cell for each load from placement, the tree's cells fixed once it is
built), at 8 threads: synthesis, floorplan, grid, placement, clock tree, global and detailed
routing, two ECO rounds on their own extractions, the final stage, the GDS and the views written
one corner to a session. The layout was made by the flow scripts as they stood at commit
``fc01c7f``; the scripts changed later in this pass (the row keep-outs, the legalization before the
tree is fixed, the tie repair that leaves single-load ties alone, and the trunk guides, which the
lane's settings now switch on) were not in it. Then ``signoff run signoff/pdcp_lane.toml -j 8
--record`` at commit ``a0b3b6b``, which wrote the lane's rows of ``runs/signoff.csv``::

    SIGNOFF PASS pdcp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: lane-signoff-4.png

A first start of the run was stopped after ten minutes, when the electrical check, which passed,
failed only on the pending row that no longer matched a miss. The row was removed and the run
started again from the beginning.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-3
     - lane-signoff-4
   * - worst setup slack, SS (ps)
     - +8.4
     - +2.5
   * - worst hold slack, FF (ps)
     - +8.5
     - +10.0
   * - pins over the slew limit, SS
     - 16
     - 0
   * - static IR drop, VDD (sign-off analysis)
     - 1.48%
     - 0.72%
   * - RTL against netlist (rtl)
     - open
     - pass
   * - utilization
     - 52.0%
     - 51.6% (44,584 cells)
   * - register clock latency, SS (ps)
     - 245
     - 242
   * - register clock spread, SS (ps)
     - 59.3
     - 49.2
   * - power at the workload (mW)
     - 37.6
     - 37.7
   * - mutants, all / control
     - 90% / 80%
     - 96.7% / 85%
   * - lines / branches covered
     - 99.8% / 99.9%
     - 100% / 100%

The routes before the ECO rounds read -22.1 ps setup on their extraction. The first round took 46
slew and 17 capacitance repairs, 2 setup and 71 hold endpoints (372 cells added or resized, of them
192 tie cells replaced one for one, which the tie repair no longer does), and its detailed routing
ended with no marker. The second round found -6.7 ps, 3 slew, 5 setup and 8 hold endpoints (217
cells, again with the 192 ties). The final extraction gives +2.5 ps setup at SS and +1.9 ps hold at
the flow's fast corner, and sign-off reads +10.0 ps hold at FF. Coverage and the mutant figures now
include the lane's unit bench, which the configuration runs as an extra bench since this pass.

Own checks on this database: utilization 51.6% against 53%, SLVT 0.46% (205 of 44,584 cells), no
wire on the 540 reserved M6 tracks, the scan shift passes all 8 chains (``make check-scan-lane``),
and the lane alone (``make measure-skew measure-flat-timing FLAT_TOP=pdcp_lane ...``) spreads its
clock over 49.2 ps at SS and 37.8 ps at FF and meets flat timing in both modes at both corners
(func +2.5 ps setup at SS, +10.0 ps hold at FF).
The trunk check fails: 514 um of trunk wire lies on M2 to M4 outside pin access (M2 40.5, M3 164.8,
M4 308.8 um) against 5,066 um on M5 and M6. The flow now rewrites the trunk nets' guides before
detailed routing (``trunk_guides.tcl``). Routed with the trunk nets alone, that took the wire off
M5 and M6 from 473 to 215 um, but it has not yet run in a full route of the lane, so this layout
does not have it.

The database under ``build/`` was partly overwritten after the run: a picture target started the
lane's floorplan to global routing again with the later scripts, which left the stages before
detailed routing newer than the routed ones. The routed, final and view files that the run judged
were not touched, and the scan shift was run once more on the final database with the chain list
that the new placement wrote; all 8 chains pass, so that placement came out the same.

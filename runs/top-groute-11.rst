top-groute-11: global routing on top-cts-12 again, the incremental reroute allowed to end congested
======================================================================================================

Global routing by make on the database of top-cts-12 (built on lane-signoff-6's views), with the
stage changed so that the incremental reroute at the end of a repair pass may end with congestion
(``global_route -end_incremental -allow_congestion``): on top-groute-10 the second pass's reroute
had stopped the stage on GRT-0116 and nothing was saved. 8 threads, 30 minutes.

- First route: no overflow, -170.8 ps setup (TNS -6,562 ps) and -6.6 ps hold on global-route
  parasitics, the same figures as top-groute-10. Its two worst paths end on scan inputs, each
  reached from a flop's QN over one long wire with no buffer (1,979 ps and 2,461 ps of slew at the
  SI pin): the chains are reordered by clock leaf at the tree stage, after placement's repair, and
  no slew repair runs between the reorder and global routing. The repair pass below buffers them.
- Pass 1: slew and capacitance repair, 1,426 buffers on 420 nets; the scan-enable tree, 1,235
  buffers on 366 nets; setup repair; 263 hold buffers in both modes. Worst setup after its
  reroute -34.8 ps.
- Pass 2: setup repaired on 8 endpoints (7 buffers, 22 cells resized), 5 hold buffers. Its
  incremental reroute ended with congestion (GRT-0115, a warning now); the router reports neither
  its size nor a congestion file for an incremental route. Saved: setup -0.25 ps (TNS -0.25 ps),
  hold +10.0 ps.
- Trial, outside ``build/``: the saved database routed again in full, from scratch, with the same
  layers and adjustment. No overflow after six extra iterations (29.6% of the resources used), but
  -105.2 ps setup (TNS -8,241 ps) and -9.7 ps hold, since the repairs had been made against the
  incremental routes. Its worst path runs from a gather-engine flop (clock at 487.1 ps) to the
  enable of a clock gate clocked at 357.8 ps, through a 25.6 fF net that takes 154.8 ps.

Detailed routing was started from the saved database (top-route-4), so that the routes stay those
that the repair was made on, with the congestion of the last reroute left to detailed routing.

top-groute-2: global routing on the balanced tree, and repair left out
=======================================================================

The global-routing stage on the tree database of top-cts-2, without the double-spacing rule (as
top-groute-1 settled), at 8 threads. It routed with no overflow in 2 min 15 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1183794        532783           45.01%             0 /  0 /  0
    M3             1637549        575131           35.12%             0 /  0 /  0
    M4             1254146        458430           36.55%             0 /  0 /  0
    M5             1228856        119322            9.71%             0 /  0 /  0
    M6              809463        224228           27.70%             0 /  0 /  0
    M7              646782         31682            4.90%             0 /  0 /  0
    Total          6760590       1941576           28.72%             0 /  0 /  0

With global-route parasitics, setup was -211.7 ps (TNS -42,441 ps) and hold -103.5 ps. The worst
setup paths run inside the completion reorder, from ``pick_turn`` to ``status_tag`` and to the
enable of a cloned clock gate, whose flops the placement spread from the band to the rows above
the lanes.

Repair at this stage was tried three ways, and none is kept:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Routing after repair
     - Result
   * - global route
     - incremental
     - setup repair still at its first iteration after 10 minutes (as in top-groute-1), stopped
   * - global route
     - in full afterwards
     - the same, since every move re-estimates its nets from a new route; stopped after 10 minutes
   * - placement
     - in full afterwards
     - setup -226 to -136 ps in 8 minutes, then 9,027 hold endpoints (-215 ps) that the tree stage
       had not seen, because this stage estimated the clock nets at the platform's clock resistance
       and the tree stage at M5's; stopped before hold repair

The clock nets are now estimated on M5 in this stage too. Since repair on placement estimates only
repeats the tree stage's, the top (``groute_repair 0``, with its reason in the level's settings)
goes from the tree stage's repair straight to detailed routing, and leaves what only the routes
show to the routed database. This pass of the top has no ECO round yet, so the misses above reach
sign-off.

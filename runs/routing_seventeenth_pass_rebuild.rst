Routing, seventeenth pass rebuilt from the RTL
==============================================

Runs of 2026-12-25. The machine that held the seventeenth pass's clone and
databases (``runs/routing_seventeenth_pass.rst``) was shut down during the
pass's record run and replaced, so nothing was reused. The pass is built
again from the RTL with ``make signoff`` of 7a46f94 in a clean clone with
an empty build folder, at the thread counts with which each of its stages
first ran (the fourteenth pass's stages to the clock trees, the
fifteenth's from global routing, the sixteenth's clock repair stage and
the seventeenth's two stages, all at 11 threads) and with the repair
stage's ``ECO_SPREAD=0``:

::

    make signoff ECO_SPREAD=0 JOBS=4 FLOW_THREADS=11 FLOW_ROUTE_THREADS=11

started at 14:18. The flow's stages have run with one result at one
thread count so far; whether this run repeats the kept databases is read
stage by stage below, from each stage's log, against the figures that the
earlier passes recorded. Figures are at the slow corner unless named.

=====================================  =============================  =============================
Stage                                  this run                       recorded
=====================================  =============================  =============================
synthesis (``1_synth``)                81,357 cells, 3 minutes        81,357 cells (fourteenth pass)
=====================================  =============================  =============================

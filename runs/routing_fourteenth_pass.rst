Routing, fourteenth pass: the RTL repairs taken through the flow
================================================================

Runs of 2026-12-24. The machine that held the thirteenth pass's databases
had been replaced, so nothing was reused. The pass is ``make signoff`` of
119fc37 (the RTL repairs of ``rtl_line_rate_bist_capture.rst`` and the scan
shift of the final netlist) in a clean clone with an empty build folder:

::

    make signoff JOBS=4 FLOW_THREADS=11 FLOW_ROUTE_THREADS=11

started at 04:32. Figures are at the slow corner unless named.

Stages to detailed routing
--------------------------

=====================================  =============================  ================================
Stage                                  this pass                      twelfth pass (396f547)
=====================================  =============================  ================================
synthesis                              81,357 cells (80,676 before)   80,676 cells
synthesis to placement                 22 min                         37 min
placed, ``core_clk`` registers         -0.544 ns, 4 endpoints         --
clock tree (``5_cts``)                 757 s, -0.890 ns, 4            1,179 s
global routing (``6_1``)               1,736 s, 0 overflow            1,199 s, 0 overflow
wire length                            14,069,851 um                  13,528,375 um
Metal2 / Metal5 usage                  49.94% / 12.97%                47.57% / 12.76%
setup before repair                    -3.115 ns, 2,351 endpoints     -2.028 ns, 1,417
after sizing (392 s)                   -1.650 ns, 807                 -0.755 ns, 204
after buffering (314 s)                -1.027 ns, 286                 -0.546 ns, 3
receive clock balance (43 s)           15 leaf nets delayed, hold     29 leaf nets (thirteenth pass),
                                       at fast 2,473 to 2,453         2,301 to 1,171
hold repair on the global routes       2,828 delay cells, hold        1,534 delay cells, 1,208 to 20
(348 s)                                2,453 to 282 endpoints (205    (thirteenth pass)
                                       reset pins), worst -0.701 ns
setup after it                         -1.118 ns, 714, TNS -217.4 ns  -0.546 ns, 75, TNS -9.1 ns
                                                                      (thirteenth pass)
=====================================  =============================  ================================

The netlist differs from the twelfth pass's by the repairs' 681 cells, and
the placement that follows from it is worse at global routing: 4% more wire,
three points more of Metal2, and two thirds more setup endpoints failing
before repair. The placed utilization is 0.571 of the core, above the
floorplan check's 0.57, which d6b3505 widens by the repairs' 0.004 (CI's
floorplan step failed on it at 24690c0).

The worst setup path after the hold repair runs from the grant unit's
transfer phase register to a clock gate's enable, through one of the new
delay cells (``hold61648``, ``sg13g2_dlygate4sd3_1``) driving 114 fF with
1.114 ns of delay. The gate's clock arrives 3.452 ns after the source and the
launch register's 4.830 ns, so the path loses 1.378 ns to skew before the
delay cell.

Hold misses on the global routes
--------------------------------

A count of the hold-failing endpoints at fast on ``6_4_clock_rebalanced.odb``
(global-route parasitics, one corner loaded), by the unit of start and end
point, read with a script outside the repository:

==================================  ==========
Start unit to end unit              endpoints
==================================  ==========
grant unit to grant unit            492
ingress to ingress                  469
receive port to receive port        267
ingress to grant unit               235
core reset to grant unit            122
grant unit to ingress               104
resolve to resolve                  60
core reset to ingress               39
others                              665
all                                 2,453
==================================  ==========

The worst is -1.398 ns, inside port 6's ingress (``offer_taken`` to
``taken_held``), the port-clock skew recorded on the twelfth pass. Of the
grant unit's own misses, 368 start in output 0's engine and end in the
engines of all eight outputs. The receive clock balance helps little here
because most misses are not in the receive ports.

Still to come
-------------

Detailed routing started at 05:56.

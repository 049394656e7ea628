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
placed, ``core_clk`` registers         -0.544 ns, 4 endpoints, 14:44  -0.544 ns, 4 (fourteenth)
clock tree (``5_cts``)                 824 s, -0.890 ns, 4            757 s, -0.890 ns, 4 (fourteenth)
global routing (``6_1``)               1,876 s, 14,108,270 um         1,534 s, 14,108,270 um (fifteenth)
setup before repair                    -3.356 ns, 2,184 endpoints     -3.356 ns, 2,184 (fifteenth)
after sizing                           -1.634 ns, 77 (392 s)          -1.634 ns, 77 (fifteenth)
after buffering                        -0.933 ns, 6 (162 s)           -0.933 ns, 6 (fifteenth)
receive clock balance                  15 leaf nets, hold at fast     15 leaf nets, 911 endpoints
                                       911 endpoints (48 s)           (fifteenth)
hold repair on the global routes       worst -0.403 ns, 12 endpoints  worst -0.403 ns, 12 (fifteenth)
setup after it                         -0.939 ns, 27, TNS -6.0 ns     -0.939 ns, 27, TNS -6.0 ns
=====================================  =============================  =============================

Each figure so far equals the one recorded; the stages ran faster or
slower than before (the machine differs), but with the same results. CI
(``bash .ci/run`` in a clean clone of d4b64bb with an empty HOME, at the
lowest priority beside this run) passed 14 of 14 steps.

Detailed routing
----------------

The routing stage (``detail_route: 9950 s`` at 11 threads, against
7,100 s on the fifteenth pass) printed the same counts as the fifteenth
pass's, round for round:

::

    Number of violations = 99870, 54827, 51692, 5972, 1434, 769, 593, 453, 351
    7_detail_route: call 1 left 351 violations
    Number of violations = 11418, 2540, 2283, ..., 750, 547, 515, 484, 481, 453
    7_detail_route: antenna round 1 left 453 violations
    7_detail_route: 453 routing violations, 8 nets over the antenna ratio

Its sign-off extraction for the repair stage
(``build/signoff/route_parasitics``) ended at 18:35, and the repair stage
started then, with the fifteenth pass's first lines:

::

    8_eco: 0 routing violations left by the routing stage, 0 cells beside them
    8_eco: 528 nets kept out of the repairs, 462 driven by kept cells and 66 with kept cells among their loads
    8_eco: clock drivers sized up 29, clock gates buffered 17

Its repairs and rounds so far equal the fifteenth pass's:

::

    [INFO RSZ-0038] Inserted 105 buffers in 127 nets.
        final |       0 |     522 |        0 |      0 |   308 |    +0.1% |   -1.714 |     -120.9 |      -43.1 |    109 | _121069_/GATE
        final |       0 |     433 |            0 |    +0.2% |  -0.883 |  -8.916 | u_core.g_port[4].u_rx_port.nibble[1]_reg/D
    8_eco: 555 cells added, 513 resized, 0 spread
    8_eco: 2301 nets routed again
    8_eco: routing call 1 left 0 violations
    8_eco: round 1, 57 antenna pins, 57 diodes, 0 open nets, 50 nets routed again
    8_eco: round 2, 6 antenna pins, 6 diodes, 0 open nets, 6 nets routed again
    8_eco: round 3, 1 antenna pins, 1 diodes, 0 open nets, 1 nets routed again

Where the run stands
--------------------

At 19:57 the repair stage was in its fourth round, where the fifteenth
pass's ended with 0 antenna nets and 0 open nets. Still to run after it:
the repair stage's sign-off extraction, the clock repair stage (26
minutes on the sixteenth pass), the clock route stage's extraction and
stage (41 minutes), the hold endpoint lists and the receive hold stage
(57 minutes), the GDS (24 minutes), then ``make signoff``'s own checks,
the record run and the clock check. On this machine detailed routing took
1.4 times as long as on the fifteenth pass's, so the rest is about three
hours to the GDS and two more to the verdict. ``make signoff`` with the
same command in the same clone goes on from the last stage that ended.
No figure of the seventeenth pass's record has come from this run yet.

The clone and its build folder were gone when the next session began on a
new checkout (2026-12-26), so the run ended in the repair stage with no
later figure and no verdict. It was not started again.

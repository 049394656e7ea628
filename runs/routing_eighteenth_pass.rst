Routing, eighteenth pass: the current flow by one make signoff
==============================================================

Runs of 2026-12-26. The seventeenth pass (``runs/routing_seventeenth_pass.rst``)
was built stage by stage from earlier passes' databases, its repair stage
with ``ECO_SPREAD=0`` given on the command line, and it lost its record run
and databases with the machine; its rebuild was lost in the repair stage
(``runs/routing_seventeenth_pass_rebuild.rst``). This pass builds the same
flow once, by ``make signoff`` alone, in a clean clone with an empty build
folder. No flow, constraint or RTL file differs from 7a46f94, the rebuild's
commit. The settings that the earlier passes gave on the command line are
now the flow's defaults (5ca5ed3): 11 threads for the stages
(``FLOW_THREADS``) and for the router (``FLOW_ROUTE_THREADS``), and no cell
spread in the repair stage (``ECO_SPREAD=0``). ``make signoff`` also starts
the record run beside the own checks, at 8 jobs (4e4d27e).

Every figure through detailed routing equals the recorded one; only the
stage times differ. The routing stage's rounds print the recorded counts
one for one:

::

    Number of violations = 99870, 54827, 51692, 5972, 1434, 769, 593, 453, 351
    7_detail_route: antenna round 1 left 453 violations
    7_detail_route: 453 routing violations, 8 nets over the antenna ratio
    detail_route: 10451 s
    detail_route: violations left to the repair stage

::

    git clone <repository> && cd <clone> && make signoff

started at 23:07 at 4e4d27e. Figures are at the slow corner unless named,
and the recorded ones are the rebuild's and the earlier passes' that it
repeated.

=====================================  =================================  =============================
Stage                                  this run                           recorded
=====================================  =================================  =============================
synthesis (``1_synth``)                81,357 cells, 16,850 flip-flops    81,357 cells
placed, ``core_clk`` registers         -0.544 ns, 4 endpoints             -0.544 ns, 4
placed, receive data                   +0.538 ns                          --
clock tree (``5_cts``)                 795 s, -0.890 ns, 4                -0.890 ns, 4
global routing (``6_1``)               2,027 s, 14,108,270 um             14,108,270 um
setup before repair                    -3.356 ns, 2,184 endpoints         -3.356 ns, 2,184
after sizing                           -1.634 ns, 77 (406 s)              -1.634 ns, 77
after buffering                        -0.933 ns, 6 (161 s)               -0.933 ns, 6
receive clock balance                  15 leaf nets, 911 endpoints        15 leaf nets, 911
                                       at fast (55 s)                     
hold repair on the global routes       -0.403 ns, 12 endpoints (175 s)    -0.403 ns, 12
setup after it                         -0.939 ns, 27, TNS -6.0 ns         -0.939 ns, 27, TNS -6.0 ns
detailed routing (``7``)               10,451 s; 351 violations after     7,100 s (fifteenth pass),
                                       the first call, 453 and 8          9,950 s (rebuild); 351,
                                       antenna nets after the antenna     453 and 8
                                       round                              
=====================================  =================================  =============================

The synthesized netlist's units (``make units`` on its ``1_synth.v``) are
in ``doc/spec.rst`` Size, and its gating check reads ``PASS 16433 of 16850
flip-flops behind a clock gate (97.5%, at least 90.0% needed)``.

CI (``bash .ci/run`` in a clean clone of 1c38279 with an empty HOME, at
the lowest priority beside this run) passed 15 of 15 steps in about 80
minutes: bench 17 of 17, coverage 3 of 3, mutants 2 of 2, faults 14 of 14,
and its placement at 11 threads read the same -0.544 ns on 4 endpoints.

Repair stage
------------

The sign-off extraction for the repair stage ended at 03:45, and the
repair stage's lines so far equal the rebuild's and the fifteenth pass's:

::

    8_eco: 0 routing violations left by the routing stage, 0 cells beside them
    8_eco: 528 nets kept out of the repairs, 462 driven by kept cells and 66 with kept cells among their loads
    [INFO RSZ-0038] Inserted 105 buffers in 127 nets.
    8_eco: clock drivers sized up 29, clock gates buffered 17
    8_eco: 555 cells added, 513 resized, 0 spread
    8_eco: 2301 nets routed again
    8_eco: routing call 1 left 0 violations
    8_eco: round 1, 57 antenna pins, 57 diodes, 0 open nets, 50 nets routed again

Where the run stands
--------------------

At 04:40 the repair stage was in its second antenna round. Still to run:
the repair stage's rounds and extraction, the clock repair, clock route
and receive hold stages with their extractions, the GDS, then the record
run beside the own checks and the clock check. The run will be stopped
before the receive hold stage can finish; ``make signoff`` in the same
clone goes on from the last stage that ended. No figure of the
pass's record exists yet.

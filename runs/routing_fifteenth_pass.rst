Routing, fifteenth pass: the root gates' trunks under the trunk rule
===================================================================

Runs of 2026-12-24. The pass is ``make signoff`` of 691f5fb in a clean
clone: the fourteenth pass's RTL and flow with the clock trunk rule on the
root clock gates' trunks and the kept-cell rule in the hold repair on the
global routes (``runs/clock_balance_corners.rst``). No file that the stages
up to the clock tree read differs between 119fc37 and 691f5fb, so the
fourteenth pass's databases up to ``5_cts.odb`` were copied into the new
build folder, dated in stage order, and the run started at global routing:

::

    make signoff JOBS=8 FLOW_THREADS=11 FLOW_ROUTE_THREADS=11

started at 18:33. Figures are at the slow corner unless named.

Global routing
--------------

=====================================  =============================  =============================
Figure                                 this pass                      fourteenth pass
=====================================  =============================  =============================
global routing (``6_1``)               1,534 s, 0 overflow            1,736 s, 0 overflow
wire length                            14,108,270 um                  14,069,851 um
Metal2 / Metal5 usage                  50.23% / 13.22%                49.94% / 12.97%
setup before repair                    -3.356 ns, 2,184 endpoints     -3.115 ns, 2,351
after sizing (306 s)                   -1.634 ns, 77                  -1.650 ns, 807
after buffering (133 s)                -0.933 ns, 6                   -1.027 ns, 286
receive clock balance (42 s)           15 leaf nets, hold at fast     15 leaf nets, 2,473 to 2,453
                                       1,045 to 911 endpoints
hold repair on the global routes       1,266 delay cells, 911 to 12   2,828 delay cells, 2,453 to
(156 s)                                endpoints, worst -0.403 ns     282, worst -0.701 ns
setup after it                         -0.939 ns, 27, TNS -6.0 ns     -1.118 ns, 714, TNS -217.4 ns
=====================================  =============================  =============================

The trunk rule now lies on 69 nets, among them each root gate's trunk of
two to four nets. Every figure above equals the trial's of
``runs/clock_balance_corners.rst`` (run at 4 threads), which measured the
clock latency at slow on these global routes at 3.14 ns median and 4.06 ns
at most, against 3.60 and 5.25 ns on the fourteenth pass.

Detailed routing
----------------

The routing stage (``detail_route: 7100 s`` at 11 threads, with CI and
small trials beside it for its first hour) left its violations to the
repair stage:

::

    Number of violations = 99870, 54827, 51692, 5972, 1434, 769, 593, 453, 351
    7_detail_route: call 1 left 351 violations
    [INFO GRT-0012] Found 168 antenna violations.
    Number of violations = 11418, 2540, 2283, ..., 750, 547, 515, 484, 481, 453
    7_detail_route: antenna round 1 left 453 violations
    7_detail_route: 453 routing violations, 8 nets over the antenna ratio

Of the 453 (273 shorts, 180 spacing), 430 lie in the centre column at x
1,100 to 1,300 um and y 1,400 to 1,800 um, the box where the fourteenth
pass left 1,002 of its 1,020. The extraction for the repair stage
(``build/signoff/route_parasitics``) passed its parasitics check (3 of 3,
309 s), and the repair stage read on it:

::

    8_eco_before: core_clk_registers worst setup slack -2.21 ns, 1034 failing endpoints, total -425.3 ns
    8_eco_before: worst hold slack -4.391 ns, 376 failing endpoints
    8_eco: 453 routing violations left by the routing stage, 244 cells beside them

against -3.149 ns on 2,129 endpoints before the fourteenth pass's repair
stage. The hold figure with both corners loaded includes the ``tx_data``
pins, which the stage times with one corner loaded
(``runs/routing_twelfth_pass.rst``).

Repair stage
------------

The stage first stopped after 187 s in its slew and capacitance repair:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.g_port\[2\].u_rx_port.gen_delay\[0\].u_delay.g_stage\[0\].u_stage/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_core.g_port\[2\].u_rx_port.gen_delay\[0\].u_delay.a

The kept-cell rule of 4f6d09a covered the hold repair alone and only
nets whose every load is kept. 558ec16 applies it from before the slew and
capacitance repair to the end of the hold repair, and to every net with a
kept cell among its loads (528 nets here: 462 driven by kept cells, 66
with kept loads).

On the fourteenth pass, 51 of the 56 nets that the stage grew by more than
0.3 pF (their extraction before and after the stage compared, with a
script outside the repository) had a cell that the stage had spread beside
one of the routing stage's violations; the spread cells' nets lose their
wires and are laid again by the incremental global routing, which on the
routed database goes round the centre column (``runs/routing_twelfth_pass.rst``).
Nets whose cells were only resized did not grow. 8539a19 lets the stage
leave the violations to the router's calls (``ECO_SPREAD=0``), and the
pass ran its repair stage that way. A second repair stage with the spread
(``ECO_SPREAD=1``, 244 cells beside the violations, 2,922 nets routed
again) was started beside it at 4 threads as a fallback and stopped once
the first had routed to 0 violations; it has no result.

``make signoff ECO_SPREAD=0 JOBS=8 FLOW_THREADS=11 FLOW_ROUTE_THREADS=11``
was started again in the clone at 558ec16 and ran from the repair stage on:

::

    8_eco: 528 nets kept out of the repairs, 462 driven by kept cells and 66 with kept cells among their loads
    [INFO RSZ-0038] Inserted 105 buffers in 127 nets.
    8_eco: clock drivers sized up 29, clock gates buffered 17
        final |       0 |     522 |        0 |      0 |   308 |    +0.1% |   -1.714 |     -120.9 |      -43.1 |    109 | _121069_/GATE
        final |       0 |     433 |            0 |    +0.2% |  -0.883 |  -8.916 | u_core.g_port[4].u_rx_port.nibble[1]_reg/D
    8_eco: 555 cells added, 513 resized, 0 spread
    8_eco: 2301 nets routed again
    8_eco: routing call 1 left 0 violations
    8_eco: round 1, 57 antenna pins, 57 diodes, 0 open nets, 50 nets routed again
    8_eco: round 2, 6 antenna pins, 6 diodes, 0 open nets, 6 nets routed again
    8_eco: round 3, 1 antenna pins, 1 diodes, 0 open nets, 1 nets routed again

The router's first call cleared the 453 violations that the routing stage
had left, with no cell spread. The stage's line "0 routing violations left
by the routing stage" counts the violation boxes it reads, none with
``ECO_SPREAD=0``. What the hold repair left (-0.883 ns) is at a receive pin
register, whose input net the kept-cell rule keeps out.

The antenna rounds lay the 67 nets under the trunk rule again from nothing
before each router call, and in rounds 3 and 4 a different trunk net came
out over the ratio each time (``u_core.g_port\[0\].u_ingress.port_clk``,
then ``net58195``, the feed of the root buffer ``clkbuf_0_core_clk_core``),
on its wide Metal3 and Metal4; each round took about 8 minutes. The stage
ended (``eco: 5816 s`` at 11 threads, its first 50 minutes beside the
fallback stage at 4 threads):

::

    8_eco: before round 5, 0 antenna nets and 0 open nets:
    8_eco: core_clk_registers worst setup slack -1.187 ns, 50 failing endpoints, total -9.9 ns
    8_eco: 0 routing violations, 0 nets over the antenna ratio

The stage's closing setup figure reads the rerouted nets without
parasitics (EST-0027) and is no guide to sign-off.

GDS and own checks
------------------

The GDS with cut fill took 1,512 s. To fit the session, the loop of own
checks of ``make signoff`` was run by a script beside the GDS stage, with
the same targets and ``JOBS=6`` on the same final database, and
``make signoff`` was stopped once the GDS was written; the record run and
``clocks-check`` then ran as the recipe runs them (next section). On the
final database:

=================  ======  ==========================================
Check              Result  Figure
=================  ======  ==========================================
floorplan-check    pass    utilization 0.571, limit 0.574
scan-check-final   pass    8 chains of final.v shift, 2,106 or 2,107
                           cycles each
gating-check       pass    16,433 of 16,850 flops gated (97.5%)
reset-x            pass
internal-check     pass    12 runs
power              fail    idle 23.2%, partial 50.4% of full load
                           (13.219, 28.748 and 57.006 mW; clock
                           network 8.909, 17.306 and 26.804 mW)
ir                 pass    VDD 1.00% and 1.25%, VSS 0.91% and 1.13%
                           (full load and 1.25 times)
routing-check      pass    signal wires on Metal1 to Metal5 only
clocks-check       fail    insertion at slow: core_clk 4.381 ns,
                           rx_clk 5.267 ns, tx_clk 3.939 ns (limit
                           3.5); receive pin registers within 0.824 ns
                           of their mean, transmit pin registers
                           within 0.178 ns
=================  ======  ==========================================

``core_clk`` insertion fell from 6.036 to 4.381 ns. The receive and
transmit trees, which the trunk rule does not cover, came out later than
on the fourteenth pass (4.830 and 3.871 ns). Comparing the two passes'
slow-corner extractions (a script outside the repository), the net
``u_core.g_port[0].u_rx_port.rx_clk``, which feeds the receive tree, grew
from 0.104 to 0.296 pF; the cause of the rest has not been traced.

Sign-off
--------

``signoff run signoff/csw_chip.toml -j 8 --record --out build/signoff/full``
started at 00:32 in the clone, after the GDS. Its timing checks finished
within 19 minutes. Before the run's verdict, the worst slacks of the
functional mode, read from its timing output
(``build/signoff/full/timing/func/*/sta.tsv``), are:

=====================  ==================  ==================
Figure                 Fourteenth pass     Fifteenth pass
=====================  ==================  ==================
setup at slow          -11.808 ns          -2.248 ns
setup at typical       -2.498 ns           +1.886 ns
hold at slow           -0.438 ns           -0.874 ns
hold at fast           -0.262 ns           -0.226 ns
recovery at slow       -0.591 ns           -0.331 ns
removal at fast        -0.091 ns           +0.170 ns
shift-mode hold, slow  -2.238 ns           -1.953 ns
=====================  ==================  ==================

The worst setup path ends at a clock gate's enable (``_120823_/GATE``)
from ``u_core.g_port[5].u_ingress.pointer[5]_reg``. Hold at slow is worse:
its worst path runs from ``rx_data[17]`` to the receive pin register
``u_core.g_port[4].u_rx_port.nibble[1]_reg``, whose input net the repair
stage keeps out of its hold repair, and whose clock now arrives later with
the receive tree's larger insertion (5.267 ns against 4.830 ns).

By 02:08 the record run had passed LVS (25 of 25, 5,491 s), DRC (3 of 3,
5,682 s), gate-level simulation (24 of 24), routing, antenna, IR, power,
equivalence, bench, coverage and mutants, with slack, electrical and
clocks open; its fault check and verdict were still running.

The record run ended at 02:16 (``runs/signoff.csv``):

::

    SIGNOFF OPEN csw_chip (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record

Setup at slow -2.248 ns on 1,434 of 35,485 endpoints; 97 pins over their
slew and 43 over their capacitance at slow (fourteenth pass 713 and 149);
74 clock pins over 150 ps of slew at typical (107), worst 617 ps.

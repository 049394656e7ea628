Routing, eleventh pass
======================

Runs: the frozen RTL with the lookup change (aeba3e3, the same sources as
the tenth pass) from synthesis through the repair stage, the GDS and the
sign-off, in a fresh checkout with an empty build folder. The machine that
held the tenth pass's databases had been replaced, so nothing was reused.
Synthesis ran at 1cafa29, which adds the repair stage's five antenna
iterations a round (60d17a0) to the tenth pass's flow. Placement, the tree
and global routing ran at 8 threads, detailed routing at 11
(``FLOW_ROUTE_THREADS=11``) and the repair stage at 8. Figures are at the
slow corner unless named.

Synthesis to global routing
---------------------------

The stages up to global routing ran by ``make -f flow/flow.mk
global_route`` in 44 minutes and gave the tenth pass's figures to the last
digit, although the tenth pass had placed at 3 threads and routed globally
at 4:

===========================================  ==================
Figure                                       eleventh pass
===========================================  ==================
cells after synthesis                        80,676
``core_clk`` setup at placement (ideal)      -0.012 ns, 2
setup after the tree's repair                +0.020 ns, 0
functional hold buffers at the tree          596
shift-mode hold buffers at the tree          409
registers at the tree (balance report)       2.872 to 3.344 ns
global routing overflow                      0 (522 s)
setup on the global routes, before repair    -2.612 ns, 2,443
after sizing                                 -1.001 ns, 293
after buffering                              -0.731 ns, 35
===========================================  ==================

Global routing used 47.3% of Metal2, 37.7% of Metal3, 36.7% of Metal4 and
13.1% of Metal5, as on the tenth pass.

Detailed routing
----------------

The first call of eight rounds repeated the tenth pass's counts exactly
and ended at 337 violations after 63 minutes at 11 threads (92,708,
51,350, 48,831, 6,061, 2,284, 1,232, 803, 435, 337). Since on the tenth
pass a second plain call had gone from 337 to 418 and only the call after
the antenna repair had cleared them, ``flow/detail_route.tcl`` was changed
during this call (fc24254) to run the antenna round straight after the
first call and plain calls only after it, with ``FLOW_ROUTE_RESUME`` to
go on from the saved first call. The running stage was stopped once it had
saved that call, and the stage was run again with ``FLOW_ROUTE_RESUME=1``:

=================  =================================================================  ==========
Call               Violations after rounds 0 to 8                                      Time
=================  =================================================================  ==========
1                  92,708  51,350  48,831  6,061  2,284  1,232  803  435  337          63 min
antenna round      3,861  619  552  321  172  154  96  75  75                          19 min
2 (plain)          150  150  150  148  148  148  148  148  143                         15 min
=================  =================================================================  ==========

The antenna round (``repair_antennas`` on 136 nets, 275 diodes) left 75
violations, and the plain call after it doubled them in its round 0 and
ended at 143, as the tenth pass's second call had done. The stage saves
its database only after a plain call, so the antenna round's routes were
lost. To keep the session's time, the stage was stopped before its third
call, and its end (``flow/finish.tcl``: fill, supplies, final database,
DEF, netlist and parasitics) was run by hand on the second call's
database, so this database differs from what the committed stage would
give from a clean checkout by that third call. The 143 violations are 133
on Metal2 and 10 on Metal3 (98 shorts, 45 spacing), in three 50 um tiles of
the centre column: x 850 to 900 um, y 2,750 to 2,800 um (72), x 950 to 1,000
um, y 3,300 to 3,350 um (52) and x 900 to 950 um, y 1,050 to 1,100 um (17),
the tiles where the tenth pass left its violations too.

The repair stage now spreads the cells beside these violations (720914f):
cells within 3 um of a violation get two sites of padding on each side and
are legalized with the repaired cells, and their nets are routed again. On
the first call's routes this picked 224 cells for the 337 violations and
moved 191 of them by at most 13.7 um, with ``check_placement`` clean (a
trial in an OpenROAD session on ``7_1_detail_route.odb``, not a stage).

Repair stage
------------

``make -f flow/flow.mk eco`` ran on the routing stage's database with the
parasitics of ``signoff run --only parasitics`` on its final database
(``build/signoff/dr_parasitics``, 4 minutes). Its first run (720914f)
repaired, spread and routed as below and then stopped in its antenna round
exactly as the tenth pass's first run had:

::

    8_eco: 143 routing violations left by the routing stage, 73 cells beside them
    [INFO RSZ-0038] Inserted 125 buffers in 142 nets.
    8_eco: clock drivers sized up 36, clock gates buffered 15
    final |  0 | 1070 | 0 | 0 | 491 | +0.2% | -1.553 | -122.0 | -68.9 | 308 | _120216_/GATE
    [INFO RSZ-0032] Inserted 1154 hold buffers.
    8_eco: 3314 cells added, 996 resized, 73 spread
    8_eco: 7213 nets routed again
    [WARNING GRT-0115] Global routing finished with congestion.
    8_eco: routing call 1 left 0 violations
    [INFO GRT-0012] Found 78 antenna violations.
    [INFO GRT-0015] Inserted 134 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The first routing call of the stage took the 143 violations that the
routing stage had left, with the new cells and the spread cells, to 0 in
eight rounds, so the spread is what the centre column's tiles needed. The
antenna repair, however, failed with five iterations a round as it had with
one: the stage's incremental global routing ends with congestion
(GRT-0115), and after ``repair_antennas`` has routed its diodes' nets
globally the router refuses the guides. The antenna round now places the
diodes itself, as the repair places its cells (26be1f4): a diode beside
each pin that ``check_antennas`` reports over the ratio, legalized with
every other cell locked, and the nets routed again within an incremental
global routing. The routed database is saved before the round
(``8_eco_routed.odb``). The second run went through in 46 minutes (12
routing threads):

::

    8_eco: routing call 1 left 0 violations
    8_eco: antenna round 1, 85 pins on 78 nets, 85 diodes
    8_eco: antenna round 2, 4 pins on 3 nets, 4 diodes
    8_eco: core_clk_registers worst setup slack -1.473 ns, 248 failing endpoints, total -53.6 ns
    8_eco: worst hold slack -4.180 ns, 317 failing endpoints
    8_eco: 0 routing violations, 0 nets over the antenna ratio

These slacks are the stage's own, on the sign-off extraction of the old
nets and the estimate of the new ones, with both corners loaded; the
sign-off figures are below.

Sign-off and own checks
-----------------------

``make signoff JOBS=9`` ran at 26be1f4 on the repaired database. It made
the GDS from the repaired DEF (seal ring, front-end fill, the kit's metal
fill and the polygon fill), ran every own check and then the whole
sign-off into ``build/signoff/full``. Beside it, ``signoff run --record
-j 5`` ran every check into ``build/signoff/record`` and wrote
``runs/signoff.csv``. ``--record`` cannot be given with ``--release``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), so the release run has to follow the record
run. Both sign-off runs read the pending list before its antenna row was
removed, so their antenna check reports that nothing fails under that
row.

The sign-off verdicts of the record run, in the order printed:

==============  =======  ==================================================
Check           Verdict  Figures
==============  =======  ==================================================
routing         pass     4 of 4
antenna         fail     only because the antenna row of the pending list
                         had nothing left under it (removed since)
slack           open     setup -4.615 ns on 3,417 endpoints at slow; hold
                         -1.357 ns slow, -1.199 ns typical, -1.071 ns fast
                         (231 endpoints); recovery -1.612 ns at slow on 393
                         endpoints from the core reset synchronizer
electrical      open     226 pins over their slew at slow (worst 5.096 ns
                         against 2.507 ns), 74 over their capacitance (worst
                         732.3 fF against 300 fF)
clocks          open     receive pin registers spread 0.600 ns against
                         0.5 ns; 62 clock pins up to 654.6 ps at typical
pass            pass     lock, design, size, placement, structure,
                         crossings, grid, bench, equiv, macros, parasitics,
                         corners, coverage, constrained, exceptions, sdc
==============  =======  ==================================================

The kit's density deck, run by the record run on the repaired GDS, found
one window under 25%: Metal5 at x 800 to 1,600 um, y 1,600 to 2,400 um,
with 24.642%. Every Metal2 and Metal3 window passes with the polygon fill,
where the eighth pass had missed seven of each, and the global densities
are within their bounds (Metal1 46.19%, Metal2 39.09%, Metal5 46.97%).
The sign-off run of ``make signoff`` (``build/signoff/full``) had reported
by 18:30 pass on lock, design, size, placement, structure, antenna (with the
row removed), macros, crossings, grid, bench, equiv, parasitics,
constrained, exceptions, sdc, power, routing, rtl, ir, gatesim (24 of 24)
and mutants. At that time the decks (the other DRC rule sets and LVS) were
still running in both runs, so neither run had printed its verdict, and the
record run had not written ``runs/signoff.csv``. The session closed
without them, and no ``--release`` run was made.

The worst setup path shows what the repair stage's routing did to the
congested tiles:

::

    u_core.g_port[3].u_ingress.scan_valid_reg/CLK at 3.422 ns
    _089996_/Y (sg13g2_o21ai_1)     154.5 fF  1.479 ns slew   1.339 ns
    _092210_/Y (sg13g2_nand4_1)     288.4 fF  5.089 ns slew   4.061 ns
    _092216_/X (sg13g2_or4_1)                                 1.200 ns
    u_core.g_port[3].u_ingress.occupancy[3]_reg/D at 15.517 ns, required 10.902 ns

A single-input net of 288 fF is about 1.5 mm of wire for a cell in a
tile of 50 um. The stage repairs slew and capacitance on the routing
stage's extraction, before it routes 7,213 nets again, and times its
result with estimates for those nets, so it read -1.473 ns where the
extraction of its routes gives -4.615 ns. The stage needs a second
repair on its own routes' extraction. That was not run in this session.

The own checks in ``make signoff``:

=============================================  ================================
Check                                          Result
=============================================  ================================
floorplan (``floorplan-check``)                pass, utilization 0.565
scan (``floorplan-check``, ``scan-check``)     pass, 8 chains of 2071 flops,
                                               each shifted out after exactly
                                               its length on ``place.v``
gating (``gating-check``)                      pass, 97.5%
reset (``reset-x``)                            pass
internal-state checks                          pass, 12 runs
power (``scripts/check_power.py``)             idle 22.3%, 25% unicast 49.8%
                                               of 56.159 mW full load: fail
IR (``scripts/check_ir.py``)                   pass: VDD 1.05% and 1.31%,
                                               VSS 0.97% and 1.22%
routing layers (``routing-check``)             pass
clocks (``clocks-check``)                      pass, but on the tree stage's
                                               database (``5_cts.odb``, 3.377
                                               ns), not on the routed one
=============================================  ================================

The clock script and the pin timing on the repaired database with the
record run's SPEF (``CLOCK_DB``, ``PORT_DB`` and their SPEF given by
hand):

=============================================  ================================
Figure                                         Result
=============================================  ================================
``core_clk`` insertion                         5.373 ns (fail), flip-flops
                                               3.074 to 5.372 ns
``rx_clk``, ``tx_clk`` insertion               3.387 ns, 3.531 ns (fail)
receive pin registers                          within 0.485 ns of their mean
                                               (fail, at most 0.3)
transmit pins, slow setup                      +0.192 ns, seven stages
transmit falling-data hold, fast               +0.098 ns (rising +0.400 ns)
receive hold, slow and fast                    +0.211 and +0.445 ns
=============================================  ================================

``make handoff JOBS=3`` with the record run's parasitics built every view
into ``build/handoff`` in 27 minutes, with the power reports and the IR
maps (``runs/ir_eleventh_*.png``, the same figures as the own checks).

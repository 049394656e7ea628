Routing, twelfth pass: a clean-checkout ``make signoff`` of 396f547
==================================================================

Runs: a clone of 396f547 (the trunk rule of ``runs/clock_trunk_trials.rst``
in ``flow/clock_trunk.tcl``, polygon fill on Metal2 to Metal5, ``make
signoff`` recording its sign-off run and checking the clocks on the final
database) in an empty folder, with an empty build folder, by

::

    make signoff JOBS=9 FLOW_THREADS=8 FLOW_ROUTE_THREADS=11

started at 21:12 on 2026-12-22. The machine that held the eleventh pass's
databases had been replaced again, so nothing was reused. Figures are at
the slow corner unless named.

Stage times
-----------

The stages repeat the figures of an earlier run of the same commit on the
machine before (a run that the end of that session cut off in detailed
routing) to the last digit, but every stage took about 2.2 times as long:

=====================================  ============  ============
Stage                                  earlier run   this run
=====================================  ============  ============
synthesis to placement                 --            37 min
clock tree (``5_cts``)                 501 s         1,179 s
global routing (``6_1``)               554 s         1,199 s
global-route sizing repair             263 s         697 s
global-route buffering repair          102 s         262 s
synthesis to the start of routing      43 min        96 min
=====================================  ============  ============

At this speed the chain of ``make signoff`` (routing, the repair stage, the
GDS, the own checks and the sign-off with its layout decks, which took 65
to 107 minutes on earlier passes) does not fit in one working session of
eight hours.

Global routing
--------------

With the trunk rule on the 12 upper ``core_clk`` trunk nets
(``clock trunk: rule clock_trunk on ...`` in ``6_global_route.log``):

===========================================  ==========================
Figure                                       this run
===========================================  ==========================
overflow                                     0
wire length                                  13,528,375 um
Metal2 / Metal3 / Metal4 / Metal5            47.57% / 38.41% / 36.62% /
                                             12.76%
``core_clk`` setup before repair             -2.028 ns, 1,417 endpoints
after sizing                                 -0.755 ns, 204
===========================================  ==========================

Detours on the routes
---------------------

``scripts/route_detours.tcl`` writes each signal net's route length beside
the half-perimeter of its pins: on a routed database the router's own
wire length (``report_wire_length -detailed_route``), on a globally routed
one the guides (a segment as long as its row of routing cells less one
cell). Summed, the guides of the global routes give 10.459 m and the wires
of the first routing call 10.498 m (the router's ``Total wire length`` at
its round 0 is 10,486,953 um; the global router's own figure of 13.53 m
counts differently). A single net's guides can read longer than its wire:
``_001449_``, 145 um between its two pins, has 1,397 um of guides and
373 um of wire. Summed up by ``scripts/route_detours.py``:

=======================================  ===========  ===========  ===========
Database                                 nets over    two-pin      two-pin
                                         300 um of    nets over    nets over
                                         detour       300 um       1000 um
=======================================  ===========  ===========  ===========
global routes (``6_1``), guides          1,711        466          48
first routing call (``7_1``), wires      1,366        381          33
=======================================  ===========  ===========  ===========

A net's detour here is its route less the half-perimeter of its pins; on a
net of two pins all of it is detour. These detours come from the main
global routing, which keeps half of Metal2 and 40% of Metal3 in reserve for
pin access (the adjustments that let detailed routing converge since the
seventh pass) in the crowded centre column, while Metal5 stays at 12.76%.

Detailed routing
----------------

The routing stage (``detail_route: 10708 s`` at 11 threads) ran its first
call of eight rounds in 128 minutes and its antenna round in 50:

::

    Number of violations = 91440, 49378, 46808, 5455, 1103, 585, 339, 219, 129
    7_detail_route: call 1 left 129 violations
    [INFO GRT-0012] Found 114 antenna violations.
    [INFO GRT-0015] Inserted 209 diodes.
    Number of violations = 6540, 1725, 1503, 439, 380, 194, 181, 181, 152
    7_detail_route: antenna round 1 left 152 violations
    7_detail_route: 152 routing violations, 9 nets over the antenna ratio
    detail_route: violations left to the repair stage

The first call ends at 129 violations where the eleventh pass's ended at
337, and its round 0 has the same 91,440; the antenna round ends at 152,
where the eleventh pass's ended at 75. The stage leaves them, as designed,
to the repair stage, which spreads the cells beside them.

Repair stage, as far as it ran
------------------------------

The sign-off extraction of the routing stage's database
(``build/signoff/route_parasitics``) and the repair stage's first steps,
from ``8_eco.log``:

::

    8_eco_before: core_clk_registers worst setup slack -2.032 ns, 1146 failing endpoints, total -323.6 ns
    8_eco_before: worst hold slack -4.232 ns, 2196 failing endpoints
    8_eco: 152 routing violations left by the routing stage, 104 cells beside them
    [INFO RSZ-0038] Inserted 117 buffers in 164 nets.
    8_eco: clock drivers sized up 31, clock gates buffered 15
        final |       0 |     540 |        0 |      0 |   299 |    +0.1% |   -0.937 |     -100.5 |      -16.7 |     87 | _120647_/D
    [INFO RSZ-0046] Found 2434 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6807 hold buffers.
    8_eco: 6939 cells added, 543 resized, 104 spread
    8_eco: 10550 nets routed again

The tree stage inserted the same 596 functional hold buffers as on the
eleventh pass, but on the routed database the repair stage found 2,434
hold endpoints and inserted 6,807 hold buffers where the eleventh pass's
inserted 1,154; its last endpoint is a scan data input
(``u_core.g_port[4].u_rx_port.u_delineation.window[4]_reg/SCD``). The
session before took the trunk rule for the cause, by reasoning alone. The
paths, read in the session after (next section), do not bear that out.

Hold on the routed database, read path by path
----------------------------------------------

``scripts/hold_endpoints.tcl`` timed the routing stage's database
(``7_detail_route.odb``) with the sign-off extraction of
``build/signoff/route_parasitics``, once with the fast corner alone, as
sign-off times it, and once with both corners loaded, as the repair stage
does; ``scripts/hold_endpoints.py`` sums up the two lists:

::

    HOLD corners {fast}: worst -0.777 ns, 2163 failing endpoints
    HOLD corners {slow fast}: worst -4.232 ns, 2195 failing endpoints
    endpoints by unit: u_core.g_port[].u_rx_port 1124, u_core.g_port[].u_ingress 565,
      u_core.u_grant.g_output[] 271, u_core.g_port[].u_tx_port 60, u_core.fifo_data[]_reg 19, ...
    only in the first: 0, only in the second: 32, common endpoints with another slack: 0

The two views agree on every register endpoint to the last digit. The 32
that only the two-corner session shows are the ``tx_data`` pins at -3.96 to
-4.23 ns: with both corners loaded, the forwarded clock ``tx_clk_out`` takes
the slow corner's latency at the fast one. The repair stage already gives
those pins budgets that they always meet and times them with one corner
loaded (``flow/port_timing.tcl``), so they cost no hold buffers. The
worst figure of ``8_eco_before`` is therefore not a register figure; the
registers' worst is -0.777 ns.

Half of the failing endpoints are in the receive ports, which the
``core_clk`` trunk rule does not touch. The worst path runs inside port 1's
receive logic, from a register of the ungated ``rx_clk_regs`` branch
(clock at 0.82 ns) to a FIFO register behind a receive clock gate (clock at
1.98 ns): 1.16 ns of skew at the fast corner, of which the net from the
receive tree's root buffer ``clkbuf_0_u_core.g_port[0].u_rx_port.rx_clk``
to its two children takes 0.79 ns. ``scripts/spef_net_delay.py`` on the
fast-corner SPEF:

::

    net clknet_0_u_core.g_port[0].u_rx_port.rx_clk: 1.130 pF, 4594 ohm
      sink clkbuf_1_1_0_u_core.g_port[0].u_rx_port.rx_clk/A: Elmore 0.692 ns
      sink clkbuf_1_0_0_u_core.g_port[0].u_rx_port.rx_clk/A: Elmore 0.561 ns
    net clknet_0_u_core.g_port[0].u_rx_port.rx_clk_regs: 0.571 pF, 2355 ohm
      sink clkbuf_1_1_0_u_core.g_port[0].u_rx_port.rx_clk_regs/A: Elmore 0.062 ns
      sink clkbuf_1_0_0_u_core.g_port[0].u_rx_port.rx_clk_regs/A: Elmore 0.267 ns
    net net57696 (wire57697/X, port 6's ingress clock after its root gate): 0.598 pF, 2817 ohm
      sink clkbuf_0_u_core.g_port[6].u_ingress.port_clk/A: Elmore 0.596 ns

The first of these nets has pins 1,594 um apart (half-perimeter) and a
route of 5,158 um; its global route was already 5,537 um (``route_detours``
lists of the routing stage's guides and wires). The upper nets of the
receive tree and of the ingress port clocks detour by 2 to 3.5 times in
the global routes, in steps of one routing cell on Metal3, Metal4 and
Metal5 through the centre column (x 720 to 970 um), after the global router
needed extra iterations to remove its overflow. The tree stage balanced
these trees on estimated wires, so the detours come out as skew between
the gated and ungated branches, larger at the fast corner, where the cells
are quicker and the wires are not. The second largest group, the ingress
ports (565), has the same shape: port 6's worst path (-0.73 ns, launched
in the grant unit) is clocked 1.00 ns later at its capture register than at
its launch register, and the step from ``wire57697`` to the port clock's
root buffer takes 0.73 ns of it, 0.60 ns of that on the wire above.

Whether the trunk rule's wide wires, which take tracks from the same
column, made these detours longer than on the eleventh pass was not
measured: the eleventh pass's databases were lost with the machine. The
fixes that follow from the paths are to balance the receive and ingress
trees again on the global routes (the balance step covers only
``core_clk``'s gates today), or to keep their upper nets out of the
crowded column (routed before the signal nets, or on tracks set aside for
them). Neither was tried in this session.

The repair stage's incremental global routing
---------------------------------------------

The eleventh pass's repair stage routed 7,213 nets again. A script of the
session before (since lost with the machine) measured the routed wire of
single nets before and after the stage: for example the output of
``_092210_`` (the ``nand4_1`` on the worst path) went from 49 to 1,372 um,
``_090641_``'s from 53 to 2,044 um and ``_112705_``'s from 152 to 1,490 um,
while no existing cell had moved more than 38 um.

``scripts/eco_reroute_trial.tcl`` repeats what the stage does to a net on a
small scale: it moves 400 cells of the congested box x 800 to 1250 um, y
1550 to 1800 um two sites east, removes the wires of their 856 nets and
routes those nets again inside ``global_route -start_incremental`` and
``-end_incremental -allow_congestion``. ``scripts/route_detours.tcl``
measures the guides it leaves (``GUIDES=1``) against the routes before
(``scripts/route_detours.py BEFORE AFTER --nets``). On the guides of the
routing stage's own database the same measure gives 257.1 mm for these
nets where their wires are 260.7 mm, so guides and wires compare. Run on
the global routes (``6_1_global_route.odb``) and on the first routing call
(``7_1_detail_route.odb``) of this pass, at 2 threads:

=======================================  =============  ==========  ========  ============
Database, adjustments on Metal2 to       route of the   grown by    over 1    incremental
Metal5                                   856 nets       over 1 mm   mm of     routing
                                                                    detour
=======================================  =============  ==========  ========  ============
global routes, before                    274 mm         --          16        --
global routes, flow's 0.5/0.4/0.15/0.15  -3.1%          0           14        0 s
global routes, 0/0/0/0                   -3.1%          0           14        1 s
routed, before (wires)                   261 mm         --          10        --
routed, flow's 0.5/0.4/0.15/0.15         +23.8%         16          32        46 s
routed, 0/0/0/0                          +11.5%         4           15        6 s
=======================================  =============  ==========  ========  ============

"Over 1 mm of detour" counts nets whose route exceeds the half-perimeter of
their pins by more than 1000 um. Both routed rows end with
``[WARNING GRT-0115] Global routing finished with congestion``;
``-congestion_iterations 0`` gave the same guides as the rows without it.

On the global routes the incremental routing redoes the moved nets as
short as before or shorter, whatever the adjustments. On the routed
database it sees the other nets' wires, which fill the centre column's
tracks, and sends the moved nets round them: a move of one micron costs
the 856 nets 62 mm of route, and 16 of them grow by over a millimetre.
That is the cause of the repair stage's long routes and of the setup that
sign-off finds after it. Lower adjustments halve the growth but do not
remove it, and were not taken through detailed routing. The repair stage
takes ``ECO_GR_ADJUST`` for its incremental routing (af765af); its
default stays the flow's. The change that removes the cause is to keep
the routing stage's guides for the nets whose cells were only resized or
moved within their routing cell, and to route globally only the nets that
the repair creates; it has not been written.

Repair stage: a second round
----------------------------

A second round of the repair stage, run on the eleventh pass's repaired
database with that database's own sign-off extraction in the session
before (``ECO_INPUT=8_eco ECO_STAGE=9_eco``, working files since lost with
the machine), repaired setup on the extraction from -4.307 to -2.650 ns by
sizing, inserted 1,922 hold buffers, routed 4,993 nets again to 0
violations, and then stopped in its antenna round with ``invalid command
name "NULL"``. The cause, shown in a session on the floorplan database:
``odb::dbInst_create`` gives NULL for a name that is taken, and the second
round named its diodes ``eco_antenna_0`` onward like the first. The stage
now takes the next free name (af765af). The second round was not run again
and has no sign-off figures.

The repair stage to its end
---------------------------

The session after went on in the same clone and build folder: ``make
signoff`` started the repair stage again from the routed database (the
stage had been cut off, so nothing of it was kept) and repeated its first
steps to the digit. It ran to its end in 8,552 s (``eco: 8552 s``), from
``8_eco.log``:

::

    8_eco: routing call 1 left 0 violations
    8_eco: antenna round 1, 100 pins on 96 nets, 100 diodes
    8_eco: antenna round 2, 8 pins on 8 nets, 8 diodes
    8_eco: antenna round 3, 2 pins on 2 nets, 2 diodes
    8_eco: core_clk_registers worst setup slack -0.937 ns, 73 failing endpoints, total -13.4 ns
    8_eco: worst hold slack -4.232 ns, 32 failing endpoints
    8_eco: 0 routing violations, 2 nets over the antenna ratio
    Error: eco.tcl, 326 routing left 0 violations and 2 antenna nets

The stage's own timing counts the routing stage's extraction for the old
nets and estimates for the new ones; its hold figure is the 32 ``tx_data``
pins of the two-corner session alone. After the three antenna rounds two
nets stay over the ratio: ``net43731`` (cumulative ratio 274.8 against
200 on Metal4, at ``_088070_/B``) and the receive clock leaf
``clknet_5_17_0_u_core.g_port[0].u_rx_port.rx_clk_regs`` (246.8 on Metal2,
at ``u_core.g_port[2].u_rx_port.nibble[1]_reg/CLK``). The stage writes its
databases before it fails on what is left, so ``final.odb``,
``final.def`` and ``8_eco.odb`` were in place, and ``make signoff``
stopped with an error at the repair stage.

The rest of ``make signoff`` was then run by hand in the clone, with the
same commands, from that database: ``make -f flow/flow.mk gds`` (which
took ``8_eco.odb`` as done, since it was newer than its inputs: the flow
now renames a failed stage's database, 5ce9786), the own checks one after
the other, and the record run of the sign-off side by side with them and
with the ``--release`` run, to fit the session. What these gave is in the
sections below.

Own checks
----------

Run in the clone after the GDS (logs kept outside the repository, ``make
TARGET JOBS=4`` one after the other, as ``make signoff`` runs them):

==================  ========  ================================================
Check               Result    Figures
==================  ========  ================================================
floorplan-check     pass      39 passed, 0 failed; 0.565 of the core
scan-check          pass      8 chains of 2,071 flops, each shifted out after
                              exactly its length
gating-check        pass      16,153 of 16,568 flip-flops behind a gate, 97.5%
reset-x             pass      ``RESET-X CHECK PASS``
internal-check      pass      ``INTERNAL CHECK PASS 12 runs``
power               fail      idle 22.2% (12.527 of 56.529 mW), 25% unicast
                              49.7% (28.113 mW); clock network 8.096, 16.532
                              and 26.110 mW
ir                  pass      worst drop VDD 1.02% and 1.27%, VSS 1.01% and
                              1.26% at full load and 1.25 times, against 1.6%
                              and 2%; fed at the six pad pairs; maps
                              ``runs/ir_twelfth_*.png``
routing-check       pass      every signal wire and via on Metal1 to Metal5
                              (117,485 nets with wires)
clocks-check        fail      insertion ``core_clk`` 4.697 ns, ``rx_clk``
                              4.145 ns, ``tx_clk`` 3.751 ns against 3.5 ns;
                              receive pin registers within 0.339 ns of their
                              mean against 0.3 ns; transmit pin registers
                              0.149 ns; 97.5% gated
==================  ========  ================================================

The power figures from ``make power``::

                     us       mW       mW       mW       mW       mW       mW       mW      pins
    workload      40.00   56.529   17.166   13.259   26.110    1.662  138.554  196.745    100.0%
    idle          12.00   12.527    2.835    1.596    8.096    0.003  134.573  147.104    100.0%
    partial       26.50   28.113    7.118    4.467   16.532    0.108  134.972  163.193    100.0%

(columns: window, standard cells, sequential, combinational, clock network,
SRAM (an estimate from the kit's typical model), pads, total, annotated
pins). The clock check read the record run's slow SPEF; five ``core_clk``
trunk nets are in pieces there (below), so its ``core_clk`` figure leaves
out part of their wire.

Sign-off
--------

The record run (``signoff run signoff/csw_chip.toml -j 6 --record --out
build/signoff/full``) and the ``--release`` run (``-j 4 --out
build/signoff/release``) started side by side at 07:11. At 07:52 the
kernel's out-of-memory killer stopped the record run (its Python process
had 13 GB; with the release run, the own checks and CI the machine's 48 GB
ran out), after it had printed these checks:

::

    PASS  design, size, structure, placement, bench, crossings, coverage, equiv, macros, grid,
          corners, exceptions, constrained, sdc, rtl, power
    N/A   lock (no lock folder beside the clone), rebuilt, frozen
    FAIL  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule: net43731 on Metal4 at _095222_/B (ratio 246.81,
            at most 200.00), clknet_5_17_0_u_core.g_port[0].u_rx_port.rx_clk_regs on Metal2 at
            u_core.g_port[2].u_rx_port.nibble[1]_reg/CLK (ratio 274.80, at most 200.00)
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 5 of 117485 loaded nets have no or partial parasitics (unrouted
            or open?): clknet_2_1__leaf_core_clk_core, clknet_2_2__leaf_core_clk_core,
            clknet_2_3__leaf_core_clk_core, clknet_1_0_0_core_clk_core_regs, net57628
    OPEN  electrical   10 of 28 items passed
            fail slew/func/slow_1p08V_125C: 382 pins over; worst _090558_/B1 5.894 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 131 pins over; worst fanout60502/X 745.5 fF (at most 300)
    OPEN  slack        42 of 57 items passed
            fail recovery/func/slow_1p08V_125C: -2.245 ns, u_core.u_core_reset_sync.sync_stage2_reg/Q to
            u_core.g_port[4].u_ingress.in_data[5]_reg/RESET_B; 374 of 13400 endpoints miss
            fail setup/func/slow_1p08V_125C: -5.7097 ns, u_core.g_port[0].u_ingress.rd_data_valid_reg/Q
            to u_core.fifo_data[143]_reg/D; 3941 of 34924 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.50408 ns; 315 of 34743 endpoints miss
    OPEN  clocks       12 of 21 items passed
            fail port_skew/func/slow_1p08V_125C/rx_clk: 1.3329 ns (at most 0.5)
            fail slew/func/typ_1p20V_25C: 572.73 ps (at most 150); 67 of 16584 pins over

The release run printed the same items for the checks it had finished by
then, as FAIL where the record run has OPEN, since a release allows
nothing open. The record run was started again at 07:56 with ``-j 4``.

The five ``core_clk`` trunk nets that the parasitics check names are the
ones under the trunk rule that the repair stage routed again.
``scripts/spef_net_pieces.py`` on the release run's slow SPEF finds their
pins in 6, 4, 2, 5 and 3 unconnected pieces; on the routing stage's
extraction (``build/signoff/route_parasitics``) the three of them read
there were whole. Their global-route guides are the same in both databases
(42, 42, 39, 71 and 38 boxes; a session on each), so the repair stage's
incremental global routing did not redo them; its router, which may rip up
and route again any net to mend a violation, did, with no violation left.
The release run's routing check then settled it on the database itself:

::

    FAIL  routing      2 of 5 items passed, 6978 s
        fail opens: 5 of 117584 signal nets open: clknet_2_1__leaf_core_clk_core
          (clkbuf_leaf_14_core_clk_core/A on Metal1 at 1593.890 3404.095 um does not reach
          clkbuf_2_1__f_core_clk_core/X), clknet_2_2__leaf_core_clk_core (...),
          clknet_2_3__leaf_core_clk_core (...), clknet_1_0_0_core_clk_core_regs
          (clkbuf_4_0__f_core_clk_core_regs/A ... does not reach clkbuf_1_0_0_core_clk_core_regs/X),
          net57628 (clkbuf_regs_0_/A ... does not reach wire57629/X)
        fail rules/Min_Area/Metal3: 11 ... clknet_1_0_0_core_clk_core_regs ...
        fail rules/Min_Area/Metal4: 15 ... clknet_1_0_0_core_clk_core_regs ...
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The repair stage's routing left the five trunk nets open, and the wide
wires it did lay break the minimum area, while its own count read 0
violations. The routed database of this pass is therefore not a working
chip: the trunk feeds the ungated ``core_clk`` tree. No cell on these nets changed: a session on each database listed every
pin of the five nets with its cell, master and place, and the lists are
the same before and after the repair stage (the sixth trunk net read,
``clknet_2_0__leaf_core_clk_core``, gained one antenna diode and is whole).
So the stage did not destroy their wires as changed nets; its router
ripped them up while mending other violations and did not connect them
again, under their rule of three times the width.
The stage needs to leave the nets under the trunk rule alone (no sizing of
their drivers or loads), or to check every net it routes again for
connection and fail on an open.

The worst setup path shows the repair stage's hold buffers and routes:
``rd_data_valid_reg/Q`` drives a ``sg13g2_buf_1`` hold buffer with 325.7 fF
(1.69 ns), and a ``nand4_1`` drives 300.8 fF with 5.33 ns of slew. The
recovery misses come from the core reset synchronizer's output, which the
hold repair strung with twelve ``sg13g2_buf_1`` hold buffers for removal,
some of them driving up to 190 fF.


The release run went on (printed by 09:47):

::

    PASS  gatesim      24 of 24 items passed, 8892 s
    FAIL  lvs          24 of 25 items passed, 9058 s
        fail opens: 5 opens: net57628 is in 3 pieces, ..., clknet_2_3__leaf_core_clk_core is in 2
        pieces, ..., clknet_2_2__leaf_core_clk_core is in 4 pieces, ..., clknet_2_1__leaf_core_clk_core
        is in 6 pieces, ...
    PASS  mutants      2 of 2 items passed, 9293 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  drc          3 of 7 items passed (MxFil.a2 only)

LVS finds the same five open trunk nets in the GDS and nothing else. The
run had not printed its verdict when the session landed, nor had the
second record run, so there is no ``runs/signoff.csv`` and no ``v1.0`` tag.
``make handoff JOBS=2 HANDOFF_SPEF_RUN=build/signoff/release`` built every
view from the final database (GDS, netlists, SPEF at three corners, SDC,
LEF, Liberty at three corners, power reports and IR maps; its power and IR
figures equal the own checks'). CI, ``.ci/run`` from a clean clone of
d024e56 with an empty HOME: 10 passed, 0 failed.

Not done here: the repair stage with ``ECO_GR_ADJUST`` or with the
routing stage's guides kept, taken through detailed routing; a global
routing with other layer adjustments, judged against the detours above.

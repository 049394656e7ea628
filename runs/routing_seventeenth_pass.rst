Routing, seventeenth pass: receive tree nets along a corridor, far leaf clusters, receive hold
==============================================================================================

Runs of 2026-12-25. The pass is the sixteenth pass
(``runs/routing_sixteenth_pass.rst``) up to its clock repair stage, whose
database ``8_clock_eco.odb`` is kept, followed by two new stages on the
routed database, the clock route stage (``flow/clock_route.tcl``, ca13162)
and the receive hold stage (``flow/clock_hold.tcl``, 27d58c1), and the
rest of ``make signoff``. No file that the stages up to the clock repair
stage read differs between ecaadda and 27d58c1, so the sixteenth pass's
build folder was copied into a clean clone, whose tracked files were dated
before it. The clock route stage ran by the Makefile's command from a
script (``FLOW_THREADS=11``); the hold stage by
``FLOW_THREADS=11 make -j 3 -f flow/flow.mk build/flow/8_clock_hold.odb``,
after the clock route stage's sign-off extraction, which had run by the
same command as the Makefile's, was moved into the folder that the
Makefile names. Figures are at the slow corner unless named.

What the sixteenth pass left
----------------------------

Two figures of the sixteenth pass's record run were short of those given
before the RTL repairs: ``rx_clk`` insertion 4.269 ns (4.145 ns) and 69
clock pins over 150 ps at typical (67). The receive tree was traced on the
record run's final database and extraction with scripts in a scratch
folder, outside the repository (OpenROAD Tcl and Python: the tree's
nets with their drivers, loads and places; each net's wire by layer,
decoded from the database; the global routes that the router followed):

- The root net ``clknet_0_u_core.g_port[0].u_rx_port.rx_clk`` has its
  driver at (502, 2308) um, between port 4's and port 3's buffers, and
  its loads at (415, 2995) and (507, 1514) um. Its wire ran from the
  driver east along y 2300 um to x 1,500 um in the centre column, south
  there, and back west along y 1,514 to 1,570 um: 4,677 um of wire for
  1,574 um of half-perimeter, 0.93 ns from driver to far load.
- The global routes stored with the net gave the same detour. Global
  routing again after the wire was destroyed, and after its pins were
  disconnected and connected again, left them unchanged, so the detour
  was the routing stage's choice and every later round followed it.
- Metal4, the vertical clock layer, in the strip between the core's west
  edge and the port buffers: x 352 to 360 um had no signal wire over y
  1,514 to 2,308 um, x 360 to 372 um three to four tracks in eight; the
  ring's via stacks stand at x 332 to 336 and 344 to 348 um.
- Of the receive trees' upper nets, five ran two to three times their
  half-perimeter: both root nets (``rx_clk`` and ``rx_clk_regs``), two
  level-2 nets and ``clknet_1_0_0`` of the pin registers' tree.
- The 69 slow clock pins lay on 18 nets. On five of them, 29 pins sat in
  one cluster 380 to 1,200 um from their driver: three of those drivers
  drove nothing else, and two had one or two loads of their own near them.

The clock route stage (ca13162)
-------------------------------

The stage writes global routes itself for the receive trees' upper nets
that cross a port buffer row, and mends the five clusters:

::

    8_clock_route: global routing cells of 7.2 um
    8_clock_route: port buffer column x 399.84 to 816.48 um
    8_clock_route: west corridor x 352.8 to 367.2 um
    8_clock_route: east corridor x 820.8 to 835.2 um
    8_clock_route: 43 upper receive tree nets
    8_clock_route: clknet_0_u_core.g_port\[0\].u_rx_port.rx_clk, 3 pins over 1482 um, 3 port buffer rows crossed, 4677 um of wire; 1826 um by the west corridor
    8_clock_route: clknet_0_u_core.g_port\[0\].u_rx_port.rx_clk_regs, 3 pins over 1417 um, 3 port buffer rows crossed, 3848 um of wire; 1792 um by the west corridor
    8_clock_route: clknet_2_1__leaf_u_core.g_port\[0\].u_rx_port.rx_clk, 6 pins over 1353 um, 3 port buffer rows crossed, 3424 um of wire; 2111 um by the west corridor
    8_clock_route: clknet_2_0__leaf_u_core.g_port\[0\].u_rx_port.rx_clk, 6 pins over 1282 um, 3 port buffer rows crossed, 2831 um of wire; 1637 um by the west corridor
    8_clock_route: clknet_1_0_0_u_core.g_port\[0\].u_rx_port.rx_clk_regs, 3 pins over 995 um, 2 port buffer rows crossed, 2969 um of wire; 1458 um by the west corridor
    (18 other nets crossing a row, whose comb would not be a third shorter, keep their wires)
    8_clock_route: 5 nets to lay along a corridor
    8_clock_route: clkbuf_3_3_0_u_core.g_port[7].u_ingress.port_clk_regs moved from (945.6, 1324.9) to its 7 loads at (998.2, 1775.2)
    8_clock_route: clkbuf_3_6__f__056834_ moved from (612.0, 1532.7) to its 5 loads at (584.2, 1861.5)
    8_clock_route: clkbuf_2_0__f__056630_ moved from (654.2, 1396.7) to its 5 loads at (557.5, 940.9)
    8_clock_route: repeater on clknet_3_4_0_u_core.g_port\[0\].u_ingress.port_clk_regs before its 6 loads at (1034.0, 1854.7); 2 loads stay
    8_clock_route: repeater on clknet_3_4_0_u_core.g_port\[1\].u_ingress.port_clk_regs before its 6 loads at (978.2, 1858.5); 1 loads stay
    8_clock_route: 10 nets of changed cells routed again
    Number of violations = 931, 233, 222, 3, 2, 2, 0
    8_clock_route: routing call 1 left 0 violations
    8_clock_route: clknet_0_u_core.g_port\[0\].u_rx_port.rx_clk now has 1848 um of wire
    8_clock_route: clknet_0_u_core.g_port\[0\].u_rx_port.rx_clk_regs now has 1812 um of wire
    8_clock_route: clknet_2_1__leaf_u_core.g_port\[0\].u_rx_port.rx_clk now has 2114 um of wire
    8_clock_route: clknet_2_0__leaf_u_core.g_port\[0\].u_rx_port.rx_clk now has 1658 um of wire
    8_clock_route: clknet_1_0_0_u_core.g_port\[0\].u_rx_port.rx_clk_regs now has 1473 um of wire
    8_clock_route: before round 1, 1 antenna nets and 32 open nets: {u_core.g_port[0].u_ingress.port_clk} ...
    Number of violations = 3891, 213, 114, 28, 0
    8_clock_route: before round 2, 0 antenna nets and 0 open nets:
    8_clock_route: 0 routing violations, 0 nets over the antenna ratio
    clock_route: 2460 s

The first run stopped at once: one cluster's nearest pin was 379 um from
its driver, under the 400 um first written; the bound is 300 um since
ca13162. The router's fifth and sixth rounds ("guides tiles") ran one
worker each for 7 minutes on the last two violations. As in the clock
repair stage, the first call broke trunk nets under the non-default rule
without counting a violation, and the open check found them (32 here, 34
on the sixteenth pass).

A sign-off extraction of the stage's final database
(``signoff run --only parasitics -j 4``, 3 of 3 passed, 423 s) was read by
an OpenSTA script in the scratch folder, one corner a session with the
functional SDC; on the sixteenth pass's final database and record run
extraction the same script gave the record run's figures (setup -2.247 ns,
hold -0.040 ns at slow and -0.210 ns at fast, recovery -0.301 ns, 69 clock
pins over 150 ps at typical, insertion 4.381, 4.269 and 2.902 ns). On the
clock route stage's final database:

=====================================  ==================  ===============
figure                                 sixteenth pass      clock route
=====================================  ==================  ===============
``rx_clk`` latest register clock pin   4.269 ns            3.492 ns
``core_clk`` latest register clock pin 4.381 ns            4.343 ns
``tx_clk`` latest register clock pin   2.902 ns            2.902 ns
clock pins over 150 ps at typical      69                  40
setup, ``core_clk``                    -2.247 ns           -2.260 ns
recovery                               -0.301 ns           -0.342 ns
hold at slow                           -0.040 ns           -0.477 ns (rx_clk)
hold at typical                        -0.142 ns           -0.279 ns (rx_clk)
hold at fast                           -0.210 ns           -0.211 ns (core_clk), rx_clk -0.185 ns
shift-mode hold                        -0.945 ns           -0.809 ns
=====================================  ==================  ===============

The shortened branches of the receive trees now arrive 0.8 ns earlier, and
data from their registers reaches registers on the other branches that
much sooner: seven ``rx_clk`` endpoints missed hold at slow, the worst
port 3's ``u_delineation.position[2]_reg`` (scan input -0.477 ns, data
-0.315 ns, both from ``position[0]_reg``), and ten at fast.

The receive hold stage (27d58c1)
--------------------------------

``flow/hold_endpoints.tcl`` lists the endpoints of ``rx_clk``'s path group
under 0.1 ns of hold slack on the clock route stage's sign-off extraction,
one corner a session, and the stage puts the smallest delay cell that adds
what each needs at slow in front of it (reasons in the script):

::

    8_clock_hold: 18 rx_clk endpoints to mend
    8_clock_hold: sg13g2_dlygate4sd3_1 before u_core.g_port[3].u_rx_port.u_delineation.position[2]_reg/SCD: hold at slow -0.477 to 0.097 ns (needs 0.527 more), setup at slow 9.746 to 9.109 ns
    8_clock_hold: sg13g2_dlygate4sd3_1 before u_core.g_port[3].u_rx_port.u_delineation.position[2]_reg/D: hold at slow -0.315 to 0.233 ns (needs 0.365 more), setup at slow 3.841 to 3.233 ns
    8_clock_hold: sg13g2_dlygate4sd2_1 before u_core.g_port[3].u_rx_port.u_delineation.cell_clean_reg/D: hold at slow -0.173 to 0.107 ns (needs 0.223 more), setup at slow 5.589 to 5.309 ns
    8_clock_hold: sg13g2_dlygate4sd2_1 before u_core.g_port[0].u_rx_port.u_delineation.cell_clean_reg/D: hold at slow -0.128 to 0.145 ns (needs 0.192 more), setup at slow 6.872 to 6.566 ns
    ... 14 more, sg13g2_dlygate4sd1_1 ...
    8_clock_hold: 18 delay cells added
    8_clock_hold: 36 nets routed again
    Number of violations = 259, 252, 265, 7, 0
    8_clock_hold: routing call 1 left 0 violations
    8_clock_hold: before round 1, 0 antenna nets and 32 open nets: {u_core.g_port[0].u_ingress.port_clk} ...
    Number of violations = 3891 ... 0 (round 1), then one antenna net in rounds 2 and 3 (net45593, a different pin each round), one diode each
    8_clock_hold: before round 4, 0 antenna nets and 0 open nets:
    8_clock_hold: 0 routing violations, 0 nets over the antenna ratio
    clock_hold: 2714 s

That first run (27d58c1) named its new cells ``hold_delay`` and their nets
``hold_delay`` too. ``insert_buffer`` numbers both from one counter, so the
net of one insertion took the name of the next insertion's cell (net
``hold_delay63105`` beside cell ``hold_delay63105``), and the sign-off
extraction of its final database failed: ``9 of 113736 loaded nets have
no or partial parasitics (unrouted or open?)``, all of them nets of this
kind (the flow's own open check had passed, and the wires were there). The
quick timing read on that extraction gave ``rx_clk`` hold +0.117 ns at
slow, +0.083 ns at typical and +0.035 ns at fast, ``core_clk`` hold
-0.053 ns at slow, -0.138 ns at typical and -0.196 ns at fast, setup
-2.259 ns, recovery -0.319 ns, insertion 4.339, 3.492 and 2.902 ns and 40
clock pins over 150 ps at typical, but a layout whose netlist gives a net
and a cell one name is no hand-off. Its GDS stage was stopped, and the stage ran again
from the same endpoint lists with the nets named ``hold_delayed``
(bba9689).

The second run (bba9689) made the same 18 insertions with the same cells
and routed them as the first: ``routing call 1 left 0 violations``, 32
broken trunk nets laid again in round 1, one antenna net (``net45593``)
in rounds 2 and 3 with one diode each, then ``0 routing violations, 0 nets
over the antenna ratio`` (``clock_hold: 3414 s`` at 11 threads, beside a
CI run). No net of the final database bears a cell's name (an OpenROAD
Python script in the scratch folder; the sixteenth pass's final database
reads the same).

The sign-off extraction of its final database (``signoff run --only
parasitics -j 4 --out build/signoff/hold_check``, 3 of 3 passed), read as
above:

=====================================  ==================  ==============  ===============
figure                                 sixteenth pass      clock route     receive hold
=====================================  ==================  ==============  ===============
``rx_clk`` latest register clock pin   4.269 ns            3.492 ns        3.492 ns
``core_clk`` latest register clock pin 4.381 ns            4.343 ns        4.339 ns
``tx_clk`` latest register clock pin   2.902 ns            2.902 ns        2.902 ns
clock pins over 150 ps at typical      69                  40              40
setup, ``core_clk``                    -2.247 ns           -2.260 ns       -2.259 ns
recovery                               -0.301 ns           -0.342 ns       -0.319 ns
hold at slow                           -0.040 ns           -0.477 ns       -0.053 ns (``core_clk``), ``rx_clk`` +0.130 ns
hold at typical                        -0.142 ns           -0.279 ns       -0.138 ns, ``rx_clk`` +0.083 ns
hold at fast                           -0.210 ns           -0.211 ns       -0.196 ns, ``rx_clk`` +0.035 ns
=====================================  ==================  ==============  ===============

GDS, own checks and the record run
----------------------------------

The GDS stage (``gds: 1456 s``) ran by make in the clone from 12:40,
beside the extraction above; the record run followed it at 13:05 with the
own checks of ``make signoff``'s loop beside it, and ``make -f
flow/flow.mk clocks-check`` on the record run's slow SPEF after it, by a
script with the Makefile's commands (``make $target JOBS=5`` for each own
check; ``signoff run signoff/csw_chip.toml -j 8 --record --out
build/signoff/full``).

Own checks (13:05 to 13:46):

- floorplan-check: 39 passed, 0 failed.
- scan-check-final: ``SCAN PASS: 8 chains shift``, chains 0 and 1 after
  exactly 2,107 cycles, chains 2 to 7 after 2,106.
- gating-check: ``PASS 16433 of 16850 flip-flops behind a clock gate
  (97.5%, at least 90.0% needed)``.
- reset-x: ``no unknown value on 130 control signals after reset``.
- internal-check: ``INTERNAL CHECK PASS 12 runs``.
- power: fails. Full load 56.760 mW of standard cells (clock network
  26.556 mW); idle 12.981 mW, 22.9% (clock 8.666 mW), against 15%;
  partial 28.506 mW, 50.2% (clock 17.060 mW), against 40%.
- ir: pass. VDD 1.00% at full load and 1.25% at 1.25 times, VSS 0.90% and
  1.13%, against 1.6% and 2.0%.
- routing-check: ``ROUTING LAYER CHECK PASS: every signal wire and via on
  Metal1, Metal2, Metal3, Metal4, Metal5`` (113,736 of 113,837 signal nets
  with wires).

The record run did not end. The machine was shut down while it ran, and
the new machine had none of the clone, its build folder or the run's
output: there is no verdict, no ``runs/signoff.csv`` row and no
clocks-check of the pass. What the pass has is listed above: the stage
logs, the reads of its sign-off extractions and the own checks. Not run on
the pass, then: sign-off's electrical, clocks, LVS, DRC, antenna, routing,
gate-level simulation and equivalence items, ``make -f flow/flow.mk
clocks-check``, and shift-mode hold on its final database.

Against the figures given before the RTL repairs (setup -5.710 ns;
insertion 5.373, 4.145 and 3.751 ns; 382 slew and 131 capacitance pins;
67 clock pins over 150 ps at typical) and the fourteenth pass's hold and
recovery (-0.438 ns at slow, -0.262 ns at fast and -0.591 ns), the
reads above meet each one they measure; the slew and capacitance counts,
LVS, DRC and antenna wait for a record run.

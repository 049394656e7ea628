Routing, eighth pass
====================

Runs: the seventh pass's synthesized netlist (RTL 8a49a34, 78,501 cells),
placed again on the frozen outline and taken through a balanced clock
tree, global routing and detailed routing. Placement ran at 4 threads on
3f83ffb (the routability-driven trial, committed to main as 3a6b0c5); the
tree, global routing and its repairs at 8 threads and detailed routing at
10 (``FLOW_ROUTE_THREADS=10``) on 933c7f8. Figures are at the slow corner
unless named.

Outline
-------

The floorplan now takes the outline frozen at RTL freeze from
``flow/settings.tcl``: a die of 2030 x 4532 um (9,199,960 um2, goal at
most 9,200,000 um2) and a core of 2729 sites by 1008 rows (1309.92 x
3810.24 um). The seventh pass had derived 2034 x 4538 um from its netlist.
The floorplan reports 0.506 of the core at the start (0.522 beside the west
channel), and the floorplan check passes all 39 items on the placed
database, with 0.560 of the core after ties and repair (allowed 0.51 to
0.57) and scan chains of 2,064 and 2,063 flops.

Placement
---------

The seventh pass's detailed routing spent its last rounds on Metal2 in the
centre column, where ingress logic sat at 0.57 to 0.65 of cell area. Its
global placement had run at a target density of 0.60, which the
timing-driven rounds raised to 0.643. Two placements of the same netlist
were run side by side at a target of 0.55:

==========================================  ===========  ============  ==================
Figure, detailed placement                  seventh      0.55          0.55, routability
==========================================  ===========  ============  ==================
target density after timing-driven rounds   0.643/0.630  0.596/0.581   0.583, +1.7% inflation
50 um tiles over 0.8 / 0.7 of cell area     3 / 123      0 / 30        1 / 22
tiles over 0.6 of cell area                 598          363           334
``core_clk`` setup (ideal clocks)           +0.069 ns    -0.198 ns     +0.008 ns
==========================================  ===========  ============  ==================

The tile counts are of standard-cell area in 1,521 tiles of 50 x 50 um, by
an analysis session on each ``place.odb``. The routability-driven
placement was kept (3a6b0c5). Both first stopped in the timing-driven
repair with RSZ-3006 on a net between two kept cells of a transmit delay
line; the delay lines' nets are now kept with their cells during global
placement (fa7ae37) and released before scan stitching (4736e29), which
puts its output muxes after them.

Clock tree
----------

The trees are built one gate net at a time. On the seventh pass the
medians of the gates' registers ran from 2.00 to 3.39 ns at placement,
while the registers of any one gate lay within 0.055 ns of each other on
average (an analysis session that grouped the 14,370 ``core_clk`` clock
pins by their nearest gate). The register spread of 1.516 ns was therefore
between gates. ``flow/clock_balance.tcl`` (933c7f8) puts delay cells
(``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` and ``sg13g2_buf_1``) behind
each gate, top down, until its latest register comes within a stage of
the clock's latest less 0.15 ns, and at the leaves of the registers that
share a net with further gates. On this pass's tree, by its own estimate:

===============================  ==============  ==============
Figure, after the tree           seventh pass    eighth pass
===============================  ==============  ==============
registers, balance estimate      --              3.012 to 3.457 ns (1.947 to 3.433 before)
balance cells                    --              1,564
functional hold buffers          2,394           1,548
setup before the tree's repair   --              -0.770 ns, 326
setup after the tree's repair    +0.002 ns, 0    +0.078 ns, 0
tree stage time                  --              1,001 s
===============================  ==============  ==============

The clock script on the tree's database (``make -f flow/flow.mk
clocks-check``, which estimates clock wires on Metal3 and Metal4) reads
more:

====================================  ===============  ==========================
Figure                                seventh, trunks  eighth
====================================  ===============  ==========================
``core_clk`` insertion (3.5 ns)       3.433 ns         3.809 ns, FAIL
flip-flop spread                      1.516 ns         0.995 ns (2.814 to 3.809)
flip-flops, 1st to 99th percentile    --               2.969 to 3.405 ns
SRAM clock pins                       --               from 2.222 ns
receive, transmit pin registers       0.102, 0.135 ns  0.108, 0.083 ns
flip-flops behind clock gates         97.1%            97.1%
====================================  ===============  ==========================

Three registers came out late: a ``sg13g2_buf_4`` that the balance put at
the centre of three spread registers of the ungated tree drove 0.154 pF
and brought them to 3.81 ns. 7bc4d2e drives such registers through a copy
of the leaf's own buffer instead; on the seventh pass's tree the registers
then span 3.041 to 3.433 ns, with none past the unbalanced latest. That
change is not in this pass. The clock script first counted 40.8% of the
flip-flops behind gates, since it stopped at the delay cells; 338efec lets
it walk through them, and it now gives the flip-flops' spread apart from
the SRAMs, which ``flow/cts.tcl`` clocks earlier or later by their slack.

Global routing
--------------

With spare capacity of 0.5, 0.4, 0.15 and 0.15 on Metal2 to Metal5
(4736e29), global routing ended with no overflow in 705 s:

=========  =========  ==========  ========
Layer      Resource   Demand      Usage
=========  =========  ==========  ========
Metal2     748,840    348,008     46.5%
Metal3     1,115,977  409,099     36.7%
Metal4     1,288,695  467,479     36.3%
Metal5     1,570,518  172,927     11.0%
=========  =========  ==========  ========

Wire length 12.99 m. On the seventh pass's first tree, with 0.3 and 0.25,
Metal2 carried 417,728 and Metal5 93,224.

=====================================  ==================  ==================
``core_clk`` register setup            seventh, trunks     eighth
=====================================  ==================  ==================
before repair                          -2.541 ns, 1,143    -2.202 ns, 2,437
after sizing and pin swaps             -0.200 ns, 37       -1.200 ns, 192
after buffering                        -0.131 ns, 2        -0.361 ns, 14
=====================================  ==================  ==================

The worst paths after buffering are port 6's lookup request into the
lookup unit (-0.361 ns, 24 levels) and output 1's out-of-service register
into port 1's buffer SRAM and the return queue (-0.337 and -0.217 ns).
The repair's own worst endpoint is the enable of the register unit's
inferred clock gate ``_116663_`` at -2.001 ns (-0.706 ns on the seventh
pass): the balance delays its registers behind the gate, so the gate is
now clocked still earlier than the registers that launch its 20-level
enable. The register-unit change that forms that enable from flops answers
both. Balancing moved paths that the old skew had helped: the sizing
repair left 192 endpoints against 37.

Detailed routing
----------------

``flow/detail_route.tcl`` at ten threads on the buffered global-route
database reached zero violations in seven rounds, in 1 h 03 min of
routing after 5 minutes of pin access (``7_detail_route.log``):

=====  ==========  ========  ==========  ========
Round  Eighth      Time      Seventh     Time
=====  ==========  ========  ==========  ========
0      80,695      20.6 min  134,699     28 min
1      41,528      18.8 min  92,187      26 min
2      38,919      12.9 min  84,287      24 min
3      3,009       6.5 min   12,503      23 min
4      491         1.4 min   4,681       10 min
5      65          1.6 min   2,361       10 min
6      0           1.1 min   1,612       6 min
=====  ==========  ========  ==========  ========

The seventh pass ran at fourteen threads and had 51 violations left after
twelve rounds and 3 h 42 min. Round 0 left 34,268 shorts and 14,781
spacing violations on Metal2, so that layer still decides the first three
rounds. The router found 119 nets over the antenna ratio (135 pins), and
the stage's antenna round put in 189 diodes and routed again.

The stage fails by design when nets over the antenna ratio are left: after
its antenna round 10 nets remained (``7_detail_route_antennas.rpt``). It
wrote the routed database, the final database, DEF, netlist and parasitics
before stopping. Fill, seal ring and metal fill (``make -f flow/flow.mk
build/flow/final.gds``) took 772 s.

Sign-off on the routed database
-------------------------------

``signoff run signoff/csw_chip.toml -j 6 --only`` every check but the
bench, coverage, mutants, faults, record and the decks, in a checkout of
933c7f8 with this pass's build (``build/signoff/nodecks``), 26 minutes:

==============  =======  ==================================================
Check           Verdict  Figure
==============  =======  ==================================================
routing         pass     0 violations, 0 shorts, 0 of 109,771 nets open
antenna         open     10 nets, ratios up to 751.8 against 200
slack           open     setup -2.511 ns (``_116663_/GATE``), 1,140
                         endpoints; transmit pins -0.101 ns on 4; hold
                         -1.413 ns slow, -0.909 ns fast on 1,357
clocks          open     receive pin registers 0.540 ns against 0.5 ns;
                         179 clock pins over 150 ps at typical (346 ps)
electrical      open     39 pins over their slew at slow, 24 over their
                         capacitance
power, ir       pass     IR drop 0.25% (the command's own figure)
goals           fail     no bench in the run, so no throughput figure;
                         die area 9,199,960 um2
others          pass     equiv, gatesim (24 of 24), crossings, grid,
                         macros, structure, placement, sdc, constrained,
                         exceptions, corners, parasitics, rtl, size, lock,
                         design
==============  =======  ==================================================

The run ended ``SIGNOFF FAIL`` only on goals, which wants the bench's
throughput in the same run. This is the first pass whose routing check
passes. The decks run on the GDS in a run of their own
(``build/signoff/decks``).

The own checks on the same database:

=============================================  ================================
Check                                          Result
=============================================  ================================
routing layers (``make routing-check``)        pass, 3,446,509 shapes and vias
scan shift on ``final.v``                      pass, 8 chains of 2,064 and 2,063
IR drop, full load and 1.25 times              VDD 1.15% and 1.44%, VSS 0.86% and 1.08%: pass
power (``scripts/check_power.py``)             idle 24.7%, 25% unicast 58.9%: fail
clock script with the sign-off SPEF            ``core_clk`` 5.074 ns, ``rx_clk`` 4.893 ns: fail
transmit pins, slow setup, four stages         -0.101 ns
transmit falling-data hold, fast               +0.251 ns
receive hold, slow and fast                    +1.393 and +1.037 ns
=============================================  ================================

Full-load power is 58.68 mW of standard cells, of which the clock network
takes 28.27 mW; at the seventh pass's global routes it took 15.69 mW.

Clock latency after routing
---------------------------

At the tree the flip-flops spanned 2.814 to 3.809 ns; with the sign-off
SPEF they span 3.102 to 5.074 ns (median 3.662, 99th percentile 4.343 ns).
The latest are the ungated tree's registers in the port rows, 687 of them
in port 6's ingress. The path to one of them (``in_soc_reg``) shows where
the time went:

================================================  ==========  =======
Stage                                             Load        Delay
================================================  ==========  =======
``clkbuf_0_core_clk_core_regs`` (``buf_16``)      0.711 pF    0.181
``clkbuf_1_0_0_core_clk_core_regs``               0.648 pF    0.983
``clkbuf_3_0_0_core_clk_core_regs``               0.104 pF    0.602
balance ``sg13g2_dlygate4sd3_1`` at the leaf      0.006 pF    0.600
================================================  ==========  =======

The upper levels of the ungated tree's H-tree span the core, and their
routed wires cost 1.6 ns where the placement estimate (``set_wire_rc
-clock`` on Metal3 and Metal4) gave about 0.5 ns. The balance step had
added 0.6 ns at the leaf against that estimate, so these registers came
out last. The third pass showed the same gap (3.58 ns at placement, 5.226
ns routed). The tree therefore has to be built against routed clock wire
resistance: the upper trunk levels want a non-default rule of double
width (the tree's nets run without one since global routing stopped with
GRT-0228 when all 795 had it), and the estimate that the tree and the
balance step use must be checked against the routed figure.

Ninth pass to global routing
----------------------------

The merged RTL of a024e74 (the register unit's event gate enable, the reset
bypass, the activity-driven port gates and the resolve gate, the forwarded
transmit clock) went from synthesis to global routing at four threads on the
same flow, with the balance step's leaf drivers of 7bc4d2e. It synthesizes
to 80,764 cells.

==========================================  ==============  ==============
Figure                                      eighth pass     ninth pass
==========================================  ==============  ==============
``core_clk`` setup at placement             +0.008 ns       -0.122 ns, 7
functional hold buffers at the tree         1,548           1,076
setup after the tree's repair               +0.078 ns       -0.510 ns, 1
flip-flop spread, clock script              0.995 ns        0.470 ns
``core_clk`` latest flip-flop               3.809 ns        3.240 ns
``core_clk`` insertion with the SRAMs       3.809 ns        3.570 ns
global routing                              0 overflow      0 overflow, 661 s
setup after sizing                          -1.200 ns, 192  -2.264 ns, 421
setup after buffering                       -0.361 ns, 14   -1.481 ns, 40
==========================================  ==============  ==============

The clock figures are from ``make -f flow/flow.mk clocks-check`` on each
tree. The ninth tree's insertion is set by an SRAM, which the tree stage
clocks later by its slack; the latest flip-flop is at 3.240 ns. The register
unit's gate enable no longer appears among the failing endpoints. The
worst paths at global routing now run from ports 6 and 7's lookup request
into the lookup unit's issue registers, 25 to 39 levels deep (-1.481 to
-1.239 ns), and from port 5's offer into the switch gate's enable register
at the clock entry (-0.573 ns). The lookup request arbitration is the next
RTL change the reports call for; this pass was not routed further.

The picture `runs/layout_route_eighth.png` is `build/flow/route.png` of this pass, drawn by `flow/image.py` from `final.def`.

Repair stage
------------

``flow/eco.tcl`` ran to its end on the routed database, with the parasitics
of the sign-off run above (``ECO_SPEF_DIR``), at six threads in a copy of
the build folder, in 50 minutes. It repairs setup by sizing and pin swaps,
then hold with a margin of 0.03 ns, legalizes only the new and resized
cells, and routes again every net whose pins changed:

=========================================  ==================  ==================
Figure, the stage's own timing             before              after
=========================================  ==================  ==================
``core_clk`` register setup                -1.168 ns, 988      -0.579 ns, 130
total negative slack                       -272.6 ns           -11.7 ns
hold, worst and failing endpoints          1,389 endpoints     388 endpoints
cells added, resized                       --                  4,096, 434
nets routed again                          --                  7,211
routing violations                         --                  0 after 5 rounds
nets over the antenna ratio                56 before its       6
                                           antenna round
=========================================  ==================  ==================

The timing before the stage is on the sign-off parasitics, and after it on
those for the old nets and an estimate for the new ones. Hold repair
stopped with RSZ-0064 at -1.125 ns on scan links between the receive FIFO
registers of port 4 (``memory[70]_reg/SCD``), where the routed ``rx_clk``
tree spreads its registers by 2.99 ns. As the routing stage does, the stage
ends with an error when antenna nets are left, after writing its databases.

Sign-off after the repair stage
-------------------------------

The same ``signoff run --only`` on the repaired database, in a checkout of
933c7f8 over the repair stage's build folder (``build/signoff/nodecks``):

====================================  ==================  ==================
Figure                                routed              repaired
====================================  ==================  ==================
setup, func, slow                     -2.511 ns, 1,140    -2.300 ns, 539
setup without the gate enable         see the repair      the register unit's
                                      stage's table       gate enable binds
transmit pins, slow setup             -0.101 ns, 4        -0.090 ns, 4
hold, func, slow                      -1.413 ns, 378      -1.103 ns, 102
hold, func, fast                      -0.909 ns, 1,357    -0.776 ns, 385
antenna nets                          10                  6
pins over slew / capacitance, slow    39 / 24             38 / 22
clock pins over 150 ps at typical     179                 169
receive pin-register spread           0.540 ns            0.544 ns
routing                               pass                pass
====================================  ==================  ==================

The run ended ``SIGNOFF PARTIAL``: 19 checks pass, among them routing,
equivalence, gate-level simulation (24 of 24), power and IR, and antenna,
slack, clocks and electrical are open, each on its pending row. The worst
setup path is still the register unit's clock-gate enable
(``_116663_/GATE``), which the merged RTL forms from flops. The clock
script with the sign-off SPEF reads ``core_clk`` insertion 5.061 ns and
``rx_clk`` 4.868 ns, and the routing-layer check passes (3,521,699 shapes
and vias).

Power of the ninth pass at global routing
-----------------------------------------

``scripts/check_power.py`` on the ninth pass's global-route database
(typical corner, placement parasitics): full load 45.265 mW of standard
cells (clock network 16.061 mW), idle 9.218 mW (clock network 5.097 mW),
25% unicast 21.270 mW. Idle is 20.4% and 25% unicast 47.0% of full load,
against 18.8% and 45.4% at the tree of 24cdf8a without the balance cells
(runs/power_gating_activity.rst): the delay cells behind the gates cost
about 0.9 mW of clock power in idle there. Both limits are still missed.

Layout decks
------------

``signoff run signoff/csw_chip.toml -j 4 --only drc,lvs`` on the GDS of
the routed database before the repair stage (fill, seal ring and metal
fill, ``build/signoff/decks``): LVS passes 25 of 25 items in 3,901 s, with
the SRAMs, pads and bond pads as the kit's black boxes.

DRC fails in 3 of 8 items, in 4,518 s. The front-end filler at the seal
ring's corner and Metal2's global density, which the third pass's GDS
missed, no longer appear, and the 800 um windows of Metal4 and Metal5 pass:

=======================  ======================================================
Rule                     Result
=======================  ======================================================
M2Fil.h, M3Fil.h         7 windows of 800 um each under 25% (third pass: 11 and
                         10, with 6 on Metal4 and 11 on Metal5)
metal3/4/5_filler_       2,600, 3,676 and 4,008 edges of fill squares off the
Offgrid                  5 nm drawing grid
=======================  ======================================================

The off-grid edges are those of ``flow/metal_fill.py``, which let KLayout's
``fill_region`` choose each polygon's grid origin. A KLayout count of the
fill shapes on the GDS found 650, 919 and 1,002 squares with an edge off
the grid on Metal3, Metal4 and Metal5 (each with four such edges, the
deck's figures). The script now moves every placement to the 5 nm grid, at
a spacing of 0.43 um so that the move keeps 0.42 um. Run again on this
pass's filled GDS before its own step, it left 0 squares off the grid on
Metal2 to Metal5, with 1% to 4% less added fill (Metal3 93,441 against
96,937 um2). The decks were not run again on that GDS. The remaining
window misses are in the core's logic, where the gaps between routes are
too narrow for a square.

Hand-off views
--------------

``make handoff JOBS=4`` in a checkout of 4558154 over this pass's routed
database before the repair stage and its
GDS, with the SPEF of the sign-off run above (``HANDOFF_SPEF_RUN``), built
every view into ``build/handoff/`` in about 25 minutes: the netlist with
and without pads, the per-mode SDC (each read back with every name
matched), the LEF abstract and the list of 94 pads, Liberty models at the
slow, typical and fast corners (one corner a session), the SPEF of the
three corners, the GDS, the power reports and the IR maps. The power
reports give idle 24.7% and 25% unicast 58.9% (missed), and the IR maps
VDD 1.15% and 1.44%, VSS 0.86% and 1.08% at full load and 1.25 times
(met). The maps are ``runs/ir_eighth_*.png``, with the six feed points of
each rail marked. These views are of the RTL of 8a49a34, not of the merged
RTL, and of the database before the repair stage.

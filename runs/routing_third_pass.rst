Routing, third pass
===================

Runs: the third pass's placement (RTL of 3d8c47a, flow of 8d845ea) taken
through detailed routing at thirteen threads, fill, the GDS with seal ring
and metal fill, the whole sign-off and the own checks on the final
database. Beside it, on the same placement, a fourth pass rebuilt the clock
trees with the port gates as root gates (7010920) and was taken through
global routing at two threads.

Port clock gates
----------------

On the third pass's global routes, timed at the slow corner alone, the
ingress registers reached 3.75 to 4.9 ns, over a nanosecond after the rest
of ``core_clk`` (2.5 to 3.5 ns). Each port gate hung on a leaf of the
ungated tree at 2.0 to 2.7 ns and drove a long wire from its
``sg13g2_slgcp_1`` output (0.135 pF, 0.835 ns), and its registers sat three
tree levels further down. The worst setup path shows the cost::

    u_core.g_port[1].u_ingress.lookup_req_reg/CLK     3.994 (launch)
    u_core.u_lookup.issue_address[0]_reg/CLK          2.320 (capture)
    slack                                            -1.541

The same skew, the other way round, gave the tree stage 10,391 hold buffers
on the paths into the ports. The port gates are now root gates like the
switch gate: clocked from the pad's net at the north entry, each with a
``sg13g2_buf_16`` trunk of its own and its enable register below it. Two
tree-builder faults showed up on the way. Root gates left on the pad's net
as sinks came out of the tree builder with no net on their clock pins (six
of nine), and enable registers stacked on one spot came out unclocked (six
of nine, found by the global-route stage's constraint check). The gates'
clock pins are now taken off the net before the tree is built, each gate
takes rows of its own, and the tree stage checks its constraints after the
tree.

The scan link out of each transmit delay register also gets a buffer beside
the register. One link ran 1.1 mm and loaded a ``sg13g2_sdfrbpq_1`` with
0.204 pF, which cost ``tx_data[3]`` 1.25 ns at the slow corner.

============================================  ==================  ==================
Figure (slow corner unless named)             Third pass          Fourth pass
============================================  ==================  ==================
ingress register arrival, placement           --                  1.75 to 3.25 ns
other core_clk register arrival, placement    --                  2.25 to 3.75 ns
functional hold buffers at the tree           10,391              5,919
shift hold buffers                            701                 921
setup after the tree (core_clk registers)     -1.01 ns, 14        -0.98 ns, 22
global routing overflow                       0 (Metal2 39.4%)    0 (Metal2 39.1%)
setup after global-route repair               -1.541 ns, 145      -1.182 ns, 127
setup, global routes, slow alone              -1.541 ns, 198      -1.182 ns, 151
hold, global routes, fast alone               -0.115 ns, 197      -0.330 ns, 414
============================================  ==================  ==================

The last two rows were timed with one corner loaded and global-route
parasitics (an analysis session, not a flow stage). The fourth pass's worst
setup paths now start at the transmit ports' soft-reset registers and end on
the buffer SRAMs' addresses through the out-of-service logic (about 9 ns of
logic). Its worst hold endpoints are port 7's buffer SRAM data pins, fed
from the ungated ``in_data`` registers, because port 7's trunk is the
longest. The insertion delay still reads up to 3.75 ns at placement: the
switch gate's registers sit 2.1 ns below the gate, and the unit gates that
synthesis inferred add about 0.5 ns each.

Detailed routing
----------------

``flow/detail_route.tcl`` at thirteen threads on the third pass's
global-route database took 3 h 53 min to reach no violation, in its
nineteenth round:

=====  ==========  ==========================
Round  Violations  Note
=====  ==========  ==========================
0      131,136     41 min
3      11,431
8      1,090       7_route_drc.rpt-8: 515 shorts, 317 Metal2 spacing
11     330
14     92
16     9           first "stubborn tiles" round
19     0
=====  ==========  ==========================

The last violations sat on Metal2 in the centre column at mid height (x 1000
to 1200 um, y 1400 to 2400 um), where the resolve cluster is placed, and
rounds 14 to 18 ran mostly on one thread over that spot. The antenna check
then found 245 nets over the ratio. The stage's antenna round would have
routed the whole design again, so it was stopped there and the saved
database finished with ``flow/finish.tcl`` (fill, supplies, final database,
DEF, netlist and parasitics, 85 s); ``FLOW_ANTENNA_ROUNDS=0`` now gives the
same from the committed flow. The GDS with seal ring, front-end fill and
metal fill took 422 s.

.. image:: layout_route.png
   :width: 240

Sign-off
--------

``signoff run signoff/csw_chip.toml -j 12 --out build/signoff/full`` on the
final database and GDS, with ``signoff/pending`` as it stood at 3d8c47a.
Every check but the layout decks reported within 28 minutes. The decks
(the DRC deck in parts under KLayout, and the LVS extraction under Magic)
were still running after 70 minutes when this was written, so the run has
no verdict and DRC and LVS are not judged here:

==============  =======  =================================================
Check           Verdict  Finding
==============  =======  =================================================
lock, design,   PASS     78,526 cells; bench 17 of 17; coverage 3 of 3;
size, bench,             mutants 2 of 2
coverage,
mutants
structure,      PASS
placement,
grid, macros
crossings       PASS     9 of 9, from the five listed schemes
equiv, rtl      PASS     the egress-table clock fault of the second pass
                         is gone
gatesim         PASS     24 of 24
corners,        PASS
parasitics,
sdc,
constrained,
exceptions
power, ir       PASS
antenna         FAIL     245 nets, worst ratio 347.8 (at most 200)
electrical      FAIL     17 clock buffers over the fanout of 8 (up to 32);
                         slew on 41 pins at slow (``u_pad_test_mode/p2c``
                         1.575 ns, the switch gate's enable register SCE
                         2.846 ns); 4 pins over 300 fF
slack           OPEN     setup -2.115 ns on 1,678 endpoints (func, slow);
                         transmit pins -1.041 ns on 17 of 34; hold -0.152
                         ns on 318 endpoints at fast, -0.205 ns on 45 at
                         slow; shift hold -0.532 ns at ``rx_data[0]``
clocks          FAIL     port-register spread 0.730 ns (rx_clk) and 0.531
                         ns (tx_clk) against 0.5 ns; clock-pin slew 221 ps
                         on 219 pins at typical, against 150 ps
routing         FAIL     the 76 signal ports sit on the bond pads'
                         TopMetal2
==============  =======  =================================================

The worst setup path ends on a clock gate's enable (``_115645_/GATE``) and
starts at port 6's ``result_known`` register, which the port gate's late
branch clocks after its capture, as on the global routes. The fanout
breaches are trees that the tree builder gave a single root buffer for
every sink of a small gate net (``clkbuf_0__054363_`` drives 32), and they
also give the slow clock pins. The routing item counts the bond-pad ports:
a padded chip has its signal ports on TopMetal2, while no signal wire runs
above Metal5.

Layout decks
------------

The decks were run again on their own, ``signoff run signoff/csw_chip.toml
--only drc,lvs`` on the same GDS, and reported after 99 minutes (LVS) and
107 minutes (DRC). LVS passes 25 of 25 items with the SRAMs, pads and bond
pads as the kit's black boxes. The DRC deck's rule set is clean, and the
misses are all fill and density:

=============  =====  ====================================================
Rule           Count  Finding
=============  =====  ====================================================
M2.j           1      Metal2 at 34.48% of the chip, at least 35%
M2Fil.h        11     800 um windows under 25% of Metal2 and its fill
M3Fil.h        10     the same on Metal3
M4Fil.h        6      the same on Metal4
M5Fil.h        11     the same on Metal5
GFil.d         1      a GatPoly filler 1.1 um or less from the seal
                      ring's Activ at its north-east corner
=============  =====  ====================================================

The windows lie in the core's logic (x 400 to 1600 um), where the routes
leave gaps too narrow for the kit's fill squares, 1 to 3.5 um on a fixed
grid 1.5 to 2 um apart, and over the SRAM column, which carries no Metal5.
``flow/metal_fill.py`` now adds squares of 2 um and then 1 um after the
kit's fill, 0.42 um from each other and from the layer's metal, with the
grid origin chosen in each free polygon. On this GDS it adds 0.10 mm2 on
each of Metal2 to Metal5. Measured in 800 um windows at a 400 um step with
KLayout (a script of the session, not the deck):

=======  ===================  ===================  ===========================
Layer    Chip, kit fill       Chip, both fills     Windows under 25%, both
=======  ===================  ===================  ===========================
Metal2   34.5% (deck)         37.2%                6 (worst 23.3%)
Metal3   41.3% (deck)         45.1%                6 (worst 23.4%)
Metal4   42.5% (deck)         47.2%                0 (worst 27.4%)
Metal5   43.3% (deck)         49.0%                0 (worst 32.2%)
=======  ===================  ===================  ===========================

The remaining Metal2 and Metal3 windows are in the logic between x 800 and
1600 um, where what is left between routes is under the 1.84 um a 1 um
square needs with its spacing. The front-end fill now keeps its 1.5 um
clearance from the seal ring's inner edge too.

Own checks on the final database
--------------------------------

=========================================  ======================================  =======
Check                                      Figure                                  Result
=========================================  ======================================  =======
scan shift, ``final.v``, 25 MHz            8 chains, each out after exactly its    PASS
                                           length (2050 or 2051)
clock insertion, slow, sign-off SPEF       core_clk 5.226 ns, rx_clk 3.331 ns,     FAIL
                                           tx_clk 3.482 ns (limit 3.5 ns)
receive pin registers                      within 0.531 ns of their mean           FAIL
                                           (limit 0.3 ns)
transmit pin registers                     within 0.218 ns of their mean           PASS
flip-flops behind clock gates              97.2% (15,944 of 16,411)                PASS
transmit setup at the pins, slow           -1.041 ns, four delay stages            FAIL
transmit falling-data hold, fast           +0.220 ns                               PASS
receive hold at the pins, slow and fast    +1.151 ns and +0.952 ns                 PASS
idle standard-cell power                   24.5% of full load (14.87 of 60.67 mW)  FAIL
25% unicast standard-cell power            57.2% of full load (34.70 mW)           FAIL
static IR drop at full load                VDD 1.01%, VSS 0.93% (limit 1.6%)       PASS
static IR drop at 1.25 times               VDD 1.26%, VSS 1.16% (limit 2.0%)       PASS
=========================================  ======================================  =======

The clock figures come from ``scripts/check_clocks.tcl`` with the sign-off
run's slow SPEF, the pin figures from ``flow/port_timing.tcl`` with each
corner's SPEF, both run directly on ``build/flow/final.odb``.
The power and IR figures come from ``scripts/check_power.py`` and
``scripts/check_ir.py`` on the same database (two threads each).

With the tree built and the routes extracted, the clock network is half of
full-load power (29.86 of 60.67 mW) and most of idle power (10.74 of 14.87
mW), while at placement with ideal clocks idle read 15.1% and 25% unicast
46.3%. In idle the gates are closed, so what toggles is the tree above
them and the ungated registers' branches: 4,175 tree buffers feed 880 gates
spread over the core. The root-gate trees of the fourth pass put the eight
port trunks behind their gates, which should cut that share; it has not
been measured.

.. image:: ir_vdd_routed.png
   :width: 240

Repair on the routed database
-----------------------------

``flow/eco.tcl`` ran on the routed database before fill, at four threads in
a build folder of its own, with the sign-off run's slow and fast SPEFs. Read
with both corners loaded, setup was -1.624 ns on 1,477 ``core_clk`` register
endpoints and 352 endpoints failed hold::

    8_eco_before: core_clk_registers worst setup slack -1.624 ns, 1477 failing endpoints, total -491.8 ns
    8_eco_before: worst hold slack -2.708 ns, 352 failing endpoints

(the hold figure's worst is the transmit pins, which mix the corners in
one session). Sizing and pin swaps took setup from -2.115 to -1.936 ns on
the worst endpoint (a clock gate's enable) and repaired hold to +0.001 ns
over 575 endpoints; the stage added 723 cells, resized 569 and marked 2,794
nets for routing. Its detailed routing started from 21,380 violations and
was at 113 after nine rounds when this was written, so its antenna round,
its final database and any sign-off of it are not in this record.

Tried and not kept
------------------

Hanging each inferred clock gate on its leaf buffer's input net, where that
net had room under the fanout of eight, moved 145 of about 870 gates one
level up. On the same placement it gave 6,241 hold buffers (5,919 without)
and -1.135 ns of setup after the tree (-0.98 ns without), with 3.61 ns of
insertion at placement (3.58 ns), so it was dropped.

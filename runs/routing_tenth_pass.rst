Routing, tenth pass
===================

Runs: the merged RTL with the lookup arbitration change (aeba3e3, 80,676
cells after synthesis) from synthesis through the repair stage on the
flow of main with the changes described below. Synthesis, placement, the
tree, global routing and detailed routing ran on 64fb3a3; the antenna
round, the repair stage and the GDS on 58100b3, which adds the calls of
eight rounds to the antenna and repair routing and the new metal fill.
Synthesis and placement ran at 3 threads, the tree and global routing at
4, detailed routing at 10 (``FLOW_ROUTE_THREADS=10``) and the repair stage
at 8. The ninth pass (a024e74) had been taken to
global routing in the last session and into detailed routing in this one.
Figures are at the slow corner unless named.

Lookup request paths
--------------------

At the ninth pass's global routing the worst ``core_clk`` paths ran from
the ports' ``lookup_req`` registers through the lookup unit's round-robin
choice and a 2 ns string of repeaters to its issue registers (-1.481 ns,
39 levels). The unit now chooses among requests that it has registered
itself, so a live request passes only the grant gate
(runs/rtl_lookup_arbitration.rst). The new paths start at those registers,
and the worst of them is the VCI multiplexer's select, which still has to
reach the eight ports' fields.

===========================================  ==================  ==================
Figure                                       ninth pass          tenth pass
===========================================  ==================  ==================
cells after synthesis                        80,764              80,676
``core_clk`` setup at placement (ideal)      -0.122 ns, 7        -0.012 ns, 2
setup after the tree's repair                -0.510 ns, 1        +0.020 ns, 0
functional hold buffers at the tree          1,076               596
flip-flops at the tree (clock script)        2.770 to 3.240 ns   2.877 to 3.377 ns
global routing overflow                      0                   0
setup on the global routes, before repair    -2.658 ns, 2,448    -2.612 ns, 2,443
after sizing                                 -2.264 ns, 421      -1.001 ns, 293
after buffering                              -1.481 ns, 40       -0.731 ns, 35
===========================================  ==================  ==================

After buffering the tenth pass's worst paths read:

::

    slack    depth from_unit  to_unit   startpoint                                                endpoint
    -0.731   26    lookup     lookup    u_core.u_lookup.waiting[0]_reg                            u_core.u_lookup.issue_vci_outside_reg
    -0.553   40    grant      resolve   u_core.u_grant.g_output[1].u_engine.out_of_service_reg    u_core.u_resolve.u_sorter.g_position[4].u_node.request_self_reg
    -0.540   24    lookup     lookup    u_core.u_lookup.waiting[0]_reg                            u_core.u_lookup.issue_vpi[3]_reg

Global routing used 47.3% of Metal2, 37.7% of Metal3, 36.7% of Metal4 and
13.1% of Metal5.

Clock latency on the global routes
----------------------------------

The tree stage balances ``core_clk`` on placement parasitics, and the
routed eighth pass came out 1.3 ns later than its tree. To find where a
tree change can be judged before detailed routing, the clock arrivals of
the eighth pass were read three ways at the slow corner, over the 14,372
register and macro clock pins of ``core_clk`` (an OpenROAD session on each
database, propagated clocks, the functional constraints):

=======================================  =========  =========  =========  =========  ==================
Parasitics                               min        median     p99        max        port 6 ``in_soc``
=======================================  =========  =========  =========  =========  ==================
placement estimate, ``5_cts.odb``        2.222      3.177      3.406      3.809      3.159
global routes, ``6_global_route.odb``    2.444      3.562      4.118      4.863      4.212
sign-off extraction, ``final.odb``       2.492      3.661      4.343      5.074      4.394
=======================================  =========  =========  =========  =========  ==================

The global routes come within about 0.2 ns of the extraction, while the
placement estimate misses by over 1 ns at the top. Most of the gap sits on
the long nets of the ungated tree. The stage from
``clkbuf_0_core_clk_core_regs`` to ``clkbuf_1_0_0`` reads 0.216 ns at
placement, 0.619 ns on the global routes and 0.729 ns extracted. Its net
joins three pins in a vertical line at x = 1,040 um over 1,573 um, and the
router laid 3,505 um of wire for it (330 um on Metal2, 502 on Metal3, 1,225
on Metal4 and 1,448 on Metal5), going sideways round the centre column. The
global route guides of the same net show the same detour.

Two changes to the tree were tried on the ninth pass's placement and judged
on the global routes:

=============================================  =========  =========  =========  ====================
Tree (ninth pass netlist), global routes       min        median     p99        max
=============================================  =========  =========  =========  ====================
as built, trunk repeaters 1,500 um apart       2.560      3.707      4.303      4.799
repeaters 600 um apart                          2.737      3.688      4.487      4.928
balanced again on the global routes             2.541      4.107      4.731      4.785
=============================================  =========  =========  =========  ====================

Closer repeaters (``repair_clock_nets -max_wire_length 600`` in both places
of ``flow/cts.tcl``) raised the placement estimate of the latest register
from 3.242 to 3.585 ns and did not lower the routed figures. The second
trial ran ``flow/clock_balance.tcl`` again at the start of the
global-routing repair, on ``estimate_parasitics -global_routing`` against
the 99th percentile, and routed everything again. It predicted 3.756 to
4.249 ns for the registers, with 1,364 more buffers and delay cells, but the
new routes moved the latencies again, and the spread between median and
99th percentile stayed at 0.6 ns. Setup before repair went from -2.658 ns
on 2,448 endpoints to -2.929 ns on 2,917. Neither change was kept. In an
incremental routing session the router stopped on a moved clock net
(GRT-0183, heap underflow in the maze router), which is why that trial
routed everything again.

Detailed routing
----------------

The ninth pass went into detailed routing at the start of this session
(10 threads, 23:27). It reached 50 violations in its eighth round (``Start
8th optimization iteration``), all Metal2 shorts and spacing at x 1,285 to
1,299 um, y 1,086 to 1,575 um, and then spent 46 minutes in its ninth round
(``Start 9th guides tiles iteration``) on one worker at 100% of one core
with the other nine idle. It was stopped by hand, and no database was left,
since the stage writes one only when the router returns.
``flow/detail_route.tcl`` therefore routes in calls of eight rounds and
writes ``7_1_detail_route.odb`` after each, up to three calls. A later call
starts again from round 0 on the routes it is given. The antenna rounds
and the repair stage's routing take calls of eight rounds as well.

The tenth pass routed as follows (violations after each round):

===========  ====================================================================  ==========
Call         Rounds 0 to 8                                                          Time
===========  ====================================================================  ==========
1            92,708  51,350  48,831  6,061  2,284  1,232  803  435  337              83 min
2            687  681  688  616  548  473  431  420  418                             23 min
antenna      3,704  380  297  72  39  22  22  0                                      16 min
===========  ====================================================================  ==========

The eighth pass had reached 0 in seven rounds of one call. Here the
second call did not get below the first, and the third was stopped by
hand after two minutes, so that the antenna round and the repair stage
could start from the second call's database
(``7_1_detail_route.odb``, 418 violations) within the session. The
violations sit in a few 50 um tiles of the centre column, most at x 1,150
to 1,200 um, y 1,600 to 1,650 um (97 after the first call), x 850 to 900
um, y 2,750 to 2,800 um (59) and x 950 to 1,000 um, y 3,300 to 3,350 um
(46), all but four on Metal2. Those tiles hold 92 to 126 cells each,
about half of them ``sg13g2_a22oi_1`` with ``sg13g2_nand4_1``, the wide
AND-OR selects whose many inputs converge there.

The antenna round was run from that database with the committed rounds
(``repair_antennas`` on 136 nets, 275 diodes, then a call of eight rounds),
in an OpenROAD session that sources the stage's tail and ``flow/finish.tcl``.
Its call took the 418 violations and the diodes' new routes to 0 in seven
rounds, so the database left the routing stage with 0 violations and 4
nets over the antenna ratio. Why this call cleared what the second call
could not was not looked into.

The routed database
-------------------

Sign-off ran on the routing stage's database before the repair stage
(``--only parasitics,slack,routing,antenna,electrical``, 3 jobs,
``build/signoff/routed``):

==============  =======  ==================================================
Check           Verdict  Figures
==============  =======  ==================================================
routing         pass     4 of 4
antenna         open     4 nets, among them ``net54054`` at 804.68 and a
                         clock leaf net at 202.24 (at most 200)
electrical      open     86 pins over their slew at slow (worst 3.819 ns
                         against 2.507 ns) and 37 over 300 fF (worst
                         498.5 fF, a receive FIFO request register)
slack           open     setup -2.388 ns on 2,908 endpoints; hold -1.738 ns
                         slow, -1.340 ns typical, -1.171 ns fast (883
                         endpoints); removal -0.205 ns at fast on 14
                         endpoints from the core reset synchronizer
==============  =======  ==================================================

The worst setup path shows what still sets the timing of the routed chip,
the ungated tree's trunks:

::

    launch clock                                     capture clock
    clkbuf_0_core_clk_core_regs        0.215        clkbuf_0_core_clk_core          0.387
    clkbuf_1_0_0_core_clk_core_regs    1.245        clkbuf_2_0__f_core_clk_core     0.288
    clkbuf_4_4__f_core_clk_core_regs   1.073        clkbuf_leaf_25_core_clk_core    0.290
    balance delay cells                0.801        _120216_/CLK at                10.075 (1.742 ns)
    u_core.u_lookup.waiting[0]_reg/CLK at 4.962 ns

The two upper stages of the ungated tree cost 2.3 ns routed, where the
tree stage's estimate put the whole tree at 3.377 ns, and the balance cells
that were added against that estimate come on top. The launch register
sits 3.2 ns after the lookup unit's clock gate that it enables. The
eighth pass showed the same gap (runs/routing_eighth_pass.rst).

Repair stage
------------

``flow/eco.tcl`` gained three steps from the eighth pass's sign-off after
its repair stage:

- ``repair_design`` on the extracted parasitics of both corners comes first,
  since 38 pins were over their slew and 22 over their capacitance, among
  them SRAM data outputs over the macro's 64 fF at fast, which the repairs
  on estimated parasitics had passed.
- A driver of clock pins whose slowest pin sees more than 0.20 ns of slew at
  slow is sized up one step (a leaf buffer), or gets a ``sg13g2_buf_4`` in
  front of its loads (a clock gate that drives its registers directly).
  Sign-off's limit is 150 ps at typical, which this session does not load.
  The nets that the step changes are routed again with the others.
- The antenna repair runs in up to three rounds while nets remain, with one
  repair iteration a round, since on the eighth pass the routes around 98
  new diodes left 6 nets over the ratio after one round.

Sign-off and own checks on the routed database
----------------------------------------------

The repair stage's first run (58100b3, 8 threads) repaired on the sign-off
SPEF of the routed database for 40 minutes and then stopped in its first
antenna round:

::

    8_eco_before: core_clk_registers worst setup slack -2.034 ns, 2578 failing endpoints
    8_eco_before: worst hold slack -4.180 ns, 929 failing endpoints
    [INFO RSZ-0038] Inserted 125 buffers in 142 nets.
    8_eco: clock drivers sized up 36, clock gates buffered 15
    final |  0 | 1066 | 0 | 0 | 486 | +0.2% | -1.559 | -124.8 | -68.9 | 305 | _120032_/GATE
    [INFO RSZ-0032] Inserted 1155 hold buffers.
    8_eco: routing call 1 left 0 violations
    [INFO GRT-0015] Inserted 139 diodes.
    [ERROR DRT-0352] Input route guides are congested.

It had taken the antenna repair down to one iteration a round on the
advice of GRT-0121, which left the guides congested. The rounds take five
iterations again (948b631), as in the routing stage. The second run
(6 threads, from 04:08) was killed by the kernel's out-of-memory killer
at 04:22 while it routed, with 8.3 GB resident beside the sign-off run,
the decks and the power check. A third run started at 04:35 and had not
finished when the session closed, so the figures below are of the routing
stage's database, before any repair.

``signoff run --only`` every check but the bench, the decks and the
release items (5 jobs, ``build/signoff/nodecks``, checkout 948b631):

==============  =======  ==================================================
Check           Verdict  Figures
==============  =======  ==================================================
routing         pass     4 of 4, with 0 violations from the antenna round
antenna         open     4 nets (see above)
slack           open     setup -2.388 ns on 2,908 endpoints; hold -1.738 ns
                         slow, -1.171 ns fast; removal -0.205 ns fast
electrical      open     86 slew and 37 capacitance pins at slow
clocks          open     receive pin registers spread 0.608 ns (at most
                         0.5); 122 clock pins up to 619 ps at typical
crossings       fail     9 of 10: the ``rst_n`` entry for the shift mode
                         matched nothing, since the search leaves that mode
                         out; the entry is a comment since 729cbb4
others          pass     lock, design, size, placement, structure, equiv,
                         macros, grid, rtl, parasitics, corners, power, ir,
                         exceptions, constrained, sdc
==============  =======  ==================================================

The own checks on the same database:

=============================================  ================================
Check                                          Result
=============================================  ================================
routing layers (``make routing-check``)        pass
scan shift on ``final.v``                      pass, 8 chains
clock script with the sign-off SPEF            ``core_clk`` 5.986 ns (fail),
                                               flip-flops 3.056 to 5.987 ns;
                                               ``rx_clk`` 3.431 ns,
                                               ``tx_clk`` 3.478 ns;
                                               receive pin registers within
                                               0.478 ns of their mean (fail,
                                               at most 0.3)
power (``scripts/check_power.py``)             idle 22.4%, 25% unicast 49.9%
                                               of 55.727 mW full load: fail
transmit pins, slow setup                      +0.214 ns, seven stages
transmit falling-data hold, fast               +0.098 ns (rising +0.400 ns)
receive hold, slow and fast                    +0.199 and +0.447 ns
=============================================  ================================

The transmit pins keep positive slack on both sides with the sign-off
SPEF, the first routed pass to do so, and setup keeps the 0.2 ns the
specification asks for, while the falling-data hold keeps only 0.098 ns.

Metal fill
----------

On the eighth pass's GDS the decks found 7 windows of 800 um under 25% on
Metal2 and 7 on Metal3, all in the centre column of the core. A window
there (800 to 1600 um on both axes) held 16.8% Metal2 routing and 5.2%
fill, while 10.6% of it was free, at least 1.02 um wide and 0.43 um from
everything, in channels between the routes that the squares' raster
missed. ``flow/metal_fill.py`` now fills that space on Metal2 and Metal3
with polygons after the squares, tile by tile (100 um tiles). Run on the
eighth pass's GDS before fill, and measured with a KLayout script over
800 um windows at a 400 um step (an analysis, not a project check):

=====================================  ==========  ==========
Figure                                 before      after
=====================================  ==========  ==========
Metal2 of the chip, routing and fill   35.9%       41.7%
Metal3 of the chip, routing and fill   44.3%       54.5%
lowest Metal2 window inside the die    22.0%       above 27%
lowest Metal3 window inside the die    22.8%       above 27%
fill polygons added, Metal2            --          50,470 (535,088 um2)
fill polygons added, Metal3            --          45,448 (969,930 um2)
=====================================  ==========  ==========

The same script found no fill narrower than 1.0 um, closer than 0.42 um to
other fill or to routing, or off the 5 nm grid on either layer. The deck
verdict is the tenth pass's DRC run below. A first version that worked on
the whole chip at once did not finish Metal3 in 25 minutes and was stopped.

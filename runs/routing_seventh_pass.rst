Routing, seventh pass
=====================

Runs: the RTL of 8a49a34 (registered out-of-service bits and payload read
address) with every flow change since the third pass, from synthesis to
the GDS on a machine whose build folders had been lost. Thread counts,
which decide the results: placement 12 (``FLOW_THREADS=12``), tree 4,
global routing and its sizing repair 8, the buffering repair 6, detailed
routing 14 (``FLOW_ROUTE_THREADS=14``). The flow is that of 257c631, with
the buffering repair run by hand as a session of its own on the sized
database; ccdeaa5 commits it as ``flow/global_route_buffer.tcl``, with the
same commands in the same order. Figures are at the slow corner unless
named.

Synthesis and placement
-----------------------

78,501 cells, 3.64 mm2 with the SRAMs and pads (``synth_stat.rpt``). At
detailed placement, with ideal clocks, ``core_clk`` registers meet timing
(worst +0.069 ns), as on the sixth pass. The transmit pins read -2.7 ns
there, since their budgets follow the tree. The floorplan check
(``scripts/check_floorplan.tcl``) passes all 39 items, among them scan
balance (2,064 and 2,063 flops), lockups and segment ends.

Clock trees
-----------

The first tree (6e5ea68) read 3.698 ns of ``core_clk`` insertion at
placement with the clock script. Its slowest branch, to port 7's ingress
registers, ran through seven buffers that ``repair_clock_nets
-max_wire_length 800`` had put on the long tree nets (``wire*`` and
``max_length*``, 0.13 to 0.19 ns each), while the resizer itself warned
that a limit under 1471 um lengthens wire delays (RSZ-0065). 257c631 sets
1500 um, and the tree was built again on the same placement:

=======================================  ================  ================
Figure                                   800 um (6e5ea68)  1500 um (257c631)
=======================================  ================  ================
setup after the tree, before repair      -1.137 ns, 197    -0.825 ns, 120
setup after the tree's repair            -0.005 ns, 1      -0.083 ns, 2
functional hold buffers                  4,580             4,996
shift hold, after its repair             +0.028 ns         +0.020 ns
``core_clk`` insertion (limit 3.5 ns)    3.698 ns          3.575 ns
``core_clk`` register skew               1.822 ns          1.659 ns
``rx_clk``, ``tx_clk`` insertion         2.904, 2.823 ns   2.791, 2.801 ns
receive, transmit pin register spread    0.215, 0.246 ns   0.102, 0.135 ns
flip-flops behind clock gates            97.1%             97.1%
=======================================  ================  ================

The clock figures are from ``make -f flow/flow.mk clocks-check`` on each
tree database (placement parasitics). Insertion still misses by 0.075 ns.
The slowest register is now behind the switch gate: its tree's root buffer
``clkbuf_0_u_core.switch_clk`` (``sg13g2_buf_16``) drives 0.41 pF across
the core to eight branches and takes 0.965 ns, a third of the insertion.

At the pins with the first tree (``make -f flow/flow.mk ports``, one
corner a session): transmit setup -0.095 ns at slow with four delay stages
(met with three), transmit falling-data hold +0.312 ns at fast, receive
hold +1.507 ns at slow and +1.049 ns at fast.

Global routing
--------------

Three layer adjustments were routed side by side on the first tree, with
``congestion_iterations 50``:

=============================  ===============  ==========  ==========  ===========
Adjustment, Metal2 to Metal5   Overflow         Metal2      Metal5      Wire length
=============================  ===============  ==========  ==========  ===========
0.3, 0.25, 0.1, 0.1 (flow's)   0, in 106 s      417,728     93,224      12.10 m
0.5, 0.4, 0.15, 0.15           0 after 28       335,412     223,096     13.32 m
                               rounds, 24 min
0.65, 0.5, 0.15, 0.15          stopped at       --          --          --
                               round 16
=============================  ===============  ==========  ==========  ===========

The Metal2 and Metal5 columns are the router's demand in its own units
(``GRT`` usage table). The router leaves Metal5 nearly empty with the
flow's adjustment (5.5% of its resources). The
second row would take demand off Metal2, whose crowding slowed the third
pass's detailed routing, but costs 10% of wire and 24 minutes, and was not
taken further; the second tree was routed with the flow's adjustment (0
overflow, Metal2 39.1%).

The repair that sizes and swaps pins took setup from -1.655 ns on 957
endpoints to -1.330 ns on 78 (total -14.4 ns). The worst path, from port
6's ``lookup_req`` to the lookup unit's ``issue_vci_outside``, spent 1.0 ns
in a ``sg13g2_o21ai_1`` driving 0.109 pF with 1.14 ns of slew, a cell the
kit has in one size only, and 0.8 ns in clock skew (launch 3.42 ns, capture
2.61 ns). A second repair with buffering, capped at 2% of the instances,
added 68 buffers and resized 47 cells:

===================================  ==================  ==================
Figure, global routes                Sizing repair       Buffering repair
===================================  ==================  ==================
``core_clk`` setup                   -1.330 ns, 78       -0.541 ns, 5
total negative slack                 -14.4 ns            -0.8 ns
receive-clock register setup         +0.045 ns           +1.040 ns
===================================  ==================  ==================

The worst register paths after it (``6_2_global_route_register_paths.rpt``): port 6's lookup request into
``issue_vci_outside`` (-0.541 ns) and ``issue_address[0]`` (-0.099 ns),
and ports 5 and 7's arbiter tag into ``occupancy[0]`` and
``offer_valid`` (-0.077 and -0.015 ns).

Detailed routing
----------------

``flow/detail_route.tcl`` at fourteen threads on the buffered global-route
database, started at 12:46. The rounds' counts and times, from
``7_detail_route.log``:

=====  ==========  ========  =====  ==========  ========
Round  Violations  Time      Round  Violations  Time
=====  ==========  ========  =====  ==========  ========
0      134,699     28 min    7      937         6 min
1      92,187      26 min    8      626         8 min
2      84,287      24 min    9      495         14 min
3      12,503      23 min    10     172         12 min
4      4,681       10 min    11     89          10 min
5      2,361       10 min    12     51          28 min
6      1,612       6 min
=====  ==========  ========  =====  ==========  ========

Round 12 is the router's first "guides tiles" round. Round 13, a second
one, took 16 minutes and left the same 51 violations; round 14, the first
"stubborn tiles" round, was running at 3 h 58 min when this record was
written. The third pass had 92 in its round 14 and 0 in round 19. The run
was left running, so this pass has no routed database, GDS or sign-off
here.

The report of round 8 (``7_route_drc.rpt-8.rpt``, 626 violations) has 315
shorts and 310 spacing violations, 549 of them on Metal2. They lie in the
centre column between x 800 and 1250 um, most in two spots at y 1550 to
1800 um and y 2500 to 2750 um, as on the third pass. Cell utilization
there is 0.57 to 0.65 against 0.557 for the core (a session's count of
cell area in 150 x 200 um boxes of the global-route database). Global
routing reserves 30% of Metal2 with the flow's adjustment and uses only
5.5% of Metal5, so the router packs the lower layers; the heavier
adjustment of the table above moves demand from Metal2 to Metal5 and is
the change to try next, at the cost of 10% of wire.

Repeated root-gate trunks (68d509b)
-----------------------------------

The trunks from the root gates at the north entry to their trees' root
buffers are made after the tree repair above, by ``insert_buffer``, and
ran 1.1 to 3.0 mm in one stage. In an analysis session on the second
tree, ``repair_clock_nets -max_wire_length 1500`` found six of them long
and put eight ``sg13g2_buf_16`` on them, which took the slowest register
from 3.575 to 3.434 ns (3.460 ns at 1000 um). In the tree stage the same
command found no long wire when called right after the trunk buffers
(daa62df), and stopped the next estimate with EST-0104 when called after
the leaf sizing (4c9384a); 68d509b calls it ahead of the leaf sizing with
the clocks propagated again, where it found the six. The tree was then
built again on the same placement at two threads (``FLOW_THREADS=2``):

=======================================  ==================  ==================
Figure                                   Second tree         Repeated trunks
=======================================  ==================  ==================
setup after the tree, before repair      -0.825 ns, 120      -0.947 ns, 101
setup after the tree's repair            -0.083 ns, 2        +0.002 ns, 0
functional hold buffers                  4,996               2,394
shift hold, after its repair             +0.020 ns           +0.035 ns
``core_clk`` insertion (limit 3.5 ns)    3.575 ns, FAIL      3.433 ns, pass
``core_clk`` register skew               1.659 ns            1.516 ns
=======================================  ==================  ==================

``rx_clk`` and ``tx_clk`` figures and the pin register spreads are
unchanged, and every item of the clock script passes. This tree came too
late for the routing of this pass, which went on with the second tree.

The repeated-trunk tree through global routing (flow of a8eea9c, two
threads, the flow's layer adjustment): no overflow (Metal2 38.9%), setup
-2.541 ns on 1,143 endpoints before repair, -0.200 ns on 37 after sizing,
and -0.131 ns on 2 after buffering (32 buffers, 25 cells resized), total
-0.1 ns. The worst register path is port 7's arbiter tag into
``occupancy[0]``. The repair's own count, which also takes clock-gating
checks, ends at -0.706 ns on the enable of ``_116663_``, the inferred gate
of 96 registers of the register unit (``irq_events``, ``pass_event``,
``slot_event``): its enable comes through about 20 levels from the grant
unit's queue entries, and the gate is clocked 1.4 ns before the registers
that launch it. The second tree's routing shows the same path at -0.870
ns. At the pins on this tree (``make -f flow/flow.mk ports``): transmit
setup -0.054 ns at slow with four delay stages (met with three, 0.745 ns
less), transmit falling-data hold +0.355 ns at fast, receive hold +1.543
ns at slow and +1.064 ns at fast.

Power on the repeated-trunk tree
--------------------------------

``scripts/check_power.py --threads 1`` on that tree's global-route
database (estimated parasitics; the bench passes on the netlist in every
window):

========  =========  ========  =======  ========  =====  =============
Workload  Cells, mW  Seq, mW   Comb     Clock     SRAM   Share of full
========  =========  ========  =======  ========  =====  =============
workload  45.274     17.568    12.016   15.694    1.958  --
idle      9.822      3.245     1.034    5.543     0.003  21.7% (15%)
partial   24.652     8.390     4.641    11.623    0.149  54.4% (40%)
========  =========  ========  =======  ========  =====  =============

Both limits are still missed. On the routed third pass, with the sign-off
SPEF, the same check read 60.67 mW at full load and 14.87 mW idle, of which
10.74 mW was the clock network (runs/power_clock_tree.rst); the leaf sizing
and the smaller hold-buffer count are the main differences, but the two
readings differ in parasitics as well, so the routed figure of this tree is
what will tell.

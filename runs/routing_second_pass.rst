Routing, second pass
====================

Runs: the flow of commit 61a824d and its successors in this record, from
synthesis (``make -f flow/flow.mk place``, eight threads) through the clock
tree (four threads), the shift hold stage and global routing (four threads),
in the main build folder. The transmit delay chain has four stages
(3931d32).

Floorplan
---------

The first pass overflowed where nets between port rows had to pass the west
column of port buffers, which blocks Metal2 and Metal4 over its whole height
(routing_first_pass.rst). The buffers now stand 40 um east of the core's west
edge, and the halo blockage covers that channel, so it carries routing only.
The core grows by the channel's width and keeps its height.

==========================  =====================  =====================
Figure                      First pass             Second pass
==========================  =====================  =====================
core                        1270.08 x 3810.24 um   1309.92 x 3810.24 um
die                         1992 x 4532 um         2030 x 4532 um
placed core_clk WNS         -0.086 ns (955bc56)    -0.028 ns, 1 endpoint
placed rx_data slack        +0.703 ns              +0.797 ns
placed tx_data slack        -4.55 ns (7 stages)    -2.087 ns (4 stages)
==========================  =====================  =====================

Port timing before the tree counts from ideal clocks, so the transmit figure
lacks the forwarded clock's latency.

Clock tree
----------

The tree stage took 375 s. ``make -f flow/flow.mk clocks-check`` on its
database, slow corner, placement parasitics::

    FAIL insertion_core_clk: 3.719 ns at most over 14257 clock pins, limit 3.5 ns
    PASS skew_core_clk: 1.560 ns between the earliest (2.159 ns) and the latest register
    PASS insertion_rx_clk: 2.921 ns at most over 1634 clock pins, limit 3.5 ns
    PASS insertion_tx_clk: 2.554 ns at most over 538 clock pins, limit 3.5 ns
    PASS gated_share: 15104 of 16403 flip-flops behind a clock gate, 92.1%, target 90%

The root clock gate ended 119 um from the ``core_clk`` entry after
legalization. Setup after the tree's repair was -1.677 ns on three
``core_clk`` endpoints, and functional hold repair inserted 3,203 buffers.
The scan data pins are timed in the functional mode as well, because the scan
flop's Liberty gives their hold arcs no condition on SCE.

Shift-mode hold
---------------

The functional constraints hold ``scan_en`` at 0, so the tree stage never
saw shift-mode hold. ``flow/shift_hold.tcl`` now repairs it in a session of
its own with the shift constraints alone. The first run found 2,787
endpoints and inserted 9,618 buffers. Most of them sat on paths that cross
between ``core_clk`` and a line clock in normal operation and run on one
clock in shift, with the line registers 1 to 2 ns late through the clock
muxes::

      224  -0.814 u_core.g_port[*].u_tx_port.u_framer.shift_data[*]_reg/D  <-  u_tx_port.u_fifo.memory[*]_reg
       32  -1.721 u_core.g_port[*].u_tx_port.u_fifo.u_wr_pointer_sync.sync_stage1[*]_reg/D
        8  -1.837 u_core.g_port[*].u_rx_port.u_fifo.u_request_sync.sync_stage1_reg/D

A scan flop takes SCD while ``scan_en`` is 1, so those D pins are not
captured in shift. The shift constraints now cut hold on them (the transmit
FIFO into the framer and the delay lines, every synchronizer's first stage,
and each scan input into bit 0 of its nibble register), and hold the 24
receive pins without a scan input low. The repair then inserted 1,078
buffers, and shift hold read +0.028 ns after legalization. The early
sign-off check passes on these constraints (lock, exceptions, constrained,
sdc), and lists the two exceptions inside ``core_clk`` as needing the
project's argument, which the constraint file gives with the scan shift
simulation.

Global routing
--------------

With the channel, the adjustments of the first pass (0.3 on Metal2, 0.25 on
Metal3, 0.1 on Metal4 and Metal5) routed with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1060343        437879           41.30%             0 /  0 /  0
    Metal3         1371039        430590           31.41%             0 /  0 /  0
    Metal4         1384106        356972           25.79%             0 /  0 /  0
    Metal5         1683956        113946            6.77%             0 /  0 /  0
    Total          5499444       1339387           24.35%             0 /  0 /  0

A run beside it with 0.5, 0.4, 0.15 and 0.15 was still in its extra rounds
after 21 of 50 and was stopped. Two trials on the placement, before the tree
and without pin access, overflowed at the pads and are not counted.

On the global routes, before repair, setup read -3.441 ns on 1,320
endpoints. The worst paths are slew-bound: a ``nor2b_2`` drives 0.313 pF
with a 2.0 ns slew. After ``repair_design`` and resizing, -1.355 ns on 133
endpoints remained. Hold repair on the global-route parasitics then found
2,597 endpoints (worst -0.717 ns, scan data pins) and had not finished its
first pass after 25 minutes. Repairing hold on placement parasitics instead
found 183 endpoints and inserted 180 buffers, but the detailed placement
that followed crashed the global router's net tracking::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in openroad
     5# dpl::Opendp::updateDbInstLocations() in openroad

The stage is now split. ``flow/global_route.tcl`` writes the routed database
before any repair (``6_1_global_route.odb``), and
``flow/global_route_repair.tcl`` reads it, repairs design rules and setup
and then antennas, and leaves hold to the routed database. The difference
between the placement estimate and the global routes, 0.7 ns on the worst
scan data pin, comes from the clock nets as routed.

The repair stage (``flow/global_route_repair.tcl``, 427 s at eight threads)
then read, on the global routes::

    6_global_route: core_clk_registers worst setup slack -1.132 ns, 131 failing endpoints, total -36.1 ns
    6_global_route: rx_data worst setup slack 2.327 ns, 0 failing endpoints, total 0.0 ns
    6_global_route: into_rx_clk_registers worst setup slack -0.282 ns, 12 failing endpoints, total -1.4 ns

Antenna repair on the global routes ended with no violation (716 nets at
first, then 291 jumpers and 938 diodes over four rounds). The transmit
figures of this session mix the two corners, so the pins were timed with one
corner loaded (``make -f flow/flow.mk ports`` on this database, placement
parasitics)::

    slow tx_data_setup: worst slack -0.084 ns, through 4 delay stages of 2.799 ns together, met with 1 fewer stages of 0.700 ns
    fast tx_data_hold_falling: worst slack 0.339 ns, through 4 delay stages of 1.076 ns together
    slow rx_data_hold: worst slack 1.357 ns, through 4 delay stages of 2.150 ns together

Functional hold on the same database, the transmit pins aside, with both
corners loaded: on the global routes 2,220 endpoints fail (679 scan data
pins, 1,541 others), worst -0.696 ns, and on the placement estimate none.
Hold repair on the routed and extracted database is left for the next pass.

Sign-off checks on the global-route database
--------------------------------------------

To find problems ahead of detailed routing, the logic and layout checks that
read only the database were run on a copy of ``6_global_route.odb`` placed
as the final database (``signoff run ... --only
equiv,rtl,structure,crossings,gatesim,placement,macros,grid``):

* placement, structure and macros pass.
* crossings found 18,889 crossings without an entry. The configuration had
  none. Five entries in the specification's terms (the SPI and status
  synchronizers with the Gray pointers, the reset, and the two FIFOs' words
  qualified by their pointers) make it pass, 9 of 9 items.
* grid failed on 1,876 supply pins of the antenna diodes and jumpers that
  the repair added after the last ``global_connect``. The repair stage now
  connects them, and the detailed-routing stage connects every cell again
  after fill.
* equiv and rtl fail on the egress table's clock pins::

      fail macros: 2 of 1558 macro inputs differ from the synthesised netlist: u_core.u_grant.u_egress_table.u_macro/A_BIST_CLK, u_core.u_grant.u_egress_table.u_macro/A_CLK

  Synthesis clocks the egress table from the switch clock gate
  (``u_core.switch_clk``), and the tree stage hung every SRAM on the ungated
  tree. ``flow/cts.tcl`` now hangs each SRAM on a leaf of its own clock's
  tree. The routed database of this pass still has the old connection.

Detailed routing
----------------

``flow/detail_route.tcl`` on the repaired global-route database, at twelve
threads (``FLOW_ROUTE_THREADS=12``), started with pin access and track
assignment in about ten minutes. Its rounds::

    [INFO DRT-0199]   Number of violations = 133658.
    [INFO DRT-0267] cpu time = 06:48:40, elapsed time = 00:41:02, memory = 5831.32 (MB), peak = 6519.43 (MB)
    [INFO DRT-0199]   Number of violations = 88269.
    [INFO DRT-0267] cpu time = 06:03:53, elapsed time = 00:32:30, memory = 6173.79 (MB), peak = 7045.39 (MB)
    [INFO DRT-0199]   Number of violations = 81024.
    [INFO DRT-0267] cpu time = 05:14:03, elapsed time = 00:27:54, memory = 6192.57 (MB), peak = 7109.11 (MB)
    [INFO DRT-0199]   Number of violations = 10043.
    [INFO DRT-0199]   Number of violations = 3043.
    [INFO DRT-0199]   Number of violations = 1626.
    [INFO DRT-0199]   Number of violations = 1125.
    [INFO DRT-0199]   Number of violations = 610.
    [INFO DRT-0199]   Number of violations = 441.
    [INFO DRT-0199]   Number of violations = 359.
        Completing 90% with 315 violations.

The first round has about twice the violations of the first pass's route
(60,680 at 80% of its first round), because Metal2 carries 41% of its
tracks at the light adjustment that the channel made routable. The
remaining rounds, the fill, the stream and the full sign-off were left
running when this record was written, and their results are not in it.

Third pass, started
-------------------

With the power changes merged (``runs/power_idle.rst``), a third pass was
started from synthesis in a build folder of its own, at three threads beside
the second pass's routing. Its placement read, slow corner::

    5_detail_place: core_clk_registers worst setup slack -0.55 ns, 29 failing endpoints, total -2.1 ns
    5_detail_place: tx_data worst setup slack -3.108 ns, 32 failing endpoints, total -68.6 ns

which is 0.5 ns worse on ``core_clk`` and 1.0 ns worse at the transmit pins
(ideal clocks) than the second pass. Its first tree stage stopped after
taking the eight new port clock gates for root gates, since each gates
further gates, and moving them all to the north entry::

    Error: cts.tcl, 226 invalid command name "NULL"

``flow/cts.tcl`` now takes the root gates from the settings (the switch
gate alone, 8d845ea). The second tree run hung each port buffer on its own
port gate's tree and the egress table on the switch gate's, and read::

    5_cts: core_clk_registers worst setup slack -1.01 ns, 14 failing endpoints, total -2.3 ns

Its functional hold repair inserted 10,391 buffers, against 3,203 in the
second pass: the ingress registers now hang on eight gated port trees, and
the tree builder balances those branches against the ungated ones only
coarsely. The shift stage then inserted 701. Global routing again ended
with no overflow (Metal2 at 39.4%), and after the repair stage::

    6_global_route: core_clk_registers worst setup slack -1.541 ns, 145 failing endpoints, total -49.5 ns
    6_global_route: into_rx_clk_registers worst setup slack 0.071 ns, 0 failing endpoints, total 0.0 ns

with antennas repaired to none (571 nets at first). Its detailed routing,
stream and sign-off were left to follow the second pass's.

Routing, first pass
===================

Runs: the clock tree, routing and stream stages of commit 5ae769b (the
scripts as first written), then of 47edb28, on the placement of 7ff6140
(scan stitched, clock gating in, before the data slew limit), in a build
folder of their own: ``make -f flow/flow.mk cts``, ``global_route``,
``final`` and ``gds``, at four threads for the tree and eight for routing.

Clock tree
----------

The tree stage took 333 s. Right after its repair the slow corner read::

    5_cts: core_clk_registers worst setup slack -1.547 ns, 42 failing endpoints, total -11.9 ns
    5_cts: worst hold slack -1.704 ns

The tree itself is recorded in clock_tree.rst, on an earlier placement.

Global routing
--------------

With the layer adjustments first chosen (0.65 on Metal2, 0.5 on Metal3, 0.15
on Metal4 and Metal5) the router was still in its extra rounds after 21 of
100, at about a minute a round, and the run was stopped. A congestion report
of the same setting on the earlier placement had almost all of its
overflowing edges vertical, with zero capacity, at x = 360 to 760 um: the
column of port buffers on the west, where Metal2 and Metal4 are blocked
over the SRAMs and nets between the channels have to go round them.

With 0.3, 0.25, 0.1 and 0.1 and ten rounds, congestion allowed, 37 edges
still overflow, most of them on Metal4::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2         1041406        431342           41.42%             0 /  1 /  5
    Metal3         1340873        443744           33.09%             1 /  0 /  1
    Metal4         1353842        370188           27.34%             1 /  3 / 29
    Metal5         1647052         82913            5.03%             0 /  1 /  2
    Total          5383173       1328187           24.67%             2 /  5 / 37
    [INFO GRT-0018] Total wirelength: 12282177 um

Antenna repair then found 571 nets over the ratio and inserted 716 diodes,
but its reroute stopped on the remaining overflow::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The incremental router of the timing repair stops the same way, so 47edb28
routes in detail without either repair at global route and leaves antennas
to the detailed-routing stage. That stage then took 926 s and read, on the
global routes::

    6_global_route: core_clk_registers worst setup slack -3.391 ns, 2057 failing endpoints, total -1020.9 ns
    6_global_route: rx_data worst setup slack 3.0 ns, 0 failing endpoints, total 0.0 ns
    6_global_route: tx_data worst setup slack -5.33 ns, 32 failing endpoints, total -155.5 ns
    6_global_route: worst hold slack -1.608 ns

The detailed-routing script of 5ae769b stopped at once on a removed option::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

47edb28 drops the option (the layers come from ``set_routing_layers``) and
bounds the router at 24 rounds and one antenna round.

=====================  ===========  ==================  =================
Step                   Setup        Hold                Overflow
=====================  ===========  ==================  =================
placement (7ff6140)    -0.916 ns    --                  --
clock tree             -1.547 ns    -1.704 ns           --
global route           -3.391 ns    -1.608 ns           37 edges
=====================  ===========  ==================  =================

What this pass shows
--------------------

The west column of SRAMs takes every vertical track over it, and the
global router's capacity there is zero, so the channels between the port
buffers must carry every net that crosses the column. The next floorplan
needs a vertical routing channel along the column (the buffers moved off
the core's west edge, or narrower stacks), and the routing adjustments must
be settled on a placement that routes with no overflow before timing repair
at global route can run. Setup at global route reads 2.5 ns worse than at
placement, partly because the placement is the one before the data slew
limit (placement_slew_repair.rst) and partly the longer clock tree. Hold is
not repaired in this pass.

Detailed routing of 47edb28 ran at eight threads. Its first round read::

    Completing 40% with 19162 violations.
    elapsed time = 00:18:34, memory = 5269.31 (MB).
    Completing 80% with 60680 violations.
    elapsed time = 00:33:28, memory = 5573.50 (MB).

so the overflow and the unrepaired placement leave far more than the later
rounds can clear in the time, and the run was stopped with the session.
Not run: detailed routing to the end, fill, the seal ring, the GDS and the
sign-off on it.

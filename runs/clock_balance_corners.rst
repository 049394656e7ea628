Clock balance of core_clk across corners
========================================

On the fourteenth pass's global routes the switch gate's branch and port
6's port clock arrived 1.1 to 1.4 ns after the north band at fast, and the
hold repair there added 2,828 delay cells in the centre column. This
record measures where that spread comes from and judges one fix at global
route. It was run in a scratch clone of eab10ce at 4 threads, one corner
loaded per session, on the pass's 5_cts.odb (placement parasitics) and
6_4_clock_rebalanced.odb (global-route parasitics).

Cause
-----

The balance cells do not shrink more than the tree from slow to fast:
delay cells, buffers and clock gates all take 0.40 to 0.44 of their slow
delay at fast. On placement parasitics the branches' medians lie within
0.2 ns at fast (1.37 to 1.56 ns). The spread comes with the global
routes, and it is wire: each root gate's two trunk stages of 1.2 to
1.5 mm from the north entry detour round the centre column. Port 6's span
1,377 and 1,446 um and are routed as 4,630 and 4,975 um of guides, for
0.678 and 0.664 ns of wire against 0.10 and 0.13 ns estimated at
placement. Wire delay is the same at both corners, so these branches are
as late at slow (1.6 ns spread) as at fast (1.5 ns). Only the ungated
trees' 12 upper nets had the wide trunk rule.

=====================  ==============  ==============  ==============
Branch, median (ns)    placement fast  GR slow         GR fast
=====================  ==============  ==============  ==============
north band             1.42            3.09            1.38
port 6                 1.49            4.73            2.87
switch gate, grant     1.52            4.59            2.74
switch gate, transmit  1.56            4.58            2.75
=====================  ==============  ==============  ==============

Trial
-----

The trial (run at eab10ce at 4 threads; now in flow/clock_trunk.tcl and
flow/global_route_hold.tcl) puts the existing trunk rule on each
root gate's trunk as well, from the gate through its root buffer and
repeaters to the net where its tree branches and one level below: 69 nets
against 12. With it the global routes' hold repair stopped with RSZ-3009
on an input pad's net, so the patch also gives flow/global_route_hold.tcl
the repair stage's rule for kept cells' nets; with that rule alone the
pass's own 6_4 gives its figures exactly (2,828 cells, 282 misses).

=====================================  ====================  ==================
Figure at global route                 Fourteenth pass       Trial
=====================================  ====================  ==================
overflow, wire                         0, 14,069,851 um      0, 14,108,270 um
setup after buffering, core_clk        -1.027 ns, 286        -0.933 ns, 6
hold at fast before the hold repair    -1.398 ns, 2,453      -0.566 ns, 911
hold cells added                       2,828                 1,266
hold after the repair                  -0.701 ns, 282        -0.403 ns, 12
setup after the hold repair            -1.118 ns, 714        -0.939 ns, 27
clock latency at slow, median (max)    3.60 (5.25) ns        3.14 (4.06) ns
=====================================  ====================  ==================

The switch gate's branch still arrives 0.3 ns after the rest at both
corners; its first trunk net routes 3,218 um of guides for 1,427 um of
span. The trial stopped at global route; the fifteenth pass
(runs/routing_fifteenth_pass.rst) takes the same flow through routing and
sign-off.

Clock gates opened by activity
==============================

The seventh pass at global routing (the build of ce0a03a, checked here with
``python3 scripts/check_power.py --odb 6_global_route.odb --out
build/power_p8``) still missed both power ratios::

    workload      40.00   45.274   17.568   12.016   15.694    1.958  138.393    100.0%
    idle          12.00    9.822    3.245    1.034    5.543    0.003  134.404    100.0%
    partial       26.50   24.652    8.390    4.641   11.623    0.149  134.798    100.0%
    idle standard-cell power is 21.7% of full load (limit 15%): missed
    partial standard-cell power is 54.4% of full load (limit 40%): missed

The clock-tree power record (runs/power_clock_tree.rst) traced the causes.
The port ingress gates were open for 40% to 76% of the 25% unicast window,
because each stayed open while its port held any cell. The free-running
``core_clk`` tree (160 buffers, 5.66 mW on the routed third pass, the same
in every workload) spanned the core, because 208 inferred gates and 263
registers hung on it in the port strips and the east column. The switch gate
was open for 98.5% of the 25% unicast window, although most passes carry no
copy at that load. Three RTL changes answer these, the third after the
review of pass skipping (doc/design_review.rst, section Pass skipping).

Changes
-------

==========  =================================================================
Commit      Change
==========  =================================================================
77953e2     The port gate opens only for edges that change the port's state
            or use its buffer. Its enable is a set of events and one-cycle
            warnings, among them a word at the FIFO head, the next selection
            while the port owes a copy, and returns, releases and payload
            reads that the switch has queued for the port. The port steps
            its pass from its own delay line, started only when it takes
            part, and the scanner runs only while a slot can be freed or an
            output is out of service. The receive FIFO's read side and the
            ingress input stage move behind the port gate, and the transmit
            ports' core side and the held taken bits behind the switch gate,
            which a transmit soft reset now opens at once.
28566cc     The warnings are decoded in parallel. Written as indexed updates
            they became a 68-level chain that missed setup into the port
            enables by 8.231 ns at global placement.
ec2be5b     A root gate of its own clocks the copy network and the resolve
            loop, decided for each pass (the specification, section Pass
            skipping). The switch gate keeps the grant unit and crossbar.
c941c30,    Two bench phases for terms that no run exercised: a transmit
8a687ea     soft reset swept through the slot with the switch empty, and 40
            single cells through every buffer slot of port 0.
36e229b     The ports' owed and freeable flags and the cluster's work reach
            the enable registers from registers, after the clock tree of
            ec2be5b showed the paths into them failing (see Timing).
d928eaa     A register of its own tells the held taken bits whether the
            cluster was clocked at the commit, so that the resolve enable
            register drives only its gate (see Timing).
24cdf8a     The held taken bits go back to the free-running ``core_clk``.
==========  =================================================================

No behaviour at the pins or registers was meant to change, and the bench
figures did not: 7547 kcps and 2282 ns in every run.

Gate open time at the RTL
-------------------------

``make gate-open`` runs the three power windows of the bench on the RTL and
reports the share of each window in which a unit gate's enable is high. The
first column of each workload is the RTL of ce0a03a (the seventh pass), the
second that of 36e229b. The RTL of ec2be5b, which the clock tree below was
built from, gave the same figures within 1.3 points.

=========  =================  =================  =================
Gate       Full load          Idle               25% unicast
=========  =================  =================  =================
switch     100.0%   100.0%    0.0%     0.0%      98.5%    98.5%
resolve    --       100.0%    --       0.0%      --       55.7%
port 0     100.0%   79.5%     0.0%     0.0%      74.7%    27.5%
port 1     100.0%   80.2%     0.0%     0.0%      66.6%    31.0%
port 2     100.0%   81.7%     0.0%     0.0%      52.0%    26.6%
port 3     100.0%   81.6%     0.0%     0.0%      46.5%    23.3%
port 4     100.0%   81.4%     0.0%     0.0%      39.8%    13.3%
port 5     100.0%   83.0%     0.0%     0.0%      65.8%    30.8%
port 6     100.0%   83.2%     0.0%     0.0%      75.5%    33.3%
port 7     100.0%   81.0%     0.0%     0.0%      54.6%    20.0%
=========  =================  =================  =================

The resolve gate opens for every pass that carries a copy and for the pass
after it, in which that pass's winners, returns and defer-table walk drain.
At 25% unicast this is 55.7% of the window. The switch gate does not move,
because at that load some transfer or stored cell keeps it open in almost
every slot.

Gating and the free-running tree
--------------------------------

From ``make gating-check`` and a trace of every ``core_clk`` sink to the pad
on the synthesized netlists (``build/flow/1_synth.v``):

=======================================  ============  ============
Figure                                   seventh pass  ec2be5b
=======================================  ============  ============
cells                                    78,501        79,977
flip-flops behind a gate                 97.1%         97.6%
flip-flops on the free ``core_clk``      280           200
inferred gates on the free ``core_clk``  208           95
unit gates (root gates)                  9             10
=======================================  ============  ============

What stays on the free tree is the registers unit, the SPI, the lookup unit,
the slot timer and the resets in the north band (63, 6 and 7 of the inferred
gates are in the registers, SPI and lookup units), and the receive write
pointer and status synchronizers in the port strips, 14 flip-flops a port.
These must see a word or a status change while the port's gate is closed, so
a trunk of the free tree still runs down the west column to eight small
clusters.

Saving of the resolve gate alone
--------------------------------

The review asked for the saving of pass skipping to be estimated for the
cluster alone. On the seventh pass's netlist and its 25% unicast instance
table (``build/power_p8``), the tree elements below the switch gate that
clock only the copy network and the resolve loop (391 buffers and inferred
gates) took 0.603 mW, the elements shared with the grant unit and crossbar
0.658 mW, and the cluster's flip-flops 0.861 mW. With the cluster clocked
for 55.7% of the window instead of 98.5%, its own tree saves about
0.603 x (1 - 0.557 / 0.985) = 0.26 mW, less the new trunk from the entry to
mid height. This is about half a point of the 25% unicast ratio and nothing
in idle or at full load. It is an estimate from the seventh pass's
activity, not a run.

Power on the clock tree
-----------------------

The flow was run to the clock tree on ec2be5b (``make -f flow/flow.mk cts
FLOW_THREADS=3``) and the power check on a copy of its database
(``python3 scripts/check_power.py --odb build/cts_ec2be5b/5_cts.odb --out
build/power``, which is ``make power`` on that file). It printed::

    workload      40.00   42.131   17.002   11.515   13.617    1.654  138.378    100.0%
    idle          12.00    7.566    2.806    0.977    3.783    0.003  134.382    100.0%
    partial       26.50   18.946    7.025    3.599    8.323    0.108  134.785    100.0%
    idle standard-cell power is 18.0% of full load (limit 15%): missed
    partial standard-cell power is 45.0% of full load (limit 40%): missed

Both databases have a built tree and parasitics estimated from placement
(the seventh pass's global route holds no wires), so the figures compare.

=====================  ============  ============  ============
Figure                 seventh pass  ec2be5b       24cdf8a
=====================  ============  ============  ============
full load              45.274 mW     42.131 mW     42.347 mW
idle                   9.822 mW      7.566 mW      7.952 mW
25% unicast            24.652 mW     18.946 mW     19.228 mW
idle ratio             21.7%         18.0%         18.8%
25% unicast ratio      54.4%         45.0%         45.4%
clock network, idle    5.543 mW      3.783 mW      4.160 mW
clock network, 25%     11.623 mW     8.323 mW      8.646 mW
clock network, full    15.694 mW     13.617 mW     13.936 mW
=====================  ============  ============  ============

Traced from the pads through buffers to the first gate in the netlist that
each check wrote (``netlist.v`` in its output folder) and summed from the
idle instance tables, the
free-running ``core_clk`` tree fell from 209 buffers and 3.090 mW to 108
buffers and 1.643 mW, and the clock pins of the gates on it from 0.408 to
0.204 mW. The line trees did not change: ``rx_clk`` 97 buffers and 1.075 mW,
``tx_clk`` 47 buffers and 0.578 mW. Full load fell by 3.1 mW as well, most
of it the same free tree, so the ratios fall less than the idle figure.

The check was repeated on the tree of 24cdf8a (``python3
scripts/check_power.py --odb build/cts_24cdf8a/5_cts.odb --out
build/power_final --threads 3``)::

    workload      40.00   42.347   17.028   11.386   13.936    1.660  138.377    100.0%
    idle          12.00    7.952    2.820    0.971    4.160    0.003  134.384    100.0%
    partial       26.50   19.228    7.034    3.549    8.646    0.108  134.786    100.0%
    idle standard-cell power is 18.8% of full load (limit 15%): missed
    partial standard-cell power is 45.4% of full load (limit 40%): missed

The free ``core_clk`` tree grew back to 135 buffers and 2.038 mW, because
the held taken bits, 64 flip-flops by the port strips, are on it again
(24cdf8a). That costs 0.4 mW in every workload, and with it the tree meets
the insertion limit. The line trees read ``rx_clk`` 72 buffers and
0.966 mW, ``tx_clk`` 44 buffers and 0.660 mW.

Both limits are still missed. At the last figures idle must lose another
1.6 mW and 25% unicast another 2.3 mW. What runs in idle now is the line logic
that idle cells need, the two line trees, the free ``core_clk`` tree to the
north band and the receive synchronizers, and the clock pins of the 883
gates (0.419 mW).

Timing
------

At the clock tree of ec2be5b (``build/flow/5_cts_timing.rpt``) the
``core_clk`` register paths missed setup by 1.608 ns on five endpoints, all
of them enable registers of the unit gates::

    slack    depth from_unit   to_unit  startpoint                                            endpoint
    -1.608   21    ingress 4   core     u_core.g_port[4].u_ingress.u_cell_state.count[6]_reg  _119596_
    -1.378   22    ingress 7   core     u_core.g_port[7].u_ingress.u_cell_state.count[1]_reg  _119599_
    -1.209   20    ingress 2   core     u_core.g_port[2].u_ingress.owed[2]_reg                _119981_
    -1.152   23    ingress 5   core     u_core.g_port[5].u_ingress.u_cell_state.count[14]_reg _119597_
    -0.353   20    copy_network core    u_core.u_copy_network.order_port[19]_reg              _119946_

The port enables read the OR of the 288 owed bits and the free check over
36 slots, both in the port strips, and their registers sit at the clock
entry with an early clock. The seventh pass had 0.002 ns at the same stage.
36e229b takes both flags from registers in the port, and the cluster's work
from a register beside the resolve gate. The tree itself was built as
before: 737 roots, 4,208 buffers, 63 leaves left at ``sg13g2_buf_16``
(36 on the seventh pass), and 2,499 hold buffers (2,394) for a functional
hold slack of -2.600 ns (-2.547 ns). In the shift mode the hold repair
stopped with RSZ-0064 at -0.597 ns on the scan input of port 0's first
receive register (``u_core.g_port[0].u_rx_port.nibble[2]_reg/SCD``), where
the seventh pass reached +0.035 ns.

The clock check on the same database (``scripts/check_clocks.tcl``, run
as ``make -f flow/flow.mk clocks-check`` does) gave::

    FAIL insertion_core_clk: 3.551 ns at most over 14388 clock pins, limit 3.5 ns
    PASS port_registers_rx_data: 32 registers within 0.206 ns of their mean arrival 2.134 ns, limit 0.3 ns
    PASS port_registers_tx_data: 32 registers within 0.181 ns of their mean arrival 2.309 ns, limit 0.3 ns

against 3.433 ns on the seventh pass. The latest clock pins were the held
taken bits of ports 7, 6 and 0 (3.528 to 3.551 ns), which ec2be5b had put
behind the switch gate. They sit by the port strips, at the far end of that
gate's tree, so 24cdf8a puts them back on the free clock. The resolve gate's
own trunk was not among the latest pins.

A first run of the tree on 36e229b stopped in ``flow/cts.tcl``::

    Error: cts.tcl, 181 root gate u_core.u_resolve_clock_gate.u_cell has no enable register within three cells of its GATE pin

The enable register also fed the 64 multiplexers of the held taken bits,
and placement had buffered that net: the register stood behind an inverter
and three ``sg13g2_buf_1`` (traced on ``build/flow/place.odb``). d928eaa
gives the multiplexers a register of their own.

The flow was run to the clock tree again on 24cdf8a. Its timing report
(``build/flow/5_cts_timing.rpt``) and the clock check gave::

    worst_slack_core_clk_registers_ns 0.053
    failing_endpoints_core_clk_registers 0
    PASS insertion_core_clk: 3.300 ns at most over 14398 clock pins, limit 3.5 ns
    PASS port_registers_rx_data: 32 registers within 0.075 ns of their mean arrival 2.172 ns, limit 0.3 ns
    PASS port_registers_tx_data: 32 registers within 0.072 ns of their mean arrival 2.473 ns, limit 0.3 ns
    PASS gated_share: 16137 of 16544 flip-flops behind a clock gate, 97.5%, target 90%

The paths into the enable registers now keep 0.076 ns (port 7, from its
offer bits) and 0.131 ns (the switch gate, from the copy network). The
functional hold repair added 2,394 buffers for -2.539 ns, and the shift mode
reached +0.032 ns, as on the seventh pass (2,394 buffers, -2.547 ns and
+0.035 ns).

=================================  ============  ============  ============
Figure at the clock tree           seventh pass  ec2be5b       24cdf8a
=================================  ============  ============  ============
``core_clk`` register slack        +0.002 ns     -1.608 ns     +0.053 ns
failing ``core_clk`` endpoints     0             5             0
``core_clk`` insertion             3.433 ns      3.551 ns      3.300 ns
shift-mode hold                    +0.035 ns     -0.597 ns     +0.032 ns
=================================  ============  ============  ============

Checks
------

``signoff run signoff/csw_chip.toml -j 3 --only
lock,design,bench,coverage,mutants --out build/signoff/power``:

On 24cdf8a, the last RTL change::

    PASS  bench        17 of 17 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 994 s
    figures: bench_throughput_kcps=7547 ... bench_latency_min_ns=2282 bench_latency_max_ns=2282

Coverage reached 99.8% of lines and 99.4% of branches. The mutants check
caught 27 of 30 (one more proved equivalent) and 19 of 20 in control logic
(two more proved equivalent). Two survivors of earlier campaigns on this
work got tests: the free check's wake term in one slot (the 40 single
cells of ``rx_reset``) and the acknowledge term of a transmit port's reset
wake (the sweep in ``tx_reset``). The sweep resets only output 2, because
with every output reset at once the other ports' acknowledges hide the
missing term, and a sweep of each output one at a time does not fit the
bench's time. Survivor 11, the same term stuck at 0 on output 4, therefore
still survives. Survivors 20, 28 and 108 lie in logic that these changes did
not touch (the return serializer's pick, the grant unit's late window and
the broadcast banyan).

``make reset-x`` passes with the ten unit gates probed (127 control signals,
none unknown).

Not run
-------

Only the clock-tree stage was run. Global and detailed routing, extracted
parasitics, the sign-off timing, gate-level simulation, the scan shift check
and the floorplan check were not run on these changes, and the power figures
rest on placement parasitics and the typical SRAM model. The planted faults, the lockstep run, the bench cases
and the coverage points that the review of pass skipping asks for were not
written, and its routed timing of the resolve gate's trunk and of the paths
between the two trees at both corners is open. ``make power-bad`` was not
run again.

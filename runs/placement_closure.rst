Placement timing closure
========================

Runs: ``make -f flow/flow.mk place`` at four threads, one after each change
below. Timing is at the slow corner (1.08 V, 125 C) from the functional
constraints: scan flops, inferred clock gates, 5% OCV early and late,
0.25 ns setup uncertainty, ideal clocks and placement parasitics. The
target is no worse than -0.42 ns on ``core_clk`` register paths.

First placement (8a90747)
-------------------------

Register WNS -2.31 ns after detailed placement (runs/placement.rst). The worst
path ran from port 0's latched open mask to port 4's tag read address::

    -2.311   31    ingress 0        ingress 4        u_core.g_port[0].u_ingress.open_latched[3]_reg  ...

Flat synthesis had merged the eight ports' latched masks, equal cycle by
cycle, into one register whose buffer tree alone took 3.0 ns, and the 72-bit
first-one search followed in the same cycle. Fixes: the oldest-cell search
runs over two cycles (f9e9e72), and
synthesis marks every flip-flop to keep until mapping, so no register is
shared between units (15,691 flip-flops against 15,200, 76,007 cells).

Second placement (8fea751, registers kept apart)
------------------------------------------------

Register WNS -2.86 ns after detailed placement. Nothing was merged any more,
and the worst paths now showed what the merging had hidden::

    -2.805   26    lookup     grant      u_core.u_lookup.result_port[1]_reg  u_core.u_grant.g_output[6].u_queue.entry[10]_reg
    -1.713   64    copy_network -> ingress  order_port[19]_reg -> g_port[6].u_ingress.offer_taken[5]_reg

The lookup result (north end) started the tag write in a port (west), whose
buffer arbitration answered the outputs' payload reads (east) in the same
cycle. The copy network's taken bits reached the eight port strips at the end
of a long adder. Fixes: each port registers the lookup result and the taken
bits on arrival (the taken bits are applied at cycle 2), the lookup registers
its chosen access before the table, and the transmit FIFO's ready is
registered. A trial of setup repair on this placement took the register WNS
from -2.805 to -0.680 ns in 369 s (272 buffers, 481 resized cells).

Third placement (73f4220 with setup repair before legalizing)
-------------------------------------------------------------

Setup repair before detailed placement reached -0.397 ns, and legalizing lost
0.04 ns::

    final |   3 |  375 |  84 |  0 | 168 | +0.1% | -0.397 | -1.5 | -3.0 | 35 | u_core.u_regs.counter_step\[194\]_reg/D
    5_detail_place: core_clk_registers worst setup slack -0.44 ns, 160 failing endpoints, total -12.9 ns

The worst path ran from a port's slot scanner through the sum of purged owed
bits over eight ports into the discard counters. Fixes: the purged bits are
registered in the core, and setup is repaired once more after legalizing.

Fourth placement (90edcb9)
--------------------------

The first repair reached -0.109 ns; detailed placement left -0.508 ns, and a
second repair with a second legalization ended at -1.536 ns, on the taken bits
from the copy network in the centre to port 0 at the north-west corner (66
cells deep, nearly all buffers)::

    -1.536   66    copy_network     ingress 0        u_core.u_copy_network.order_port[19]_reg  u_core.g_port[0].u_ingress.offer_taken[3]_reg

Fixes: the taken bits pass a register in the core on their way to the ports
(applied at cycle 3), and the second repair pass is dropped.

Fifth placement (e51382a)
-------------------------

Repair before legalizing reached -0.194 ns, and detailed placement left
-0.791 ns. The worst path is again the taken bits, now into the register
halfway, 57 cells deep::

    -0.791   57    copy_network     core             u_core.u_copy_network.order_port[15]_reg  u_core.offer_taken[35]_reg
    -0.287   28    ingress 0        ingress 0        u_core.g_port[0].u_ingress.scan_valid_reg  u_core.g_port[0].u_ingress.occupancy[5]_reg
    -0.265   32    resolve          resolve          u_core.u_resolve.u_sorter.step[0]_reg  u_core.u_resolve.bank_element[179]_reg

Reading the path's cells on the placed database shows that the wire is not
the problem: after about 1.8 ns of logic in the copy network, the path runs
through a chain of about 35 cells named ``rebuffer*``, one after the other,
all within some 20 um of each other::

    1.82 _073282_/B            (2060100, 1088640)
    2.98 rebuffer57895/X       (1995840, 1096320)
    3.08 rebuffer57890/X       (1995840, 1088640)
    ...
    5.20 rebuffer57871/X       (2010960, 1088160)

Setup repair built that chain; it adds about 3.5 ns and serves no load.

Sixth placement (1bf19d2, repair without buffering)
---------------------------------------------------

The repair before legalizing now only removes buffers, sizes cells and swaps
pins (``-sequence "unbuffer,sizeup,swap"``). It reached -0.424 ns, and
detailed placement left -0.508 ns with no buffer chain on any worst path::

    5_detail_place: core_clk_registers worst setup slack -0.508 ns, 211 failing endpoints, total -30.3 ns
    -0.508   30    copy_network     core             u_core.u_copy_network.order_port[19]_reg  u_core.offer_taken[47]_reg
    -0.435   30    resolve          resolve          u_core.u_resolve.u_sorter.step[0]_reg     u_core.u_resolve.u_sorter.g_position[4].u_exchange.head_self[3]_reg

The target of -0.42 ns is still missed by 0.09 ns. What is left is logic
depth: 30 cells from the copy network's adder to its taken bits, and in the
sorter's compare stage. The best placement so far, the third, reached
-0.44 ns.

========================  =========  =========  =========  ==============
Placement                 WNS        TNS        Failing    rx_data slack
========================  =========  =========  =========  ==============
first (8a90747)           -2.311 ns  -422.8 ns  1,149      +0.657 ns
second (8fea751, apart)   -2.860 ns  -941.3 ns  1,153      +0.771 ns
third (73f4220, repair)   -0.440 ns  -12.9 ns   160        +0.758 ns
fourth (90edcb9)          -1.536 ns  --         --         --
fifth (e51382a)           -0.791 ns  -17.6 ns   180        +0.824 ns
sixth (1bf19d2)           -0.508 ns  -30.3 ns   211        +0.824 ns
========================  =========  =========  =========  ==============

The transmit outputs are left out: before the clock tree the forwarded clock
``tx_clk_out`` has no latency, so they show about -4.2 ns that is not a real
miss. They are judged with the tree.

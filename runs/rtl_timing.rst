RTL timing at placement
=======================

Runs: ``make place`` at four threads, once on the last commit of the
placement closure and once after each RTL change below. The flow scripts
were not changed. Timing is read from ``build/flow/5_detail_place.log`` and
its path report at the slow corner (1.08 V, 125 C) with the functional
constraints, scan flops, 5% OCV, 0.25 ns setup uncertainty, ideal clocks and
placement parasitics. The target is no worse than -0.42 ns on ``core_clk``
register paths, with as much margin as the RTL allows, because scan
stitching and propagated clocks still cost about 0.18 ns a path.

Starting point (24f00e7)
------------------------

The rerun gave the sixth placement's figures again::

    5_detail_place: core_clk_registers worst setup slack -0.508 ns, 211 failing endpoints, total -30.3 ns

Three causes made up the worst paths. In the copy network the start port
register (``order_port[19]_reg`` in the netlist, which names a register
after a net it drives) rotated the eight offers into order, the counts and
the three-level adder followed, and the taken bits were rotated back::

     0.428 v u_core.u_copy_network.order_port[19]_reg/Q (sg13g2_sdfrbpq_2)
     1.054 ^ _073093_/X (sg13g2_mux4_1)           offers rotated
     3.183 v _073133_/Y (sg13g2_nand3b_1)         copy count
     6.789 v place41411/X (sg13g2_buf_4)          third adder level
     7.794 v _106769_/X (sg13g2_mux4_1)           taken bits rotated back
     8.257 ^ u_core.offer_taken[47]_reg/D         slack -0.508

In the sorter the step counter was decoded into each position's partner
choice, and its buffer tree took the first 2.3 ns before the partner select::

     2.272 ^ place48531/X (sg13g2_buf_16)
     2.901 v _066891_/X (sg13g2_mux2_2)           partner select
     8.135 ^ ...g_position[4].u_exchange.head_self[3]_reg/D   slack -0.435

In each port the scanner's visit flag steered the access slot into the cell
state's decoder, and the free decision reached the occupancy adder at
6.1 ns, which then took 1.8 ns more (slack -0.207).

Changes
-------

First round (cb74b9d):

* The copy adder works in port order. A circular scan over the eight
  thermometer-coded counts restarts at the start port, whose masks are
  ready before the counts, so the offers are not rotated and the taken bits
  come out in port order. The counts come from an AND-OR sorter of the
  offered bits. Only the port numbers pass the concentrator, and each
  packed port's range is picked after it.
* The copy translator gives the output and the offset of the egress
  address. The offset is added behind the copy-line register, in the
  sorter's load cycle (the timing table of the specification says so).
* Each sorter position registers its partner choice a step ahead, checked
  against the step by an assertion.
* The cell state decodes the scan and winner slots before the visit flag
  picks one, and the occupancy count takes the free decision last.
* The offer select holds the from-pointer mask instead of the pointer.
* The defer table compares both stamps of a pair with the kept stamp at
  once.

Second round (43e946a), after the first placement showed the offers' long
wires into the concentrator, the cycle count through the open mask into the
trap, and the linear 72-bit search of the offer select:

* The copy network takes the offering ports from the valid flags (a port is
  valid only with a bit set, which is asserted).
* The core registers the end-of-slot flag a cycle ahead, asserted against
  the cycle count.
* The offer select searches both halves with six-level first-one trees. The
  mapped design lost about 1,000 cells with it.

Third round (dcbf2e2), for the two groups left within 0.03 ns of failing:

* The taken update reads the offered slot's count through the winner's own
  decode, away from the visit flag.
* The ports clear their offer bits when they offer nothing, so the copy
  network counts the bits without the valid flag (flag and bits are checked
  against each other).

Results
-------

The third round's run::

    4_global_place: core_clk_registers worst setup slack -0.999 ns, 30 failing endpoints, total -9.8 ns
    5_detail_place: core_clk_registers worst setup slack -0.157 ns, 8 failing endpoints, total -0.6 ns
    -0.157   23    tx_port 2        ingress 6        u_core.g_port[2].u_tx_port.ack_at_core_reg  u_core.g_port[6].u_ingress.u_buffer.u_macro
    -0.128   25    tx_port 7        grant            u_core.g_port[7].u_tx_port.ack_at_core_reg  u_core.u_grant.u_egress_table.u_macro
    -0.048   25    tx_port 7        resolve          u_core.g_port[7].u_tx_port.ack_at_core_reg  u_core.u_resolve.u_returns.pending[13]_reg
     0.116   23    copy_network     copy_network     u_core.u_copy_network.order_port[15]_reg    u_core.u_copy_network.pass_data[30]_reg

==============================  =========  =========  ========  =========  =========  =========  ======
Run                             WNS        TNS        Failing   Hold       rx_data    Area       Cells
==============================  =========  =========  ========  =========  =========  =========  ======
start (24f00e7)                 -0.508 ns  -30.3 ns   211       -0.387 ns  +0.824 ns  1.886 mm2  76,450
first round (cb74b9d)           -0.179 ns  -0.8 ns    20        -0.371 ns  +0.862 ns  1.879 mm2  76,439
second round (43e946a)          -0.118 ns  -0.5 ns    15        -0.392 ns  +0.793 ns  1.877 mm2  75,399
third round (dcbf2e2)           -0.157 ns  -0.6 ns    8         -0.391 ns  +0.865 ns  1.889 mm2  77,142
==============================  =========  =========  ========  =========  =========  =========  ======

Area is the standard-cell area of the placed database, cells are those of
the synthesized netlist (pads and SRAMs included). Hold is the worst hold
slack of the functional mode with ideal clocks.

The worst path of each group, read on the two placed databases with
``find_timing_paths``. A group is named by its endpoints, and its paths
start anywhere unless the start is given.

======================================  ===========  ===========
Endpoints                               24f00e7      dcbf2e2
======================================  ===========  ===========
copy network, taken bits                -0.508 ns    +0.645 ns
copy network, pass registers            -0.376 ns    +0.116 ns
sorter bank from step or choice         -0.435 ns    +0.341 ns
port occupancy and cell state           -0.207 ns    +0.269 ns
offer select winner                     -0.088 ns    +2.911 ns
copy lines                              -0.105 ns    +0.546 ns
defer table                             -0.002 ns    +0.522 ns
======================================  ===========  ===========

The target is met in every run after the start. The synthesized design has
16,387 flip-flops against 16,059 (the sorter's choice registers and the
ports' from-pointer masks are new), and 72.7% of them are behind a clock
gate (71.9% before). The floorplan check
passed 34 of 34 on the last database.

What is left
------------

Every path below +0.1 ns in the last run starts in a transmit port's reset
handshake on the east edge, mostly at the synchronized acknowledge
(``ack_at_core``). The out-of-service flag formed from it spans the core into the transfer
engines, which gate the payload and header reads with it, and from there
through the buffer and egress arbiters into the SRAM address pins. Its
slack moves with placement: -0.025 ns at the start, -0.118 ns and
-0.157 ns in the last two runs. The same flag reaches the trap, where it
decides between discard and loss ahead of the ranking adder (-0.048 ns
into the return serializer, +0.160 ns into the sorter bank). The units on
the first path (transmit port, transfer engine, buffer and egress arbiters)
were not changed here. Taking
the flag from a register near its users would remove it, at the cost of a
cycle in the soft reset sequence, which the interface specification would
then have to show. The register file's counter capture (+0.182 ns) is the
next path outside these units.

Checks
------

The sign-off bench (``make bench JOBS=2``) passed all twelve runs after
each round, at 7547 kcps and 2282 ns uncontended latency as before. The
sign-off bench compiles without Verilator's ``--assert``, so the assertions
added here were exercised by building the same bench with ``--assert``
outside sign-off: all twelve runs passed. A planted wrong assertion (the
choice against the next step) failed there at 0.17 us, which shows that the
build checks them. The new copy network and offer select were compared with
the previous RTL in a Verilator testbench that is not kept, over 200,000 and
300,000 random cycles, without a mismatch.

Not checked: hold is not repaired and is read with ideal clocks, there is
no global route, the scan chains are not stitched, and clocks are ideal.
The transmit outputs still show about -4.1 ns before the clock tree, as
recorded in placement_closure.rst.

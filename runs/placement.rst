First placement of the full design
==================================

Run: ``make -f flow/flow.mk place`` on the RTL of commit 8a90747 (``LANES`` =
4) with the ``&nf`` mapping (synthesis record) and the grown die (floorplan
record), OpenROAD 26Q2, four threads pinned to four cores. Timing is at the
slow corner (1.08 V, 125 C) from the functional constraints: scan flops in
place, inferred clock gates, 5% OCV early and late, 0.25 ns setup
uncertainty, ideal clocks and placement parasitics.

Run time
--------

==========================  ========
Stage                       Time
==========================  ========
synthesis                   230 s
floorplan and scan swap     23 s
power grid                  22 s
global placement            934 s
detailed placement          243 s
layout picture              10 s
constraints of three modes  155 s
total                       27 min
==========================  ========

Global placement dominates. Both of its timing-driven iterations keep their
resizer changes, and each runs a full repair over about 78,000 nets:

::

    [INFO GPL-0101]    Iter: 314, overflow: 0.634, keep resizer changes at: 1, HPWL: 4743054338
    [INFO GPL-1013] Total timing-driven delta area: 149184.51 (+8.39%)

The flow to placement is therefore about 2 minutes over the 25 that CI allows
it. Making the timing-driven iterations virtual, or dropping one of them, is
the first saving to try.

Placement
---------

Global placement converged without congestion trouble, so it was not stopped:

::

    [INFO GPL-1001] Global placement finished at iteration 478
          478 |   0.0998 |  5.954168e+06 |          |  3.99e-07 |
    [INFO GPL-1003] Available Free Area         3452480.2368

Detailed placement legalized every cell and ``check_placement`` was clean. Cell
area after repair is 1.830 mm2, so cells and SRAMs fill 0.558 of the core
(the floorplan check allows 0.51 to 0.56 at this stage).

Timing
------

=====================================  ================  ==================
Slow corner, ideal clocks              Global placement  Detailed placement
=====================================  ================  ==================
``core_clk`` register paths, WNS       -2.292 ns         -2.311 ns
``core_clk`` register paths, TNS       -347.5 ns         -422.8 ns
``core_clk`` failing endpoints         829               1,149
``rx_data`` inputs, WNS                0.659 ns          0.657 ns
``tx_data`` outputs, WNS               -4.045 ns         -4.023 ns
all endpoints, TNS                     -471.4 ns         -547.1 ns
hold, all endpoints, WNS               not reported      -0.399 ns
=====================================  ================  ==================

The global placement log of this run prints 2.708 ns for the register paths:
its report took the first path found rather than the worst. The report was
fixed, and the figures above were read again from the global placement
database with the fixed report. Register paths miss the target of -0.42 ns
by 1.9 ns. The flow has no timing
repair before the clock tree yet, so these are the netlist's own paths with
placement buffers.

The ``tx_data`` figure is not a real miss. ``tx_clk_out`` is generated on its
output port and, with ideal clocks, arrives at 0 ns, while the data carries the
clock-to-output, the seven-cell delay line and the 30 mA output pad (about
4.1 ns at slow into 10 pF). Once the clock is propagated, the forwarded clock
also carries the ``tx_clk`` tree and its own output pad, and the specification
expects about 1.4 ns of setup left. Sign-off judges it then, at the pin. The
``rx_data`` figure is also pessimistic for setup: with the tree, the capture
clock arrives later by the ``rx_clk`` insertion delay.

Worst register paths
--------------------

``build/flow/5_detail_place_register_paths.rpt`` lists the ten worst distinct
``core_clk`` register paths (bits and ports of one register count once).
Depth counts every cell between the two registers, placement buffers too.

======  =====  ========================  ==========================================================
Slack   Depth  Units                     Path
======  =====  ========================  ==========================================================
-2.311  31     ingress 0 to ingress 4    ``open_latched`` to the arbiter's ``tag_read_slot``
-1.879  27     ingress 0                 ``scan_valid`` to ``occupancy``
-1.774  26     ingress 0 to regs         ``scan_valid`` to the register file's ``counter_step``
-1.663  24     ingress 0                 ``scan_valid`` to the cell state's ``queued``
-1.584  25     tx_port 5 to grant        ``ack_at_core`` to the transfer engine's ``in_flight``
-1.278  26     ingress 0                 ``scan_valid`` to ``alloc``
-1.168  23     lookup                    ``pointer`` to the connection table's address
-0.982  23     lookup to ingress 0       ``result_done`` to ``rd_slot``
-0.978  23     lookup to grant           ``result_done`` to a grant queue ``entry``
-0.976  24     lookup to grant           ``result_done`` to a grant queue's ``ready``
======  =====  ========================  ==========================================================

The worst path shows a synthesis effect. The eight ingress units latch the
same open-output mask, and flat synthesis merged the eight ``open_latched``
registers into the one of port 0, which now drives all eight port strips over
the core's 3.7 mm height. Its buffer tree alone takes 3.0 ns of the path:

::

     8    0.195    0.057    0.188    0.576 v place56624/X (sg13g2_buf_16)
     ...
     6    0.032    0.174    0.312    3.386 v place56569/X (sg13g2_buf_1)
     1    0.008    0.167    0.222    3.608 ^ _084623_/Y (sg13g2_a22oi_1)

The rest of that path is a chain of four-input NAND and NOR gates of about
0.4 ns each. A register of the mask in each port, kept apart from the others,
and a shorter selection after it are for the RTL. The ``scan_valid`` paths
lose their time mostly in single-drive gates on long wires (one
``sg13g2_nor3_1`` takes 1.27 ns), which timing repair should recover.

Mapping and delay
-----------------

The same flow with the earlier ``map`` script (94,896 cells) gave, after
global placement, a register WNS of -1.195 ns over 597 failing endpoints
(TNS -190.8 ns), against -2.292 ns over 829 here. The ``&nf`` mapping saves
20,000 cells but costs about 1.1 ns on the worst register paths at this
stage. Withholding the four-input cells from ``&nf`` did not recover it
(-2.332 ns, synthesis record).

Checks
------

The floorplan check passed 34 of 34 on this database, and failed both planted
cases as it should (ports 1 and 2 swapped with buffer 5 turned over; the
supply ring margin cut with 15,000 cells moved into the north band, which
fails ``die_size`` and ``region_utilization``).

The early sign-off run on the placed database (``signoff run
signoff/csw_chip.toml -j 4 --early build/flow/place.odb``) took 5 min 25 s
and gave its best verdict:

::

    PASS  exceptions   3 of 3 items passed, 322 s
    PASS  constrained  26 of 26 items passed, 323 s
    PASS  sdc          31 of 31 items passed, 323 s
    SIGNOFF PARTIAL csw_chip (not signed off): 4 passed; not applicable: placement; ...

Not checked
-----------

Hold has no repair yet and is read with ideal clocks. Congestion was not
estimated by a global route. Scan chains are not stitched. Clock gating
stands at 71.9% of flops behind a gate (the check reports it, it does not
judge it), against the specification's 90%.

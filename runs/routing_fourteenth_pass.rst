Routing, fourteenth pass: the RTL repairs taken through the flow
================================================================

Runs of 2026-12-24. The machine that held the thirteenth pass's databases
had been replaced, so nothing was reused. The pass is ``make signoff`` of
119fc37 (the RTL repairs of ``rtl_line_rate_bist_capture.rst`` and the scan
shift of the final netlist) in a clean clone with an empty build folder:

::

    make signoff JOBS=4 FLOW_THREADS=11 FLOW_ROUTE_THREADS=11

started at 04:32. Figures are at the slow corner unless named.

Stages to detailed routing
--------------------------

=====================================  =============================  ================================
Stage                                  this pass                      twelfth pass (396f547)
=====================================  =============================  ================================
synthesis                              81,357 cells (80,676 before)   80,676 cells
synthesis to placement                 22 min                         37 min
placed, ``core_clk`` registers         -0.544 ns, 4 endpoints         --
clock tree (``5_cts``)                 757 s, -0.890 ns, 4            1,179 s
global routing (``6_1``)               1,736 s, 0 overflow            1,199 s, 0 overflow
wire length                            14,069,851 um                  13,528,375 um
Metal2 / Metal5 usage                  49.94% / 12.97%                47.57% / 12.76%
setup before repair                    -3.115 ns, 2,351 endpoints     -2.028 ns, 1,417
after sizing (392 s)                   -1.650 ns, 807                 -0.755 ns, 204
after buffering (314 s)                -1.027 ns, 286                 -0.546 ns, 3
receive clock balance (43 s)           15 leaf nets delayed, hold     29 leaf nets (thirteenth pass),
                                       at fast 2,473 to 2,453         2,301 to 1,171
hold repair on the global routes       2,828 delay cells, hold        1,534 delay cells, 1,208 to 20
(348 s)                                2,453 to 282 endpoints (205    (thirteenth pass)
                                       reset pins), worst -0.701 ns
setup after it                         -1.118 ns, 714, TNS -217.4 ns  -0.546 ns, 75, TNS -9.1 ns
                                                                      (thirteenth pass)
=====================================  =============================  ================================

The netlist differs from the twelfth pass's by the repairs' 681 cells, and
the placement that follows from it is worse at global routing: 4% more wire,
three points more of Metal2, and two thirds more setup endpoints failing
before repair. The placed utilization is 0.571 of the core, above the
floorplan check's 0.57, which d6b3505 widens by the repairs' 0.004 (CI's
floorplan step failed on it at 24690c0).

The worst setup path after the hold repair runs from the grant unit's
transfer phase register to a clock gate's enable, through one of the new
delay cells (``hold61648``, ``sg13g2_dlygate4sd3_1``) driving 114 fF with
1.114 ns of delay. The gate's clock arrives 3.452 ns after the source and the
launch register's 4.830 ns, so the path loses 1.378 ns to skew before the
delay cell.

Hold misses on the global routes
--------------------------------

A count of the hold-failing endpoints at fast on ``6_4_clock_rebalanced.odb``
(global-route parasitics, one corner loaded), by the unit of start and end
point, read with a script outside the repository:

==================================  ==========
Start unit to end unit              endpoints
==================================  ==========
grant unit to grant unit            492
ingress to ingress                  469
receive port to receive port        267
ingress to grant unit               235
core reset to grant unit            122
grant unit to ingress               104
resolve to resolve                  60
core reset to ingress               39
others                              665
all                                 2,453
==================================  ==========

The worst is -1.398 ns, inside port 6's ingress (``offer_taken`` to
``taken_held``), the port-clock skew recorded on the twelfth pass. Of the
grant unit's own misses, 368 start in output 0's engine and end in the
engines of all eight outputs. The receive clock balance helps little here
because most misses are not in the receive ports.

A trial of the hold repair with ``-setup_margin 0.1`` added to its
``repair_timing -hold`` (``flow/global_route_hold.tcl`` otherwise unchanged,
on the same ``6_4_clock_rebalanced.odb``, 3 threads) inserted 2,824 delay
cells and left setup at -1.117 ns on 656 endpoints (TNS -213.8 ns), against
2,828, -1.118 ns and 714 in the pass. The setup lost in the hold repair
does not come from paths that the repair could see as critical, and the
cause to work on is the clock skew inside the ingress ports and the grant
unit.

Where the ``core_clk`` tree is late
-----------------------------------

The clock arrival at fast of every ``core_clk`` register on
``6_4_clock_rebalanced.odb`` (global-route parasitics, read with a script
outside the repository), by unit:

===============================  =========  ==============  ==========
Unit                             registers  median (ns)     max (ns)
===============================  =========  ==============  ==========
registers, SPI, lookup           1,390      1.37 to 1.42    1.56
ingress, ports 0 to 3            3,699      1.45 to 1.61    2.93
ingress, ports 4, 5, 7           2,685      1.91 to 2.19    2.61
ingress, port 6                  895        2.88            3.35
copy network, resolve loop       1,441      1.78 to 1.81    2.09
grant unit, output engines       907        2.70 to 2.76    3.04
transmit ports, core side        2,296      2.72 to 2.89    2.95
===============================  =========  ==============  ==========

The switch gate's branch (the grant unit and the transmit ports' core
side) and the port clock of port 6 arrive 1.1 to 1.4 ns after the
ungated north band and the ingress ports 0 to 3, which is the skew behind
the hold misses between the ingress and the grant unit and inside port 6.
The tree stage balances the clock gates as sinks, not the registers
below them, as the twelfth pass found for the receive tree. A trial of
the receive clock balance's method on ``core_clk`` (every ungated leaf
net delayed to 0.1 ns under the median of the gated registers, 1.863 ns;
50 leaf nets, 50 buffers and 53 delay cells) took the hold misses at fast
only from 2,453 to 2,254, because the late branches lie far above that
median. What the next pass needs is a balance of the gated branches
against one another: the switch gate's branch and the late port clocks
earlier, or the early ones later within the setup slack.

Detailed routing
----------------

The routing stage (``detail_route: 8460 s`` at 11 threads, with CI and the
trials above beside it at lower priority) left its violations to the
repair stage:

::

    Number of violations = 114625, 68885, 65313, 8449, 2589, 1642, 1480, 1165, 762
    7_detail_route: call 1 left 762 violations
    [INFO GRT-0012] Found 264 antenna violations.
    Number of violations = 19890, 5714, 4964, 1726, 1244, 1162, 1086, 1067, 1020
    7_detail_route: antenna round 1 left 1020 violations
    7_detail_route: 1020 routing violations, 28 nets over the antenna ratio

Of the 1,020 (600 shorts, 419 spacing, one off grid; 904 on Metal2), 1,002
lie in one box, x 1,100 to 1,300 um and y 1,400 to 1,800 um, in the centre
column between the ingress ports and the grant unit. The box holds
46,015 um2 of cells, 770 of them placement repair buffers (``place*``), 235
of the new hold delay cells and 104 antenna diodes, so the hold cells are
added where the long wires between the west ports and the grant unit are
already buffered. The extraction for the repair stage
(``build/signoff/route_parasitics``) passed its parasitics check (3 of 3,
240 s).

Repair stage
------------

Its first run stopped after 299 s, in the hold repair:

::

    8_eco_before: into_core_clk_registers worst setup slack -3.149 ns, 2129 failing endpoints, total -1086.1 ns
    8_eco_before: worst hold slack -4.371 ns, 366 failing endpoints
    8_eco: 1020 routing violations left by the routing stage, 487 cells beside them
        final |       0 |     857 |        0 |      0 |   414 |    +0.1% |   -1.614 |     -190.0 |      -83.2 |    258 | _120823_/GATE
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_pad_rx_data_17/p2c'.

The setup repair by sizing had taken setup from -2.706 to -1.614 ns. The
hold repair had tried to put a buffer at an input pad's output pin. 9f3982e
keeps the nets that the input pads drive out of that repair, as the shift
hold stage does, and ``make signoff`` was started again in the clone at
09:13, from the repair stage on. That run stopped at the same step with
the same error on another driver:

::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_core.g_port\[4\].u_rx_port.gen_delay\[1\].u_delay.g_stage\[0\].u_stage/X'.

That pin is the output of a stage of a receive delay line, whose cells the
flow keeps untouched since global placement. The hold repair on the routed
database fails on drivers whose loads it may not buffer, where the same
repair on the global routes did not; which drivers to keep out as a class
(or how to step round the error) is not yet worked out, so the repair
stage of this pass has not run to its end.

The class is drivers whose loads the resizer may not buffer. 4f6d09a keeps
out of the hold repair every net that a kept cell drives (the input pads
and the delay lines' cells) or whose loads are all kept cells: 495 nets on
this database, 462 and 33. ``make signoff`` was started again in the clone
at 4f6d09a and ran from the repair stage on (``eco: 3602 s``):

::

    8_eco: 495 nets kept out of the hold repair, 462 driven by kept cells and 33 with only kept cells as loads
        final |       0 |     334 |            0 |    +0.2% |  -0.498 | -13.840 | u_core.g_port[6].u_ingress.offer_stamp[6]_reg/RESET_B
    8_eco: 483 cells added, 825 resized, 487 spread
    8_eco: 3866 nets routed again
    8_eco: routing call 1 left 0 violations
    8_eco: round 1, 110 antenna pins, 110 diodes, 0 open nets, 103 nets routed again
    8_eco: round 2, 8 antenna pins, 8 diodes, 0 open nets, 7 nets routed again
    8_eco: before round 3, 0 antenna nets and 0 open nets:
    8_eco: core_clk_registers worst setup slack -1.368 ns, 609 failing endpoints, total -140.4 ns
    8_eco: 0 routing violations, 0 nets over the antenna ratio

The hold repair added 334 delay cells; what it left (-0.498 ns) is on reset
pins, which it may not touch. The stage's own closing timing (-1.368 ns)
reads the new and rerouted nets without parasitics (EST-0027), so it is no
guide to sign-off, as the table below shows.

GDS and own checks
------------------

The GDS with cut fill took 1,208 s. The loop's checks on the final
database:

=================  ======  ==========================================
Check              Result  Figure
=================  ======  ==========================================
floorplan-check    pass    utilization 0.571, limit 0.574
scan-check-final   pass    8 chains of final.v shift, 2,106 or 2,107
                           cycles each (213 s to build)
gating-check       pass    16,433 of 16,850 flops gated (97.5%)
reset-x            pass
internal-check     pass    12 runs
power              fail    idle 22.8%, partial 50.1% of full load
ir                 pass
routing-check      pass    signal wires on Metal1 to Metal5 only
clocks-check       fail    core_clk insertion 6.036 ns at slow,
                           rx_clk 4.830, tx_clk 3.871 (limit 3.5);
                           receive pin registers within 0.781 ns
=================  ======  ==========================================

Sign-off
--------

``signoff run signoff/csw_chip.toml -j 4 --record`` in the loop
(7,414 s for the slowest check) ended:

::

    SIGNOFF FAIL csw_chip (not signed off): 23 passed; failed: routing, antenna, drc; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, record

Routing, antenna and DRC failed only because their pending rows had
nothing left under them: the routed and repaired chip has no routing
violation, no antenna net and no DRC marker outside the black boxes. The
three rows are removed. LVS (25 of 25), gate-level simulation (24 of 24),
equivalence, IR, power and the bench pass. Lock reads not applicable in
the clone, which has no locked limits beside it; in the checkout it passes.

=====================  ==================  ==================
Figure                 Twelfth pass        Fourteenth pass
=====================  ==================  ==================
setup at slow          -5.710 ns, 3,941    -11.808 ns, 3,631
recovery at slow       -2.245 ns           -0.591 ns, 109
slew pins over, slow   382                 713
cap pins over, slow    131                 149
antenna nets           2                   0
open nets              5                   0
=====================  ==================  ==================

The setup, slew and capacitance misses sit in the centre column, in the
box where detailed routing left its violations. The worst path runs
through a sg13g2_nand4_1 at (1,180.8, 1,716.1) um that drives 702.7 fF
with 12.5 ns of slew at slow, and the worst capacitance pins
(place49287, place49863) are buffers in the same column. Typical-corner
setup misses on only 4 endpoints, which suggests that the slow corner's misses
come from these overloaded drivers rather than from logic depth. The cause lies
upstream of the repair stage: the hold cells that the clock imbalance
between gated branches calls for are added where the west ports' long
wires to the grant unit are already buffered, detailed routing detours
round them, and the repair stage's spread and reroute of 3,866 nets there
made it worse (-3.149 ns before the stage on the routing stage's
extraction). The next pass must take the hold cells out of that column at
the clock tree, not repair it after routing.

At typical, setup misses by 2.498 ns on 4 endpoints. Hold misses by
0.262 ns on 139 endpoints at fast. The record run's figures are in
runs/signoff.csv. The layout picture is
runs/layout_route_fourteenth.png.

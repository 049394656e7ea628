Checks beside sign-off on the placed design
===========================================

The reset check ran on the RTL of 24f00e7. The power and IR checks ran on
``place.odb`` of the flow run of 24f00e7 (``make -f flow/flow.mk place``),
copied to ``build/flow/place.odb``, because no routed database exists yet.
The commands were ``make reset-x``, ``python3 scripts/check_power.py --odb
build/flow/place.odb`` and ``python3 scripts/check_ir.py --odb
build/flow/place.odb``, with the scripts of the commits named below. doc/checks.rst
describes the methods.

Four-state reset check (2c7bcac)
--------------------------------

::

    probes: 10 SRAM macros, 3 clock gates and muxes, 76 core-side and 33 line-side signals
    samples after release: 3288 on core_clk, 2740 on tx_clk
    STATUS: 000000ff
    transmit ports that sent an idle cell: 11111111
    no unknown value on 109 control signals after reset
    RESET-X CHECK PASS

``make reset-x-bad`` failed as it should, on ``irq``::

    FAIL probe core irq unknown in 1698 samples, first at 13452.4 ns

The unknown appears once the bench has written ``IRQ_ENABLE``, about 13 us
after the release. Before that the enable bits, which keep their reset, mask
the unreset status.

Power (930aad8)
---------------

Each bench run passed on the netlist (``BENCH PASS``, 7547 kcps in the
workload run), and 368,509 of 368,585 pins were annotated from the SAIF. The
76 pins left are the bond pads, which have no Liberty view. Clocks were ideal
and parasitics estimated from placement.

========  ======  =========  =====  =====  =====  ==========  =====
Workload  Window  Std cells  Seq.   Comb.  Clock  SRAM (est)  Pads
========  ======  =========  =====  =====  =====  ==========  =====
full      40 us   47.74 mW   33.03  12.09  2.63   1.13        142.1
idle      12 us   31.98 mW   28.24  1.99   1.76   0.00        137.1
partial   25 us   41.33 mW   30.68  8.25   2.41   0.23        138.0
========  ======  =========  =====  =====  =====  ==========  =====

Group figures are in mW. SRAM power rests on the kit's typical Liberty and is
an estimate.

============================  ========  ======  ======
Ratio to full load            Measured  Limit   Result
============================  ========  ======  ======
idle standard-cell power      67.0%     15%     missed
partial standard-cell power   86.6%     40%     missed
============================  ========  ======  ======

The flip-flops' own power dominates every workload, and most of it is clock
power that does not fall with the load. Counting the clock pins that toggle in
the idle window, 4,733 of the 15,995 flip-flops are clocked in every cycle:

=====  ====================================================
Count  Registers
=====  ====================================================
2,304  ``g_port[*].u_ingress.owed`` (8 ports, 36 slots, 8 bits)
576    ``u_ingress.alloc`` and ``u_ingress.u_cell_state.queued``
256    ``u_rx_port.u_delineation.u_hec.header``
224    ``u_tx_port.u_framer.shift_data``
1,373  others, among them the line FIFOs' synchronizers and counters
=====  ====================================================

Summing the instances' idle power in a session set up as the check's, the
owed registers take 12.08 mW and the alloc and queued registers 3.02 mW of
the 31.98 mW. The cell state of every slot is clocked in every cycle although
it changes only when a cell is stored, offered or returned. Gating the owed, alloc and
queued registers by their write enables is the first fix for the RTL. The
receive and transmit line logic must run on idle cells, so the idle limit also
needs the line clocks' share to be small. Until then the limits stay missed
and the check fails.

``make power-bad CHECK_ODB=build/flow/place.odb`` failed as it should. Its
idle row, measured under full load, gave the full-load figures to the last
digit, which shows that the runs repeat exactly::

    FAIL idle standard-cell power 100.0% of full load, over 15%
    FAIL partial standard-cell power 86.6% of full load, over 40%

The window boundaries were first taken from the times that the run prints to
0.1 ns, which left every net 45 ps off the window and stopped the check. They
now come from the SAIF's own end time.

IR drop (066b9e4)
-----------------

The first version set each instance's power with ``set_pdnsim_inst_power`` and
solved both loads in one session. Its drops rose by only 1.10 times for 1.25
times the power. In a session of its own the solver reported these worst
drops for VDD::

    CASE A no overrides            Total power : 1.91e-01 W   Worstcase IR drop: 1.34e-02 V
    CASE C pads zero               Total power : 4.89e-02 W   Worstcase IR drop: 1.34e-02 V
    CASE B all zero                Total power : 0.00e+00 W   Worstcase IR drop: 1.34e-02 V
    CASE D all one microwatt       Total power : 9.76e-02 W   Worstcase IR drop: 1.94e-02 V

The override changes the reported power but not, or not wholly, the currents
that the solver uses, so the check no longer uses it. The scaled load now
comes from toggle rates raised by 1.25 and clocks run 1.25 times faster
(1.2513 times the power), with each solve in its own session. Scaling the
toggle rates alone gave 1.199 times the power, because the timer takes the
clock pins' activity from the clocks. At the median pin the drop then rose by
1.249. At the switch clock gate, the worst VDD pin, it rose by 1.202 only,
so the scaled load is judged by the larger of its own solve and 1.25 times
the full-load drop.

===  =====  ========  ========  ======  ======  ======
Net  Load   Power     Worst     Judged  Drop    Limit
===  =====  ========  ========  ======  ======  ======
VDD  1.00   191.0 mW  13.40 mV  13.40   1.12%   1.6%
VSS  1.00   191.0 mW  10.19 mV  10.19   0.85%   1.6%
VDD  1.25   239.0 mW  16.11 mV  16.74   1.40%   2.0%
VSS  1.25   239.0 mW  12.72 mV  12.73   1.06%   2.0%
===  =====  ========  ========  ======  ======  ======

``make ir-bad CHECK_ODB=build/flow/place.odb``, with one pad per rail on the
south edge, failed as it should::

    FAIL VDD drops 7.61% at 1.00 times full load, over 1.6%
    FAIL VSS drops 7.13% at 1.00 times full load, over 1.6%
    FAIL VDD drops 9.51% at 1.25 times full load, over 2.0%
    FAIL VSS drops 8.91% at 1.25 times full load, over 2.0%

``make ir CHECK_ODB=build/flow/place.odb`` at d36e100, with the parasitics
step and the pad list of the bad case by name, gave the same four figures.

The power includes the pads (142 mW at full load), so the drops are
pessimistic. The worst drop lies in the middle of the core's east half, at the
resolve and grant logic, furthest from the six pad pairs. The maps are
``ir_place_VDD_1p00.png``, ``ir_place_VSS_1p00.png``, ``ir_place_VDD_1p25.png``
and ``ir_place_VSS_1p25.png`` in this folder, drawn by scripts/check_ir.py.

Placed design of eab8464
------------------------

The same scripts (1b8c0c0 for power, 24c9046 for the IR check, without its
later parasitics step) ran in a clean export of eab8464, the main line after
the timing and testbench merges, on the ``place.odb`` of its flow run (scan
chains stitched). This also shows that the checks run from a checkout with
the installed tools alone. Every bench run passed on the netlist, and 368,707
of 368,783 pins were annotated.

=====================  ========  ========
Figure                 Measured  Limit
=====================  ========  ========
reset-x                0 of 109  none
idle power             65.6%     15%
partial power          86.7%     40%
VDD, full load         0.98%     1.6%
VSS, full load         0.92%     1.6%
VDD, 1.25 times        1.23%     2.0%
VSS, 1.25 times        1.15%     2.0%
=====================  ========  ========

Placed design of 7ff6140, with the clock gating
-----------------------------------------------

``make power CHECK_ODB=build/flow/place.odb`` on the placement of 7ff6140,
which has 92.1% of flip-flops behind clock gates. Every pin but the 76 bond
pads was annotated (379,181 of 379,257)::

    workload     window    cells      seq     comb    clock     SRAM     pads
                     us       mW       mW       mW       mW       mW       mW
    workload      40.00   32.555   18.028   11.741    2.788    1.128  140.340
    idle          12.00   15.206   11.477    1.947    1.782    0.003  135.397
    partial       25.44   25.238   14.607    8.153    2.477    0.229  135.773
    FAIL idle standard-cell power 46.7% of full load, over 15%
    FAIL partial standard-cell power 77.5% of full load, over 40%

The gating took idle from 65.6% to 46.7% of full load, but both targets are
still missed. Sequential power is most of the idle figure (11.5 of 15.2 mW):
the receive ports run on every idle cell, and the flip-flops behind the
gates still draw internal power on the clock pins of their gates' leaf
nets. The next RTL work on power starts from the per-instance table
(build/power/idle.instances.tsv of this run is not kept). Clocks are ideal
here, so the clock tree's power is not in these figures.

Not checked
-----------

These figures come before the clock tree, routing and fill. Clock tree power,
routed parasitics and the decap cells will change both power and drop, so
every check must run again on ``build/flow/final.odb``.

Idle and partial-load power in the RTL
======================================

The specification allows idle standard-cell power of at most 15% of full
load, and at most 40% at 25% unicast. On the placement of 3931d32 the check
measured 47.2% and 77.4% (runs/power_measurement.rst, which also shows that
the check charges the flip-flops behind a closed gate nothing). The changes
below were made in the order of the per-instance table, biggest contributor
first. Every figure comes from ``python3 scripts/check_power.py --odb
PLACE --out OUT --threads 4``, which is ``make power CHECK_ODB=PLACE`` with
four threads, on the placement of the commit named
(``FLOW_THREADS=4 make -f flow/flow.mk place``, copied aside before the next
run). Clocks are ideal and parasitics estimated from placement.

Cause
-----

The idle figure of 3931d32 was 15.2 mW, of which 11.5 mW was sequential.
By unit, from the per-instance table:

==========================  =======  ======================================
Group                       Idle mW  Why it was clocked or toggled
==========================  =======  ======================================
receive ports               5.68     the 40-bit delineation window shifted
                                     on every nibble of every idle cell, and
                                     the data pins of the 1056 FIFO word
                                     flops followed it
transmit ports              3.01     the framer's 28-bit shift register
                                     shifted the idle cell's bytes, the FIFO
                                     pointer synchronizers ran
ingress                     2.28     33 flops per port without a gate (pass
                                     pulses, offer and status registers) and
                                     52 gates per port on the root clock
logic and buffers           2.30     the window's HEC tree, the input and
                                     output delay lines, the clock muxes
clock gates                 1.43     610 gates clocked straight from a root
==========================  =======  ======================================

The 25% unicast run (24.9 mW) added the switch units to this. Most passes of
a slot carry no copy at that load, yet the resolve loop sorted, trapped and
concentrated 16 empty elements in each, which took about 4.5 mW of logic at
the resolve cluster and 1.1 mW in the sorter's bank and partner choices.

Fix
---

==========  ===============================================================
Commit      Change
==========  ===============================================================
c9d4896     The receive window shifts only while hunting, over the header
            span of each cell and through a forwarded cell.
2092f87     The transmit framer takes the idle cell's nibbles from the
            position, so the shift register loads only for copies.
e524224     Each FIFO's write side stops its read pointer synchronizer while
            it sees the FIFO empty and does not write (the read pointer
            cannot pass the write pointer).
8a20351     Each port's ingress has a clock gate. It closes after a pass's
            taken bits while the port holds no cell, assembles none and has
            no word, lookup, out-of-service output or BIST. The input stage,
            word count and selection count stay on the core clock.
ec309ec     The sorter skips a pass with neither a new copy nor a lane copy,
            and the defer table is cleared as that pass's trap would have
            left it.
90f4216     The transmit FIFO pointers load only on a clear or a move, so
            that synthesis gates them.
d78633d     The upper four bits of the receive and transmit nibble positions
            load only on a carry, a wrap or a resynchronization.
bdba7be     The transmit FIFO's read side runs its write pointer
            synchronizer only through a copy and in the two nibbles before
            each start decision, the only places where the framer reads
            the count.
==========  ===============================================================

The specification's Clock gating section describes the gates and the rules
they keep. No behaviour at the pins or registers was meant to change. The
bench passed on the trees of 8a20351, 90f4216, d78633d and bdba7be
(``make bench JOBS=3``, 12 runs, 7547 kcps, latency 2282 ns each time), and
every gate-level run of the power check passed on its netlist.

Results
-------

The placement was rebuilt at 8a20351 (the first five changes), d78633d and
bdba7be. The last run printed::

    workload      40.00   32.978   17.546   11.844    3.591    1.956  138.747    100.0%
    idle          12.00    4.992    3.209    0.940    0.843    0.003  134.745    100.0%
    partial       26.50   15.272    8.347    4.543    2.383    0.149  135.143    100.0%
    idle standard-cell power is 15.1% of full load (limit 15%): missed
    partial standard-cell power is 46.3% of full load (limit 40%): missed

==========================  ========  ========  ========  ========
Figure                      3931d32   8a20351   d78633d   bdba7be
==========================  ========  ========  ========  ========
full load, mW               32.21     32.89     32.91     32.98
idle, mW                    15.20     5.53      5.25      4.99
25% unicast, mW             24.94     19.33     15.42     15.27
idle ratio                  47.2%     16.8%     15.9%     15.1%
25% unicast ratio           77.4%     58.8%     46.9%     46.3%
flip-flops behind a gate    92.1%     96.2%     96.8%     97.2%
==========================  ========  ========  ========  ========

The gating share is from ``make gating-check`` on the synthesis of each
commit (15,944 of 16,411 flip-flops at bdba7be). By group, from the
per-instance tables (mW):

==================  =======  =======  =======  =======  =======  =======
Group               Idle               25% unicast       Full load
------------------  ----------------  ----------------  ----------------
commit              3931d32  bdba7be  3931d32  bdba7be  3931d32  bdba7be
==================  =======  =======  =======  =======  =======  =======
receive ports       5.68     1.75     5.64     2.72     5.83     5.74
transmit ports      3.01     0.82     2.99     1.43     3.61     3.41
ingress             2.28     0.15     2.63     1.81     3.89     3.90
resolve loop        0.00     0.00     1.57     0.78     1.94     1.92
logic and buffers   2.30     1.17     8.29     4.77     12.01    12.08
clock gates         1.43     0.64     2.12     2.18     2.41     3.39
==================  =======  =======  =======  =======  =======  =======

Full-load power hardly moved, because at full load the windows, shift
registers and sorter all work. The clock gates' own share at full load rose
by 1.0 mW, because the port gates put each port's inferred gates behind a
second gate, and under traffic both run.

Both targets are still missed. The idle figure is 45 uW over its limit of
4.95 mW. What remains is line logic that must run on idle cells: the input
and output delay lines and clock muxes (0.6 mW of the logic group), the
nibble capture and launch registers (0.46 mW), both nibble positions
(0.44 mW), the receive FIFO's write pointer and status synchronizers
(0.46 mW), and 880 clock gates whose own clock pins run (0.64 mW). The 25%
unicast figure keeps the switch units running for most of the window: the
ports holding a cell keep their gate open, the switch gate stays open while
any port holds one, and the resolve cluster still runs about 0.8 mW of
sequential power.

Placed timing moved with the placements rather than with the changes. The
worst ``core_clk`` register slack was -0.119 ns at 3931d32, -0.253 ns at
8a20351, -0.113 ns at d78633d and -0.461 ns at bdba7be, whose worst path
runs from the transmit port's acknowledge register through the out-of-service
bits to port 7's buffer, which the last change did not touch. The transmit
data budget stays missed as before (-2.34 ns at bdba7be, -2.34 ns at
3931d32, ideal clocks).

``make power-bad CHECK_ODB=build/flow/place.odb`` on the placement of
bdba7be still fails as it must, with the idle row measured under full load::

    FAIL idle standard-cell power 100.0% of full load, over 15%
    FAIL partial standard-cell power 46.3% of full load, over 40%
    power check failed on idle_under_traffic as it should

``make reset-x`` at bdba7be passes with the nine clock gates now probed
(125 control signals, none unknown).

``make mutants JOBS=3`` on the RTL of bdba7be passed, with fewer mutants
caught than the 27 of 30 and 19 of 20 of a3cd1b8 (the campaign draws its
mutants from the changed RTL)::

    PASS  mutants      2 of 2 items passed, 1020 s
    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

Survivor 91 lies in the new port gate (``rtl/csw_ingress.sv`` line 220,
the value after ``port_clock_on <= 1'b0`` stuck at 0). As read, it lets the
gate close in any idle cycle instead of only after a pass's taken bits, so a
pass pulse can freeze in an empty port. No bench run shows a difference,
which means the rule that the gate closes only at rest is kept by the design
and not by a test. The other survivors (14, 19, 27, 29, 103, 107) lie in
logic that these changes did not touch.

Not checked
-----------

The figures are before the clock tree and routing, and no database with a
tree has been measured. The port gates' enables come from registers that
the clock tree script places beside the gates at the ``core_clk`` entry, so
the ports' idle flags then travel from the port strips to the north band
within a cycle. This path has not been timed after the clock tree. The
gated synchronizers need their enables listed as ``gated_by`` once the
sign-off crossings check is configured. No design review was held for the
port gates and the skipped passes.

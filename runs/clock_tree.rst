Clock trees
===========

Runs: ``make -f flow/flow.mk cts`` at four threads on the baseline
placement of commit 24f00e7 (copied into the build folder), one run after
each change below, and tree trials that stop after the tree
(``flow/cts.tcl`` without its repair steps). Latencies are the rising-edge
network latencies that ``report_clock_latency`` gives at the slow corner
(1.08 V, 125 C) with placement parasitics. Setup is the worst ``core_clk``
register slack from ``report_setup`` right after the tree, before repair.

The trees start at the pads. ``core_clk`` enters at the north edge above the
connection table, so the root gate (``u_switch_clock_gate``) and its enable
register are held at the entry, west of the table's halo, and the root gate
drives its own trunk through a ``sg13g2_buf_16``. The tree builder works on
the pad's net, the two clock mux outputs and every inferred gate's output.
The SRAM clock pins are taken off before the tree and hung on a buffer of
their own, driven from the parent net of the nearest leaf of the ungated
register tree.

First tree, buffers every 100 um
--------------------------------

The tree builder put the root gate on one of its leaves and moved it 2.8 mm
away from the entry, and its H-tree repeated a ``sg13g2_buf_16`` every
100 um. Each costs about 0.11 ns, so the run from the north entry to the far
corner of the core, about 4.4 mm, took over 2 ns of buffers alone::

    2.28    5.77 latency
            3.49 skew
    0.524    1.928 ^ wire57740/X (sg13g2_buf_16)
    0.110    2.658 ^ clkbuf_1_1_0_core_clk_core_regs/X (sg13g2_buf_16)
    0.113    2.785 ^ clkbuf_1_1_1_core_clk_core_regs/X (sg13g2_buf_16)

Fixes, one run each: repeaters 400 um apart, then 800 um apart; the root
gate held in place (``FIRM``) through the tree builder and moved to the pad's
net after it; a ``sg13g2_buf_16`` at the root gate's output, which had
driven 0.125 pF itself (0.76 ns); gates with at most eight registers within
80 um drive them directly (428 of 805 gates), which saves the two buffer
stages that the builder adds even for four sinks; clock wires estimated on
Metal3 and Metal4, where global routing keeps them, in place of the
platform's 2.49 ohm/um.

Repeaters 1600 um apart were tried as well and rejected: the insertion delay
fell by 0.03 ns and setup lost 0.15 ns.

=======================================  ==========  ========  ========  ===========
Tree                                     core_clk    rx_clk    tx_clk    Setup
=======================================  ==========  ========  ========  ===========
100 um, root gate moved off              5.77 ns     3.19 ns   3.41 ns   -1.613 ns
400 um                                   5.23 ns     2.96 ns   3.10 ns   -1.092 ns
800 um, root gate held                   4.52 ns     2.77 ns   3.02 ns   --
800 um, direct gates, Metal3/4 estimate  3.54 ns     2.49 ns   2.82 ns   -0.723 ns
1600 um, direct gates, Metal3/4          3.51 ns     2.48 ns   2.91 ns   -0.870 ns
=======================================  ==========  ========  ========  ===========

The first three rows use the platform's clock wire estimate, the last two
the Metal3 and Metal4 one, so part of the last step is the estimate and not
the tree. The routed figures are in routing.rst.

What is left in the insertion delay
-----------------------------------

The latest registers sit behind two gates: the root gate and an inferred
gate in the switch units, whose three largest groups have 144 to 368
registers. Their path is the pad (0.55 ns), the root gate and its buffer
(0.47 ns), three trunk repeaters to the centre of the switch units
(0.6 ns), the H-tree (0.9 ns), the inferred gate (0.23 ns) and its own tree
(0.54 ns). Ungated registers arrive between 2.3 and 2.8 ns. About 1,100
registers arrive after 3.2 ns.

The scan enable
---------------

``scan_en_core`` reached 16,865 pins with no buffer, because case analysis
holds ``scan_en`` at 0 in the functional constraints and ``repair_design``
passes over a constant net. The clock tree step lifts the constant for one
``repair_design`` (3,001 buffers), so that the net meets the fanout limit of
8 and global routing does not carry a 16,865-pin net.

Pin timing and the delay chains
-------------------------------

``make -f flow/flow.mk ports`` times the pins with one corner loaded at a
time on the repaired tree of commit a598676, placement parasitics::

    slow rx_data_hold: worst slack 1.709 ns, through 4 delay stages of 2.159 ns together
    fast tx_data_hold_falling: worst slack 1.105 ns, through 7 delay stages of 1.823 ns together
    slow tx_data_setup: worst slack -1.948 ns, through 7 delay stages of 4.837 ns together, met with 3 fewer stages of 0.691 ns

The receive chain of four stages meets hold at the slow corner with 1.7 ns
to spare, and setup with 2.5 ns. The transmit chain of seven stages meets
the falling-data hold at the fast corner with 1.1 ns to spare, but its
4.8 ns at the slow corner, on top of a 2.2 to 2.5 ns tree at the launch
registers, misses setup at the pins by 1.95 ns. Four stages would give
about +0.12 ns of setup at slow and +0.32 ns of falling hold at fast (0.26 ns
a stage at fast), so the transmit chain should have four stages with this
tree. The RTL is unchanged here.

Open
----

* The ``core_clk`` insertion delay is 3.54 ns at most on the estimate, over
  the 3.5 ns limit, on registers behind two gates.
* ``scripts/check_clocks.tcl`` fails on the gated share (71.9%, target 90%),
  as expected until the RTL gates more registers.
* Hold is repaired in the functional mode only; shift-mode hold through the
  clock muxes' ``core_clk`` leg was not looked at.

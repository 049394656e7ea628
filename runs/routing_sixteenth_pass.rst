Routing, sixteenth pass: clock repair stage on the fifteenth pass's routed database
================================================================================

Runs of 2026-12-25. The pass is the fifteenth pass
(``runs/routing_fifteenth_pass.rst``) up to its repair stage, whose
database ``8_eco.odb`` is kept, followed by the new clock repair stage
(``flow/clock_eco.tcl``, ``make -f flow/flow.mk clock_eco``) and the rest
of ``make signoff``. No file that the stages up to the repair stage read
differs between 558ec16 and the stage's commits, so the fifteenth pass's
build folder was copied into a clean clone with its files dated in stage
order, and make started at the new stage:

::

    FLOW_THREADS=11 make -f flow/flow.mk build/flow/8_clock_eco.odb

first at 03:21 (0edc1f8); the stage that the pass keeps ran at ecaadda
from 05:13. Figures are at the slow corner unless named.

What the fifteenth pass's trees showed
--------------------------------------

The fifteenth pass's record run fell short on the clock trees:
``rx_clk`` insertion 5.267 ns and ``tx_clk`` 3.939 ns at slow (against
4.145 and 3.751 ns before the RTL repairs), 74 clock pins over 150 ps of
slew at typical (against 67), and hold at slow -0.874 ns at a receive pin
register (against -0.438 ns), whose clock arrives late with the receive
tree. Each tree was traced from its pad to its latest register on the
record run's slow extraction (a Tcl script in a scratch folder, outside
the repository; it reads ``final.odb``, the functional SDC and the SPEF):

::

    rx_clk, latest register u_core.g_port[4].u_rx_port.u_fifo.memory[56]_reg/CLK
      pin                                         cell           arrival  slew   net cap
      u_core.u_rx_clock_mux.u_cell/A0             sg13g2_mux2_2  0.511    0.232  0.078 pF
      clkbuf_0_..rx_clk/A (270 um north)          sg13g2_buf_16  1.708    1.263  0.362 pF
      clkbuf_1_0_0_..rx_clk/A (794 um south)      sg13g2_buf_16  3.180    1.757  0.981 pF
      clkbuf_2_1__f_..rx_clk/A                    sg13g2_buf_16  3.657    0.106  0.053 pF
      clkbuf_leaf_4_..rx_clk/A (506 um north)     sg13g2_buf_16  4.313    0.801  0.712 pF
      _120935_/CLK (clock gate)                   sg13g2_slgcp_1 4.643    0.067
      ... two buffers ...
      memory[56]_reg/CLK                                         5.267    0.137

    tx_clk, latest register u_core.g_port[0].u_tx_port.u_framer.shift_data[0]_reg/CLK
      u_core.u_tx_clock_mux.u_cell/A0             sg13g2_mux2_2  0.604    0.330  0.147 pF
      clkbuf_0_tx_clk_forward/A (620 um south)    sg13g2_buf_16  1.965    1.402  0.387 pF
      clkbuf_1_1__f_tx_clk_forward/A              sg13g2_buf_16  2.557    0.314  0.321 pF
      clkbuf_leaf_1_tx_clk_forward/A              sg13g2_buf_16  3.068    0.481  0.532 pF
      ... clock gate and two buffers ...
      shift_data[0]_reg/CLK                                      3.939    0.141

The two clock muxes, which select ``core_clk`` in test mode, drove the
wire to their trees' root buffers themselves, 0.91 ns (rx_clk) and 0.98 ns
(tx_clk) of delay in a sg13g2_mux2_2. Below them the receive tree's root
net (0.981 pF) took 0.93 ns from its driver to its far load, and the root
net of the receive pin registers' tree (``clknet_0_..rx_clk_regs``,
0.750 pF) took 0.72 ns to the half of the pin registers that it reaches
last: those registers arrived at 4.2 to 4.5 ns, the others at 3.0 ns.
None of these nets was under the trunk rule.

The 74 clock pins over 150 ps at typical (sign-off's ``clocks`` slew item)
sat on 19 leaf nets, 18 of them driven by a sg13g2_buf_16, with loads up
to 1.4 mm from their driver and 0.2 to 0.55 pF each: the slew came from
the wires' resistance, which a larger driver does not cure.

Trials of the trunk rule on the receive trees (0edc1f8 to 133eeda)
--------------------------------------------------------------------

The stage was first written with three changes: the mux buffers, the
trunk rule (``clock_trunk``, three times width and spacing on Metal3 to
Metal5) on the receive trees' nets from the rx_clk mux down while they
drive only buffers, and the rule on every clock net with a register or
macro clock pin over 0.14 ns at typical. A dry run of its edits on
``8_eco.odb`` (a copy of the script cut before global routing, in a scratch
folder) chose 119 nets for the third change with every load pin counted,
most of them for the inputs of clock buffers and clock gates, which
sign-off's slew item does not count; the rule was narrowed to register and
macro clock pins, clock gates left out, which chose 24 nets, with 16
receive tree nets: 40 nets new to the rule. Four runs followed:

=========  =================================================  =========================================
commit     run                                                result
=========  =================================================  =========================================
0edc1f8    every router call lays all 109 nets under the      call 1: 12,942, 4,430, 3,797, 740, 349,
           rule from nothing, nine rounds a call              155, 108, 60 violations; the ninth round
                                                              ("guides tiles") ran one worker alone for
                                                              over 10 minutes; stopped at 04:16
731aa0d    only the 40 new nets from nothing, eight rounds    call 1: 9,352 ... 103, 65; calls 2 and 3
                                                              left 65 each (34 Metal2 spacing, 31
                                                              shorts, 62 of them at x 1,200 to 1,300
                                                              um, y 1,500 to 1,650 um); stopped after
                                                              writing its routed database
944b461    goes on from that database and spreads the cells   stopped at once: STA-0126 (the padding
           beside the violations                              took database instances)
133eeda    the same, mended                                   spread round 1: 65 violations, 58 cells
                                                              spread, 169 nets routed again; stopped
                                                              in its router call at 05:12 on the
                                                              preview below
=========  =================================================  =========================================

A preview of 731aa0d's routed database (before spreading), extracted at
typical by ``flow/extract_opens.tcl`` and traced with the script above in
a scratch folder, put the latest register clock pin of ``rx_clk`` at
3.383 ns, ``tx_clk`` at 1.926 ns and ``core_clk`` at 2.768 ns at typical,
against 3.622, 2.554 and 3.104 ns on sign-off's typical extraction of the
fifteenth pass. From the rx_clk mux's input to the root buffer's input took
0.311 ns at typical through the new buffer (1.197 ns at slow on the fifteenth pass). Behind the root
buffer, though, the receive root net
``clknet_0_u_core.g_port[0].u_rx_port.rx_clk``, now under the rule, still
took 0.99 ns from its driver to its far load at typical (0.93 ns at slow
before), and the leaf net behind it 0.49 ns. A decode of its wires (an OpenROAD
Python script in the scratch folder) found 4,922 um of wire, 1,027 um of
it default-width Metal2 and 2,374 um Metal5, against 4,677 um with 163 um
of Metal2 on ``8_eco.odb``; the flow's typical extraction gave it 7.87
kOhm of resistors against 4.44 kOhm on ``8_eco_check.spef``. The rule
covers Metal3 to Metal5 only; why the router took Metal2 was not traced
further. The slowest clock pin's net (``clknet_2_3__leaf__056738_``) read
0.725 ns of load slew there against 0.617 ns before (different
extractions). The rule was therefore taken off by default (ecaadda,
``CLOCK_ECO_TRUNK=1`` keeps the trial) and the trial's runs were stopped.

The clock repair stage (ecaadda)
--------------------------------

The stage that the pass keeps buffers the two clock muxes and sizes up
the two sg13g2_buf_8 drivers among the slow-pin nets:

::

    8_clock_eco_before: core_clk latest register clock pin at 3.104 ns
    8_clock_eco_before: rx_clk latest register clock pin at 3.622 ns
    8_clock_eco_before: tx_clk latest register clock pin at 2.554 ns
    8_clock_eco_before: 74 register clock pins over 150 ps of slew
    8_clock_eco: u_core.u_rx_clock_mux.u_cell now drives clock_mux_buffer63101, which drives clock_mux63100 to 2 loads
    8_clock_eco: u_core.u_tx_clock_mux.u_cell now drives clock_mux_buffer63102, which drives clock_mux63101 to 2 loads
    8_clock_eco: clkbuf_2_0__f__057138_ sized from sg13g2_buf_8 to sg13g2_buf_16
    8_clock_eco: clkbuf_3_6__f__057338_ sized from sg13g2_buf_8 to sg13g2_buf_16
    8_clock_eco: 8 nets routed again
    Number of violations = 369, 253, 248, 10, 2, 2, 0
    8_clock_eco: routing call 1 left 0 violations
    8_clock_eco: before round 1, 1 antenna nets and 34 open nets: {u_core.g_port[0].u_ingress.port_clk} ...
    8_clock_eco: round 1, 1 antenna pins, 1 diodes, 34 open nets, 35 nets routed again
    Number of violations = 3858, 116, 35, 6, 6, 0
    8_clock_eco: before round 2, 0 antenna nets and 0 open nets:
    8_clock_eco: 0 routing violations, 0 nets over the antenna ratio
    clock_eco: 1553 s

(the "before" figures are at typical on sign-off's extraction of the
repair stage's final database, ``build/signoff/eco_parasitics``,
``parasitics`` 3 of 3 passed, 312 s). The router's first call kept the
routes of the 69 nets under the trunk rule and broke 34 of them, with no
violation counted, as the repair stage's comments foresee; the open check
found them and the first round laid them again from nothing.

The receive tree on the pass's final database, traced as above on the
slow extraction of a sign-off run of the timing groups
(``signoff run --only parasitics,slack,clocks,electrical -j 4``, run
beside the GDS stage on the same ``final.odb`` as the record run):

::

    rx_clk, latest register u_core.g_port[4].u_rx_port.u_fifo.memory[56]_reg/CLK
      pin                                         cell           arrival  slew   net cap
      u_core.u_rx_clock_mux.u_cell/A0             sg13g2_mux2_2  0.511    0.232  0.078 pF
      clock_mux_buffer63101/A                     sg13g2_buf_16  0.793    0.102  0.019 pF
      clkbuf_0_..rx_clk/A                         sg13g2_buf_16  1.000    0.110  0.143 pF
      clkbuf_1_0_0_..rx_clk/A (794 um south)      sg13g2_buf_16  2.181    1.761  0.981 pF
      clkbuf_2_1__f_..rx_clk/A                    sg13g2_buf_16  2.659    0.106  0.053 pF
      clkbuf_leaf_4_..rx_clk/A (506 um north)     sg13g2_buf_16  3.314    0.801  0.712 pF
      ... clock gate and two buffers ...
      memory[56]_reg/CLK                                         4.269    0.137

From the mux's input to the root buffer's input now takes 0.49 ns against
1.20 ns. The rest is as before: the root net still takes 0.93 ns from its
driver to its far load, and the leaf net behind it 0.41 ns. Both run
between the port rows of the west column, where the eight port buffers
stand at x 400 to 816 um, 191 um tall with about 285 um between them
(macro boxes read from ``8_clock_eco.odb``): the root buffer at (497,
2306) um lies between port 4's and port 3's buffers and its far load at
(497, 1512) um between port 6's and port 5's, so a straight run would
cross port 4's and port 5's buffers, whose abstracts obstruct Metal1 to
Metal4;
the net has 4.7 mm of wire (2.5 mm of it Metal5, decoded on
``8_eco.odb``) for the 794 um between the root buffer and its far load.
The receive tree's remaining insertion comes from there. The trunk rule
on the wire did not mend it (above); a tree whose upper levels stand
clear of the port buffers' column might, which would take the next pass
from the clock tree stage on.

GDS, own checks and the record run
----------------------------------

The GDS stage (``gds: 1197 s``) ran by make in the clone from 05:39,
with the own checks of ``make signoff``'s loop beside it and the record
run after it, by scripts with the Makefile's commands (``make $target
JOBS=5`` for each own check; ``signoff run signoff/csw_chip.toml -j 8
--record --out build/signoff/full``; then ``make -f flow/flow.mk
clocks-check`` with the record run's slow SPEF):

=================  ==========================================================
Own check          Result
=================  ==========================================================
floorplan-check    pass, 39 of 39 (utilization 0.571)
scan-check-final   pass: 8 chains of ``final.v`` shift out after exactly
                   2,107, 2,107 and six times 2,106 cycles
gating-check       pass, 16,433 of 16,850 flip-flops behind a gate (97.5%)
reset-x            pass, no unknown value on 130 control signals
internal-check     pass, 12 runs
power              fail: idle 23.2% (13.191 of 56.975 mW, clock 8.881 mW),
                   partial 50.4% (28.719 mW, clock 17.277 mW)
ir                 pass: VDD 1.00% and 1.25%, VSS 0.91% and 1.13%
routing-check      pass: every signal wire and via on Metal1 to Metal5
clocks-check       fail: insertion core_clk 4.381 ns, rx_clk 4.269 ns
                   (tx_clk 2.902 ns passes), receive pin registers within
                   0.822 ns of their mean (0.3 ns), transmit 0.178 ns
=================  ==========================================================

The record run (05:59 to 07:39) reads::

    SIGNOFF OPEN csw_chip (not signed off): 26 passed; open: slack, clocks, electrical;
      not applicable: lock, frozen, rebuilt, levels, record

with design, size, placement, structure, bench, antenna, grid, crossings,
equiv, coverage, parasitics, corners, exceptions, constrained, sdc,
power, routing, ir, macros, rtl, gatesim (24 of 24), mutants, drc (3 of
3), lvs (25 of 25), goals and faults (12 of 12) passing. Its open items,
against the fifteenth and fourteenth passes' record runs:

======================================  =================  =================  =================
Figure                                  sixteenth pass     fifteenth pass     fourteenth pass
======================================  =================  =================  =================
setup at slow                           -2.247 ns, 1,415   -2.248 ns, 1,434   -11.808 ns, 3,631
setup at typical                        +1.887 ns          +1.886 ns          -2.498 ns, 4
hold at slow                            -0.040 ns, 2       -0.874 ns, 22      -0.438 ns, 11
hold at typical                         -0.142 ns, 26      -0.439 ns, 44      --
hold at fast                            -0.210 ns, 109     -0.226 ns, 136     -0.262 ns, 139
recovery at slow                        -0.301 ns, 46      -0.331 ns, 48      -0.591 ns, 109
shift-mode hold at slow                 -0.945 ns          -1.953 ns          -2.238 ns
slew / capacitance pins at slow         97 / 43            97 / 43            713 / 149
clock pins over 150 ps at typical       69 (617 ps)        74 (617 ps)        107
receive pin registers' skew at slow     1.264 ns           1.267 ns           1.069 ns
transmit pin registers' skew at slow    0.468 ns (pass)    0.687 ns           0.572 ns
shift-mode core_clk port skew at slow   1.921 ns           2.769 ns           2.072 ns
======================================  =================  =================  =================

The worst hold at slow has moved from a receive pin register (from
``rx_data[17]``) to port 3's ingress: two endpoints miss, the worst from
``eligible_held[35]_reg`` into a scan input (``_121670_/SCD``, -0.040
ns). The receive
pin registers' skew stays, since the mux buffer moved them all alike.
The record run's items equal those of the sign-off run of the timing
groups above, item for item. ``runs/signoff.csv`` is the record run's.

Against the figures that the fourteenth pass and the runs before the RTL
repairs gave, the pass is no worse in setup at slow (-2.247 against
-5.710 ns before the repairs), ``core_clk`` and ``tx_clk`` insertion
(4.381 and 2.902 against 5.373 and 3.751 ns), slew and capacitance pins
(97 and 43 against 382 and 131), hold and recovery at every corner, open
nets, antenna nets, DRC and LVS. It is short in two: ``rx_clk`` insertion
4.269 ns against 4.145 ns, and 69 clock pins over 150 ps at typical
against 67.

Trial: repeaters in front of slow clock loads (57f0f5d)
-------------------------------------------------------

A second round of the stage, outside the pass's build (a clean clone of
57f0f5d with its own build folder holding a copy of ``8_clock_eco.odb``),
ran from 05:55:

::

    CLOCK_ECO_INPUT=8_clock_eco CLOCK_ECO_STAGE=8_clock_eco2 CLOCK_ECO_REPEAT=1 \
      CLOCK_ECO_SPEF_DIR=<the timing groups' sign-off run>/parasitics openroad ... flow/clock_eco.tcl

at 6 threads and at the lowest priority beside the record run and CI. It
put a sg13g2_buf_16 in front of the slow loads of 47 clock nets (21 of
them before register pins over 0.14 ns at typical, 26 before clock gate or
buffer inputs over 0.40 ns only) and routed 94 nets again. Its router
calls left 5 violations each (first call 4,130, 827, 636, 142, 37, 9, 5,
5), its first spread round moved 30 cells beside them and left the same
5, and its second spread round (25 cells) was stopped at 08:18, since it
was not converging and the session's time was out. It gave no timing and
is not part of the pass.

Clock-tree power of the routed third pass
=========================================

The routed third pass (RTL of 3d8c47a, flow of 8d845ea) clocks 16,411
flip-flops from three pads. ``core_clk`` enters at the north edge and feeds a
free-running tree, the switch root gate, and the eight port ingress gates,
which in this pass hang on leaves of that tree. ``rx_clk`` and ``tx_clk``
each pass a clock mux at their entry and feed one tree that spans all eight
ports. Synthesis inferred 871 further gates, so 97.2% of the flip-flops sit
behind a gate. The tree stage built trees on 701 nets, and the routed netlist
holds 4,234 buffers on clock nets (4,175 from the tree builder, 48 repeaters
on long clock wires, ten SRAM clock buffers and the root gate's buffer),
every one of them a ``sg13g2_buf_16``, and 1,223 dummy loads.

The project's power check on this database (``python3
scripts/check_power.py --odb build/flow/final.odb --out build/power``, in
``build/power/summary.txt``) printed::

    workload      40.00   60.666   17.454   13.356   29.862    1.958  138.438    100.0%
    idle          12.00   14.868    3.156    0.971   10.741    0.003  134.447    100.0%
    partial       26.50   34.703    8.268    4.966   21.475    0.149  134.842    100.0%
    idle standard-cell power is 24.5% of full load (limit 15%): missed
    partial standard-cell power is 57.2% of full load (limit 40%): missed

Before the tree was built, on the placement of bdba7be with ideal clocks,
the same check gave 15.1% and 46.3% (runs/power_idle.rst). From that
placement to the routed database the figures rose by 27.7 mW at full load,
9.9 mW in idle and 19.4 mW at 25% unicast, almost all of it in the clock
column (26.3, 9.9 and 19.1 mW).

Workloads
---------

The check's three runs match the requirements' definitions. In every window
all three clocks run at their full rate, because the receive lines carry idle
cells and the transmitters send them. The idle SAIF
(``build/power/idle.saif``) counts 2,880 ``core_clk`` transitions and 2,400
each of ``rx_clk`` and ``tx_clk`` in its 12 us.

==============  ==========================  ===================================  ===================
Workload        Requirement                 Bench run and window                 Load in the window
==============  ==========================  ===================================  ===================
full load       all ports at line rate, a   ``+test=workload``, 25 to 65 us      line rate
                third multicast, fanout     after the first cell boundary
                up to 8
idle            idle cells only             ``+test=idle``, the 12 us after      no cell
                                            the IRQ_ENABLE write, all ports
                                            in SYNC
25% unicast     25% offered load, unicast   ``+test=partial``, 0 to 26.5 us      24.5%, 64 cells
                                            after the traffic start
==============  ==========================  ===================================  ===================

Note that the 25% unicast case holds eight cells per port and starts from an
empty switch, so the gate duty cycles measured in it carry some sampling
error. The forwarded clock drives ``u_pad_tx_clk_out``, whose 15.8 mW the
check counts with the pads, outside the standard-cell figure.

Where the clock power goes
--------------------------

The clock nets were traced from the three pads through buffers, muxes and
gates in ``build/flow/final.v``, and the power of every cell that drives one
was summed from ``build/power/NAME.instances.tsv``. A cell's switching power
includes its output net, so the buffers carry the wire and the clock pin
capacitance of the flip-flops they drive. The sums reproduce the check's
clock column to the microwatt. Wire capacitance is the routed figure from
``build/power/parasitics.spef``.

========  ========================================  =================  =======  =======  =======  =======
Clock     Section                                   Cells              Wire pF  Idle mW  25% mW   Full mW
========  ========================================  =================  =======  =======  =======  =======
core_clk  free-running tree from the pad            160 buf_16         10.98    5.657    5.657    5.657
core_clk  switch root gate and its tree             1 gate, 92 buf_16  6.52     0.002    3.226    3.277
core_clk  port ingress gates and their trees        8 gates,           17.15    0.014    4.942    8.258
                                                    220 buf_16
core_clk  inferred gates on the free tree           208 gates          0.89     0.391    0.425    0.513
core_clk  inferred gates below the switch gate      127 gates          0.44     0.001    0.270    0.359
core_clk  inferred gates below the port gates       416 gates          1.09     0.005    0.502    0.919
core_clk  trees below inferred gates                3,185 buf_16       94.59    0.043    1.092    3.403
core_clk  dummy loads                               982                --       0.156    0.259    0.333
rx_clk    free-running tree and mux                 74 buf_16          7.56     2.533    2.534    2.534
rx_clk    inferred gates                            80 gates           0.31     0.137    0.151    0.193
rx_clk    trees below inferred gates                369 buf_16         12.23    0.150    0.528    1.678
rx_clk    dummy loads                               228                --       0.003    0.004    0.005
tx_clk    free-running tree and mux                 55 buf_16          3.49     1.537    1.537    1.537
tx_clk    inferred gates                            40 gates           0.21     0.073    0.093    0.166
tx_clk    trees below inferred gates                79 buf_16          0.74     0.007    0.225    1.002
tx_clk    dummy loads                               13                 --       0.029    0.029    0.029
total                                                                  156.4    10.741   21.475   29.862
========  ========================================  =================  =======  =======  =======  =======

In idle 9.73 mW of the 10.74 mW is the three free-running trees. At 25%
unicast the switch gate is open 98.5% of the window and the port gates 40%
to 76%, so their trees add 8.2 mW. No hold buffer sits on a clock net. The
SRAM clock pins hang on ten ``sg13g2_buf_16`` (0.020, 0.150 and 0.226 mW),
nine of them behind the switch or a port gate, and the macros' own power is
in the SRAM column.

Part of the clock's cost is booked outside the clock column. A flip-flop's
clock pin costs 0.0432 pJ of internal energy per cycle (the median over the
715 flip-flops whose data and output stayed still through the idle window),
and this sits in the sequential column. Multiplied by each flip-flop's clock
rate it gives these estimates:

========================================  =======  =======  =======
Flip-flop clock pins (estimate)           Idle mW  25% mW   Full mW
========================================  =======  =======  =======
``core_clk``, 263 free-running            1.364    1.364    1.364
``core_clk``, behind gates                0.076    3.135    6.003
``rx_clk``, 122 free-running              0.527    0.527    0.527
``rx_clk``, behind gates                  0.138    0.428    1.311
``tx_clk``, 82 free-running               0.354    0.354    0.354
``tx_clk``, behind gates                  0.026    0.294    1.281
total                                     2.486    6.103    10.841
========================================  =======  =======  =======

Counted together, the clock network and the clock pins take 13.2 mW of the
14.9 mW idle figure.

By port
~~~~~~~

The line-clock trees are shared by the eight ports. Their upper levels (45
buffers for ``rx_clk``, 44 for ``tx_clk``) serve several ports and cost
1.708 and 1.249 mW. Each port's own branch and gated trees cost:

====  ===========  ==========  ===========  ===========  ==========  ===========  ==============
Port  rx branch    rx branch   rx gated     tx branch    tx branch   tx gated     ingress gate
      buffers      mW          idle / 25%   buffers      mW          idle / 25%   tree 25% / full
====  ===========  ==========  ===========  ===========  ==========  ===========  ==============
0     4            0.121       0.035 0.080  1            0.021       0.010 0.028  0.855 1.144
1     4            0.095       0.038 0.099  1            0.019       0.011 0.052  0.687 1.031
2     2            0.046       0.037 0.086  3            0.070       0.010 0.052  0.502 0.965
3     5            0.134       0.034 0.080  1            0.020       0.010 0.037  0.450 0.967
4     3            0.079       0.035 0.059  1            0.030       0.011 0.045  0.371 0.933
5     4            0.122       0.034 0.094  1            0.020       0.011 0.057  0.595 0.905
6     4            0.083       0.034 0.097  2            0.040       0.010 0.024  0.740 0.980
7     4            0.145       0.034 0.074  2            0.069       0.010 0.023  0.648 1.187
====  ===========  ==========  ===========  ===========  ==========  ===========  ==============

The port gates were open for 75%, 67%, 52%, 47%, 40%, 66%, 76% and 55% of
the 25% unicast window, in port order.

What runs in idle
-----------------

The 467 flip-flops outside any gate run at their full clock rate:

==========  =====  =====================================================================
Clock       Flops  Groups
==========  =====  =====================================================================
core_clk    263    the ports' receive side in the core domain (136: FIFO write pointer
                   and status synchronizers, request and acknowledge), the transmit
                   ports' core side (40: ready, request, acknowledge), the ingress input
                   stage (20, among them ``in_valid`` and ``in_soc``), single control
                   and status bits of the lookup unit, registers, SPI, BIST and resets
                   (48), and 19 unnamed registers, among them the root gates' enables
rx_clk      122    nibble capture (32), the low delineation position bits (24),
                   delineation state and flags (64), reset synchronizers; also three
                   scan lockup latches
tx_clk      82     output delay-line registers (32), the low framer position bits (24),
                   reset and request handshake (24), reset synchronizers
==========  =====  =====================================================================

The receive front end must stay clocked for idle cells, and the transmitter
sends idle cells, so the ``rx_clk`` and ``tx_clk`` groups are needed as they
are. These gates open in the idle window:

===========================  =====  =====  ========  =========  ==============================================
Registers                    Gates  Flops  Clock     Open       Why
===========================  =====  =====  ========  =========  ==============================================
receive window               8      256    rx_clk    10.1%      the window shifts over the header of every
                                                                idle cell for its HEC check
receive header byte          8      64     rx_clk    2.8%       the header check of every idle cell
receive position high bits   8      32     rx_clk    13.2%      loaded on a carry of the low bits
receive error count          8      24     rx_clk    0.9%       once per cell
framer HEC byte              8      72     tx_clk    0.9%       once per idle cell
transmit FIFO pointer sync   8      64     tx_clk    1.8%       the two nibbles before each start decision
framer position high bits    8      32     tx_clk    13.2%      loaded on a carry of the low bits
SPI phase and bit count      2      8      core_clk  99.9%      ``rtl/csw_spi.sv`` reloads both in every cycle
                                                                while ``spi_cs_n`` is high (``else if
                                                                (!selected)``)
ingress selection count      8      24     core_clk  5.8%       steps at each pass, with no cell stored
held taken bits              1      64     core_clk  5.0%       loaded after every offer commit, six per slot,
                                                                although nothing is offered
copy network port order      1      6      core_clk  5.0%       as the taken bits
counters, slot registers     3      132    core_clk  0.8, 1.7%  once or twice a slot
===========================  =====  =====  ========  =========  ==============================================

The open gates cost about 0.45 mW of the idle figure, 0.20 mW in the trees
below them and 0.24 mW in the clock pins behind them. Almost all the rest of
the idle clock cost is the free-running trees (9.73 mW), the clock pins of
the 880 gates (0.62 mW) and those of the free-running flip-flops (2.25 mW,
estimated).

Why the trees cost this much
----------------------------

Every tree buffer is a ``sg13g2_buf_16``. The flow asks for it as
``-root_buf``, and the tree builder puts one at the root of each of the 713
nets it builds (713 ``clkbuf_0_*`` cells) and, as the trial with a smaller
root buffer below shows, uses the same cell for the H-tree levels of the
gate nets. It also inferred it as the sink buffer (``Sink buffer is
sg13g2_buf_16`` in ``build/flow/5_cts.log``). A ``sg13g2_buf_16`` takes
0.145 pJ of internal energy per cycle and loads its driver with 17 fF, where
a leaf drives four to eight clock pins of 2.9 fF and some tens of
femtofarads of wire. At 120 MHz one such buffer costs 17 uW
before its load, and the free-running ``core_clk`` tree, up to ten buffers
deep, has 160 of them.

The leaves are half full. 3,376 leaf buffers drive 16,400 clock pins, 4.9
each, and 1,855 of them drive exactly four, although clusters of eight are
allowed. On a gate net of 32 sinks the H-tree divides down to sub-regions of
four (net ``_054153_`` in ``build/flow/5_cts.log``), so it builds a root and
eight leaves where a root and four would do. The cluster size cannot go
above eight, because the sign-off electrical check holds clock buffers to
the Liberty fanout limit of eight. A trial tree with a cluster diameter of
100 um instead of 60 um (and smaller buffers) created 4,146 buffers against
4,161, so the diameter is not what leaves the clusters half full.

The free-running trees carry 22 pF of routed wire. Their sinks span
minimum trees of 19.8 mm (``core_clk``, 484 sinks), 7.5 mm (``rx_clk``, 205)
and 8.2 mm (``tx_clk``, 123), about 3.4, 1.3 and 1.4 pF at 0.17 fF/um. The
``rx_clk`` tree, an H-tree over a column 0.3 mm wide and 3.4 mm tall, has
about six times that length, and its 31 lowest leaves hold 3.8 flip-flops
and 91 fF each.

Savings behind a gate that is open at full load lower the full-load figure
more than the idle and 25% unicast ones, so they cut power but hardly move
the ratios. Both ratios fall only when always-running or partly-open cost
falls faster than full-load cost.

Changes and their savings
-------------------------

The what-if runs replaced cells in an analysis session on
``build/flow/final.odb`` with the check's parasitics and SAIF files
(typical corner, placement and wires unchanged), and timed the result at the
slow corner with the same parasitics and no OCV. Buffers were chosen as the
smallest whose output transition at typical stays under the target with
their routed load, and dummy loads were replaced with the smallest cell of
their kind. The trial trees ran the tree part of ``flow/cts.tcl`` of 2574e87
on the third pass's placement with other tree-builder options, with no repair
and no routing. Their power comes from a model (0.145, 0.077, 0.037 and
0.020 pJ per cycle for ``sg13g2_buf_16``, ``_8``, ``_4`` and ``_2``, 0.0148
pJ per clock cycle for a gate, switching from the placement wire estimate,
rates from the check's SAIF at each gate output) that reads 2 to 3% under
the check on the routed database. Trial figures are against the trial with
the present options, which reproduces the fourth pass's tree (4,161 buffers
and 40 split buffers). The timing column gives the change in the latest
register clock arrival and the worst hold slack before and after the
change, at the slow corner.

=================================  ====  ==========  =======  =======  =======  =======================
Change                             Kind  Basis       Idle mW  25% mW   Full mW  Timing at slow corner
=================================  ====  ==========  =======  =======  =======  =======================
dummy loads at the smallest cell   flow  what-if     -0.21    -0.30    -0.37    none
leaves ``buf_4`` and up, 0.10 ns   flow  what-if     -2.77    -5.94    -9.06    insertion +0.05 ns,
                                                                                hold -0.17 to -0.27 ns
leaves ``buf_2`` and up, 0.13 ns   flow  what-if     -3.19    -6.86    -10.48   insertion +0.03 ns,
                                                                                hold -0.17 to -0.22 ns
every tree buffer, 0.13 ns         flow  what-if     -4.33    -8.76    -13.05   insertion +0.54 ns,
                                                                                hold -0.17 to -0.60 ns
small sink and tree buffers        flow  trial tree  -3.05    -4.97    -5.83    insertion +0.30 ns
small root buffer as well          flow  trial tree  -4.25    -8.76    -12.90   insertion +1.49 ns
spine for the free trees           flow  estimate    -1.5     -1.5     -1.5     not built
gate nets without an H-tree        flow  estimate    -0.1     -0.8     -2.7     not built
unit gates behind root gates       RTL   estimate    -0.9     -0.5     0        enables at the root
core-side port registers gated     RTL   estimate    -1.3     -0.6     0        none expected
SPI reload removed                 RTL   idle run    -0.04    -0.04    -0.04    none
switch gate per pass               RTL   estimate    0        -1.5     0        enable 3.5 ns ahead
port gate per activity             RTL   estimate    0        -1.3     0        none expected
=================================  ====  ==========  =======  =======  =======  =======================

The rows are these changes:

Dummy loads at the smallest cell
  The 20 ``sg13g2_buf_16`` and 11 ``sg13g2_buf_8`` dummy loads become
  ``sg13g2_buf_1``, and the larger inverters ``sg13g2_inv_1``, as
  ``-dont_use_dummy_load`` would leave them. Every what-if row below
  includes this.

Leaves
  Buffers that drive only clock pins are sized to an output transition of
  0.10 ns with ``sg13g2_buf_4`` at least (3,019 become ``buf_4``, 291
  ``buf_8``), or to 0.13 ns with ``sg13g2_buf_2`` at least (2,710 ``buf_2``,
  462 ``buf_4``, 172 ``buf_8``).

Every tree buffer
  All 4,234 are sized to 0.13 ns with ``sg13g2_buf_2`` at least, and 44 stay
  ``buf_16``.

Small sink and tree buffers
  ``-sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8
  -dont_use_dummy_load`` is added to the present options.

Small root buffer as well
  ``-root_buf sg13g2_buf_4``, buffers ``sg13g2_buf_2`` to ``sg13g2_buf_8``,
  sink buffer ``sg13g2_buf_2`` and no dummy loads.

Spine for the free trees
  Each free-running tree is brought to twice the minimum tree of its sinks,
  with a trunk along each line-clock column and a cluster per port.

Gate nets without an H-tree
  Every inferred gate of up to 64 sinks drives full clusters of eight
  through one level of leaf buffers.

Unit gates behind root gates
  About 190 of the 208 inferred gates on the free ``core_clk`` tree (the
  transmit ports' core side 81, registers 63, ingress input stage 26,
  lookup, SPI) move behind root gates at the entry that close in idle.

Core-side port registers gated
  The 176 ungated ``core_clk`` registers of the receive and transmit ports
  run behind a gate that a toggle synchronizer opens when the line side
  writes or reads.

Switch gate per pass
  ``switch_clock_on`` follows the passes that carry a copy instead of
  ``any_cells`` (any port holding a cell).

Port gate per activity
  ``port_clock_on`` is set only while the port assembles a cell, waits on a
  lookup, offers or is read, instead of while ``occupancy`` is nonzero.

The tree-builder options reach only part of the tree.
``-sink_clustering_buffer`` sizes the 362 leaves of the top-level nets, and
the gate nets keep ``sg13g2_buf_16`` at their root and H-tree levels unless
``-root_buf`` is made smaller, which also weakens the pad net's root and
costs 1.5 ns of insertion delay. Two tree-builder calls would avoid that,
one for the pad and root-gate nets with a strong root and one for the
inferred gates' nets with a small one, and so would a resize of the leaves
after the tree. Neither was run. The insertion delay of the routed third pass is already 4.97 ns at the slow
corner with these parasitics, over the 3.5 ns limit.

The estimates rest on these figures. The spine estimate takes each
free-running tree to twice the minimum tree of its sinks and prices the
saved wire at 0.17 fF/um. The unit gates' estimate adds their clock pins
(190 gates at 0.0148 pJ a cycle, 0.34 mW), the wire that serves only them
(the minimum tree falls from 19.8 to 13.6 mm) and about 40 leaf buffers.
The synchronizer estimate adds the clock pins of 176 flip-flops (0.91 mW)
and their part of the tree. The estimate for gate nets without an H-tree
takes 45% off the trees below inferred gates (0.20, 1.85 and 6.08 mW), the
share of their buffers that one level of full clusters would remove. The
switch gate and port gate estimates assume duty cycles near the load, about
two passes in six for the switch and 40% for the ports, applied to the sized
trees (1.9 and 3.0 mW at 25% unicast).

What reaches the limits
-----------------------

Both limits move with full load, so the steps below are taken in order and
the ratios recomputed at each one. Figures after the first what-if are
estimates.

=======================================================  ==========  =======  =======  =======  =======  =======
After                                                    Basis       Idle mW  25% mW   Full mW  Idle     25%
=======================================================  ==========  =======  =======  =======  =======  =======
routed third pass                                        check       14.87    34.70    60.67    24.5%    57.2%
leaf buffers at least ``buf_2``, dummy loads small       what-if     11.68    27.84    50.18    23.3%    55.5%
free-running trees at twice their minimum length         estimate    10.18    26.34    48.68    20.9%    54.1%
unit gates behind root gates                             estimate    9.28     25.84    48.68    19.1%    53.1%
core-side port registers gated                           estimate    7.98     25.24    48.68    16.4%    51.8%
SPI reload removed                                       estimate    7.94     25.20    48.64    16.3%    51.8%
upper tree levels sized too                              what-if     6.80     23.30    46.08    14.8%    50.6%
switch gate per pass, port gate per activity             estimate    6.80     20.50    46.08    14.8%    44.5%
=======================================================  ==========  =======  =======  =======  =======  =======

The row for the upper tree levels adds the difference between the two
what-if runs (1.14, 1.90 and 2.56 mW). It overlaps the spine estimate in the
free-running trees, so it is optimistic.

No single change reaches either limit. Idle reaches about 15% only with the
flow changes and three RTL changes together, and the last flow step, sizing
the trees' upper levels, costs 0.5 ns of insertion delay in the present
topology, which the spine would have to win back. The margin at that point
(14.8% against 15%) is smaller than the error of the estimates.

No change found brings 25% unicast to 40%. With a clock network of no power
at all, the rest of the standard cells would still give 42.9% (13.228 of
30.804 mW), so the logic's own share must fall as well as the clock's. At
25% unicast the largest register groups are the receive FIFO words
(0.589 mW), the receive window (0.508 mW), the resolve bank elements, whose
gate stays open while the switch gate is (0.378 mW), and the framer shift
registers (0.311 mW), from ``build/power/partial.groups.txt``.

What was run and what was not
-----------------------------

The check itself was not run again. The breakdown reads its outputs of the
third pass. The what-if session loaded the routed database, replaced cells,
and measured power at typical and timing at slow. Nothing was placed,
legalized or routed, and hold was not repaired, so the hold figures show only
how far each change moves the present repair. The 288 clock pins whose slew
exceeds 150 ps at typical stayed between 280 and 308 in every what-if.

The trial trees stopped after the tree and its split buffers. Their power is
the model's, on placement parasitics, and none was routed or checked for
slew, fanout or hold. The spine topology, the one-level gate trees, the two
tree-builder calls and every RTL change were not built; their figures are
arithmetic on the measured ones. The per-pin split of SRAM power between
clock and access was not taken.

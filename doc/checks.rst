Checks beside sign-off
======================

The sign-off command simulates the testbench on the RTL and the netlists,
measures power on the full-load workload and the static IR drop at that
power. The specification sets further targets that the command does not
judge: no control output may be unknown after reset, the standard-cell power
must fall with the load, and the IR drop must stay within its limit at 1.25
times full-load power. The scripts below check these. Each prints its figures
as it runs, ends with a line ``... CHECK PASS`` or ``... CHECK FAIL``, and exits
non-zero when a figure is missed or when an input is missing, cannot be read
or a tool fails.

=========================  ===========================================  ============
Command                    What it checks                               Time
=========================  ===========================================  ============
``make reset-x``           no unknown value on the control signals       about 1 min
                           after reset (RTL, Icarus Verilog)
``make power``             idle and partial-load standard-cell power     3 to 30 min
                           against full load (netlist, Verilator and
                           OpenSTA)
``make ir``                static IR drop of VDD and VSS at full load    about 10 min
                           and 1.25 times it, with a map of each
``make routing-check``     no signal wire or via above Metal5 on the      under 1 min
                           routed database (OpenROAD)
``make monitor-check``     the testbench's transmit monitor on a line    under 1 min
                           that shows a power-up nibble before reset
``tb/check_internal.py``   rules inside the chip, on the bench's runs    about 5 min
                           (RTL, Verilator)
=========================  ===========================================  ============

The power, IR and routing-layer checks read ``build/flow/final.odb``. Until the routed
database exists, you can run them on the placed one with
``make power CHECK_ODB=build/flow/place.odb``. Every check has a target with
the suffix ``-bad`` that runs it on a planted fault from ``tests/cases/`` and
passes only when the check fails there.

Four-state reset check
----------------------

``scripts/check_reset_x`` elaborates the chip RTL with Yosys (``read_slang``,
then ``proc``) and writes it as plain Verilog, because Icarus Verilog cannot
read some of the SystemVerilog that the RTL uses. It simulates that Verilog
in Icarus with the kit's pad, cell and SRAM models from ``$PDK_ROOT``
(``-DFUNCTIONAL`` for the SRAMs). The elaboration turns every ``if`` and
``case`` into multiplexers, so an unknown condition makes the result unknown
where the RTL in a simulator would take the ``else`` branch. The check is
therefore more pessimistic than an RTL simulation, as a netlist would be.

The bench ``scripts/reset_x_tb.sv`` holds ``rst_n`` low for 200 ns with all
three clocks running, releases it, and from then on samples every signal in
the table below. Core signals are sampled on each falling edge of
``core_clk``, line signals on each falling edge of ``tx_clk``. Meanwhile idle
cells run on all eight receive lines, and over SPI the bench reads ``ID``,
writes ``IRQ_ENABLE`` with every bit set and sets ``CONTROL.ENABLE``. At
21 us it reads ``STATUS``.

================================  =====  =====================================
Signal                            Count  Where
================================  =====  =====================================
``irq``, ``spi_miso``             2      chip pins
``tx_clk_out``                    1      chip pin
``tx_data[31:0]``                 32     chip pins, from the release on
``A_MEN``, ``A_WEN``, ``A_REN``   30     every SRAM macro
``A_BIST_EN``, ``A_BIST_MEN``,    40     every SRAM macro
``A_BIST_WEN``, ``A_BIST_REN``
``GATE``, ``SCE``                 20     the switch, resolve and port clock gates
``S``                             2      the two clock muxes
================================  =====  =====================================

The script finds the macros, the clock gates and the muxes in the elaborated
design by cell name, and stops when it does not find all ten macros. The check
passes when no sample is unknown, ``ID`` reads 0x43535701, ``STATUS`` shows
all eight receive ports in SYNC and every transmit line has started an idle
cell. The last three show that the simulation is alive.

The check leaves out: cells with a known connection (the tables hold unknown
values after power-up, so the bench sends idle cells only), soft resets of
single ports, the BIST, scan mode, the netlist, and timing. ``make reset-x-bad``
replaces ``csw_irq`` with ``tests/cases/reset_x/csw_irq_status_unreset.sv``,
whose status register has lost its reset, and must see ``irq`` go unknown.

Power of the three workloads
----------------------------

``scripts/check_power.py`` writes the netlist of the database, builds a
gate-level testbench from it and the chip testbench in Verilator, runs the
bench's ``workload``, ``idle`` and ``partial`` runs on it, and keeps the
activity of a window of each run as SAIF. OpenSTA then reports power at the
typical corner (1.2 V, 25 C) with the ``func`` mode's constraints. The cell
models come from the kit's Liberty through Yosys, with the clock gate modelled
in ``scripts/power_cells.v`` because Liberty gives it no function. The SRAMs
use the kit's behavioural model. The first build of the gate-level bench takes
10 to 30 minutes. It is rebuilt only when the netlist or a source changes.

========  ============  ==========================================  ========
Workload  Bench run     Window                                      Length
========  ============  ==========================================  ========
full      ``workload``  25 to 65 us after the first cell boundary   40 us
idle      ``idle``      from the write of ``IRQ_ENABLE``, idle      12 us
                        cells only
partial   ``partial``   from the first cell boundary until the      26.5 us
                        first port has sent its last cell
========  ============  ==========================================  ========

The windows are listed in ``scripts/power_workloads.txt``. The script checks
the full and partial windows against the case files in ``tests/cases/`` and
prints the load offered in the partial window (24.5% unicast with the current
cases). Every run must end in ``BENCH PASS`` on the netlist, since activity
from a failing run means nothing.

Standard-cell power is the total less the SRAM macros and the pads, which are
reported apart, and is split into sequential, combinational and clock network
power. The summary marks the SRAM column as an estimate and gives the chip's
total beside it. The check passes when idle is at most 15% and partial at most
40% of full load, when at least 90% of the pins are annotated from the SAIF,
and when no net is unknown in a window. The annotation report lists the pins
that were not annotated (``build/power/NAME.unannotated.txt``).

Each run also writes the power of every instance
(``build/power/NAME.instances.tsv``) and sums it by register, with the bit
and port indices taken out (``build/power/NAME.groups.txt``). Logic cells
and clock gates have no names of their own after synthesis, so each kind
is one group. The summary lists the twelve largest groups of the idle and
partial runs, which is where you start when power must fall.

The timer takes the activity of a clock pin on a running clock from the
clock itself (two transitions a period), and that of every pin behind a
clock gate from the SAIF. A flip-flop behind a gate that stays closed is
therefore charged nothing for its clock pin, while the gate's own clock pin
is charged in full. ``tests/cases/power/gated_clock_probe.tcl`` shows this
on one gate (``openroad -exit tests/cases/power/gated_clock_probe.tcl``).

The method leaves out glitches, because the simulation has no delays, and the
clock tree until the database has one (the clocks are then ideal). Parasitics
are extracted when the database is routed, and estimated from placement
before. SRAM power comes from the kit's typical Liberty and is an estimate.
Verilator's SAIF counts time from zero and a rise for every net that is high
when the file opens, so the script moves each net's times to the window and
drops that rise from nets that stay high. A net that is high at the start and
toggles in the window keeps one extra transition, which adds less than 0.1%
of the clock's transitions. ``make power-bad`` measures the idle row under full
load (``tests/cases/power/idle_under_traffic.txt``) and must see the idle
limit missed.

Open time of the unit gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make gate-open`` runs the same three windows on the RTL and prints the
share of each window in which the switch gate and each port gate are enabled
(``scripts/gate_open.py``, build and runs in ``build/gate_open``). It judges
nothing. You use it to see what an RTL change does to the gates before any
layout exists. It stops with ``FAIL`` when a tool or kit file is missing,
when a run does not end in ``BENCH PASS``, or when an enable net is not in
the SAIF.

IR drop of VDD and VSS
----------------------

``scripts/check_ir.py`` takes the full-load activity from the power check
(``build/power/workload.saif``) and solves each rail with OpenROAD's
``analyze_power_grid``, which draws each instance's power from the timer. Each
supply net is fed at its pins, which the flow places on the bond pads of the
six VDD and six VSS pads, so current enters the core ring only where the
supply pads are. For 1.25 times full-load power the script writes a copy of
the activity with every toggle rate raised by 1.25 (a shorter ``DURATION``)
and runs the clocks 1.25 times faster, since the timer takes the clock pins'
activity from the clocks. Dynamic power then grows by 1.25, and leakage is
under 0.1% of the total. Each rail at each load is solved in an OpenROAD
session of its own, two at a time. The script reads the voltage of every
cell's supply pin, checks the worst drop against the solver's report, and
draws a map of each rail at each load (``build/ir/ir_NET_1p00.png`` and
``_1p25.png``).

==========================  ========  =====================================
Load                        Limit     Source of the limit
==========================  ========  =====================================
full-load power             1.6%      ``ir_drop_pct`` in
                                      ``signoff/csw_chip.limits.toml``
1.25 times full-load power  2.0%      the specification's static IR budget
==========================  ========  =====================================

Besides the limits, the check fails when the scaled run does not carry 1.25
times the power (within 0.5%) or does not drop 1.25 times as much (within
1%), since the grid is linear and either miss means that the scaled solve
is wrong.

In a map, each pixel of 5 um shows the worst drop of the cell pins inside it,
from blue through green and yellow to red at the limit. White marks a drop
over the limit, and the bar at the right runs from zero to the limit. Magenta
squares mark the sources, each labelled with its pad's edge and number (W0
for ``u_pad_vdd_w0``), and a title line gives the rail, the load, the judged
worst drop and the limit. The summary lists the pads that feed each rail.

The pads' power is included in what the grid carries, although most of it is
drawn from IOVDD, so the figures are pessimistic by the pads' share. The
solver's per-instance override (``set_pdnsim_inst_power``) is not used,
because on the placed database a solve with every instance set to zero power
still reported the full-load drop (runs/checks_placed.rst, which also gives
the pads' share). The check leaves out the
resistance of the pad ring's supply bus, the package and the bond wires,
dynamic drop, and current density (electromigration). ``make ir-bad`` feeds
each rail from one pad on the south edge
(``tests/cases/ir/one_pad_per_rail.txt``) and must see the limit missed.

Transmit monitor test
---------------------

The transmit monitor of the testbench hunts for a cell boundary by the HEC of
the last ten nibbles, and it restarts the hunt while ``rst_n`` is low. Before
the reset has acted, the line shows the power-up state of the output
registers. A stale nibble 6 followed by nine zeros of reset is a header of
0x60000000 with a correct HEC of 0x00, so without the restart the monitor can
lock 17 nibbles off the real boundary and fail the next cell. The gate-level
runs from a random start showed this (runs/gatesim_random_start.rst).

``scripts/tx_monitor_tb.sv`` drives one monitor from a recorded line
(``tests/cases/tx_monitor/power_up.hex``, written by
``scripts/monitor_streams.py``): one sample of 6 with ``rst_n`` high, twelve
zeros with it low, five zeros after the release and four idle cells. The check
passes when the monitor confirms exactly three idle cells with no error. The
last cell stays unconfirmed because no header follows it. ``make
monitor-check-bad`` plays the same line with the HEC of the third cell
flipped in its lowest bit (``bad_hec.hex``) and must see the monitor report
an incorrect HEC.

Routing-layer check
-------------------

Signals are routed on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry
only the supply grid and the bond pads. ``scripts/check_routing_layers.tcl``
decodes the wire of every net that is neither power nor ground, and its
special wires, and fails on any segment or via that touches a layer above
Metal5. The bond-pad ports are pins of the chip, not wires, so they are not
counted. A database without any routed signal net fails the check.
``make routing-check-bad`` plants a TopMetal1 segment on one signal net
(``tests/cases/routing/signal_on_top_metal.tcl``) and passes only when the
check reports it.

Internal-state checks
---------------------

The sign-off bench sees only the pins. Sign-off runs the same bench on the
netlists and fails a bench that reaches inside the design, and it reads the
mutated designs without the RTL's assertions. Several rules of the
specification live inside the chip and change nothing at the pins in the runs
that the bench can time, so ``tb/check_internal.py`` builds the chip bench
once more in Verilator with ``tb/csw_internal_checks.sv``, whose checkers are
bound into the RTL modules. The RTL's own assertions run there too, as they
do in the sign-off bench on the RTL. You run it from the project root::

   python3 tb/check_internal.py              every run of design.json
   python3 tb/check_internal.py order spi    some runs
   python3 tb/check_internal.py --lanes 8    every run, the core built at 8 lanes

It reads the RTL and bench files from ``design.json``, takes the SRAM and
standard-cell models from ``$PDK_ROOT`` and the pads from
``tb/csw_pad_models.sv``, because the kit's pad models drive an inout port
that Verilator cannot connect to an input of the chip. The build goes to
``build/internal`` (``--out``). The core is built with the default of its
``LANES`` parameter in ``rtl/csw_core.sv``, 4 in the chip; ``--lanes N`` (4 to
8) builds it instead from a copy of that file in the build folder whose
default is N, since the bench may not override a parameter. Each run gets
``+lanes=N``, and the bench then requires the ``LANES`` register to read N
after reset (the sign-off bench, without it, takes any value from 4 to 8).
``make internal-check-lanes8`` and CI run every run at 8 lanes, the only
build in which the register's clamp to 8 and its reset value of 8 are seen.
The runs go two at a time (``--jobs``), each
run prints its checkers' figures as it ends, and the script ends with
``INTERNAL CHECK PASS`` or ``INTERNAL CHECK FAIL``. A run fails on a ``BENCH
FAIL`` line, a failed assertion, a crash or ten minutes without an end. The
first failure stops the run.

=================  =====================================================  =====================
Check              Rule                                                   Bound into
=================  =====================================================  =====================
SRAM pins          A cycle with MEN has exactly one of REN and WEN, and   every macro
                   one with BIST_MEN exactly one of BIST_REN and
                   BIST_WEN. BIST_MEN only with BIST_EN, MEN never with
                   it.
SRAM use           Every read is used and every write carries data (see   ``csw_ingress``,
                   below). The functional enables of a run equal the      ``csw_egress_arbiter``,
                   reads and writes that the units make.                  ``csw_lookup``
idle window        No macro is enabled in the 12 us window of the         every macro
                   ``idle`` run.
defer rule         A new copy is held exactly when the rule of the        ``csw_resolve``
                   specification holds it, from the deferrals of the
                   pass before. One port's copies for one output are
                   held in at most two passes in a row.
start port         The copy adder starts at the slot timer's start        ``csw_core``
                   port, which advances by one every pass. An offering
                   port is cut in at most seven passes in a row.
open mask          An offer holds only outputs that were open when the    each ``csw_ingress``
                   port's selection started.
port clock gate    No pass pulse is in flight while a port's gate is      each ``csw_ingress``
                   closed.
grant slot         A queued grant is ready from cycle 1 of the slot       ``csw_core``
                   after the slot of its trap, and never in that slot.
transmit reset     A transmit port holds ``reset_busy`` while its soft    each ``csw_tx_port``
                   reset bit, its request or its acknowledge is high, so
                   that the switch gate, which clocks the port's core
                   side, stays open until the handshake ends.
concentrator case  In the ``order`` run, node 10 of the concentrator      ``csw_batcher_sorter``
                   carries at least once a lane copy alone on the upper
                   input of its pair whose destination bit keeps it
                   there. This is the case that the lane rounds are
                   built for.
=================  =====================================================  =====================

A read is used when its unit takes the word. The wrapper registers the
macro's output in the cycle after the read, so the word is taken two cycles
after the read: by the port's offer registers (tag read, ``tag_issue_delay``),
by the crossbar (payload read, ``rd_data_valid``), by a transfer engine (egress
header, ``header_valid``), by the lookup result (``lookup_stage2``) or by the
register unit (SPI table read). A write carries data when it writes a cell
word that the port has taken from its FIFO (``write_pending``), the cell's tag
once the lookup result is in (``tag_write_valid``), or an SPI table write.
The BIST engines' accesses are held to the pin rule only.

The bounds follow from the specification. The start port advances every
pass, so each port comes first once in every eight passes, and the first
port's offer, at most eight copies, is expanded whole. A port that offers in
eight passes in a row is therefore cut in at most seven. The limit of two
held passes in a row is the pipeline model's progress property (never three).
A grant's slot start marks it ready at the end of cycle 0, which is why the
grant check begins at cycle 1. The winners of pass 5 reach their queues in
cycles 0 to 2 of the next slot and must be ready as soon as they arrive.

Each checker is seen to fail on a planted fault, a patch of the RTL in
``tests/cases/bench_faults/`` named in a ``[[fault]]`` entry of
``signoff/csw_chip.toml``, so that ``signoff run ... --only faults`` repeats
them. runs/internal_checks.rst gives each fault's failing line. The
concentrator case check guards the bench rather than the RTL, so its planted
fault is a patch of the lane rounds (runs/bench_lane_rounds.rst).

The check leaves out the netlists and unknown values, since Verilator has two
states. It does not count towards sign-off's mutant bars, which judge the
pin-level bench alone.

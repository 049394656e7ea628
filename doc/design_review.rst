Design review
=============

The plan of Tantalite-CSW was reviewed before design work by reviewers who had
only the requirements and the plan. Each row below is a fault they showed with
a concrete case, the fix now in the specification, and the test or run that
covers it. The status column says what has been run so far; runs/ holds the
records.

Operation
---------

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - Full load (all ports at line rate, a third multicast with fanout up to
       8) asks each output for 1.3 to 3.3 times its line rate, so the buffers
       fill in about 67 slots. No action was defined for a cell that finds a
       full buffer, and "throughput" was ambiguous.
     - Throughput is copies per second at the transmit pins. A cell that
       finds no free slot is discarded and counted in ``DROP_FULL``.
     - Bench run ``test=workload`` prints ``FIGURE throughput_kcps`` (goal at
       least 7500) and checks the drop counters against the bench's own count;
       run ``test=buffer_full``.
   * - O2
     - high
     - Lanes filled with losers that could not win again in the slot, and
       deferred copies pinned their port's offer: 6.9 to 7.0 Mcells/s against
       7.50.
     - The closed-output mask goes back to the ports every pass. Ports offer,
       and the copy network expands, only copies for open outputs. The sorted
       order starts at a rotating output, so no output is always ranked last
       for the lanes.
     - ``test=workload`` throughput figure, and the reference model's figure
       for the same traffic (model/).
   * - O3, L1
     - high
     - A unicast copy loses and goes to a lane, its owed bitmap is then empty,
       so its slot was freed and rewritten by the next arrival before the lane
       copy won. The same happens between the last write and the lookup.
     - Each slot has an allocated flag and a count of copies in the network or
       granted and unread. A slot is freed only when it is allocated, queued,
       owes nothing and its count is zero.
     - Murphi message model (ownership); bench payload check under contention
       with full buffers (``test=buffer_full``, ``test=workload``); RTL
       assertions on the free rule.
   * - O4, L4
     - medium
     - Offers use state one pass old. A copy of an older cell A is deferred
       while a younger cell B of the same connection is offered and wins the
       output first.
     - The defer rule holds any new copy from port p for output j when a copy
       from p for j was deferred in the previous pass. A port offers no copy
       for j while an older cell owes j.
     - Murphi pipeline model (order), which finds the inversion when the rule
       is removed; bench order check with four lanes (``test=order``).
   * - O5
     - medium
     - Without contention the pin latency varies by up to 1.05 us (the
       transmit line finishes its current cell) plus up to a slot for the
       receive phase, so "exactly two slots" cannot hold at the pins.
     - The two-slot rule is stated at the crossbar; doc/interface.rst gives
       the pin latency as 1.1 to 3.4 us.
     - ``test=partial`` checks each uncontended cell's pin latency against the
       range.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L2
     - high
     - Transmit port 0 held in soft reset: its grant queue never drains, its
       copies fill every lane and pin every port's oldest cell, and all eight
       ports stop within about 32 us.
     - While a transmit port is in reset its output is out of service: it is
       closed, and its owed bits, lane copies and queued grants are discarded
       and counted in ``OOS_DISCARDS``.
     - ``test=tx_reset``: one transmit port reset in mid-traffic, the other
       seven keep their throughput, and a cell arrives in the first cycle
       after release. Murphi message model (deadlock with an output in reset).
   * - L3
     - high
     - A receive port soft reset cleared only the receive-side FIFO pointer.
       The core then saw stale words and split every later cell at the wrong
       word until chip reset. The same held for transmit.
     - The soft reset is a handshake through the port's own synchronizer. Both
       FIFO pointers are reset together, the partial cell is dropped and its
       slot freed, the port resumes at a cell boundary, and every FIFO word
       carries a start-of-cell bit.
     - ``test=rx_reset`` and ``test=tx_reset``: reset in mid-cell, then the
       next cells are checked end to end, including one that starts in the
       first cycle after release.
   * - L5
     - medium
     - A multicast cell with fanout {0,1,2,3} is split across passes. On
       re-offer the copy index restarts at 0, so output 2 reads output 1's
       egress header.
     - The egress address is the copy base plus the number of fanout bits
       below the copy's output. Each copy carries the original fanout.
     - ``test=multicast``: four lanes, fanout 8 and hot outputs force
       deferral; every copy's header is checked.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - Eight connection-table reads at cycles 0 to 7 of slot n+1, then the copy
       network, push the first pass to cycle 10 and the sixth past cycle 120.
     - The lookup is done in slot n when the header word arrives, so all six
       passes run from cycle 0 of slot n+1.
     - ``test=workload`` compares ``PASS_COUNT`` with six times
       ``SLOT_COUNT`` over its window; placed timing of the lookup path.
   * - B2
     - high
     - Both rotated tables beside the resolve cluster leave 37 um for the
       cluster in a 533 um centre column, and the west strips below each
       macro are too thin for the receive and ingress logic.
     - The connection table goes to the north end and the egress table to the
       south end of the centre column. Port strips extend east of their
       macro. Column widths come from the first scan-inserted synthesis.
     - First placement: utilization per region from the floorplan check and
       the layout picture (runs/).
   * - B3
     - medium
     - The transmit pads are not matched for a falling bit (1.46 ns fall
       against 1.83 ns rise at fast). With 5% OCV a 1.5 ns data delay misses
       hold by 0.18 ns on every output.
     - The transmit delay chain is sized from the falling-data case with OCV,
       about 1.8 ns at fast (seven delay cells), leaving about 1.4 ns of setup
       at slow.
     - Sign-off timing of ``tx_data`` at both corners (routed, next pass).
   * - B4
     - medium
     - 0.7 mm2 of cells is too small: the flip-flops the plan fixes are about
       6,500 scan flops, so 32,000 cells take 0.8 to 0.85 mm2.
     - The core is re-estimated at about 1.0 x 3.0 mm, and the outline, row
       pitch and column widths follow the first scan-inserted synthesis.
     - Cell and area count at the first synthesis (runs/).
   * - B5
     - medium
     - Receive hold binds at the slow corner: the ``rx_clk`` tree grows about
       twice from fast to slow while the 1.0 ns external minimum does not.
       Slack about -0.20 ns at slow.
     - The receive delay chain is sized at the slow corner (four delay cells)
       and hold is repaired at both corners.
     - Sign-off timing of ``rx_data`` at both corners (routed, next pass).

Also found: the SRAM read slack is about 1.0 ns at realistic slew and load, not
1.5 ns. Every SRAM output still goes straight into a register at the macro.

Second review
-------------

A second review worked five cases through the plan and the RTL as written.
Rows R1 to R3 hold for the plan as it stands. R4 and R5 changed the
interface and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The defer rule could hold one port for ever. In pass 5 the lanes are
       full of older copies, and port 0's cell A for output 3 is deferred
       beyond them. Port 0 also holds a younger cell B for output 3. Pass 0 of
       the next slot offers B from state one pass old, and B is held because A
       was deferred. Pass 1 offers A, which would be held because B was
       deferred, and so on in every pass.
     - None needed. A new copy is held only when its cell is younger than the
       oldest cell of its port with a copy deferred in the previous pass
       (``csw_defer_table`` keeps that stamp per port). In pass 1 the oldest
       deferral of port 0 is B, and A is older, so A is not held. The oldest
       deferred cell of a port is never held. The pipeline model found the
       livelock of the rule without the age condition and checks that no port
       and output is held in three passes in a row.
     - Pipeline model, progress property and its "defer rule as first
       written" variant. Bench run ``multicast`` (progress) checks that A and
       B leave in order within a bound, but it also passes with the age
       condition removed: the livelock needs a transmit cell boundary in the
       few cycles between a trap and the next selection, which the pins
       cannot aim at.
   * - R2
     - high
     - A copy refused by the copy network could escape the order rule. Port 7
       holds A and B for output 3, A older. In pass k ports 0 to 6 use all
       eight copy lines, so A is not expanded. If A's owed bit were cleared at
       the offer, pass k+1 would offer B, and nothing holds B because no copy
       of port 7 for output 3 was deferred in pass k. The same would happen
       with output 3 closed in pass 5 and open again in pass 0.
     - None needed. A port clears owed bits only for the taken bits that the
       copy network returns, at cycle 3, before the next selection at cycle
       14. A refused copy stays owed, so pass k+1 offers A again, and an
       expanded copy is never offered twice. A copy for an output that is
       closed when the selection starts is not offered at all and stays owed,
       and A is then the oldest cell that owes output 3 when it opens. The
       Order section of the specification now states this rule.
     - Bench run ``order`` (refused copy); pipeline model, order property
       with two copy lines for up to four offered copies.
   * - R3
     - medium
     - Broadcast cells on port 0 could starve the other ports if the running
       adder always started at port 0: its fanout-8 offer would take all
       eight copy lines at pass 0 of every slot.
     - None needed. The adder's start port advances by one every pass
       (``start_port`` of the slot timer), so each port comes first in one of
       every eight passes and then has its whole offer expanded. The rotation
       is not the only guard: each port offers one cell a pass with only its
       open owed bits, and a grant queue holds two entries, so port 0 falls
       behind and the sorter's age order serves the older cells of the other
       ports. The models do not check fairness.
     - Bench run ``multicast`` (broadcast fairness: each of ports 1 to 7 got
       11 or 12 of 12 cells through while port 0 sent fanout-8 cells without
       a gap). The phase also passes with the start port fixed at 0, so it
       shows fairness but cannot show the rotation.
   * - R4
     - high
     - The connection table is an SRAM that reset does not clear, so at
       power-up random entries can look valid and forward cells as soon as
       ``rst_n`` rises. Writing the table over SPI takes at least 0.82 ms.
     - ``RX_RESET`` resets to 0xFF, so every receive port is held in soft
       reset until software has written all 256 entries and clears the bits.
       An accepted BIST start sets every bit again, because the BIST leaves
       test patterns in the tables.
     - Bench run ``chip_reset`` (power-up with random SRAM contents).
   * - R5
     - high
     - The table index was not defined, and unknown labels could alias onto
       known ones. Indexed by VCI[7:0], ports 0 and 1 both receiving VPI 0,
       VCI 37 share one entry, VCI 293 and VCI 37 share an entry, and the 13
       spare bits of an entry cannot hold the rest of a 24-bit label.
     - The table is indexed by receive port and VCI[4:0], 32 connections a
       port. Entry bits 31:27 hold VCI_HIGH, compared with VCI[9:5]. VCI
       bits 15:10 must be zero and the VPI must match. Any other cell is
       discarded and counted in ``DROP_UNKNOWN``. Entry {p, v} is at SPI
       address 0x1000 + 32p + v.
     - Bench run ``spi`` (label spaces); the generated runs use entries that
       differ by port, and ``buffer_full`` sends every kind of unknown cell.

Transmit clock forwarding
-------------------------

Forwarding ``tx_clk_out`` from the ``tx_clk`` tree beside the transmit launch
registers, instead of from the ``tx_clk`` pad, changed the architecture and
was reviewed in the same way, against the requirements, the specification,
the interface specification, the integration notes and this page, with the
RTL and the records of the clock trees and routing passes. The change was
accepted on the conditions that the fixes below state. With the clock taken
from the pad, the tree sat on the data path alone, helped falling-data hold
at fast and cost setup at slow by a different amount on every build. Four
stages read -0.054 ns of setup on the seventh pass and -1.041 ns on the
routed third pass.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - medium
     - From the tree, ``tx_clk_out`` follows ``tx_clk`` by the input pad, the
       clock mux and the tree, about 2.8 ns more at slow, and the delay
       moves with each tree build. A downstream framer that supplies
       ``tx_clk`` and takes ``tx_data`` against it loses the window.
     - The window at the pins against ``tx_clk_out`` is unchanged and is the
       only relation the board may use. The interface specification and the
       integration notes say that ``tx_clk_out`` comes from the transmit
       clock tree and that its phase to ``tx_clk`` is not specified.
     - The documents. The bench's transmit monitor takes ``tx_data`` on
       ``tx_clk_out``.
   * - T2
     - high
     - With the clock taken at the launch registers' level, falling-data hold
       at fast rests on the clock-to-output and the chain alone, and four
       stages miss it by an estimated 0.45 ns. A stage grows by a factor of
       about 2.7 from fast to slow, so a stage moves setup by about 0.73 ns
       and hold by about 0.25 ns, and the count is coarse.
     - The specification (Interface timing) derives the count from terms
       measured at both corners and takes the one with the larger of the two
       smaller slacks over three trees, six ``sg13g2_dlygate4sd3_1`` and one
       ``sg13g2_dlygate4sd1_1`` as trim. Each slack must keep 0.2 ns at
       sign-off.
     - ``make -f flow/flow.mk ports`` at slow and fast, with setup and hold
       for rising and falling data on every pin. Sign-off timing.
   * - T3
     - high
     - A pad input tapped onto a built tree is not a sink, and its insertion
       changes with each rebuild. The leaves' spread over the eight port rows
       becomes skew between clock and data. The data pads were driven by a
       delay cell and the clock pad by a clock buffer, and a pad's delay
       follows its input slew.
     - The ``tx_clk_out`` pad driver is hung on the leaf net of the launch
       registers nearest its pad once the tree is built
       (``flow/cts_tx_clock.tcl``), so its insertion is that leaf's. The tree
       builder balances only register clock pins and puts any other load
       with the clock gates, so the balance comes from the shared leaf. Every
       transmit pad is driven by the same ``sg13g2_buf_8``, placed at the
       core edge beside it.
     - The pin timing reports each launch register's skew to the forwarding
       point and every pad's input slew.
   * - T4
     - medium
     - The path holds the input pad, the clock mux, the tree and the output
       pad, whose rising and falling delays differ, so the pin's high and low
       time change, and no document stated them. An inverting path would
       shift the capture edge by half a period.
     - The specification gives the high and low time at both corners for a
       ``tx_clk`` of 50% duty. The path has no inverting cell.
     - The pin timing reports both edges at the pin and stops when the
       rising edge there does not come from a rising edge of ``tx_clk``.
   * - T5
     - medium
     - Taken behind the clock mux, ``tx_clk_out`` carries ``core_clk`` in
       test mode. The shift constraints relied on ``tx_clk`` being held low
       to keep the pin quiet, and the pin would be an unconstrained clock
       output there.
     - The shift constraints make ``tx_clk_out`` a generated clock of
       ``core_clk``. The interface specification and the integration notes
       say what the pin does in test mode. In the BIST ``test_mode`` is low
       and the pin behaves as in normal operation.
     - ``make -f flow/flow.mk sdc-check`` in each mode. Sign-off timing in
       shift.
   * - T6
     - medium
     - A forwarding point behind one of the transmit ports' inferred clock
       gates, or with a reset, would stop ``tx_clk_out`` in chip reset, soft
       reset or BIST. The clock mux is a plain cell, so a change of
       ``test_mode`` can put a short pulse on the pin.
     - The forwarding point is on the ungated leaf of the launch registers
       and has no reset. The integration notes say that ``tx_clk_out`` is
       not clean while ``test_mode`` changes.
     - The four-state reset check (``make reset-x``), which samples
       ``tx_clk_out``.
   * - T7
     - medium
     - The interface timing now depends on each tree build. The wire from
       the port row to the pad needs a driver beside the pad. The pin sees
       the input pad, the tree and the output pad, about 7.5 ns at slow,
       which the 3.5 ns insertion limit for registers must not count.
     - The pin timing is run on every pass, one corner a session, and the
       sign-off figures are compared with it. The pad drivers stand beside
       the pads. The clock check counts register clock pins only.
     - ``make -f flow/flow.mk ports`` and ``clocks-check``.
   * - T8
     - low
     - Two registers, one on each edge of ``tx_clk``, combined into the
       forwarded clock would also match the clock-to-output, but they need a
       falling-edge register on the tree, make the duty cycle follow
       ``tx_clk``'s, stop in reset unless kept out of it, and put scan data
       on the pin.
     - Not built. The plain forwarding driver of T3 is used.
     - None needed.

Status
------

What each row's test or run has shown so far. Bench figures are from commit
e51382a (all twelve runs pass), the models from ``make model``.

=======  ==================================================================
Row      Status
=======  ==================================================================
O1       Met. ``test=workload`` gives 7547 kcps; the drop counters equal the
         bench's own count in ``test=workload`` and ``test=buffer_full``.
O2       Met. 7547 kcps at four lanes and at eight; the reference model
         predicts 7547 for the same traffic.
O3, L1   Met. Both models pass the ownership check and fail it when a slot is
         freed on an empty owed bitmap alone; the bench finds every payload
         intact with full buffers.
O4, L4   Met. The pipeline model passes the order check and fails it without
         the defer rule; ``test=order`` passes with four lanes. The model
         also found that the rule as first written livelocks, which the age
         condition fixes.
O5       Met. ``test=partial`` checks each uncontended cell against 1.1 to
         3.4 us.
L2       Met. ``test=tx_reset`` keeps the other seven outputs at 95% of line
         rate or more and delivers a cell sent right after release; the
         message model finds no deadlock with an output held in reset.
L3       Met. ``test=rx_reset`` resets all eight receive ports in mid-cell and
         ``test=tx_reset`` one transmit port; the next cells arrive intact.
L5       Met. ``test=multicast`` checks every copy's header with deferral
         forced.
B1       Met in simulation: six passes a slot under full load. The lookup
         path's placed timing is in runs/placement_closure.rst.
B2       Changed. The columns fit (runs/floorplan.rst gives each region's
         utilization), but the core at 52% no longer fits a 4.0 mm die, so
         the die is grown around it.
B3       Replaced by T2: the transmit chain is derived again for the
         forwarded clock.
B4       Confirmed and larger: the first synthesis gave 110,862 cells
         (runs/first_synthesis.rst); the reworked chip is about 76,000.
B5       Open: needs the clock tree and routed timing.
R1-R3    Held, from the RTL and the pipeline model. The bench phases pass
         (runs/bench_second_review.rst); the R1 and R3 phases cannot tell
         the faulty variants apart, as the table says.
R4, R5   RTL changed at commit 9b5b875. The bench follows the new
         interface, and three planted faults (``[[fault]]`` entries of the
         sign-off configuration) fail the runs ``chip_reset``, ``bist`` and
         ``spi``.
T1, T4   Met on the tree of 0984548. ``tx_clk_out`` is high 5.48 ns and
         low 4.52 ns at slow, 4.91 and 5.09 ns at fast, and not inverted.
T2       Open. Six stages and the sd1 trim keep +0.085 ns of setup at slow
         and +0.235 ns of falling-data hold at fast on the tree of 0984548
         (every pin in runs/transmit_clock_forwarding.rst), under the
         0.2 ns asked for at sign-off, which has not been run.
T3       Met at the tree. Launch registers 0.00 to 0.16 ns after the
         forwarding leaf, every pad's input slew 0.076 to 0.090 ns at slow.
T5       Met in the flow. Every mode's constraints read clean, and shift
         hold after the tree keeps +0.033 ns. Sign-off timing in shift has
         not been run.
T6       Met. The forwarding driver hangs on an ungated leaf, and
         ``make reset-x`` finds ``tx_clk_out`` known after reset. The
         pulse-width monitor is not written.
T7       Met at the tree. The pin timing reports every term there, and
         the clock check passes. No routed pass has been timed.
T8       Not built.
=======  ==================================================================

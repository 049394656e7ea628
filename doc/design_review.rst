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
       the pin latency as 1.1 to 3.8 us, and at most 3.4 us for a unicast
       cell.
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

Pass skipping
-------------

Closing the resolve cluster's clock in passes that carry no copy, to lower
power at 25% unicast, changes the architecture, and it was reviewed before it
was built. The review worked the cases below through the specification and the
RTL. A gate decided afresh for every pass is accepted for the copy network and
the resolve loop alone. Ending the slot's passes after an empty one, and
gating the whole switch gate by pass, are rejected. Each row's fix is a
condition on the change, and its last column is the verification it asks for.
The specification's section Pass skipping describes the gate as built.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 30 24

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - At 25% unicast a copy granted in pass 0 of slot n+1 is read in slot
       n+2 over about a cell time, while passes 1 to 5 carry nothing. A
       switch gate that follows the passes stops the transfer engine in
       mid-cell, so the line underruns and the release never comes. It also
       misses the ``slot_start`` that clears ``granted``, which leaves the
       outputs granted in slot n closed for good.
     - The per-pass gate clocks the copy network and the resolve loop only.
       The grant unit and the crossbar keep the slot-level enable and are
       clocked at every ``slot_start`` while ``granted`` is not zero.
     - Lockstep run (P12); bench case with the winners of pass 5 reaching
       their queues in cycles 0 to 2 with nothing else stored.
   * - P2
     - high
     - Output 3's grant queue is full in pass 1, so port 0's cell for output
       3 is not offered. Pass 2 carries nothing, and in pass 3 the queue gets
       room. If the empty pass ended the slot's passes, the cell would be
       offered in pass 0 of the next slot rather than in pass 4, against the
       offer rule (see Offers and the copy network), and a loaded output
       could send an idle cell.
     - The skip is decided for each pass, never for the rest of the slot.
       At 25% unicast this costs nothing, because passes 1 to 5 are empty
       and skipped anyway.
     - Bench case of a full grant queue that frees room in mid-slot, checked
       against the reference model's grant slot.
   * - P3
     - high
     - The decision for pass k+1 falls while the returns of pass k (to cycle
       30), its winners (cycles 15 to 22) and its defer-table walk still run,
       and an output can open between a port's selection and the decision,
       as in the pipeline model's counterexample C2. An empty pass k does not
       mean that no work is left.
     - The cluster closes for a pass only when no port holds a queued cell
       with an owed bit (read without the open mask), the lanes are empty,
       the copy network, sorter and concentrator are idle, no winner waits
       for its queue, the return serializer is empty with ``ret_valid`` low,
       the defer table is clear and not walking, and ``pass_done`` and
       ``oos_discard`` are low. Each port registers its own owed flag, the OR
       is registered again beside the gate, and the enable register loads a
       cycle before the first edge it enables.
     - Planted faults, each of which must fail a run: the enable without the
       return term, without the lanes term, and with the open mask in the
       owed term.
   * - P4
     - high
     - The held taken bits beside the ports load the copy network's
       ``offer_taken`` at every commit. At a commit with the cluster closed a
       port would take the old bits again, clear owed bits of a copy that
       never entered the network and raise its count. The slot is then never
       freed and the buffer leaks until ``DROP_FULL``.
     - The held taken bits load zero at a commit at which the cluster was not
       clocked.
     - Assertions: a commit with any valid offer has the cluster clocked, and
       at every load a port's held taken bits lie within its offered bits and
       are zero when it offered nothing.
   * - P5
     - low
     - Pass k defers port 0's cell A for output 3. Port 3 enters reset and
       the scanner clears A's owed bit before the decision for pass k+1. The
       defer table is cleared for a skipped pass by the copy network's strobe
       inside the cluster, so with the cluster closed it keeps pass k's entry,
       and a younger cell of port 0 for output 3 is held once for nothing
       when port 3 is back.
     - The defer table is cleared before the cluster closes.
     - Assertion that the table is empty while the cluster is closed.
   * - P6
     - high
     - The cluster closes while one of its outputs is high: ``ret_valid``
       (a port applies a return every cycle), ``oos_discard`` and
       ``pass_done`` (counted every cycle), ``win_valid`` and ``win_early``
       (a winner is queued again and again), ``copies_valid_strobe`` or
       ``lanes_busy``.
     - Every output of the cluster is at rest while its clock is stopped.
     - One assertion per output, and ``pass_done`` at most once a pass.
   * - P7
     - medium
     - After slots with no cell, a cell is queued at cycle 114. Its owed
       bits must open the cluster before the commit of pass 0, or the
       two-slot latency at the crossbar is lost.
     - The slot timer, its pass pulses and ``SLOT_COUNT`` stay on the free
       clock. ``PASS_COUNT`` keeps counting passes in which a copy entered
       the sorter, so the check of row B1 still holds.
     - Bench case of a cell queued at cycle 113 after empty slots;
       ``PASS_COUNT`` and ``SLOT_COUNT`` read while the cluster is closed.
   * - P8
     - none
     - Broadcast cells on port 0 (row R3), and a port held by the defer rule
       (row R1).
     - None needed. ``start_port`` and the sort rotation step on the free
       clock, and a skipped pass has no offer, so the passes that carry
       copies are those of today and rows R1 and R3 stand.
     - Lockstep run (P12).
   * - P9
     - low
     - A transmit port enters soft reset while a lane holds a copy for its
       output, and again while the cluster is closed. A receive port enters
       soft reset in mid-slot, and ``rst_n`` is released.
     - None beyond P3. The lanes term keeps the cluster open and the trap
       discards the copy, and the new enable register resets to open.
     - Bench cases of both transmit resets, each with a cell in the first
       cycle after release, and of a receive reset in mid-slot.
   * - P10
     - medium
     - The BIST, scan shift and capture. The third pass found 2.846 ns of
       slew on the switch gate enable register's ``SCE``.
     - The new gate is a ``csw_clock_gate`` with ``scan_en`` on its test
       enable, and its enable register is a scan flop on a balanced chain,
       fed from the buffered scan enable. The four-state reset check takes
       its ``GATE`` and ``SCE`` pins. The cluster holds no SRAM and may stay
       closed in the BIST.
     - Scan shift through every chain; ``make reset-x``; BIST start and
       egress-table writes with the cluster closed.
   * - P11
     - high
     - A gate under the switch gate adds a gate and a tree level (about
       0.23 and 0.54 ns) to the 3.433 ns of ``core_clk`` insertion of the
       seventh pass, over the 3.5 ns limit.
     - The cluster gate is a root gate at the north entry with its own trunk
       to mid height, like the port gates, and so is the gate of the grant
       unit and crossbar.
     - Insertion, the enable path, the new gate's clock-gating check and the
       paths between the two trees (``win_early`` into the open mask, the
       returns and the winners) on a routed pass at both corners.
   * - P12
     - medium
     - Throughput and latency of the gated design.
     - With P3 to P6 met, the gated design equals the ungated one cycle for
       cycle at every pin, so 7547 kcps and 1.1 to 3.8 us, and at most
       3.4 us for a unicast cell, hold.
     - Lockstep run: ``workload``, ``partial``, ``multicast``, ``order`` and
       ``tx_reset``, each again with the cluster enable forced open,
       comparing every transmit nibble, release and counter cycle for cycle.

The review also asks for coverage of the cluster closed in each of the six
passes and opened at each of them, and for the saving to be estimated again
for the cluster alone before it counts towards the 40% limit. The clock-tree
power record's estimate with this change (44.5%) does not reach the limit,
so the specification claims no such figure.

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
P1-P12   Built at commit ec2be5b with the fixes above; the bench passes
         with the assertions of P4 to P6 and ``make reset-x`` takes the
         new gate's pins (runs/power_gating_activity.rst). Open: the
         lockstep run, the new bench cases, the coverage points, the
         planted faults, scan shift and routed timing. The return and
         lanes terms of P3 are covered by the defer-table walk term, which
         is high at every decision after a pass with copies, so those two
         planted faults would not fail a run.
=======  ==================================================================

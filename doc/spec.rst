Tantalite-CSW specification
===========================

Tantalite-CSW is an eight-port multicast ATM cell switch on one chip in IHP
SG13G2. Cells arrive on eight 4-bit receive ports at 100 MHz, are stored in one
512x32 SRAM buffer per port, and are scheduled once per slot of the 120 MHz
core clock by a copy network and a Batcher sorter with recirculation lanes. An
8x8 crossbar moves each granted copy to its transmit port, where the header is
replaced from the egress table and the HEC is regenerated. The buffer scheme
follows "A High-Performance ATM Switch with Completely and Fairly Shared
Buffers" (sections 2 and 4).

This document is the plan the chip is built from: the data flow, the slot and
pass timing, the cell state and its rules, the clocks and resets, the interface
timing and the floorplan. What is visible at the pins and through the registers
is in the interface specification (doc/interface.rst).

Names
-----

============================  =========================================
Item                          Name
============================  =========================================
chip top (sign-off level)     ``csw_chip``, flat
core inside the pad ring      ``csw_core``
clocks (SDC)                  ``core_clk``, ``rx_clk``, ``tx_clk``, ``tx_clk_out``
modes                         ``func``, ``shift``, ``bist``
recirculation lanes           parameter ``LANES`` (4 to 8), called L below
============================  =========================================

Data flow
---------

#. The receive port finds cell boundaries by HEC delineation, drops idle,
   unassigned and errored cells, packs each remaining cell into 14 words and
   passes them through a 4-word asynchronous FIFO to the core.
#. The ingress unit of the port writes the words into the port buffer. At the
   header word it takes a free cell slot and asks the lookup unit for the
   connection, which is read from the port's own 32 entries of the connection
   table at VCI[4:0]. The lookup result is written into the slot's tag word.
#. At the end of the slot in which the last word was written, the cell becomes
   a request: its owed bitmap is loaded from the connection's fanout.
#. In the next slot, six passes run. In each pass every port offers its oldest
   cell that owes a copy to an open output. The copy network expands the
   offers into at most eight copies, and the resolve loop sorts them with the
   copies waiting in the lanes, grants the oldest copy of each open output,
   puts losers into the lanes and defers the rest back to their cells.
#. Each output keeps a queue of two grants. From the slot after the grant, the
   output reads the egress table for the new header, then pulls the twelve
   payload words through the crossbar into its transmit FIFO.
#. The transmit port sends the header, a regenerated HEC and the payload on
   its nibble-wide line, and idle cells whenever no cell is ready.

Cell format and buffer layout
-----------------------------

A cell on the line is 53 bytes, sent most significant nibble first: four header
bytes, the HEC byte, and 48 payload bytes. In the core a cell is 14 words of 32
bits, the first byte in bits 31:24.

====  ==============================================================
Word  Contents
====  ==============================================================
0     header: GFC 31:28, VPI 27:20, VCI 19:4, PT 3:1, CLP 0
1     tag (written by the ingress from the lookup result)
2-13  payload bytes 0 to 47
====  ==============================================================

The receive port sends word 1 with the received HEC in bits 31:24. The ingress
does not write it. It keeps the lookup result in a register and writes the tag
there once the cell is complete, so a cell costs exactly 14 buffer writes. The
tag is read back with every offer, which keeps the per-slot state in
flip-flops small.

========  =====================================================
Tag bits  Field
========  =====================================================
7:0       fanout bitmap of the connection
16:8      copy base (egress table address of the first copy)
20:17     PT and CLP of the received header
30:21     stamp: the slot number in which the cell was queued
31        zero
========  =====================================================

A buffer holds 36 cell slots of 14 words. Slot s occupies addresses 14s to
14s+13. Addresses 504 to 511 are not used.

Connection lookup
-----------------

The lookup unit lies at the north end of the core beside the connection
table, and the ingress units that use it lie along the west edge. It serves
one lookup per ``core_clk`` cycle. An ingress raises ``lookup_req`` at the
edge after it takes the header word, and holds the request, VPI and VCI until
it sees ``lookup_grant``. The unit keeps every request that was up and not
granted in the cycle before in a register of its own, and picks among those
round-robin, starting after the port granted last. The chosen port is
granted only while its request is still up, because a receive-port reset can
withdraw it. A cycle in which the chosen request was withdrawn is lost, and
the pointer stays. A live request therefore passes only the grant gate on
its way across the core, and the choice and the VPI and VCI multiplexer work
from the unit's own registers.

The table gives the cycles of an uncontended lookup, counted from the first
cycle in which ``lookup_req`` is up. Each cycle that a request waits behind
another adds one, so with all eight ports asking at once the last answer
comes in cycle 12.

=====  ================================================================
Cycle  Step
=====  ================================================================
0      ``lookup_req``, VPI and VCI up at the unit
1      request registered in the unit, round-robin choice,
       ``lookup_grant`` to the chosen port
2      table address registered, macro read
3      macro output registered in the wrapper
4      label compare
5      ``lookup_done`` and the result at the ports
6      result registered in the ingress, cell judged
=====  ================================================================

An SPI access to the table is taken only in a cycle in which no request
waits in the unit's register, so it never delays a lookup. A new request
does not hold it off in its first cycle, because the request cannot be
granted before the next one.

Slot and pass timing
--------------------

A slot is 120 ``core_clk`` cycles (1.000 us). A 10-bit slot number counts
slots and stamps each cell with the slot in which it was queued. A receive line
delivers one cell per 106 ``rx_clk`` cycles (1.060 us at 100 MHz), so the core
has 6% more capacity than the lines. A completed cell waits for the queue point
at cycle 114. With ``rx_clk`` near 106/120 of ``core_clk`` a port completes a
cell every 118 to 122 cycles, because the receive FIFO's synchronizer moves
each completion by a cycle or two, so two cells can complete between queue
points. The ingress therefore holds two completed cells, and the second,
if it completed before the queue point, is queued in the cycle after the
first.

Pass k of a slot (k = 0 to 5) owns cycles 20k to 20k+19. The table gives the
cycle of each step relative to the start of its pass. The resolve loop, from
sorter entry to the lanes, takes 16 cycles of the 18 that the pass period
allows.

=======  ==================================================================
Cycle    Step
=======  ==================================================================
-6       ports start selecting their oldest eligible cell
-3       tag word read from the buffer
-1       offers registered with their owed and open bits
0        copy network: running adder and concentrator
1        taken bits sent to the ports; broadcast banyan; output and
         egress offset of each copy line
2        copy lines registered; egress address completed; defer rule and
         rotated output; sorter loaded; taken bits registered halfway to
         the ports
3-12     Batcher odd-even merge sort, one compare stage per cycle
13       trap and ranking adder; returns stored
14       closed-output mask updated with this pass's winners
14-17    reverse-banyan concentrator stages on the sorter's register bank
15-22    winners enter their grant queues, one output per cycle
18       lanes in place
15-30    returns on the return bus, one per cycle, at most 16
=======  ==================================================================

The sorter is one bank of 16 registers on which the compare stages of
Batcher's network run one per cycle, since only one wave enters the loop per
pass. The concentrator's stages then run on the same bank.

The first steps of pass k overlap pass k-1, so offers may be built from cell
state one pass old: returns of pass k-1 may still be arriving when the
selection for pass k starts. All returns of pass k-1 are applied before the
selection for pass k+1 starts (cycle 34 after the start of pass k-1).

The winners of pass 5 reach their grant queues in the first cycles of the next
slot. They count as grants of the slot in which they were decided.

A grant made in slot n+1 may start its transfer from the first cycle of slot
n+2. An uncontended cell therefore has its first payload word cross the
crossbar in the second slot after the slot in which its last word was written.

Cell state
----------

Each of the 36 cell slots of a port keeps, in flip-flops:

==========  =====  ===========================================================
Field       Bits   Meaning
==========  =====  ===========================================================
alloc       1      the slot holds a cell
queued      1      the cell is complete and is a request
owed        8      copies not yet offered, or deferred back
count       4      copies in the network or granted and not yet fully read
==========  =====  ===========================================================

The oldest eligible cell is the first queued slot in circular order from the
allocation pointer that has an owed bit for an open output. A cell's stamp is
kept in its tag word.

A cell whose last word and tag are written before cycle 114 of slot n is
queued at cycle 114, where the selection for pass 0 of slot n+1 starts. Its
stamp is n. Note that a port takes part in that selection only if it already
owed a copy before the cell was queued (Clock gating). A cell queued at a
port that owed nothing is therefore first offered in pass 1 of slot n+1.

A slot is freed only when it is allocated, queued, owes nothing and its count
is zero, or when the cell is discarded while it is being assembled. A slot
scanner finds the finished slots, so a slot is freed up to 45 cycles after its
last copy has been read, and counts towards the port's occupancy until then. A copy in a
lane or in a grant queue is counted, so its slot can never be freed and
rewritten under it.

Cell slots are taken in circular order by an allocation pointer. A new cell
takes the slot at the pointer if it is free, and the pointer moves on. If that
slot still holds a cell, the new cell is discarded. Index order starting at the
pointer is therefore arrival order, which the offer selection uses. A hole left
by a discarded or early-freed cell is reused when the pointer comes round. A cell of a low-priority connection is also discarded when the
port's occupied slots exceed its threshold register at the time of the lookup
result. A cell whose connection is unknown is discarded at the lookup result.
Its slot is then freed and the rest of its words are dropped. Every discard is
counted (doc/interface.rst lists the counters).

Offers and the copy network
---------------------------

In each pass every port offers its oldest queued cell with an owed bit for an
open output, and the offer carries exactly those bits. The port latches the
open mask when its selection starts and uses that same mask for the offered
bits at the commit. An output that opens between the two must not be added at
the commit: an older cell of the port may owe it and was passed over only
because it was closed (the pipeline model's counterexample C2). The selection
for pass 0 starts at cycle 114, after the slot's last trap, so its mask
already shows the next slot: the slot's grants no longer close an output, but
a full grant queue, a winner still on its way to the queue and a transmit
port in reset do. The copy network runs a running adder over the eight ports' copy
counts, starting at a port that rotates every pass, and gives each port a range
of copy lines. At most eight copies are made in a pass. A port whose range is
cut gets its lowest-numbered outputs first. The copy network sends the taken
bits towards the ports at cycle 1 through a register halfway, and the port
registers them and at cycle 3 clears them from owed and adds their number to
count.

A reverse-banyan concentrator packs the active offers, and a broadcast banyan
with Boolean interval splitting copies each offer onto its range of lines. On
each line the copy index selects the output (the index-th set bit of the taken
bits), and the egress address is the copy base plus the number of fanout bits
below that output, modulo 512. Because the address counts the connection's
original fanout, a multicast cell whose copies are spread over several passes
still finds its own headers.

Resolve loop
------------

The sorter is a 16-input Batcher odd-even merge network, run stage by stage on
one register bank. Its inputs are the eight copy lines and the L lanes (unused
inputs are invalid). Each element
carries valid, port, cell slot, output, stamp, egress address and PT/CLP. The
sort key, most significant first:

#. valid (valid first),
#. held (a copy deferred by the defer rule goes last),
#. rotated output, (output - r) mod 8, where r counts the passes since reset
   modulo 8 (0 in pass 0 of slot 0, so r is even in every pass 0),
#. age, the current slot number minus the stamp modulo 1024 (older first),
#. port.

Defer rule. A new copy from port p for output j is held when a copy from port p
for output j was deferred in the previous pass and the new copy's cell is
younger than the oldest cell of port p with a copy deferred in that pass. Held
copies never win and never take a lane: they are deferred, and count as
deferrals for the next pass. The age condition is needed because the port
offers its oldest cell again in the next pass: without it, that cell's own
deferral would hold it in every pass and stop the port (the resolve unit's
test found this with the plain rule).

Trap. Within each output group of the sorted list, the first copy wins if the
output is open. Every other copy of the group loses. An output is open when it
has not been granted in this slot, its grant queue has room, and its transmit
port is not in reset. Copies for an output whose transmit port is in reset are
discarded rather than deferred.

Ranking. A running adder counts the losers in sorted order. The loser of rank i
goes to lane i when i is below the number of lanes in use (the lanes register,
4 to L), through a reverse-banyan concentrator. Losers of higher rank are
deferred. The sorted order starts at output r, which rotates, so no output is
always ranked last, and within one output the older copy always ranks first.

Lanes carry their copies into the next pass, also across slot boundaries. A
lane copy returns to its cell only by being deferred or discarded.

Returns. Deferrals and discards of a pass are put on the return bus, one per
cycle, and are all delivered within 16 cycles. A deferral sets the owed bit
again and decrements count. A discard decrements count.

Order
-----

Every cell of a connection enters on one port, so order is kept per input port
and output. Four rules keep it.

* A port offers the oldest cell with an owed bit for an open output. On
  current state this means no port offers a copy for output j while an older
  cell of the same port owes j.
* The sorter sorts by age within an output, the trap grants the oldest, and the
  ranking keeps age order within an output, so an older copy is never deferred
  while a younger copy of the same port and output takes a lane.
* A port clears an owed bit only when the copy network returns it as taken,
  at cycle 3, which is before the next selection starts at cycle 14. A copy
  that was offered but not expanded, because the port's range of copy lines
  was cut, therefore stays owed, and the port offers the same cell again in
  the next pass. A copy that was expanded is never offered twice.
* Offers are built from state up to one pass old. If an older cell's copy for j
  was deferred in pass k, a younger cell of the same port can be offered for j
  in pass k+1. The defer rule holds that younger copy, so the older one is
  offered first again. The rule never holds the oldest cell of the port with a
  deferral, so the port always makes progress.

These rules, the lanes, deferral and slot freeing are model-checked in Murphi
(models/README.rst).

Grants and transfer
-------------------

Each output has a grant queue of two entries. A queued grant holds the input
port, cell slot, egress address and PT/CLP. When its transmit FIFO has room and
the grant is from an earlier slot, the output reads the egress table, forms the
header from bits 31:4 of the entry and the cell's PT and CLP, and pushes it into
the FIFO with the start-of-cell bit. It then reads the payload words 2 to 13 of
the cell slot from the input buffer, one per cycle when the buffer grants it,
and pushes them through the crossbar. When the last payload word has been read,
the copy is released on the release bus and count is decremented.

Each buffer is a single-port SRAM. Its arbiter serves the tag read first,
because the offer needs it at a fixed cycle, then a cell word (one word waits
in a register for at most a cycle), then payload reads round-robin among the
outputs. Per slot a buffer
sees at most 14 writes, 6 tag reads and 8 x 11.3 payload reads (eight outputs,
each at 12 words per 1.06 us), 110.6 of 120 cycles.

Pin latency. The last word of a cell is written a few cycles after its last
nibble, and the cell is queued at the next cycle 114, up to one slot later. Its
copies start their transfer 126 cycles after the queue point, at the start of
the second slot after it, which is 1.05 to 2.1 us after the last nibble. The
transmit framer starts a copy at its next cell boundary only when the header
and seven payload words are in its FIFO. A unicast copy has them 16 to 28
cycles into the slot. The copies of a multicast cell are read from one buffer
in turn, and the port's own cell writes and tag reads go first. The last of the
eight copies of a broadcast cell therefore waits for 56 payload reads and up to
12 other accesses, and is ready up to about 74 cycles into the slot. The line
then needs up to one cell time (1.06 us) to reach its next cell boundary. An
uncontended cell thus leaves at least 1.1 us after its last nibble, at most
2.1 + 0.23 + 1.06 = 3.4 us after it for a unicast cell, and at most
2.1 + 0.62 + 1.06 = 3.8 us after it for a multicast cell.

Out-of-service outputs
----------------------

While a transmit port is in reset its output is out of service, so that no
port's oldest cell can be held by an output that cannot be served.

* The output is closed.
* Every port clears the owed bit for that output in each of its slots (a
  scanner visits one slot per cycle) and counts each cleared bit as a discard.
* The trap discards lane copies and new copies for that output.
* Queued grants are flushed and a transfer in progress is abandoned. Each is
  released and counted.

Clocks and resets
-----------------

==============  =========  =========================  =====================
Clock           Source     Period                     Registers
==============  =========  =========================  =====================
``core_clk``    north pad  8.333 ns (40 ns in shift)  all but the port ends
``rx_clk``      west pad   10 ns                      receive ports
``tx_clk``      east pad   10 ns                      transmit ports
``tx_clk_out``  east pad   10 ns, generated on port   forwarded ``tx_clk``
==============  =========  =========================  =====================

The three clocks are mutually asynchronous. The crossings are the receive and
transmit FIFOs (Gray-coded pointers through two-flop synchronizers, data words
held while the pointer crosses), two-flop synchronizers on the SPI inputs and
on single-bit status, and one reset synchronizer per domain. The read
pointer's synchronizer on each FIFO's write side and the write pointer's
synchronizer on the transmit FIFO's read side have enables, which stop them
while their value cannot change or is not read (see Clock gating).

``rst_n`` is asserted asynchronously and released synchronously in each domain
through its own reset synchronizer. In ``test_mode`` the synchronizers are
bypassed (see Scan).

``rst_n`` leaves every receive port in soft reset (``RX_RESET`` resets to
0xFF), and an accepted BIST start sets every bit again. The connection table
is not cleared by reset and holds random data at power-up and test patterns
after the BIST, and a valid-looking entry would forward cells. Software
therefore writes all 256 entries before it clears a port's bit.

A soft reset of one receive or transmit port is a handshake through that
port's own synchronizer:

#. The core side stops. For a receive port it drops the partial cell and frees
   its slot. For a transmit port the output goes out of service.
#. The request crosses to the port's domain, where the FIFO pointer and the
   port logic are held in reset. The core-side FIFO pointer is held in reset
   from the request on, so both pointers are reset together.
#. The port's acknowledge crosses back. When the register bit is cleared the
   port leaves reset first. The core side leaves reset only when the
   acknowledge has dropped.
#. The port resumes at a cell boundary. A receive port keeps its delineation
   state through a soft reset, so the first complete cell after release is
   accepted. Each FIFO word carries a start-of-cell bit, so the core never
   splits a cell at the wrong word.

The sorter takes the older of two copies from the sign of their stamp
difference modulo 1024, so every copy must leave within 511 slots of the slot
in which its cell was queued. Contention alone can age a copy by about 305
slots (eight ports of 36 cells for one output, 1.06 us each). While
``tx_clk`` stands still no copy leaves, and every waiting copy keeps ageing.
The 511 slots of 1 us, less the 305, leave about 206 slots, and the interface
specification limits a stop of ``tx_clk`` to 200 us while a transmit port is
out of reset. A port in soft reset is out of service and holds no copy, which
is why a longer stop needs its ``TX_RESET`` bit.

In ``test_mode`` a clock mux at each of the ``rx_clk`` and ``tx_clk`` roots
selects ``core_clk``, so every register shifts on one clock and
``tx_clk_out`` carries ``core_clk``.

The trees are built by the flow's tree stage, which balances the gates as
sinks of each tree and then delays the gated ``core_clk`` branches toward
the latest of them (``flow/clock_balance.tcl``). The registers behind a
gate therefore come a gate and a subtree after the ungated registers of
the same clock. On the twelfth layout pass this left the ungated
``rx_clk`` registers 0.9 ns (median, fast corner) ahead of the gated ones
on the routed database, the cause of half of its hold misses. Since 649cdf0
the flow delays the ungated ``rx_clk`` leaves on the global routes to
0.1 ns under the gated registers' median at the fast corner, all but the
32 registers that take the receive data pins, whose pin timing counts from
their own clock (``flow/clock_rebalance.tcl``, ``runs/clock_rebalance.rst``).
No routed database has been built with it yet.

Clock gating
------------

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``csw_clock_gate`` wrapper,
with ``scan_en`` on the test enable. Synthesis adds a gate for each register
group with an enable. The ten unit gates (the switch gate, the resolve gate
and one gate per port) are root gates: each is clocked straight from the
``core_clk`` entry, with its enable register beside it, because the tree
below it is up to 3.5 ns long. An enable loaded in a cycle therefore gates
the edge after the next. At least 90% of flip-flops are behind a gate.

==============  ===================================  ==========================================
Unit gate       Clocks                               Open
==============  ===================================  ==========================================
switch          grant unit, crossbar, core side of   for whole slots while a cell is stored or
                the eight transmit ports             anything is in flight, decided at the last
                                                     cycle of each slot; at once for a table
                                                     access, the BIST or a transmit soft reset,
                                                     which holds it until the port's
                                                     acknowledge has dropped
resolve         copy network, resolve loop           for whole passes, decided at the last cycle
                                                     of the pass before (see Pass skipping)
port ingress    the port's ingress, its buffer, and  for the edges at which the port's state can
                the read side of its receive FIFO    change or its buffer is used (see below)
==============  ===================================  ==========================================

A port gate's enable is the OR of the terms below, each taken in the cycle
before the enable register loads. A term is either an event that changes
the port's state at the next edge, which keeps the edge after it open so
that the pulses it starts are cleared, or a warning of an event one cycle
later.

==============================  ==============================================================
Term                            Meaning
==============================  ==============================================================
word                            a word at the FIFO head, or the last one popped
                                (``word_valid``, ``in_valid``)
assembly                        a buffer write or tag write waiting, a lookup requested,
                                outstanding or just answered
queue point                     a completed cell waits and a selection starts now or in
                                the next cycle
pass                            the port takes part in the pass and a selection starts now
                                or in the next cycle, or a step of its pass is under way
return, release                 one on the bus for this port, or one queued for it in the
                                return serializer or the release arbiter
payload read                    a read request to this port, a read word on its way out,
                                or a transfer engine of this port's copy that can request
                                in the next cycle (in its header phase, or with room in its
                                hold buffer or a ready transmit FIFO)
scanner                         a slot can be freed, an output is out of service, or the
                                scanner is visiting
reset, BIST                     the receive FIFO's soft reset handshake, or the BIST
==============================  ==============================================================

A port takes part in a pass while it owes a copy, its last selection found a
winner, or its offer registers still hold bits, so that the pass after its
last offer clears them. Whether it owes a copy is read from a register of the
OR of its owed bits, because the OR is too slow for the enable register at
the entry. No return or queue load sets an owed bit in the three cycles
before a selection start (the returns of a pass end at its cycle 30), and
an assertion checks this. The steps of its pass (tag read, offer load, taken
bits) come from the port's own delay line, started by the selection start
only when the port takes part, and the testbench checks them against the
slot timer's pulses. A port that does not take part ignores the pass even
when its gate is open for another reason. The scanner visits slots only
while a queued slot owes nothing and has no copy out (read from a register,
for the same reason), or while an output is out of service, and it frees
such a slot within 36 visits as before.

When a word reaches the FIFO head while the gate is closed, it is popped one
cycle later than with the gate open. The FIFO holds four words, which is
enough for this delay. The testbench asserts that no payload read, return,
release or lookup answer reaches a port, and that no selection or queue
point passes a port that needs it, while its gate is closed.

The following stay on the free-running ``core_clk``: the slot timer, the
registers, the SPI, the lookup unit, the BIST control, the reset
synchronizers, the ten enable registers, the owed flags' OR, the held taken
and purged bits, and in each port strip the receive FIFO's write pointer
synchronizer and the status synchronizers (14 flip-flops a port). Everything
else on ``core_clk`` is behind a unit gate. In idle every unit gate stays
closed, so only these, the line logic below and the two line clock trees
run. The buffer BIST of each port, like that of the egress table, starts a
cycle after the BIST start, once its unit's gate is open.

The line logic must run on idle cells, so it is kept to what delineation and
framing need:

* The receive window shifts only while hunting, over the header span of each
  cell (from the last nibble of the cell before to the HEC check) and through
  a forwarded cell. On an idle cell in SYNC it rests for 95 of 106 nibbles,
  and the FIFO words behind it rest too.
* The transmit framer takes the nibbles of an idle cell from the nibble
  position, so its shift register loads only for copies.
* The write side of each FIFO stops its copy of the read pointer while it
  sees the FIFO empty and does not write. The read pointer cannot pass the
  write pointer, so both synchronizer stages then hold its value. The
  synchronizer runs while its FIFO is cleared or held for a soft reset.
* The transmit FIFO's read side synchronizes the write pointer only through
  a copy and in the two nibbles before each start decision, because the
  framer reads the FIFO count nowhere else. The two samples that reach the
  decision are the same as with the synchronizer always running.
* The upper four bits of each nibble position load only on a carry, a wrap
  or a resynchronization.

The register unit's event registers share one inferred gate, which the
tree clocks well ahead of them, so every event reaches that gate's enable
straight from a register. The grant unit registers its transfer-done and
flush pulses, and the out-of-service discards are flagged from the
registered bits that feed their sums rather than from the sums. A copy read
out and a flushed grant therefore reach ``TX_CELLS``, ``OOS_DISCARDS`` and
``IRQ_STATUS`` one cycle later than the other events. No event is lost or
counted twice. The grant unit's registers are clear whenever the switch
gate closes (an assertion in the core checks it), so a closed gate cannot
hold an event.

Pass skipping
~~~~~~~~~~~~~

The sorter runs only in a pass with a new copy or a lane copy. A pass
without either would end with no winner, loser or return, so it is skipped,
and the defer table is cleared as that pass's trap would have left it.

The resolve gate goes further and stops the copy network and the resolve
loop for whole passes. Its enable register loads in the last cycle of each
pass (cycle 19) and holds for the next pass, whose first edge in the cluster
is the commit. It opens the next pass when any of these holds:

* a port owes a copy, for any output, open or closed. Each port registers
  its own flag and the OR is registered again, so the flags read the owed
  bits at cycle 17. A return that sets an owed bit later belongs to the
  pass just ending, which keeps the next pass open anyway.
* the copy network was busy at cycle 18 (an offer, a pass in the network,
  the copy strobe).
* the loop had work under way at cycle 18: lanes in use, the sorter or
  concentrator running, a winner not yet delivered, a return queued or on
  the bus, a discard count, the defer table walking or not clear.

Both work terms are registered a cycle ahead for timing. The loop's work
starts only at a commit and runs without a gap until it drains, so none of
it starts at cycle 19.

A pass that carries copies therefore always opens the pass after it, in
which its winners, returns and defer-table walk drain and, with no copy in
it, the defer table is cleared. The cluster closes from the pass after that
unless another copy is owed. The held taken bits beside the ports load zero
at a commit with the cluster stopped.

In a skipped pass these still run: the slot timer and its pass pulses, the
selections and tag reads of ports that take part, the held taken bits, the grant unit with
its open mask, queues, transfers and releases, the crossbar, the
out-of-service scanner and purge, and the counters. ``PASS_COUNT`` counts the
passes in which a copy entered the sorter, as before. The cluster holds no
SRAM, so it may stay closed during the BIST. The testbench asserts that a
commit with an offer finds the cluster clocked, that a port's held taken
bits lie within its offer, that the cluster's outputs and work are at rest
while it is stopped, and that a pass ends at most once.

Scan
----

Every flip-flop is an ``sg13g2_sdfrbpq_1`` scan flop. The flow swaps them in
after the floorplan, which is sized for their area, and stitches eight chains
after global placement. Chain p starts at the receive pad of ``rx_data[4p]``
and ends at a mux ahead of the ``tx_data[4p]`` pad that passes the chain's
last flop while ``scan_en`` is high.

Each chain holds port p's ``rx_clk`` flops, then a share of the ``core_clk``
flops taken from north to south, then port p's ``tx_clk`` flops, each group
ordered in strips to keep the wires short. The chains are balanced to one
flop. In shift mode every flop is clocked by ``core_clk``, but the receive
and transmit trees start behind their clock muxes, so an ``sg13g2_dllrq_1``
lockup latch (``RESET_B`` tied high), open while the launching flop's clock is
low, sits at each of the two changes of domain in a chain. No chain or domain
group ends on the first stage of a synchronizer.

In ``test_mode`` a mux in each reset synchronizer passes ``rst_n`` straight
to its domain, so you control every asynchronous reset from the pin and the
six synchronizer flops shift on the chains like the others (the ``rx_clk``
and ``tx_clk`` ones on chain 0). Hold ``rst_n`` high while you shift. The
clock gates and the SRAMs are not on chains. The gates are open while
``scan_en`` is high.

The flow writes the chain map to ``build/flow/scan_chains.txt`` (chain, order,
instance, clock). ``make scan-check`` shifts a random pattern through every
chain of the placed netlist at 25 MHz and checks that it comes out after
exactly the chain's length.

Memories
--------

=====================================  =====  ==============================
Macro                                  Count  Use
=====================================  =====  ==============================
``RM_IHPSG13_1P_512x32_c2_bm_bist``    8      port buffers
``RM_IHPSG13_1P_512x32_c2_bm_bist``    1      egress table
``RM_IHPSG13_1P_256x32_c2_bm_bist``    1      connection table
=====================================  =====  ==============================

Every macro sits in a wrapper with its own March C- BIST engine, which drives
the macro's BIST port. The read clock-to-output is 6.38 ns (512x32) and 5.14 ns
(256x32) at the slow corner, so every DOUT goes straight into a register placed
at the macro. MEN is asserted only in a cycle with a read or a write. A_DLY and
B_DLY are tied to 1. Starting the BIST puts every receive port into soft
reset (see Clocks and resets). The register unit then holds the start until the
switch holds no cell (no slot allocated in any port, and the lanes, the copy
network and the grant unit idle), because the engines rewrite the buffers and
the egress table that stored cells and their copies still read.

Interface timing
----------------

Receive data is timed at the pins against ``rx_clk``, with 1.0 ns minimum and
4.5 ns maximum input delay. Setup has about 5 ns to spare. Hold does not,
because ``rx_clk`` reaches the capture registers through its tree, which grows
about twice as much as the input pad from the fast to the slow corner. Receive
hold therefore binds at the slow corner. With a tree of up to 3.0 ns at slow,
the data needs about 2.2 ns more delay at slow. A chain of four
``sg13g2_dlygate4sd3_1`` cells gives 2.2 to 2.6 ns at slow (1.0 to 1.2 ns at
fast) and leaves about 3 ns of setup.

Transmit data launches on the rising edge of ``tx_clk`` and is captured on the
next rising edge of ``tx_clk_out``. ``tx_clk_out`` is taken from the
``tx_clk`` tree behind its clock mux. The flow hangs its pad driver on the
leaf net of the transmit launch registers nearest the ``tx_clk_out`` pad
(``flow/cts_tx_clock.tcl``). The tree is then common to the data and the clock
up to the leaves, and only the spread between its leaves enters the checks,
not its growth from fast to slow. Every transmit pad, the 32 data pads and
``tx_clk_out`` alike, is driven by an ``sg13g2_buf_8`` (``csw_pad_driver``)
placed at the core edge beside it. The pad's delay follows its input slew,
and with the same driver every pad sees 0.07 to 0.09 ns of input slew at
slow.

The clock edge is always a rising one. The output pads take 1.83 ns rising and
1.46 ns falling at the fast corner into 10 pF (4.11 and 3.91 ns at slow), so a
falling data bit is the hold case at fast. At slow, where the clock is taken
early and the data late, a falling bit on ``tx_data[4p]`` binds setup, since
the scan output mux sits in its path.

The terms below are the worst pins of the pin timing on the tree of
commit 0984548 (runs/transmit_clock_forwarding.rst). Delays are in ns with
5% OCV applied. Skew is the launch register's clock arrival less the
forwarding leaf's.

=====================================  ========================  =========================
Term                                   Setup, slow, tx_data[0]   Hold, fast, tx_data[19]
=====================================  ========================  =========================
launch register clock-to-output        0.460                     0.145
six ``sg13g2_dlygate4sd3_1``           4.248                     1.509
one ``sg13g2_dlygate4sd1_1``           0.331                     0.134
scan output mux                        0.228                     none
data pad driver and pad, falling       4.274                     1.452
clock pad driver and pad, rising       4.045                     1.965
skew                                   +0.401                    -0.088
common path credit                     0.232                     0.099
uncertainty and output delay           0.25 and 4.0              0.05 and 1.0
slack                                  +0.085                    +0.235
=====================================  ========================  =========================

Setup slack is the period less the output delay and uncertainty, less the
data path, plus the clock path, less the skew, plus the credit. Hold slack is
the data path less the clock path, plus the skew and the credit, less the
output delay and uncertainty. A full stage moves setup by 0.71 ns and hold by
0.25 ns, so the count is coarse, and the trim cell sets the balance. The
launch registers' spread moves both slacks from one tree build to the next,
so the delay line was timed on three trees: the seventh pass's, with the
drivers and forwarding added in the database, and two builds of this design.
Each entry gives setup at slow, then falling-data hold at fast. In the first
build, with the RTL of 94cf4a9, the trim cells were swapped in the database:

===========================  ================  ================  ================
Delay line                   Seventh pass      First build       0984548
===========================  ================  ================  ================
six stages                   +0.628, +0.048    not timed         +0.352, +0.123
six stages and sd1           +0.386, +0.118    +0.144, +0.231    +0.085, +0.235
six stages and sd2           +0.291, +0.160    +0.051, +0.274    -0.012, +0.277
five stages and sd1          --                --                +0.793, -0.016
seven stages and sd1         --                --                -0.623, +0.486
===========================  ================  ================  ================

The last two rows follow from the stage delays, the others were measured.
Six stages and the ``sg13g2_dlygate4sd1_1`` trim keep the largest smaller
slack over the three trees (+0.085 ns, against +0.048 ns without the trim
and -0.012 ns with the longer one), and ``csw_tx_port`` sets
``TX_DELAY_STAGES`` to 6 and ``TX_TRIM_STAGES`` to 1. Each slack must keep at
least 0.2 ns at sign-off, because the launch registers' spread has ranged
from 0.10 to 0.25 ns between tree builds. Setup at slow does not meet it yet
on any of the three trees.

``tx_clk_out`` passes the input pad, the clock mux, the tree and the output
pad, whose rising and falling delays differ. For a ``tx_clk`` of 50% duty the
pin is high for 5.48 ns and low for 4.52 ns at slow, and high for 4.91 ns and
low for 5.09 ns at fast. The path does not invert, and its rising edge comes
from the rising edge of ``tx_clk``, which the pin timing checks. Its delay from
``tx_clk`` (about 6.6 ns at slow and 2.9 ns at fast) is not specified.

In test mode the clock mux passes ``core_clk``, so ``tx_clk_out`` carries
``core_clk``. The shift constraints time it as a generated clock of
``core_clk``.

The chain lengths are parameters of ``csw_rx_port`` and ``csw_tx_port``.
``make -f flow/flow.mk ports`` reports every term above for each pin at one
corner a session, and must be run on every routed pass.

Floorplan
---------

The core is three times as tall as wide at 52% starting utilization, and the
floorplan script derives its outline from the scan-inserted synthesis. The
plan expected a pad-limited die of about 1.7 x 4.0 mm, set by the 42 pads of
the east edge. At the chip's real size (see Size) the core at 52% is
1270 x 3810 um, which does not fit inside that pad ring, so the die grows
around the core. It is core-limited, not pad-limited as the requirements
assume, and the pads of each edge are spread over the core's extent in the
plan's order, each port's four pads level with its port row. A 40 um routing
channel runs along the core's west edge, beside the port buffers, and is
added to the core's width: the buffers block Metal2 and Metal4 over their
whole height, and without the channel global routing overflowed where nets
between port rows pass them (runs/routing_first_pass.rst). The core is then
1310 x 3810 um and the die 2030 x 4532 um (runs/routing_second_pass.rst).
runs/floorplan.rst gives the derivation, the row and column widths and the
utilization of each region.

==============  ============================================================
Region          Contents
==============  ============================================================
west column     the routing channel, then the eight port buffers, one per
                port row, pins facing the port's logic strip; the receive
                port and ingress logic in that strip
centre column   the crossbar's vertical input buses; the resolve cluster at
                mid height; the connection table at the north end and the
                egress table at the south end, rotated
east column     the eight transmit ports and their grant queues, level with
                their pads
north band      SPI, registers, BIST control, reset synchronizers, clock root
                and unit clock gates
==============  ============================================================

Signals route on Metal1 to Metal5. The grid is TopMetal1 and TopMetal2 with a
core ring on both, Metal1 follow-pin rails, and Metal5 straps across the SRAMs'
Metal4 supply pins.

Budgets
-------

=====================  =====================================================
Item                   Budget
=====================  =====================================================
setup                  slow corner (1.08 V, 125 C), 5% OCV, 0.25 ns
hold                   slow and fast corners, 0.05 ns
pass loop              18 cycles from sorter entry to lane register
clock insertion        3.5 ns at most
static IR drop         2% per rail at 1.25 x full load, 1.6% at full load
standard-cell power    idle at most 15% of full load, 25% unicast at most 40%
throughput             at least 7.50 Mcells/s of copies at the transmit pins
cells                  81,357 synthesized (the plan's estimate was
                       32,000; see Size)
=====================  =====================================================

Size
----

The plan estimated 32,000 cells from about 6,500 flip-flops. The first
synthesis of the whole chip gave 110,862 cells with 17,397 flip-flops
(runs/first_synthesis.rst). The eight ingress units were then rebuilt around
circular slot allocation, and the resolve loop runs the Batcher network stage
by stage on one register bank. The synthesis of the current RTL (the frozen
RTL with its closure changes and the three repairs of 6fbf578, synthesized
at 4e4d27e by ``make signoff``) gives 81,357 cells with 16,850 flip-flops
and 890 clock gates. That is 2.5 times the plan's estimate in cells and in
flip-flops alike, and within the sign-off bar of 1.5 times the locked
64,000.

The table gives each unit's share of that netlist. The netlist is flat, so
flip-flops, clock gates, macros and pads are counted by their instance names.
Every other cell is counted with the nearest named cell that it feeds, which
is found breadth first backwards from the named cells through the netlist.
Logic shared by two units therefore counts with the one whose register is
fewer cells away. ``make units`` prints the table (``scripts/count_units.py``
on ``build/flow/1_synth.v``).

=========================  =========  ======  =====  ==========  ===========
Unit                       Instances  Cells   Share  Flip-flops  Clock gates
=========================  =========  ======  =====  ==========  ===========
ingress                    8          36,690  45.1%  7,465       453
resolve                    1          10,270  12.6%  1,289       67
transmit port              8          7,692   9.5%   2,832       120
core level                 1          7,309   9.0%   809         21
registers                  1          5,800   7.1%   1,129       63
receive port               8          4,385   5.4%   1,816       89
grant                      1          4,378   5.4%   896         44
memory wrappers and BIST   10         2,419   3.0%   189         20
copy network               1          1,588   2.0%   180         1
lookup                     1          419     0.5%   117         6
SPI                        1          254     0.3%   126         6
pads and chip level        --         153     0.2%   2           0
total                                 81,357  100%   16,850      890
=========================  =========  ======  =====  ==========  ===========

The ingress units are the bulk of the chip. Each holds the state of its 36
cell slots (see Cell state, 2,304 owed bits over the eight ports alone), the
offer selection over those slots and the buffer arbiter. The registers unit is mostly the 56 counters of 16 bits (896
flip-flops) with their increment and clear logic. The resolve unit holds the
16-element register bank of the sorter (576 flip-flops), the compare-exchange
stage, the defer table and the return serializer. The crossbar has no
register of its own: its multiplexers feed the core-level registers in front
of the transmit FIFOs and are counted at the core level, which also holds the
pipeline registers between units, the slot timer, the reset synchronizers and
the clock muxes. Memory wrappers include the ten SRAM macros, their output
registers and their BIST engines. The chip level is the 94 pads, and two
core registers that take their names from the chip-level nets that they
drive (``irq_core`` and ``spi_miso_core``).

L is set to 4, the number of lanes nearest the planned size. The workload run
gives 7547 kcps at the transmit pins with four lanes and with eight
(commit 8a90747), so throughput holds with four. The lanes register can
only select 4 at this build.

Tantalite-CSW interface
=======================

This is what you see of Tantalite-CSW at its pins and through its registers.
The chip switches ATM cells between eight receive ports and eight transmit
ports. You load the connection and egress tables over SPI, release the receive
ports and enable the switch, and it then copies each received cell to every
output of its connection with a new header and a regenerated HEC.

Pins
----

==============  =====  =====  ======  =========================================
Port            Dir    Width  Edge    Use
==============  =====  =====  ======  =========================================
``rx_data``     in     32     west    receive port p on bits 4p+3..4p; in shift
                                      mode bit 4p is scan input p
``rx_clk``      in     1      west    100 MHz, forwarded with the receive data
``tx_data``     out    32     east    transmit port p on bits 4p+3..4p; in
                                      shift mode bit 4p is scan output p
``tx_clk``      in     1      east    100 MHz transmit clock
``tx_clk_out``  out    1      east    ``tx_clk`` forwarded from its clock
                                      tree; ``core_clk`` in test mode
``core_clk``    in     1      north   120 MHz (25 MHz in shift mode)
``rst_n``       in     1      north   chip reset, active low, asynchronous
``spi_sclk``    in     1      north   SPI clock, at most 10 MHz
``spi_cs_n``    in     1      north   SPI chip select, active low
``spi_mosi``    in     1      north   SPI data in
``spi_miso``    out    1      north   SPI data out
``irq``         out    1      north   interrupt, active high, level
``test_mode``   in     1      north   0 in normal operation and BIST
``scan_en``     in     1      north   0 in normal operation and BIST
==============  =====  =====  ======  =========================================

The three clocks are mutually asynchronous. ``rst_n`` must be held low for at
least three cycles of the slowest running clock. Every output is driven by a
30 mA pad and is specified into 10 pF.

Cell lines
----------

A receive or transmit line carries 53-byte cells back to back, with no gaps and
no framing signal: four header bytes, the HEC byte, and 48 payload bytes. Each
byte is sent as two nibbles, the most significant nibble first, so a cell takes
106 clock cycles. Receive nibbles are sampled on the rising edge of ``rx_clk``.
Transmit nibbles are launched on the rising edge of ``tx_clk`` and are captured
by the far end on the next rising edge of ``tx_clk_out``. The phase of
``tx_clk_out`` to ``tx_clk`` is not specified, so the far end must take
``tx_data`` on ``tx_clk_out`` alone.

The header is in the UNI format:

=======  =====  ==============================
Field    Bits   Position in the 32-bit header
=======  =====  ==============================
GFC      4      31:28
VPI      8      27:20
VCI      16     19:4
PT       3      3:1
CLP      1      0
=======  =====  ==============================

The HEC is the CRC-8 of the four header bytes with the generator
x^8 + x^2 + x + 1, XORed with 0x55.

Receive line
^^^^^^^^^^^^

Each receive port finds the cell boundaries itself from the HEC (cell
delineation as in ITU-T I.432). It starts in HUNT, checking the HEC at every
nibble position. A correct HEC moves it to PRESYNC at that boundary. Six more
consecutive cells with a correct HEC move it to SYNC, and one incorrect HEC in
PRESYNC returns it to HUNT, which resumes at the nibble after the failed check.
In SYNC, seven consecutive cells with an incorrect HEC return it to HUNT and
set the port's loss-of-delineation interrupt bit.

Cells are accepted only in SYNC. A cell received in SYNC with an incorrect HEC
is discarded and counted in ``HEC_ERRORS``. The HEC is not corrected. A cell
belongs to the state in which its HEC is checked. The cell that completes the
confirmation is therefore dropped, and the seventh incorrect HEC in SYNC is
counted. Idle cells (header 00 00 00 01) and unassigned cells (header
00 00 00 00) are dropped without being counted. While ``ENABLE`` is 0 every
cell is dropped, and only a cell with an incorrect HEC is still counted.

Transmit line
^^^^^^^^^^^^^

A transmit port sends a copy when one is ready at a cell boundary, and an idle
cell otherwise (header 00 00 00 01, HEC 0x52, 48 bytes of 0x6A). A copy has the
header from its egress table entry with the PT and CLP bits of the received
cell, a regenerated HEC, and the received payload unchanged.

Connections
-----------

Each receive port has its own 32 connections, so the same VPI and VCI can
belong to different connections on different ports. A cell received on port p
with VCI v is looked up in the entry at index 32p + v[4:0] of the connection
table. The cell is known when the entry is valid, its VPI equals the cell's
VPI, its VCI_HIGH equals the cell's VCI bits 9:5, the cell's VCI bits 15:10 are
zero and the fanout is not empty. A cell that is not known is discarded and
counted in ``DROP_UNKNOWN``. For example, VCI 37 and VCI 293 on one port share
entry 5 of that port, and only the one whose bits 9:5 equal VCI_HIGH (1 or 9)
is known.

Connection table entry (256 entries, index 32 x port + VCI[4:0]):

=====  =============  =====================================================
Bits   Field          Meaning
=====  =============  =====================================================
7:0    FANOUT         bit j set: the cell is copied to output j
16:8   COPY_BASE      egress table address of the connection's first copy
17     HIGH_PRIORITY  1: never discarded by the threshold
18     VALID          1: the entry is in use
26:19  VPI            VPI that the cell must carry
31:27  VCI_HIGH       bits 9:5 of the VCI that the cell must carry
=====  =============  =====================================================

Egress table entry (512 entries). The copy for output j of a connection uses
the entry at COPY_BASE plus the number of FANOUT bits below bit j, modulo 512.
A connection with FANOUT 0b0110_0010 and COPY_BASE 40 uses entry 40 for output
1, 41 for output 5 and 42 for output 6.

=====  ========  ================================================
Bits   Field     Meaning
=====  ========  ================================================
31:4   HEADER    GFC, VPI and VCI of the copy's header
3:0    reserved  ignored; PT and CLP come from the received cell
=====  ========  ================================================

Cell handling
-------------

Each port stores up to 36 cells in slots that it uses in turn. A received cell
is discarded and counted when the port's next slot in turn still holds a cell
(``DROP_FULL``), when its connection is unknown
(``DROP_UNKNOWN``), or when its connection is low priority and the port holds
more cells than the port's ``THRESHOLD`` register (``DROP_THRESHOLD``). A cell
that is accepted is counted in ``RX_CELLS`` and is copied to every output of
its fanout, unless that output's transmit port is in reset.

The switch is scheduled in slots of 1.000 us (120 ``core_clk`` cycles). Each
output takes at most one copy per slot and each copy holds the transmit line
for one cell time (1.060 us), so the lines, not the core, limit the throughput.
The switch takes one cell per port per slot, and with every output
oversubscribed the transmit lines together carry at least 7.50 Mcells/s of
copies.

Order. Copies of cells that enter on one receive port and leave on one
transmit port leave in the order in which the cells arrived. Between different
receive ports, or between different outputs, no order is kept.

Latency. An uncontended cell (no other copy wants its output at the same time)
leaves the core exactly two slots after the slot in which its last word was
stored. At the pins this gives a latency from the last nibble of the cell on
``rx_data`` to the first nibble of its copy on ``tx_data`` between 1.1 us and
3.8 us, and at most 3.4 us for a unicast cell. Up to one slot is spent waiting
for the slot boundary, the copies of a multicast cell are read out of one
buffer in turn, and up to one cell time (1.06 us) is spent waiting for the
transmit line's next cell boundary. Longer delays come from contention alone.

Resets
------

After ``rst_n`` rises, every register has its reset value, the tables keep
whatever they held (their contents are undefined at power-up), the switch is
disabled, and every receive port starts in HUNT and is held in soft reset
(``RX_RESET`` is 0xFF). If ``tx_clk`` stands still at chip reset, the
transmit ports start with idle cells when it runs. The SPI interface accepts a
frame whose ``spi_cs_n`` falls in the first ``core_clk`` cycle after ``rst_n``
rises.

A receive port takes no cell until you clear its ``RX_RESET`` bit, so that no
cell is looked up in a table that still holds power-up contents. Write every
connection entry before you release a port, including the entries you do not
use (write 0). Loading all 256 entries over SPI at 10 MHz takes at least
0.82 ms. The delineation of each port runs while it is held in reset, so
``STATUS`` can show SYNC before you release it.

Starting the memory BIST sets every ``RX_RESET`` bit, because the BIST leaves
test patterns in both tables. Rewrite both tables after the BIST before you
release the ports again.

Soft reset of a receive port (``RX_RESET`` bit p set). The port's partial cell
is dropped without being counted, its FIFO is emptied, and no cell is accepted
from that port while the bit is set. A port held in soft reset counts no cell.
The port's delineation state is kept, so when you clear the bit, the first
cell that starts on the line after the port has left reset is accepted. Cells
already stored are still switched.

Soft reset of a transmit port (``TX_RESET`` bit p set). The output goes out of
service at once: copies still owed to it, copies waiting in the switch for it
and queued grants for it are discarded and counted in ``OOS_DISCARDS``, and a
copy being sent is cut off. The line sends zero nibbles while the port is held
in reset. The other outputs keep their throughput. When you clear the bit, the
port leaves reset, starts with idle cells, and takes copies of cells received
from then on.

``STATUS`` shows when each port is actually held in reset. A port leaves reset
a few cycles of its own clock after you clear its bit, so a transmit port held
in reset while ``tx_clk`` stands still stays held until the clock runs again.
A ``TX_RESET`` bit set while ``tx_clk`` already stands still takes the output
out of service at once, but ``STATUS`` shows the port held only once the clock
runs. The port then cuts off the copy under way and is held as in any other
soft reset.

``tx_clk`` may stand still for at most 200 us while a transmit port is out of
reset. Set the port's ``TX_RESET`` bit before a longer stop.

SPI
---

The SPI slave uses mode 0: ``spi_mosi`` is sampled on the rising edge of
``spi_sclk`` and ``spi_miso`` changes on the falling edge. ``spi_sclk`` idles
low. All three inputs are sampled by ``core_clk``, so ``spi_sclk`` must be high
and low for at least 50 ns each, ``spi_cs_n`` must fall at least 50 ns before
the first rising edge of ``spi_sclk``, and stay high for at least 100 ns
between frames. ``spi_miso`` is 0 outside the data of a read.

A frame starts when ``spi_cs_n`` falls. All fields are sent most significant
bit first.

==============  =======  =================================================
Field           Bits     Content
==============  =======  =================================================
command         8        0x02 write, 0x03 read; any other value: the rest
                         of the frame is ignored
address         16       word address
dummy           8        reads only; ``spi_miso`` is 0
data            32 each  one word; further words follow at address+1,
                         address+2 and so on, wrapping from 0xFFFF to
                         0x0000, while ``spi_cs_n`` stays low
==============  =======  =================================================

A write is done after the last bit of each data word. A frame cut off within a
word writes nothing for that word. A read captures each word at least 8 bit
times before its first data bit is sent, so a register read shows its value at
that capture.

Address map
-----------

=================  =======================================
Word address       Contents
=================  =======================================
0x0000 to 0x00FF   registers
0x1000 to 0x10FF   connection table
0x2000 to 0x21FF   egress table
=================  =======================================

Unused addresses read 0 and ignore writes. Table accesses made while BIST runs
are ignored and read 0.

Registers
^^^^^^^^^

=========  ===============  ======  ============  ======================================================
Address    Name             Access  Reset         Bits
=========  ===============  ======  ============  ======================================================
0x00       ID               RO      0x43535701    chip identification
0x01       CONTROL          RW      0             0: ENABLE, the switch accepts cells
0x02       RX_RESET         RW      0xFF          7:0: receive port p held in soft reset; all set
                                                  when the BIST starts
0x03       TX_RESET         RW      0             7:0: transmit port p held in soft reset
0x04       STATUS           RO      see bits      7:0: receive port p in SYNC; 15:8: receive port p held
                                                  in reset; 23:16: transmit port p held in soft reset
                                                  (0 after rst_n, even while tx_clk stands still);
                                                  24: BIST running
0x05       IRQ_STATUS       RW1C    0             7:0: loss of delineation on receive port p;
                                                  15:8: a cell discarded on receive port p
                                                  (full, unknown, threshold or HEC error);
                                                  23:16: a copy discarded for output p out of service;
                                                  24: BIST done
0x06       IRQ_ENABLE       RW      0             same bits as IRQ_STATUS
0x07       LANES            RW      LANES         3:0: recirculation lanes in use; a write is clamped
                                                  to 4 .. the built number of lanes
0x08       BIST_CONTROL     WO      0             0: write 1 to start the memory BIST; ignored while
                                                  ENABLE is 1 or the BIST runs
0x09       BIST_STATUS      RO      0             0: done; 1: running; 9:2: port buffer p failed;
                                                  10: egress table failed; 11: connection table failed
0x0A       SLOT_COUNT       RO      0             31:0: slots begun since reset (1 in slot 0), wrapping
0x0B       PASS_COUNT       RO      0             31:0: passes in which at least one copy entered the
                                                  sorter, wrapping
0x10+p     THRESHOLD[p]     RW      36            5:0: low-priority cells are discarded while port p
                                                  holds more cells than this
0x20+p     RX_CELLS[p]      RC      0             15:0: cells accepted on receive port p
0x28+p     DROP_FULL[p]     RC      0             15:0: cells discarded for lack of a cell slot
0x30+p     DROP_UNKNOWN[p]  RC      0             15:0: cells discarded for an unknown connection
0x38+p     DROP_THRESHOLD   RC      0             15:0: low-priority cells discarded at the threshold
0x40+p     HEC_ERRORS[p]    RC      0             15:0: cells discarded in SYNC for an incorrect HEC
0x48+p     TX_CELLS[p]      RC      0             15:0: copies fully read out for output p
0x50+p     OOS_DISCARDS[p]  RC      0             15:0: copies discarded because output p was out of
                                                  service
=========  ===============  ======  ============  ======================================================

RO is read-only, and WO is write-only (``BIST_CONTROL`` reads 0). RW1C bits
are cleared by writing 1. RC counters saturate at 0xFFFF and ignore writes. A
counter read returns its value at the capture, and the counter is
cleared when the first bit of that word is sent, keeping the events counted
since the capture. A word that is captured ahead in a burst but never sent,
because ``spi_cs_n`` rose first, clears nothing. Bits not listed read 0.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with the same
bit of ``IRQ_ENABLE``.

The BIST runs March C- on all ten memories at the core clock, about 5,200
cycles for the 512-word memories. It overwrites both tables, so load them after
it. Start it only with ``ENABLE`` at 0. An accepted start sets ``RX_RESET`` to
0xFF and then waits until the switch holds no cell: cells already stored are
switched and their copies sent first. ``BIST_STATUS`` and ``STATUS`` show the
BIST running from the accepted start, and no cell is accepted until it is
done. A copy held by a stopped ``tx_clk`` holds the start until the clock runs
or the port's ``TX_RESET`` bit is set.

Start-up
--------

#. Hold ``rst_n`` low for at least three cycles of the slowest clock.
#. If you run the memory BIST, start it with ``BIST_CONTROL`` and wait until
   ``BIST_STATUS`` shows done.
#. Write all 256 connection entries and the egress entries that your
   connections use, and set the thresholds.
#. Clear ``RX_RESET`` for the ports in use, and wait until ``STATUS`` shows
   them out of reset and in SYNC.
#. Set ``ENABLE`` in ``CONTROL``.

To change one connection while the switch runs, you need not stop the port:
write the entry, and each cell is looked up either in the old or in the new
entry (see below).

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one address or
resource, as the RTL resolves it. Where it says that the order is free, the
bench accepts either outcome and you must not rely on one.

==========================================  ====================================================
Case                                        Outcome
==========================================  ====================================================
SPI write to a connection table entry       Lookups go first. The write waits in every cycle
while a lookup reads it                     that follows one in which a port requested a lookup
                                            and was not granted, at most eight cycles in a row,
                                            and is done in the first other cycle.
                                            A lookup granted before that cycle reads the old
                                            entry, and every later one reads the new entry. A
                                            cell is looked up a few ``core_clk`` cycles after
                                            its header word reaches the core.
SPI write to an egress entry while a        Header reads go first in the same way. A read
copy's header reads it                      granted before the write gets the old entry, and
                                            every later one the new entry.
Cells with the same VPI and VCI on two      Each is looked up in its own port's entry and
receive ports                               follows that connection.
Cells with VCIs that differ only in bits    Both read one entry. Only the cell whose bits 9:5
9:5 on one receive port                     equal VCI_HIGH is known, and the other is counted
                                            in ``DROP_UNKNOWN``.
Copies from two receive ports for one       The copy of the cell stored in the earlier slot
output in one pass                          wins, and between cells of the same slot the copy
                                            from the lower-numbered receive port wins. The
                                            other copy goes to a recirculation lane, or is
                                            deferred when every lane in use is taken, and is
                                            sent in a later slot, because the output takes one
                                            copy per slot.
Copies of one cell in one pass              Each copy competes for its own output, so the
                                            copies of one cell can leave in different slots.
                                            Which of them leaves first is free.
Two cells of one port for one output        The older cell's copy is always sent first.
A cell write and two outputs' reads on      The write is done first. The reads follow in
one buffer in one cycle                     round-robin order. Each output's words stay in
                                            order, so nothing shows at the pins but a few
                                            cycles of latency.
A counter event in the cycle its value      The event is kept: the read returns the value
is captured or cleared                      before it, and the counter then holds 1.
``RX_RESET`` bit p set while cells of port  Only the arrival of cells stops. The partial cell
p are owed, in the lanes or granted         is dropped and not counted, even when its lookup
                                            is under way. Cells already stored are switched and
                                            sent as usual, and their slots are freed when their
                                            last copy has been read.
``TX_RESET`` bit j set while copies for     The output goes out of service at once. Owed
output j are owed, in the lanes or          copies, lane copies, queued grants and a transfer
granted                                     under way are discarded and each is counted once
                                            in ``OOS_DISCARDS``. A copy that was read out of
                                            the buffer in full before the reset counts in
                                            ``TX_CELLS``, even though the line cuts it off.
                                            Copies of the same cells for other outputs are
                                            sent.
SPI frame whose ``spi_cs_n`` falls in the   The frame is served, and reads return the reset
first ``core_clk`` cycle after ``rst_n``    values.
rises
SPI access in the first cycle after a       Served as at any other time, because soft resets
``RX_RESET`` or ``TX_RESET`` bit is         touch neither the registers nor the SPI slave.
cleared                                     ``STATUS`` shows the port held in reset until its
                                            handshake ends.
Table access in the first cycle after the   Served, once ``BIST_STATUS`` reads done. Table
BIST ends                                   accesses while the BIST runs are ignored and
                                            read 0.
A cell that starts on the line in the       Accepted. It is the first cell that starts after
first cycle after a receive port leaves     the port left reset.
reset
==========================================  ====================================================

Integration notes
=================

Tantalite-CSW is a complete chip with its own pad ring, so you integrate it on
a board rather than in a larger die. This page lists what the board and the
software must provide. The pins, registers and cell formats are in the
interface specification (doc/interface.rst).

Supplies
--------

The core runs from VDD and VSS at 1.2 V nominal (1.08 V to 1.32 V over the
signed-off corners). There are six VDD and six VSS pads, two of each on the
west and east edges and one of each on the north and south edges. The pad
ring runs from IOVDD and IOVSS at 3.3 V through three pairs of pads, two pairs
beside the transmit drivers on the east edge and one pair on the north edge.
Connect every supply pad.

Clocks
------

============  ==========  =============================================
Pin           Frequency   Board source
============  ==========  =============================================
core_clk      120 MHz     a local oscillator; 25 MHz during scan shift
rx_clk        100 MHz     forwarded by the upstream framer with rx_data
tx_clk        100 MHz     a local oscillator or the downstream framer
============  ==========  =============================================

The three clocks need no relation to each other. ``tx_clk_out`` is
``tx_clk`` forwarded through an output pad matched to the data pads, and the
downstream framer captures ``tx_data`` on its rising edge.

Board timing
------------

==========  ===================================================
Interface   Budget at the chip's pins
==========  ===================================================
rx_data     valid from 4.5 ns after the rising edge of rx_clk to
            1.0 ns after the next one
tx_data     changes between 1.0 ns after a rising edge of
            tx_clk_out and 4.0 ns before the next one, into 10 pF
==========  ===================================================

Bring-up
--------

#. Hold ``rst_n`` low for at least three cycles of the slowest clock, with
   ``test_mode`` and ``scan_en`` low.
#. Optionally run the memory BIST (``BIST_CONTROL``) and read
   ``BIST_STATUS``. The BIST overwrites both tables.
#. Load the connection and egress tables over SPI, and set the thresholds.
#. Wait until ``STATUS`` shows the receive ports in SYNC, then set
   ``CONTROL.ENABLE``.

Test modes
----------

``test_mode`` high selects ``core_clk`` at the receive and transmit clock
roots. With ``scan_en`` high the eight scan chains shift at 25 MHz, scan
input p on ``rx_data[4p]`` and scan output p on ``tx_data[4p]``. Both pins
must be low in normal operation and during BIST.

In test mode each reset synchronizer is bypassed, so every domain's reset
follows ``rst_n`` directly and the synchronizer flops are on the chains:

#. Set ``test_mode`` high and ``scan_en`` low, and pulse ``rst_n`` low if you
   want the registers cleared.
#. Set ``scan_en`` high and shift. Drive each scan input before the rising
   edge of ``core_clk``. The bit shifted in at an edge appears on the scan
   output after as many edges as the chain has flops.

Keep ``rst_n`` high while you shift, because in test mode it clears every register
at once. The chain lengths are in the chain map that the flow writes (2,066
or 2,067 flops at commit 14175bc).

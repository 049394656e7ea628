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
``tx_clk`` forwarded from the chip's transmit clock tree, beside the
registers that launch ``tx_data``, through the same pad driver and pad as the
data. Its delay from ``tx_clk`` (about 6.7 ns at slow and 3.0 ns at fast) is
not specified, so the downstream framer must capture ``tx_data`` on the
rising edge of ``tx_clk_out`` alone, also where it supplies ``tx_clk``
itself. For a ``tx_clk`` of 50% duty, ``tx_clk_out`` is high for 4.9 to
5.5 ns over the corners.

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

In test mode ``tx_clk_out`` carries ``core_clk``, in shift and in capture.
The clock roots switch through a plain mux, so ``tx_clk_out`` can give a
short pulse while ``test_mode`` changes. The board must not count on
``tx_clk_out`` until ``test_mode`` has settled.

The reset synchronizers are not on the chains, so you must release the
domains' resets before shifting:

#. Set ``test_mode`` high and ``scan_en`` low, hold ``rst_n`` low, and give
   ``core_clk`` at least one cycle.
#. Release ``rst_n`` and give at least three more ``core_clk`` cycles, so
   that every reset synchronizer releases.
#. Set ``scan_en`` high and shift. Drive each scan input before the rising
   edge of ``core_clk``. The bit shifted in at an edge appears on the scan
   output after as many edges as the chain has flops.

Keep ``rst_n`` high while you shift. The chain lengths are in the chain map
that the flow writes (2,006 or 2,007 flops at commit 65476d3).

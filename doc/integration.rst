Integration notes
=================

Tantalite-CSW is a complete chip with its own pad ring, so you integrate it on
a board rather than in a larger die. It takes ATM cells from an upstream
framer on eight 4-bit receive ports along the west edge and sends them to a
downstream framer on eight transmit ports along the east edge. Control,
reset, test and the core clock are on the north edge. This page gives what the
board and the package must provide and what the chip's timing assumes. The
registers and cell formats are in the interface specification
(doc/interface.rst).

The chip is not signed off. The figures on this page name the run that gave
them, and Known limits lists what is still open.

Pinout
------

The chip has 94 pads: 76 signal pads, six core supply pairs and three I/O
supply pairs. The pads keep the previous part's order. Receive ports run from
north to south down the west edge in port order, with ``rx_clk`` between
ports 3 and 4, and transmit ports run from north to south down the east edge
with ``tx_clk`` and ``tx_clk_out`` between ports 3 and 4. Each port's four
data pads are contiguous.

The pads are numbered in the table's order. Positions are the centres of the
70 x 70 um bond pads on TopMetal2, measured from the lower left corner of the
die. They come from the floorplan script on the frozen outline of
2030 x 4532 um, where the pads of each edge are spread over the core's
height, and the pads do not move after the floorplan. ``make handoff`` writes
the same list from the final database (``lef/csw_chip_pads.txt``), and that
list is the one to bond to.

===  =====  ======  ======  =============  ===============  ===================
Pad  Edge   X (um)  Y (um)  Kind           Signal           Cell
===  =====  ======  ======  =============  ===============  ===================
1    west   105     4129    input          ``rx_data[0]``   sg13g2_IOPadIn
2    west   105     4026    input          ``rx_data[1]``   sg13g2_IOPadIn
3    west   105     3922    input          ``rx_data[2]``   sg13g2_IOPadIn
4    west   105     3818    input          ``rx_data[3]``   sg13g2_IOPadIn
5    west   105     3715    input          ``rx_data[4]``   sg13g2_IOPadIn
6    west   105     3611    input          ``rx_data[5]``   sg13g2_IOPadIn
7    west   105     3508    input          ``rx_data[6]``   sg13g2_IOPadIn
8    west   105     3404    input          ``rx_data[7]``   sg13g2_IOPadIn
9    west   105     3300    core supply    ``VDD``          sg13g2_IOPadVdd
10   west   105     3197    core ground    ``VSS``          sg13g2_IOPadVss
11   west   105     3093    input          ``rx_data[8]``   sg13g2_IOPadIn
12   west   105     2990    input          ``rx_data[9]``   sg13g2_IOPadIn
13   west   105     2886    input          ``rx_data[10]``  sg13g2_IOPadIn
14   west   105     2782    input          ``rx_data[11]``  sg13g2_IOPadIn
15   west   105     2679    input          ``rx_data[12]``  sg13g2_IOPadIn
16   west   105     2575    input          ``rx_data[13]``  sg13g2_IOPadIn
17   west   105     2471    input          ``rx_data[14]``  sg13g2_IOPadIn
18   west   105     2368    input          ``rx_data[15]``  sg13g2_IOPadIn
19   west   105     2264    input          ``rx_clk``       sg13g2_IOPadIn
20   west   105     2161    input          ``rx_data[16]``  sg13g2_IOPadIn
21   west   105     2057    input          ``rx_data[17]``  sg13g2_IOPadIn
22   west   105     1953    input          ``rx_data[18]``  sg13g2_IOPadIn
23   west   105     1850    input          ``rx_data[19]``  sg13g2_IOPadIn
24   west   105     1746    input          ``rx_data[20]``  sg13g2_IOPadIn
25   west   105     1643    input          ``rx_data[21]``  sg13g2_IOPadIn
26   west   105     1539    input          ``rx_data[22]``  sg13g2_IOPadIn
27   west   105     1435    input          ``rx_data[23]``  sg13g2_IOPadIn
28   west   105     1332    core supply    ``VDD``          sg13g2_IOPadVdd
29   west   105     1228    core ground    ``VSS``          sg13g2_IOPadVss
30   west   105     1124    input          ``rx_data[24]``  sg13g2_IOPadIn
31   west   105     1021    input          ``rx_data[25]``  sg13g2_IOPadIn
32   west   105     917     input          ``rx_data[26]``  sg13g2_IOPadIn
33   west   105     814     input          ``rx_data[27]``  sg13g2_IOPadIn
34   west   105     710     input          ``rx_data[28]``  sg13g2_IOPadIn
35   west   105     606     input          ``rx_data[29]``  sg13g2_IOPadIn
36   west   105     503     input          ``rx_data[30]``  sg13g2_IOPadIn
37   west   105     399     input          ``rx_data[31]``  sg13g2_IOPadIn
38   north  400     4427    input          ``test_mode``    sg13g2_IOPadIn
39   north  502     4427    input          ``scan_en``      sg13g2_IOPadIn
40   north  605     4427    input          ``rst_n``        sg13g2_IOPadIn
41   north  707     4427    input          ``spi_cs_n``     sg13g2_IOPadIn
42   north  810     4427    core supply    ``VDD``          sg13g2_IOPadVdd
43   north  912     4427    core ground    ``VSS``          sg13g2_IOPadVss
44   north  1015    4427    input          ``core_clk``     sg13g2_IOPadIn
45   north  1117    4427    input          ``spi_sclk``     sg13g2_IOPadIn
46   north  1220    4427    input          ``spi_mosi``     sg13g2_IOPadIn
47   north  1322    4427    output, 30 mA  ``spi_miso``     sg13g2_IOPadOut30mA
48   north  1425    4427    I/O supply     ``IOVDD``        sg13g2_IOPadIOVdd
49   north  1527    4427    I/O ground     ``IOVSS``        sg13g2_IOPadIOVss
50   north  1630    4427    output, 30 mA  ``irq``          sg13g2_IOPadOut30mA
51   east   1925    4129    output, 30 mA  ``tx_data[0]``   sg13g2_IOPadOut30mA
52   east   1925    4038    output, 30 mA  ``tx_data[1]``   sg13g2_IOPadOut30mA
53   east   1925    3947    output, 30 mA  ``tx_data[2]``   sg13g2_IOPadOut30mA
54   east   1925    3856    output, 30 mA  ``tx_data[3]``   sg13g2_IOPadOut30mA
55   east   1925    3765    output, 30 mA  ``tx_data[4]``   sg13g2_IOPadOut30mA
56   east   1925    3674    output, 30 mA  ``tx_data[5]``   sg13g2_IOPadOut30mA
57   east   1925    3583    output, 30 mA  ``tx_data[6]``   sg13g2_IOPadOut30mA
58   east   1925    3492    output, 30 mA  ``tx_data[7]``   sg13g2_IOPadOut30mA
59   east   1925    3401    I/O supply     ``IOVDD``        sg13g2_IOPadIOVdd
60   east   1925    3311    core supply    ``VDD``          sg13g2_IOPadVdd
61   east   1925    3220    core ground    ``VSS``          sg13g2_IOPadVss
62   east   1925    3129    I/O ground     ``IOVSS``        sg13g2_IOPadIOVss
63   east   1925    3038    output, 30 mA  ``tx_data[8]``   sg13g2_IOPadOut30mA
64   east   1925    2947    output, 30 mA  ``tx_data[9]``   sg13g2_IOPadOut30mA
65   east   1925    2856    output, 30 mA  ``tx_data[10]``  sg13g2_IOPadOut30mA
66   east   1925    2765    output, 30 mA  ``tx_data[11]``  sg13g2_IOPadOut30mA
67   east   1925    2674    output, 30 mA  ``tx_data[12]``  sg13g2_IOPadOut30mA
68   east   1925    2583    output, 30 mA  ``tx_data[13]``  sg13g2_IOPadOut30mA
69   east   1925    2492    output, 30 mA  ``tx_data[14]``  sg13g2_IOPadOut30mA
70   east   1925    2401    output, 30 mA  ``tx_data[15]``  sg13g2_IOPadOut30mA
71   east   1925    2310    input          ``tx_clk``       sg13g2_IOPadIn
72   east   1925    2219    output, 30 mA  ``tx_clk_out``   sg13g2_IOPadOut30mA
73   east   1925    2128    output, 30 mA  ``tx_data[16]``  sg13g2_IOPadOut30mA
74   east   1925    2037    output, 30 mA  ``tx_data[17]``  sg13g2_IOPadOut30mA
75   east   1925    1946    output, 30 mA  ``tx_data[18]``  sg13g2_IOPadOut30mA
76   east   1925    1855    output, 30 mA  ``tx_data[19]``  sg13g2_IOPadOut30mA
77   east   1925    1764    output, 30 mA  ``tx_data[20]``  sg13g2_IOPadOut30mA
78   east   1925    1673    output, 30 mA  ``tx_data[21]``  sg13g2_IOPadOut30mA
79   east   1925    1582    output, 30 mA  ``tx_data[22]``  sg13g2_IOPadOut30mA
80   east   1925    1491    output, 30 mA  ``tx_data[23]``  sg13g2_IOPadOut30mA
81   east   1925    1400    I/O supply     ``IOVDD``        sg13g2_IOPadIOVdd
82   east   1925    1309    core supply    ``VDD``          sg13g2_IOPadVdd
83   east   1925    1218    core ground    ``VSS``          sg13g2_IOPadVss
84   east   1925    1127    I/O ground     ``IOVSS``        sg13g2_IOPadIOVss
85   east   1925    1036    output, 30 mA  ``tx_data[24]``  sg13g2_IOPadOut30mA
86   east   1925    945     output, 30 mA  ``tx_data[25]``  sg13g2_IOPadOut30mA
87   east   1925    854     output, 30 mA  ``tx_data[26]``  sg13g2_IOPadOut30mA
88   east   1925    763     output, 30 mA  ``tx_data[27]``  sg13g2_IOPadOut30mA
89   east   1925    672     output, 30 mA  ``tx_data[28]``  sg13g2_IOPadOut30mA
90   east   1925    581     output, 30 mA  ``tx_data[29]``  sg13g2_IOPadOut30mA
91   east   1925    490     output, 30 mA  ``tx_data[30]``  sg13g2_IOPadOut30mA
92   east   1925    399     output, 30 mA  ``tx_data[31]``  sg13g2_IOPadOut30mA
93   south  400     105     core supply    ``VDD``          sg13g2_IOPadVdd
94   south  1630    105     core ground    ``VSS``          sg13g2_IOPadVss
===  =====  ======  ======  =============  ===============  ===================

Every output is an ``sg13g2_IOPadOut30mA`` driver. Every input is an
``sg13g2_IOPadIn`` and must be driven. On a board that does not test the chip,
tie ``test_mode`` and ``scan_en`` low.

Supplies
--------

==========  =======  =====  ====================================================
Supply      Nominal  Pads   Placement
==========  =======  =====  ====================================================
VDD, VSS    1.2 V    6 + 6  two pairs on the west edge, two on the east edge,
                            one pair on each of the north and south edges
IOVDD,      3.3 V    3 + 3  two pairs on the east edge beside the transmit
IOVSS                       drivers, one pair on the north edge
==========  =======  =====  ====================================================

Connect every supply pad. The core is timed from 1.08 V to 1.32 V (the slow
and fast corners). The static IR drop inside the chip is held to 1.6% of VDD
at the full-load workload and 2% at 1.25 times that power, with the grid fed
from the six core pad pairs only. ``make handoff`` on the routed and
repaired eleventh pass (commit 26be1f4, runs/routing_eleventh_pass.rst)
gave a worst drop of 1.05% on VDD and 0.97% on VSS at full load, and 1.31%
and 1.22% at 1.25 times. Any drop on the board and in the package comes on top of it.

The power of the three workloads at the typical corner (1.2 V, 25 C) is
below. The figures come from ``make handoff`` on the routed and repaired
eleventh pass, with the parasitics that sign-off extracted from it. The
SRAM figures are estimates from the kit's
typical model of the macros. The pad figure is the power that the kit's
Liberty gives for the 94 pad cells.

===========  ==============  ==========  =============  =============  =============  ======  ======
Workload     Standard cells  Sequential  Combinational  Clock network  SRAM estimate  Pads    Chip
===========  ==============  ==========  =============  =============  =============  ======  ======
full load    56.16           17.17       12.81          26.19          1.66           138.56  196.38
idle         12.54           2.85        1.28           8.42           0.00           134.58  147.12
25% unicast  27.99           7.13        4.13           16.74          0.11           134.97  163.07
===========  ==============  ==========  =============  =============  =============  ======  ======

All figures are in mW. Most of the pad power is drawn from IOVDD. The
specification asks for idle standard-cell power of at most 15% and 25%
unicast of at most 40% of full load. This run gives 22.3% and 49.8%, so both
are missed (see Known limits).

Power-up and start-up
---------------------

No order between the core and I/O supplies was analyzed for this chip. Hold
``rst_n`` low until both supplies are within range and the three clocks run.

=====  ==========================================================  ==========================================
Step   Action                                                      Then
=====  ==========================================================  ==========================================
1      Apply VDD and IOVDD with ``rst_n``, ``test_mode`` and       --
       ``scan_en`` low, and start ``core_clk``, ``rx_clk`` and
       ``tx_clk``.
2      Release ``rst_n`` after at least three cycles of the        ``RX_RESET`` reads 0xFF and ``ENABLE`` 0.
       slowest clock.                                              The transmit ports send idle cells.
3      Optionally, start the memory BIST (see Memory BIST) and     ``BIST_STATUS`` shows done with no failed
       wait for it.                                                memory.
4      Write all 256 connection entries, 0 for those not in        The tables hold your configuration.
       use, the egress entries of your connections, the
       thresholds and ``IRQ_ENABLE``.
5      Clear the ``RX_RESET`` bits of the ports in use.            ``STATUS`` shows the ports out of reset
                                                                   and in SYNC.
6      Set ``CONTROL.ENABLE``.                                     Cells are switched.
=====  ==========================================================  ==========================================

The tables are not cleared by reset, so they hold random data at power-up and
test patterns after a BIST. Write them before you release a receive port, and
write them again after every BIST. A BIST run sets every ``RX_RESET`` bit, so
you repeat steps 4 to 6 after it.

Clocks
------

============  ==========  =============================================
Pad           Frequency   Source
============  ==========  =============================================
``core_clk``  120 MHz     a local oscillator; 25 MHz during scan shift
``rx_clk``    100 MHz     forwarded by the upstream framer with ``rx_data``
``tx_clk``    100 MHz     a local oscillator or the downstream framer
============  ==========  =============================================

The three clocks need no relation to each other. The timing assumes a 50%
duty cycle on each and leaves 0.25 ns of setup uncertainty and 0.05 ns of hold
uncertainty per clock for jitter and margin. The core takes one cell per
port in each slot of 120 ``core_clk`` cycles, and a receive line carries one
cell in 106 ``rx_clk`` cycles, so ``rx_clk`` must stay at or below 106/120 of
``core_clk`` (106 MHz at 120 MHz) for a fully loaded port to be served at
line rate.

``tx_clk`` may stand still for at most 200 us while a transmit port is out of
reset. Set the port's ``TX_RESET`` bit before a longer stop.

``tx_clk_out`` is ``tx_clk`` forwarded from the chip's transmit clock tree,
beside the registers that launch ``tx_data``, through the same pad driver and
pad as the data. Its delay from ``tx_clk`` (about 6.6 ns at slow and 2.9 ns
at fast) is not specified, so the downstream framer must capture ``tx_data``
on the rising edge of ``tx_clk_out`` alone, also where it supplies ``tx_clk``
itself. For a ``tx_clk`` of 50% duty, ``tx_clk_out`` is high for 4.9 to
5.5 ns over the corners.

Pin timing
----------

Every output is timed into 10 pF, and every input as if driven by the kit's
``sg13g2_buf_4`` cell. Note that 10 pF lies inside the delay tables of the
30 mA pad (2 to 30 pF) but above its 2.6 pF Liberty limit. The budgets below
are at the chip's pins, with 5% on-chip variation at the slow and the fast
corners.

================  ================  ==============================================
Pins              Clock             Budget at the pins
================  ================  ==============================================
``rx_data``       ``rx_clk``        valid from 4.5 ns after a rising edge of
                                    ``rx_clk`` to 1.0 ns after the next one
``tx_data``       ``tx_clk_out``    changes between 1.0 ns after a rising edge of
                                    ``tx_clk_out`` and 4.0 ns before the next one
``spi_cs_n``,     none              asynchronous, sampled by ``core_clk`` through
``spi_sclk``,                       two-flop synchronizers
``spi_mosi``,
``rst_n``
``spi_miso``,     none              asynchronous, from ``core_clk`` registers
``irq``
================  ================  ==============================================

On the routed and repaired eleventh pass, with the parasitics that
sign-off extracted (runs/routing_eleventh_pass.rst), receive hold at the
pins has +0.211 ns of slack at slow and +0.445 ns at fast. With
``tx_clk_out`` forwarded from the transmit tree and seven delay stages in
front of the output pads, ``tx_data`` has +0.192 ns of setup at slow,
+0.098 ns of falling-data hold and +0.400 ns of rising-data hold at fast.
Both transmit margins are under the 0.2 ns that the specification keeps
for the board, so treat the ``tx_data`` budget as met with a small margin
only.

The SPI slave uses mode 0 at up to 10 MHz. Because ``core_clk`` samples the
SPI pins, ``spi_sclk`` must be high and low for at least 50 ns each,
``spi_cs_n`` must fall at least 50 ns before the first rising edge of
``spi_sclk`` and stay high for at least 100 ns between frames.

Scan test
---------

``test_mode`` high selects ``core_clk`` at the receive and transmit clock
roots, so every register runs on ``core_clk``. With ``scan_en`` high the eight
scan chains shift at 25 MHz. Scan input p is ``rx_data[4p]`` and scan output p
is ``tx_data[4p]``. Hold the other receive data pins, ``rx_clk`` and
``tx_clk`` low while you shift. With the reset synchronizers on them the
chains hold 2,071 flops each on the eleventh pass, with a
lockup latch where a chain passes from the receive registers to the core
and from the core to the transmit registers. The chain
map that the flow writes (``scan_chains.txt``) gives the final lengths and
order.

In shift mode a scan input must be stable from 10 ns after a rising edge of
``core_clk`` until 1.0 ns after the next one, and a scan output changes
between 1.0 ns after a rising edge and 10 ns before the next one, into 10 pF.

In test mode ``tx_clk_out`` carries ``core_clk``, in shift and in capture.
The clock roots switch through a plain mux, so ``tx_clk_out`` can give a
short pulse while ``test_mode`` changes. The board must not count on
``tx_clk_out`` until ``test_mode`` has settled.

In test mode each reset synchronizer is bypassed, so every domain's reset
follows ``rst_n`` directly and the synchronizer flops are on the chains:

#. Set ``test_mode`` high and ``scan_en`` low, and pulse ``rst_n`` low if you
   want the registers cleared.
#. Set ``scan_en`` high and shift. Drive each scan input before the rising
   edge of ``core_clk``. The bit shifted in at an edge appears on the scan
   output after as many edges as the chain has flops.

Keep ``rst_n`` high while you shift, because in test mode it clears every
register at once.

Memory BIST
-----------

Each of the ten SRAMs has its own March C- engine, and all ten run together at
the functional ``core_clk`` of 120 MHz. You start and read them over SPI with
``test_mode`` and ``scan_en`` low and the line clocks running:

#. Make sure ``CONTROL.ENABLE`` is 0, because a start is ignored while it is
   1 or while a BIST runs.
#. Write 1 to bit 0 of ``BIST_CONTROL`` (address 0x08). The start sets every
   ``RX_RESET`` bit, and ``STATUS`` bit 24 shows the BIST running. The engines
   begin once the switch holds no cell, after every stored cell has been sent.
#. Wait about 5,200 cycles (43 us) from then until ``BIST_STATUS`` (address
   0x09) shows done in bit 0, or set bit 24 of ``IRQ_ENABLE`` to get ``irq``
   when it ends.
#. Read the result: bits 9:2 flag a failed port buffer p, bit 10 the egress
   table and bit 11 the connection table. The BIST passes when bits 11:2
   are all zero.
#. Rewrite both tables before you release the receive ports.

Table accesses over SPI are ignored, and read 0, while the BIST runs.

Hand-off views
--------------

``make handoff`` writes the views of the final database
(``build/flow/final.odb`` and ``build/flow/final.gds``) into
``build/handoff/``. ``HANDOFF_ODB`` and ``HANDOFF_GDS`` name other inputs, and
the target stops with a message when either is missing. A missed power ratio
or IR limit is reported and the views go on, while any other failure stops
the target.

================================  ==============================================
File                              Contents
================================  ==============================================
``gds/csw_chip.gds``              the layout with seal ring, front-end fill and
                                  metal fill, as the layout decks ran on it
``netlist/csw_chip.v``            final netlist with the pad cells, without fill,
                                  pad fillers, corners and bond pads
``netlist/csw_chip_no_pads.v``    the same with each signal pad replaced by an
                                  assignment between its pin and its core net,
                                  and the supply pads removed
``netlist/csw_chip_synth.v``      synthesized netlist
``spef/csw_chip_CORNER.spef``     parasitics at ``slow_1p08V_125C``,
                                  ``typ_1p20V_25C`` and ``fast_1p32V_m40C``,
                                  extracted by a sign-off run of the database
``sdc/csw_chip_MODE.sdc``         constraints of ``func``, ``shift`` and
                                  ``bist``, each standing alone, read on the
                                  database with every name matched
``lef/csw_chip.lef``              abstract: outline, bond pad pins on TopMetal2,
                                  every routing layer blocked over the die
``lef/csw_chip_pads.txt``         pad list, as in Pinout
``lib/csw_chip_CORNER.lib``       timing models at ``slow``, ``typical`` and
                                  ``fast``
``power/summary.txt``             power of the three workloads
``ir/summary.txt``, ``ir/*.png``  IR drop of each rail at full load and 1.25
                                  times, with maps
================================  ==============================================

Each timing model is written in an OpenROAD session with its corner alone,
because with several corners loaded the fast model takes the slow
clock-to-output and hides hold misses. The models are written from the
``func`` constraints without ``set_driving_cell``, since the writer would add
the driving cell's delay to every arc. Apply your own board drivers when you
use them. In the models ``tx_clk_out`` is an output timed from ``tx_clk``, and
the transmit data count from ``tx_clk`` too, because the writer gives a clock
generated on an output port arcs from that port itself, which a reader drops. Note that the abstract's TopMetal2 blockage covers the bond pad
pins as well.

Known limits
------------

These items are open in the project's pending list (signoff/pending) and
in the latest runs. Each affects what you can rely on.

=================================  ==============================================
Item                               State
=================================  ==============================================
sign-off                           not passed. Timing, electrical limits, clocks
                                   and power are open on the routed and repaired
                                   eleventh pass (runs/routing_eleventh_pass.rst).
die size                           2030 x 4532 um (frozen), set by the
                                   core, against a pad-limited 1.7 x 4.0 mm in
                                   the plan. The package cavity must take the
                                   larger die.
transmit pins                      +0.192 ns of setup at slow and +0.098 ns of
                                   falling-data hold at fast, against 0.2 ns
                                   asked at sign-off
``core_clk`` timing                setup -4.615 ns on 3,417 endpoints at slow,
                                   hold -1.071 ns on 231 endpoints at fast,
                                   recovery -1.612 ns at slow from the core
                                   reset synchronizer. The chip does not meet
                                   120 MHz at the slow corner.
clock insertion                    ``core_clk`` 5.373 ns and ``tx_clk`` 3.531 ns
                                   against 3.5 ns
idle power                         22.3% of full-load standard-cell power
                                   against 15%
25% unicast power                  49.8% against 40%
slew and load                      226 pins over their slew and 74 over their
                                   load at slow
clock spread and slew              receive pin registers spread 0.600 ns
                                   against 0.5 ns, and 62 clock pins see up to
                                   655 ps of slew at typical against 150 ps
=================================  ==============================================

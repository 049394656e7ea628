Floorplan of the full design
============================

The floorplan keeps the planned 52% starting utilization and the core three
times as tall as wide. With the full RTL (``LANES`` = 4) the core no longer
fits inside a pad-limited die of 4.0 mm, so the die is grown around the core
and each edge's pads are spread over the core's extent. The floorplan script
derives every figure below from the scan-inserted netlist, and the floorplan
check holds the placed database to them.

Core
----

The figures come from the flow's synthesis with the ``&nf`` mapping
(synthesis record) after scan replacement of all 15,200 flip-flops.

===================================  ===================================
Figure                               Value
===================================  ===================================
scan-inserted cell area              1,650,322 um2
SRAM area (ten macros)               766,968 um2
core area at 52%                     (1,650,322 + 766,968) / 0.52 = 4,648,634 um2
core width                           sqrt(4,648,634 / 3) = 1244.8, on the 0.48 um site: 1245.12 um
core height                          3 x 1245.12 = 3735.4, on 989 rows of 3.78 um: 3738.42 um
core outline                         (360.48, 359.10) to (1605.60, 4097.52)
utilization at the floorplan         0.519
===================================  ===================================

Die and pads
------------

The pad ring alone needs a die of 1680 x 4000 um: 42 east pads of 80 um,
two corners of 180 um, and the 70 um bond pads and 70 um seal ring offset on
each side. The core needs more. Each side keeps the ring depth (70 + 70 + 180
= 320 um) and 40 um for the core supply ring, so the die is the core plus
720 um in each direction, rounded up to 2 um: 1966 x 4460 um, 8.77 mm2. The
core is centred on the site and row grid.

The pads of each edge keep the plan's order and are spread evenly over the
core's extent on that edge, so that each port's four pads stay next to each
other and level with its port row.

=====  ====  =============================  ==================
Edge   Pads  Spread over                    Pad pitch
=====  ====  =============================  ==================
west   37    core height, 3738.42 um        (3738.42 - 80) / 36 = 101.62 um
east   42    core height                    (3738.42 - 80) / 41 = 89.23 um
north  13    core width, 1245.12 um         (1245.12 - 80) / 12 = 97.09 um
south  2     core width                     one pad at each end
=====  ====  =============================  ==================

Rows and columns
----------------

Each of the eight port rows is one eighth of the core height, 467.30 um. A
port buffer sits at the top of its row, flush with the west edge, pins down.
The tables are turned and stand at the north and south ends of the centre
column, east of the bus channel.

===============  =========  =========================================
Region           Width      Made of
===============  =========  =========================================
west column      456.64 um  port buffer (416.64 um) and its 40 um halo
bus channel      100.00 um  crossbar input buses, soft blockages beside the tables
centre column    251.34 um  40 um halo, turned table (191.34 um), 20 um pin-side halo
east column      437.14 um  the rest of the core width
north band       459.58 um  tall, east of the west column, down to the connection table's halo
===============  =========  =========================================

Utilization per region
----------------------

The floorplan check measures each region on the placed database (after
detailed placement, with the buffers that global placement and repair added).
Free area is the region less the macros and their halos. A cell counts in the
region that holds its centre. This is the check that the design review asked
for on the column widths: every region stays under the check's ceiling of
0.70.

=============  ==================  ===============  ===============  ===========
Region         Size                Free area        Cell area        Utilization
=============  ==================  ===============  ===============  ===========
west column    456.6 x 3738.4 um   806,545 um2      429,278 um2      0.53
bus channel    100.0 x 3278.8 um   327,884 um2      171,787 um2      0.52
centre column  251.3 x 3278.8 um   709,332 um2      415,452 um2      0.59
east column    437.1 x 3278.8 um   1,433,312 um2    772,820 um2      0.54
north band     788.5 x 459.6 um    280,206 um2      40,998 um2       0.15
whole core     1245.1 x 3738.4 um                   1,830,336 um2    0.558 with the SRAMs
=============  ==================  ===============  ===============  ===========

The port logic fills the strips under the buffers and spills east into the
bus channel, as planned. The centre column, where the plan puts the resolve
cluster, is the fullest. The north band
is nearly empty. The floorplan has no fences, so nothing holds the SPI,
register and BIST logic there.

The layout picture (``build/flow/place.png``, written by ``make -f
flow/flow.mk place``) shows the same: eight dense strips below the buffers, a
dense band down the centre and a lighter east column.

Not checked
-----------

The region ceiling is judged on placed cells only. Utilization after the clock
tree and timing repair, the routing congestion of each region and the pad
positions against the bond-pad pitch rules are not checked yet.

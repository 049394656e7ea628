Synthesis: cell mapping for area
================================

Run: the flow's synthesis of the RTL of commit 8a90747 (``LANES`` = 4), Yosys
0.69, flat, ``-nofsm``, slow library (1.08 V, 125 C), four threads. To compare
scripts on equal input, the netlist was written once just before ABC and each
script was then run on it alone.

Cause
-----

The first synthesis of this RTL with the flow's script (``strash``, ``dch``,
``map -B 0.9``, sizing) gave 95,297 cells with pads and SRAMs, against the
sign-off size bar of 96,000 (1.5 times the planned 64,000). The cell list
showed why: the gate-level mapper leaves one inverter for every eight cells.

::

    ABC: WireLoad = "200k"  Gates =  78870 ( 12.5 %)   Cap =293.6 ff (  0.0 %)   Area =   693303.50 (100.0 %)
     9845 5.36E+04   sg13g2_inv_1
    12722 9.23E+04   sg13g2_nand2_1

Fix
---

The flow now maps with ABC's ``&nf`` (priority cuts with area flow and exact
area recovery, pin permutation on), after ``&dch -f``, and keeps the same
sizing steps. It maps both phases of each node, so most inverters go.

::

    ABC: netlist : i/o =14489/10666  lat =    0  nd = 58452  edge = 167317  area =655111.11  delay =23.00  lev = 23
     1764  9.6E+03   sg13g2_inv_1
     6601 4.79E+04   sg13g2_nand2_1

Figures
-------

Cells include the 94 pads and ten SRAMs. Standard-cell area is before scan
replacement, without pads and SRAMs. Levels are ABC's logic depth of the mapped
network.

======================================  =======  ==============  ======
Script                                  Cells    Std-cell area   Levels
======================================  =======  ==============  ======
``map -B 0.9`` (before)                 94,896   1.466 mm2       47
``dc2``, ``dch -f``, ``map -B 0.9``     94,268   1.461 mm2       45
``&nf -p`` (now in the flow)            74,871   1.429 mm2       23
``dc2``, ``&nf -p -R 20``               75,810   1.407 mm2       30
======================================  =======  ==============  ======

The ``&nf`` script gives 20,000 fewer cells, 2.5% less area and half ABC's
logic depth, and it is now the flow's script. Relaxing delay by 20% (``-R
20``) saves another 1.6% of area for 30% more depth, and giving ``map`` a
required time (``-D``) gave more area, not less. The flow's own synthesis with
the new script took 230 s and gave 74,871 cells (74,767 logic cells, 78% of
the bar) and 15,200 flip-flops.

Depth in ABC's model does not carry over to the placed netlist. After global
placement the register paths were about 1.1 ns worse than with ``map``:

==============================  =========  =========  ====================
Global placement, ideal clocks  ``map``    ``&nf``    ``&nf``, no 4-input
==============================  =========  =========  ====================
cells                           94,896     74,871     76,026
register WNS                    -1.195 ns  -2.292 ns  -2.332 ns
register TNS                    -190.8 ns  -347.5 ns  -542.7 ns
failing register endpoints      597        829        782
==============================  =========  =========  ====================

The third run withheld the four-input NAND, NOR, AND and OR cells from the
mapper, which did not help, so those cells are not the cause. The path from
port 0's merged ``open_latched`` register to the arbiter of port 2 (placement
record) is -0.885 ns with ``map`` and -2.292 ns with ``&nf``, so the loss is
real and lies in how the logic after that register is mapped. Both scripts
miss the -0.42 ns target. The flow keeps ``&nf`` for the margin to the size
bar, and going back to ``map`` is a change of ``flow/abc.script`` alone.

Not checked
-----------

ABC's own timing (``stime``) is not a measure here: without buffering, a few
nets of several thousand loads give delays of microseconds under its wire-load
model, so depth and the placed timing in the placement record are the delay
figures. The earlier count of 95,297 came from a run a few minutes before the
commit, and its RTL differs slightly (770 clock gates against 766), so the
table compares the scripts on the committed RTL.

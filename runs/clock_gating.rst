Clock gating
============

The requirements ask for at least 90% of flip-flops behind clock gates.
Synthesis infers a gate for every register group of three or more flops that
shares an enable, so the share rises only where a group's load is written as
an enable. Before this change 73.4% of the flip-flops were gated, measured on
the synthesized netlist of eab8464 with ``make synth`` and
``python3 scripts/count_gated.py build/flow/1_synth.v``::

    77689 cells, 16402 flip-flops, 815 clock gates
    FAIL 12032 of 16402 flip-flops behind a clock gate (73.4%, at least 90.0% needed)

The floorplan check of dcbf2e2 counted 72.7% on the placed netlist, where
scan replacement has changed the flop cells.

Cause and fix
-------------

Most ungated flops were in the cell state of each port. Its per-slot
``alloc`` and ``queued`` bits had enables of one flop each, below the group
size, and the eight ``owed`` bits loaded every cycle. Each slot now has one
enable for all fourteen flops (``alloc``, ``queued``, ``owed``, ``count``),
raised by an allocation, discard, queue load, return, release or taken update
on the slot, or by a scan visit to a queued slot. The enable takes the scan
visit from the scan slot and the queued bit rather than from the free check,
because the free check ends the longest paths of the unit.

In ``csw_core`` the held taken bits now load only in the cycle after an offer
commit, which is when the copy network changes them, and the held purged
bits load only while an output is out of service or they are nonzero. A
port purges only for an output out of service, so the enable is exact
without reading the purged bits themselves.

In ``csw_delineation`` only the first header byte (``window[39:32]``) can be
gated: it is read only while hunting and at the header check, while the
other 32 bits of the window make up every payload word. It shifts while
hunting and at nibble positions 7 to 9. The receive nibble capture and the
synchronizers are unchanged.

Results
-------

Synthesis of abf389d with ``make synth`` (four threads), counted with the
same command::

    78402 cells, 16403 flip-flops, 825 clock gates
    PASS 15104 of 16403 flip-flops behind a clock gate (92.1%, at least 90.0% needed)

=====================  ==============  ==============
Figure                 eab8464         abf389d
=====================  ==============  ==============
Flip-flops             16,402          16,403
Behind a clock gate    12,032 (73.4%)  15,104 (92.1%)
Inferred clock gates   815             825
Cells                  77,689          78,402
=====================  ==============  ==============

The bench passed all twelve runs on abf389d (``signoff run
signoff/csw_chip.toml -j 3 --only lock,design,bench``), with throughput
7547 kcps and latency 2282 ns as before. The runs took 65 s in all on a
loaded machine.

``make gating-check-bad`` runs the count on
``tests/cases/gating/ungated.v``, with six of ten flops gated, and passes
only when the count fails with its verdict (exit 1). A netlist that cannot
be read exits 2.

Timing
------

Placement was not run on this change, so the placed setup of the new enables
is unchecked. A static timing run on the synthesized netlists alone (slow
corner, functional constraints, ideal clocks, no wires and no buffering) gave
these worst slacks for the cell state:

==========================================  =========  =========
Endpoint                                    eab8464    abf389d
==========================================  =========  =========
Cell state flop D pins                      -0.16 ns   -0.33 ns
Gate pins of the cell state's clock gates   +2.23 ns   +3.01 ns
==========================================  =========  =========

Both worst D paths run from ``scan_valid`` through the scanned slot's read
into the free check, whose unbuffered net of about 80 loads takes 3.6 to
3.8 ns before placement buffers it. The enables are not on that path. The
0.17 ns difference comes from the mapping of the same path and must be
confirmed by a placed run. The held purged bits' enable adds one load to
each out-of-service bit, which lies on the worst placed paths of dcbf2e2
(runs/rtl_timing.rst).

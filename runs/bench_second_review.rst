Bench for the second review, coverage and mutants
=================================================

Run: ``signoff run signoff/csw_chip.toml -j 3 --only
lock,design,bench,coverage,mutants,faults --out build/signoff/final`` on
commit 209120b, the bench merged with the RTL of the per-port label space
and the power-up receive reset (LANES = 4).

Result
------

::

    PASS  bench        17 of 17 items passed, 238 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  mutants      2 of 2 items passed, 980 s
            note: survivor 17 (all): rtl/csw_return_serializer.sv:60: u_core.u_resolve.u_defer_table.entry_port[47] inverted ...
            note: survivor 28 (all): rtl/csw_core.sv:445: bit 1 of a constant inverted in 'cycle <= 7'd3' ...
            note: survivor 95 (control): rtl/csw_ingress.sv:328: u_core.g_port[6].u_ingress.tag_known stuck at 1
    PASS  faults       3 of 3 items passed, 226 s

==========================  ========================  ====================  ==========
Figure                      Earlier (commit)          This run (209120b)    Bar
==========================  ========================  ====================  ==========
runs passing                12 of 12 (ff321db)        12 of 12              12
bench run time              30.4 s (ff321db)          58 s                  40 s
lines covered               99.63 % (24f00e7)         99.76 %, 1634/1638    90 %
branches covered            99.22 % (24f00e7)         99.35 %, 765/770      90 %
mutants, all                27 of 30 (73f4220)        28 of 30              26 of 30
mutants, control            19 of 20 (73f4220)        19 of 20              14 of 20
==========================  ========================  ====================  ==========

The earlier coverage comes from the same command on commit 24f00e7 with the
bench of that commit, and the earlier mutant figures from
bench_and_mutants.rst.

New phases
----------

Each phase prints what it checks. The connections of the hand-written phases
are taken from entries that the run has already written where one has the
wanted fanout, so most phases write only a few entries.

==========  ================================  ==================================================
Run         Phase                             Check
==========  ================================  ==================================================
multicast   progress under deferral           Port 0's cells A and B for output 3 meet 21 older
                                              copies of ports 1 to 7 for outputs 0 to 5 with
                                              four lanes. A and B leave in order within the
                                              time output 3 needs for the older copies (A 7.6
                                              us, B 11.8 us, bound 28.7 us), and port 0's cells
                                              for outputs 6 and 7 leave within the uncontended
                                              latency plus two slots.
multicast   broadcast fairness                Port 0 sends 24 fanout-8 cells back to back while
                                              port k sends 12 cells for output k. Every port
                                              gets at least one cell through in every eight
                                              slots of the window (3); the ports got 11 or 12.
                                              No cell may be lost to a full buffer.
order       copy refused by the copy network  Ports 0 to 6 offer two copies each beside port
                                              7's cells A and B for output 3, for eight rounds;
                                              in the last four port 6 also keeps output 3's
                                              grant queue full. Every A leaves before its B.
chip_reset  power-up with random contents     Random words in both tables, most of them valid
                                              for the cells' label, then ``rst_n``. RX_RESET
                                              reads 0xFF, and with ENABLE set two cells on
                                              every port give no copy, no pass and no discard
                                              bit. After the tables are written and the ports
                                              released, every output carries copies.
spi         separate label spaces             VPI 0, VCI 37 goes to output 2 on port 0 and to
                                              outputs 4 and 6 on port 1. VCI 69 and VCI 1061
                                              on port 0, VCI 1061 on port 1 and VCI 37 on port
                                              2 (not valid) are discarded: DROP_UNKNOWN reads
                                              2, 1 and 1.
bist        BIST start and RX_RESET           A start ignored with ENABLE set leaves RX_RESET
                                              at 0; an accepted start sets it to 0xFF.
rx_reset    reset in the lookup window        The first cell of every port since reset is
                                              dropped by a soft reset that reaches the core
                                              while its header waits for the lookup unit; the
                                              next cells must all leave.
==========  ================================  ==================================================

Faults
------

Five faults of the second review were planted in copies of the RTL under
``build/`` and the run of each phase repeated on them. Three are caught and
stand as ``[[fault]]`` entries with their patches in
``tests/cases/bench_faults/``. Two are not caught.

=====================================  ===========  =====================================================
Fault                                  Run          Result
=====================================  ===========  =====================================================
RX_RESET resets to 0                   chip_reset   fails: ``CONTROL 00000000, RX_RESET 00000000,
                                                    STATUS 000000ff after power-up``
the lookup leaves the port out of      spi          fails: ``output 2: cell c1000000 from port 1:
the index                                           output 2 not in fanout 50``
an accepted BIST start keeps RX_RESET  bist         fails (entry in signoff/csw_chip.toml)
defer rule without the age condition   multicast    passes: A and B leave at 7.6 and 11.8 us, as on
                                                    the real RTL
copy network start port fixed at 0     multicast    passes: ports 1 to 7 get 10 or 11 of 12 cells
                                                    through
=====================================  ===========  =====================================================

The plain defer rule livelocks only when a port's copy is deferred in pass 5
by losing to the last other copy for its output, and that output is open
again at pass 0 of the next slot. The output is closed after its grant in pass
5 until its transmit line takes the next grant, so the loop needs a transmit
cell boundary in the few cycles between a trap and the next selection, which
the pins cannot aim at. The pipeline model covers it.

A fixed start port does not starve the other ports either. Each port offers
one cell a pass and only its open owed bits. As soon as one output's
two-entry grant queue fills, port 0's oldest cell owes only some outputs, it
takes only those copy lines, and the sorter's age order then serves the other
ports' older copies. The phase checks the property (every port is served), but
it cannot tell the rotation from a fixed start.

Bench run time
--------------

The runs take 58 s against 40 s, and the miss stands in tb/pending. Each
receive port now has its own 32 connection entries, so a generated run writes
every entry that its cells use once per port. An entry costs 3.2 us of SPI at
10 MHz, and the initial loads of the six generated runs take 1.6 ms of the 3.9
ms simulated.

============  ==================  ===============  ==================
Run           Entries at start    Load ends        Run ends
============  ==================  ===============  ==================
workload      140                 503 us           718 us
partial       60                  270 us           356 us
order         67                  288 us           458 us
tx_reset      71                  280 us           430 us
multicast     45                  202 us           435 us
buffer_full   12                  62 us            240 us
============  ==================  ===============  ==================

The bench writes only the entries that its cells reach, skips entries that an
earlier load of the run wrote with the same word, and keeps its own
connections in single-entry frames. Meeting 40 s needs generated runs whose
cells use fewer entries per port, which the case generator decides.
bench_time.rst records how the runs came under 40 s.

Coverage
--------

Coverage passes with room. What is left is listed below, with the reason
that no run reaches it.

========================================  ==================================================
Not covered                               Why
========================================  ==================================================
``csw_bist_engine.sv:108`` (if)           a BIST read mismatch; the SRAM models never fail
``csw_counter.sv:24`` (saturation)        a counter reaching 0xFFFF needs 65,535 events
                                          between two reads
``csw_regs.sv:302`` (saturation)          the same for the events counted since a capture
``csw_resolve.sv:194`` (clamp)            LANES is clamped to 4 at the register, so the
                                          lanes in use never exceed the built four
``csw_toggle_sync.sv:19`` (pulse)         a transmit FIFO underrun, which the transfer
                                          engine never lets happen
========================================  ==================================================

The receive reset in the lookup window now covers ``csw_ingress.sv:321``.

Mutants
-------

The draw of this run differs from the last one in numbering only. The
survivor of the last campaign that sets ``lookup_waiting`` at reset (mutant
107 here) is now caught by ``rx_reset``: the lookup still held for a dropped
cell swallows the next cell's result, and that cell never leaves. Three
survivors stay, none of which the pins can reach.

======  ==================================================  ==================================================
Number  Mutant                                              Why no run catches it
======  ==================================================  ==================================================
17      one bit of a stored return's port inverted, sorter  sorter position 15 never holds a copy with four
        position 15                                         lanes (at most 12 valid inputs)
28      the late-winner window ends at cycle 1, not 3       only a winner of pass 5 that reaches its queue in
                                                            the last cycles is held a slot longer, and it
                                                            then follows a copy already queued, so the line
                                                            never idles
95      a port's lookup-known flag stuck at 1               the lookup result always comes long before the
                                                            cell's last word
======  ==================================================  ==================================================

RTL repairs: receive line near 106/120, BIST start with cells stored, counter captured ahead
============================================================================================

Runs of 2026-12-24 on 6fbf578 and on the RTL before it (f4e2a71) with the new
bench. Tests at the pins had found three faults. Each is mended in the RTL
and has a bench case of its own that fails on the old RTL and passes on
the new.

Receive line near 106/120 of the core clock
-------------------------------------------

The ingress held one completed cell until the slot's queue point at cycle
114. With ``rx_clk`` just under 106/120 of ``core_clk`` a port completes a
cell every 118 to 122 cycles, because the receive FIFO's synchronizer and
the gated pop move each completion by a cycle or two. A cell that completed
just after a queue point could then be followed by a second before the
next queue point, which overwrote the first. The lost cell's slot stayed
allocated for good, and once the allocation pointer reached it, every later
cell of the port was dropped as full. The ingress now holds two completed
cells. The second, when it completed before the queue point, is queued in
the cycle after the first, far from the next selection start at cycle 14.

The case, in ``+test=hec`` after the delineation phases, first spreads the
eight ports' cell boundaries over a slot, 13 nibbles apart, while the ports
are held in soft reset (a slip in the line driver), because the ports
otherwise share one cell phase. Every port then takes 180 cells back to
back while ``rx_clk`` steps through 9.436, 9.440, 9.445, 9.452, 9.460 and
9.470 ns, 30 us at each, and every cell must leave on its own output. The
180 cells take each allocation pointer round five times, so a slot never
freed shows as lost cells.

Before the spread the case passed on the old RTL in one of two trials,
since no port's completions then lay near the queue point.

BIST start with cells stored
----------------------------

``csw_regs`` accepted a BIST start whatever the switch held. The engines
then owned the macros and rewrote buffer words and egress entries that the
stored cells, the lanes, the grant queues and the transfers still used.
An accepted start now sets ``RX_RESET`` as before and then waits until the
switch holds no cell: no slot allocated in any port, and the lanes, the
copy network and the grant unit idle (``switch_empty``, a register in
``csw_core``). ``BIST_STATUS`` and ``STATUS`` show the BIST running from the
accepted start, the switch takes no cell and table accesses are ignored
until it is done. A copy held by a stopped ``tx_clk`` holds the start
until the clock runs or the port's ``TX_RESET`` bit is set.

The case, at the end of ``+test=bist``, stores six cells on each of ports 0
to 3 with ``tx_clk`` held still, writes ``ENABLE`` 0 and starts the BIST.
``BIST_STATUS`` must still show running 50 us later. Once ``tx_clk`` runs,
the 24 copies must leave with their payload unchanged and the BIST must
end with no failed memory. After the tables are loaded again, 37 cells on
each of the four ports must all pass.

Counter captured ahead at a frame end
-------------------------------------

``capture_pending`` was set only by a read that hit a counter and cleared
only when a captured word was clocked out. A frame that ended after
capturing a counter ahead left it set, and the first data bit of the next
read frame that started elsewhere cleared that counter. Every read access
now loads ``capture_pending`` with whether it hits a counter. The case, at
the end of ``+test=spi``, sends six copies to output 0, reads
``HEC_ERRORS[7]`` alone, reads ``ID``, and expects ``TX_CELLS[0]`` to read 6.

Results
-------

Each case built with the bench's own Verilator command, run alone:

=====================  ==========================================  ====================
Case                   RTL of f4e2a71                              RTL of 6fbf578
=====================  ==========================================  ====================
``+test=hec``          ingress assertion "cell completed while     BENCH PASS, RX_CELLS
                       another waits for the queue point", port 7  and TX_CELLS 180 on
                       at 289 us; with the assertion as a print,   every port
                       "cell c7000037 of port 7: copies for
                       outputs 10000000 never arrived" (ports 7
                       and 1 overwrote)
``+test=bist``         "BIST_STATUS reads 00000001 50 us after a   BENCH PASS
                       start with copies held by a stopped
                       tx_clk"
``+test=spi``          "TX_CELLS[0] reads 0 after six copies and   BENCH PASS
                       a frame that captured it ahead"
=====================  ==========================================  ====================

On 6fbf578:

==============================================  ==================================================
Check                                           Result
==============================================  ==================================================
``make bench JOBS=3``, 4 lanes                  12 of 12 pass, 39.7 s of runs in all (hec 4.2 s,
                                                bist 5.1 s, spi 2.4 s; 30.7 s before)
the same runs at 8 lanes (``LANES`` of          12 of 12 pass
``csw_core`` set to 8 in a copy)
``tb/check_internal.py --jobs 4``               INTERNAL CHECK PASS 12 runs
coverage (``signoff run`` of lock, design,      99.774% of lines (1,767 of 1,771), 99.419% of
bench, coverage and mutants, ``-j 4``)          branches (856 of 861)
mutants, same run                               29 of 30 and 19 of 20, survivors 21 and 108
``make reset-x``                                RESET-X CHECK PASS, no unknown value on 130
                                                control signals after reset
==============================================  ==================================================

The run time of the bench is now close to its 40 s: one run beside other
work printed 41 s.

Survivors
---------

Survivor 21 inverts a bit of the port of return entry 47 in the return
serializer, the mutant that an earlier draw numbered 17
(``bench_second_review.rst``). With four lanes the sorter holds at most
twelve valid copies, so that entry never requests a return. Survivor 108 is
the banyan mutant of ``internal_checks.rst``, equivalent under the
reachable states. Survivor 13 of the CI draw at 1a51ca6 (the partner
choice of sorter position 13 without its reset) is reloaded at every
sorter start before any step reads it, and the sorter runs only after a
start, so its reset value reaches no output. All three rest on these
arguments, read from the RTL, and not on a proof: sign-off's analysis did
not decide them within its minute. No test can catch them at the pins.

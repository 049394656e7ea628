Bench run time
==============

The twelve bench runs took 59 s under sign-off against the bench's limit of
40 s, a miss listed in tb/pending since the per-port label spaces came in.
They now take 36 to 39 s, and every run still passes.

Runs: ``signoff run signoff/csw_chip.toml -j 2 --only lock,design,bench
--out build/signoff/bench_before`` on commit 794b653, and ``signoff run
signoff/csw_chip.toml -j 2 --only lock,design,bench,mutants --out
build/signoff/mutants`` on commit a3cd1b8.

::

    794b653  PASS  bench        17 of 17 items passed, 125 s
                     note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
    a3cd1b8  PASS  bench        17 of 17 items passed, 206 s
             PASS  mutants      2 of 2 items passed, 1172 s
                     note: survivor 17 (all): rtl/csw_return_serializer.sv:60: ...
                     note: survivor 28 (all): rtl/csw_core.sv:445: ...
                     note: survivor 30 (all): rtl/csw_concentrator.sv:26: ...
                     note: survivor 95 (control): rtl/csw_ingress.sv:328: ...

Where the time went
-------------------

A run costs about 14 ms of wall time per simulated microsecond whether cells
flow or not, because Verilator evaluates the whole chip at every clock edge.
A profile of the workload run (``perf record`` on the bench binary) put about
85% of the time in the chip's own logic and its assertions, and the rest in
Verilator's scheduler and the bench, where the transmit monitor alone took
about 6%. Simulated time is therefore the measure, and most of it was spent
waiting for SPI frames. At 10 MHz a word costs 3.2 us and each frame another
2.65 us for its command, address and chip select, so a single-word write
takes 5.85 us. Of the 3.93 ms simulated, 2.17 ms went to table writes, 1.02
ms to register frames and 0.74 ms to traffic alone. Every run now ends with a
line such as the one below, and ``+spi_trace`` lists each frame.

::

    csw_tb: SPI busy 128.0 us in 16 frames, 52.2 us of them on the tables, of 151.7 us simulated

The generated cases gave each port up to seventeen connection entries (every
unicast output and up to nine multicast sizes), and since each port has its
own label space, the workload wrote 140 entries in 21 frames (503 us) before
its first cell. The same held, at 45 to 71 entries, for the other generated
runs.

Changes
-------

Fewer connections per case. Each port of a generated case now uses only the
connections that its traffic needs, and every property that the runs state
is kept:

==============  ==========================================================  =========================================
Case            Connections of port p                                       Property kept
==============  ==========================================================  =========================================
workload        unicast to the two outputs of its pair, one multicast       a third multicast, sizes 2 to 8 over the
                connection                                                  ports; all lines full in the window
partial         its own label space only: output p and output p+4           25% unicast load; 14 latency probes
multicast       unicast to output p mod 2, fanout 7 and fanout 8            waves of fanout-8 cells, hot outputs 0, 1
order           two of the three hot outputs, one multicast connection      at least 30 copies for output 0 deferred
                                                                            beyond the lanes in every prediction (20
                                                                            before)
tx_reset        unicast to the two outputs of its pair, fanout 8            a quarter broadcast, every other output
                                                                            at line rate while one is in reset
==============  ==========================================================  =========================================

Entries at the edges of the label spaces. Each case now carries its own
connection entries (``tests/cases/*_tables.hex``, written by
model/gen_cases.py), placed at the top of an even port's label space and the
bottom of the next odd port's, so that one burst loads two ports. The model
predicts the same figures for the moved entries. The bench's own connections
do the same in runs without a case; beside a case they take entries 12 to 15.

Loads under traffic. The multicast and order runs write the connections of
each later phase while the cells of the phase before it pass. Entries that a
case first reaches 30 us or more after it starts are written once its cells
are queued; the bench fails if such an entry is written after its first cell
has started. Port 2 of the buffer case now starts 40 cell times late, and its
entries are written about 10 us before its first cell.

Shorter workload warm-up. In every prediction every transmit line carries a
copy in every cell time from about 4 us after the first cell, so the
throughput window now opens at 25 us instead of 66 us and still lasts 40
slots. Each port sends 70 cells instead of 102, which keeps cells arriving
until 74 us, after the buffers fill at 57 to 66 us, so every port still
discards at least 6 cells in every prediction.

Bench. The transmit monitor hands a finished cell to the scoreboard in a
process of its own. Verilator had placed the delivery's locals in the nibble
sampler, which cleared about 6,000 array elements at every nibble; this alone
saved about 4% of the run time. A drain now ends as soon as its quiet time is
reached instead of on a 1 us poll.

Results
-------

Simulated time and table SPI time are from the runs' own last lines. Wall
time is from running the two bench binaries one after the other on the same
machine, each run in turn, at a load average of 6 to 8; sign-off's own figure
is in the next table.

===========  ========  ========  ========  ========  ========  ========
Run          Simulated (us)      Table SPI (us)      Wall (s)
-----------  ------------------  ------------------  ------------------
\            794b653   a3cd1b8   794b653   a3cd1b8   794b653   a3cd1b8
===========  ========  ========  ========  ========  ========  ========
workload     718       304       503       118       10.76     4.40
idle         47        47        0         0         0.71      0.66
partial      356       142       270       92        5.72      2.04
multicast    434       281       274       205       7.16      4.45
order        458       243       343       179       7.17      3.67
buffer_full  240       200       62        62        3.78      3.30
hec          152       140       52        42        2.38      1.94
spi          366       366       80        80        5.96      4.67
bist         251       234       103       88        3.46      3.53
chip_reset   292       270       149       128       4.48      4.09
rx_reset     182       170       52        42        3.36      2.66
tx_reset     430       246       279       123       6.82      4.03
total        3926      2644      2167      1160      61.8      39.4
===========  ========  ========  ========  ========  ========  ========

The table SPI time of the multicast and order runs includes the loads that
now run under traffic.

=======  ===================================  ===============  ===============
Commit   Change                               Simulated (ms)   Sign-off
=======  ===================================  ===============  ===============
794b653  start                                3.93             59 s
2ddb6bd  fewer connections, later phases      3.08             47 s
         under traffic
42c177f  workload warm-up, monitor process    2.98             42 s
973c70e  entries at the label-space edges,    2.71             42 s
         late entries under traffic
d5fcce0  fairness load under traffic,         2.67             37.3 s
         partial bound to 32 cell times
a3cd1b8  order ports on two hot outputs       2.64             38.5 s, 36.0 s
=======  ===================================  ===============  ===============

The sign-off figure follows the machine's load more than the bench: the run
at 973c70e simulated 9% less than the one at 42c177f and took as long, and
the last run was made inside the mutant campaign at a load average of about
nine. Between 13 and 15.5 ms per simulated microsecond were seen, so the runs
take 35 to 41 s, and the limit can be missed again on a busy machine.

The run figures hold: 7547 kcps in the window (the model predicts 7547 +- 25),
6.000 passes a slot over 40 slots, 2282 ns pin latency for the 14 uncontended
cells, every port's discards within the model's tolerance, and in the order
run 40 copies for output 0 owed at the stop and the last one started 40.4 us
after it, within the bound of 49.8 us.

What failed or was left out
---------------------------

The transmit reset case with 20 cells per port instead of 24 failed: output 6
carried 818.4 kcps while output 2 was in reset, below 95% of line rate. The
case keeps 24 cells. Reading ``HEC_ERRORS`` while the ports resynchronize, in
the HEC run, made the run 6 us longer and was dropped.

Mutant 30 (a concentrator node at sorter position 10 that swaps whenever only
its upper input requests) survives again; the second review's campaign had
caught it. It needs a pass with a loser at sorted position 10 or above, which
random full load produces only by chance. Workload variants were run against
it with the campaign's mutant binary (``+signoff_mutant=30``): unicast to two,
four, six or eight outputs a port, one to three multicast connections, and
other seeds. Only one draw, with unicast to all eight outputs, caught it, and
the same traffic with two other seeds did not, so no workload that loads in
the time above can be relied on for it. The bars still hold: 27 of 30 and 19
of 20.

Coverage and the planted faults were run once more at the end, with ``signoff
run signoff/csw_chip.toml -j 2 --only lock,design,bench,coverage,faults --out
build/signoff/coverage_faults`` on commit a3cd1b8. Coverage is unchanged at
99.76% of lines (1634 of 1638) and 99.35% of branches (765 of 770), with the
same points left out as in bench_second_review.rst, and all three faults are
still caught, by the chip reset, BIST and SPI runs. The bench took 36.0 s in
that run. The gate-level runs (gatesim) were not run.

::

    PASS  coverage     3 of 3 items passed, 181 s
    PASS  bench        17 of 17 items passed, 183 s
    PASS  faults       3 of 3 items passed, 470 s

Gate-level simulation from a random start
=========================================

The sign-off check ``gatesim`` runs the twelve bench runs on the synthesized
and the final netlist, each from three random starts (Verilator
``+verilator+rand+reset+2`` with seeds 1 to 3) and from all ones. On the
netlist synthesized from 1c73418, every run failed from seed 1 in the same
way, while the other starts and the final netlist passed::

    BENCH FAIL output 0: incorrect HEC at a cell boundary (at 1.16 us)

The fault is in the testbench, not in the design. The RTL is unchanged.

Cause
-----

The transmit monitor (``tb/csw_tx_monitor.sv``) samples its line on every
falling edge of ``tx_clk_out`` and, until it is in sync, takes the last ten
nibbles for a header and its HEC. A random start also fills the bench's own
variables, so ``tx_clk`` can start high and fall at time zero, when the
testbench drives it low. The monitor then samples the line once before the
chip reset has acted, and that sample is the random power-up state of the
port's output registers (``u_framer.line_nibble``). Nine zeros follow while
``rst_n`` is low. A first nibble of 6 makes the window a header of 0x60000000
with the HEC 0x00, which is correct, so the monitor locks there. Its boundary
is then 17 nibbles ahead of the framer's, and the first HEC check one cell
later fails at 1.16 us.

A trace of the failing run (``test=idle``, seed 1) on the synthesized netlist
shows the sequence for output 0:

==========  =========================================================
Time        Event
==========  =========================================================
0 ns        ``tx_clk`` falls from its random start, monitor samples 6
16 to 96    nine samples of 0 while ``rst_n`` is low
96.1 ns     ten samples, HEC matches, monitor in sync
148 ns      ``rst_n`` released
171 ns      framer starts its first idle cell (00000001, HEC 52)
1.155 us    monitor at position 10 of its own second cell, HEC wrong
==========  =========================================================

In the same trace every register of the transmit port, its FIFO pointers,
the reset synchronizer and the framer is at its reset value from time zero
on, and the framer sends its first idle cell with the correct HEC. The clock
gates and the FIFO memory, which have no reset, play no part. The port's four
output registers hold a random value only until the reset acts, and no
device can be asked for a defined output before its reset.

The failure depends on the start and not on the netlist. Verilator draws the
random values in the order of the netlist's variables, so the same seed gives
the synthesized and the final netlist different power-up states. A start fails
when ``tx_clk`` starts high (one in two) and one of the eight outputs starts
at 6 (about two in five), so about one start in five fails. The sweeps below
fail at about that rate on both netlists, always at 1.16 us with this
message. Seeds 1 to 3 of the final netlist happened to miss it.

Fix
---

The monitor takes ``rst_n`` from the testbench (4d30a79) and restarts its hunt
while it is low, so it locks only on samples taken after the reset. Outputs
that are in sync are unchanged, so a chip reset during traffic (the
``chip_reset`` run) is checked as before.

``make monitor-check`` plays a recorded line with the stale 6 through one
monitor and must see three idle cells confirmed. With the restart removed,
the same line fails with the message above. ``make monitor-check-bad`` flips
one HEC bit in the third cell and must see it reported.

Results
-------

The sweeps ran ``test=idle`` with ``+verilator+rand+reset+2`` and seeds 1 to
60, three at a time, on the benches that the two ``signoff`` runs compiled
for each netlist. ``signoff`` was run as ``signoff run
signoff/csw_chip.toml -j 3 --only gatesim --out build/signoff/gatesim``, on the synthesized netlist built by ``make -f
flow/flow.mk synth`` at 1c73418 (the same file, by SHA-256, as in the
failing run) and on the global-routed database (``6_global_route.odb``)
that the failing run had read as ``final.odb``, copied to
``build/flow/final.odb``.

The failing run was the same ``signoff`` command with ``--out
build/signoff/pre`` at 1c73418.

=====================  =======  =================================  ==============
Netlist                Bench    ``gatesim``, twelve runs           Idle sweep,
                                                                   60 seeds
=====================  =======  =================================  ==============
synthesized            1c73418  all fail from seed 1               11 fail
final, global-routed   1c73418  all pass from seeds 1 to 3, ones   13 fail
synthesized            4d30a79  all pass from seeds 1 to 3, ones   none fail
final, global-routed   4d30a79  all pass from seeds 1 to 3, ones   none fail
=====================  =======  =================================  ==============

Every failure in the sweeps was ``incorrect HEC at a cell boundary (at 1.16
us)``, on outputs 0 to 7. The run at 4d30a79 ended with::

    PASS  gatesim      24 of 24 items passed, 2069 s

``make bench JOBS=3`` at 4d30a79 passed the lock, design and bench checks on
the RTL (17 of 17 bench items). Its note said that the twelve runs took 42 s
in all, over the 40 s aim, on a machine loaded with routing runs. The monitor test
passed, and with the restart taken out it failed at 1.155 us as the netlist
runs did::

    tx_monitor_tb: 3 idle cells confirmed, 3 expected, 0 errors
    MONITOR CHECK PASS

``make monitor-check-bad`` reported the flipped HEC (2b200c1)::

    BENCH FAIL output 0: incorrect HEC at a cell boundary (at 2395000)
    monitor failed the wrong HEC, as it must

Open
----

The final netlist here is the global-routed database, because no
detail-routed one exists yet, so ``gatesim`` has to run again on the routed
netlist. The design was not changed and no RTL check was added, since the
chip's outputs were correct from the reset on in every start that was traced
or swept.

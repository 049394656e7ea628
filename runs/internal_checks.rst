Internal-state checks, planted faults and the last survivors
=============================================================

The bench checks the chip at its pins, and sign-off fails a bench that
reaches inside the design. Four cases of the design review passed the bench
with their faulty variants too: second-review cases R1 and R3, and the
pipeline model's counterexamples C1 (the defer rule without its age
condition) and C2 (the open mask read again at the commit). Nothing checked
the specification's rule that no SRAM is enabled in a cycle without an
access, and five mutants survived the last campaign (mutant_survivors.rst).

A first try bound an SRAM pin monitor to the kit's macros inside the
sign-off bench, since the macros stand in the netlists too. Sign-off's design
check refused it::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/inside: 2 places where the bench reaches inside the design:
            tb/csw_sram_monitor.sv:49 bind RM_IHPSG13_1P_512x32_c2_bm_bist, ...

The checks that these cases need therefore run in a build of their own.
You start it with ``python3 tb/check_internal.py``. It builds the chip bench with
``tb/csw_internal_checks.sv``, whose checkers are bound into the RTL, and runs
the twelve bench runs. doc/checks.rst (Internal-state checks) lists the rules
and how their bounds follow from the specification. The order run also gained
the lane rounds, a pin-level phase aimed at survivor 29.

Runs
----

All on branch ``verif``, RTL as on main at ce0a03a, two threads, on a machine
loaded with layout runs:

* ``signoff run signoff/csw_chip.toml -j 2 --only lock,design,bench,mutants
  --out build/signoff/verif_mutants`` before any change, which repeated the
  last campaign's draw.
* ``python3 tb/check_internal.py`` on the clean RTL, and on a copy of the
  project with each patch of ``tests/cases/bench_faults/`` applied.
* ``signoff run signoff/csw_chip.toml -j 2 --only
  lock,design,bench,coverage,mutants --out build/signoff/verif_ci``, the
  command that CI now runs (there at ``-j 8``), at ebb024f.
* ``signoff run signoff/csw_chip.toml -j 2 --only faults --out
  build/signoff/verif_faults`` for the ``[[fault]]`` entries, at ebb024f.

Clean RTL
---------

Every run passes the internal checks. The figures below are the checkers' own
counts from ``build/internal/*.log``.

===========  ==========  ==========  =========  ========  =========  ===========
Run          SRAM        offers      with an    copies    longest    grants
             enables     checked     output     held by   cut run    queued in
                                     opened     the rule  (passes)   cycles 0-2
===========  ==========  ==========  =========  ========  =========  ===========
workload     24,238      2,148       85         4         2          0
idle         0           0           0          0         0          0
partial      1,872       64          0          0         0          0
multicast    13,852      852         60         1         2          5
order        12,050      789         24         0         2          0
buffer_full  6,739       237         3          0         0          0
hec          1,632       56          0          0         0          0
spi          157         4           0          0         0          0
bist         49,522      29          0          0         0          0
chip_reset   3,056       120         3          0         1          0
rx_reset     3,787       128         0          0         0          9
tx_reset     8,641       624         37         1         2          0
===========  ==========  ==========  =========  ========  =========  ===========

In every run the functional SRAM enables equal the reads and writes that the
units make and use (in bist, 882 of the 49,522 enables are functional and the
rest belong to the BIST engines). The idle window prints::

    csw_tb: internal: SRAM macros enabled in 0 cycles of the idle window

No copy was held in two passes in a row (the limit is two), and no offering
port was cut in more than two passes in a row (the limit is seven).

Planted faults
--------------

Each fault is a patch under ``tests/cases/bench_faults/`` and a ``[[fault]]``
entry of ``signoff/csw_chip.toml``. The failing lines are from the check on a
patched copy with all twelve runs. The first failure stops a run.

==============================  ============  ==========================================================
Fault (case)                    Runs failed   First failing line
==============================  ============  ==========================================================
``sram_enable_after_read``      11 of 12      ``u_connection_table.u_macro.u_pin_check: MEN high with
connection table enabled in                   REN 0 and WEN 0`` (partial, 101.94 us). The idle run
the cycle after each read                     passes, since it reads no table.
``defer_rule_without_age``      workload,     ``u_defer_check: copy of port 6 stamp 130 for output 0
(R1, C1)                        multicast,    held, oldest deferral stamp 130`` (workload, 134.20 us)
                                tx_reset      and ``copy of port 3 stamp 131 for output 3 held, oldest
                                              deferral stamp 132`` (tx_reset, 152.37 us)
``start_port_fixed`` (R3)       12 of 12      ``start port: copy adder starts at 00000001 in the pass
                                              of port 1`` (0.34 us)
``open_mask_at_commit`` (C2)    workload,     ``g_port[2].u_ingress.u_open_mask_check: offer 01001110
                                multicast,    holds outputs closed at its selection (open 11110111)``
                                order,        (workload, 137.19 us)
                                tx_reset
``port_gate_closes_when_idle``  12 of 12      ``g_port[4].u_ingress.u_port_gate_check: gate closed
(survivor 91)                                 without the taken bits of a pass`` (0.18 us)
``late_window_to_cycle_1``      rx_reset      ``grant slot: output 0 grant of slot 78 with ready 0 in
(survivor 27)                                 slot 79 cycle 85`` (79.89 us)
``concentrator_node_10_swaps``  order         ``cell c200001a of port 2: copies for outputs 00000100
(survivor 29)                                 never arrived`` with the RTL's assertions off, as the
                                              mutant campaign runs it
==============================  ============  ==========================================================

The defer rule fault shows both faulty cases. In the workload a cell is held
by its own deferral of the pass before (C1, the start of the livelock), and
in tx_reset a cell older than the port's oldest deferral is held (R1). With
the RTL's assertions on, the concentrator fault stops the order run earlier
on ``output 2 granted while closed or unannounced`` (``csw_grant.sv``).

Survivors
---------

==========  ========================================  ==================================================
Survivor    Mutant                                    Answer
==========  ========================================  ==================================================
19          bit 2 of the port of return entry 15      Equivalent in the built chip. With LANES = 4 the
            inverted in the return serializer's pick  sorter holds at most the eight new copies and four
                                                      lane copies, sorted valid first, so position 15 is
                                                      never valid. Every class of the trap needs a valid
                                                      element, so entry 15 never requests a return and
                                                      its pick bit stays 0.
27          the late-winner window ends at cycle 1    The grant slot check fails rx_reset
                                                      (``late_window_to_cycle_1``). The pins cannot show
                                                      it, because a winner queued late follows a grant
                                                      already in its queue.
29          the concentrator node at sorter position  Caught by the lane rounds of ``test=order`` in the
            10 swaps whenever only its upper input    campaign below.
            requests
91          port 4's clock gate closes in any idle    The port clock gate check fails every run
            cycle                                     (``port_gate_closes_when_idle``). The pins cannot
                                                      show it (mutant_survivors.rst).
108         stage 1 line 0 of the broadcast banyan    Equivalent under the reachable states. Line 0 of
            taken as valid in its lower-half request  stage 1 is invalid only in a pass with no offer,
                                                      because the first offering port always starts at
                                                      line 0. Every offer count is then zero, so every
                                                      registered interval end is zero and the mutated
                                                      request finds bit 1 clear.
==========  ========================================  ==================================================

Survivor 108 is number 107 of the last campaign. Its equivalence, and that of
19, rests on these arguments and not on a proof. Sign-off's proof did not
decide either within its minute. The internal checks do not count towards
the mutant bars, so 27 and 91 remain survivors there.

The lane rounds send, in each of eight rounds, two cells each for outputs 1,
3 and 5 on ports 0 to 5, and one cell for every output on the next line
boundary. The pairs meet in one slot, the three losers circulate in the lanes
while their outputs stay closed, and in pass 0 of the next slot the lane
copies win beside one new copy for every output. That pass grants all eight
outputs and sends three copies to the lanes, the third from sorter position
10 whenever the rotation puts output 1, 3 or 5 last. Rotation at pass 0
takes four values, and the rounds are spaced 6 to 13 us apart so that they
fall on different ones.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 271 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  mutants      2 of 2 items passed, 1283 s
            note: survivor 19 (all): rtl/csw_return_serializer.sv:60: ...
            note: survivor 27 (all): rtl/csw_core.sv:494: ...
            note: survivor 91 (control): rtl/csw_ingress.sv:220: ...
            note: survivor 108 (control): rtl/csw_broadcast_banyan.sv:56: ...

===========================  ========================  ========================
Figure                       Before (verif_mutants)    After (verif_ci)
===========================  ========================  ========================
bench runs passing           12 of 12                  12 of 12
bench simulation time        14.8 s                    19.1 s
lines covered                (not run)                 99.764 %, 1694 of 1698
branches covered             (not run)                 99.401 %, 830 of 835
mutants, all                 27 of 30                  28 of 30
mutants, control             18 of 20                  18 of 20
survivors                    19, 27, 29, 91, 108       19, 27, 91, 108
===========================  ========================  ========================

The simulation time is sign-off's ``rtl_simulation_s``. Part of the rise is
the lane rounds, which take the order run from 242.8 to 386.1 us simulated
(53 us of it on SPI for their ten table entries), and part is the load on the
machine, so it is not a clean measure. Throughput (7547 kcps),
passes a slot (6.000) and pin latency (2282 ns) are unchanged. The uncovered
points are those that bench_second_review.rst explains.

The ten ``[[fault]]`` entries, the three of the second review and the seven
above, all fail as they must::

    PASS  faults       10 of 10 items passed, 1288 s

Sign-off repeats each internal fault's command on a clean copy first, where
it passes, so each takes two builds of the internal bench.

Not checked
-----------

* The bound on cut passes and the bound on held passes do not catch their
  faulty variants. With the rotation check taken out of a copy, the fixed
  start port still leaves no offering port cut in more than two passes in a
  row (multicast, order), far inside the limit of seven. With the rule check
  taken out, the defer rule without its age condition holds one port's
  copies for one output in two passes in a row (workload, tx_reset), which
  the limit of two allows, against one on the real RTL. The rotation and
  rule checks are what catch these variants.
* In the same copy the fixed start port fails the workload run at the pins
  (``port 7 discarded 13 cells, the model predicts 9 +- 2``), which
  bench_second_review.rst did not see with its variant and the multicast
  run. The sign-off bench was not run on this patch.
* Survivor 27's fault is caught only in rx_reset, the one run in which
  winners of pass 5 reach their queues in cycle 2. A change of traffic or
  timing there can leave the check without a case.
* The lane rounds aim at a rotation that the pins cannot see. The run caught
  survivor 29 at this commit, and a change of the slot phase at reset could
  move the rounds off it.
* The internal checks run on the RTL only, not on the netlists, and not in
  CI.

Port clock gate after the activity-driven gates
-----------------------------------------------

The clock-gating changes merged afterwards (runs/power_gating_activity.rst)
let a port's gate close in any cycle without a wake term. Survivor 91's
mutant lived in the gate logic that they replaced, and the first rule of the
port clock gate check, that the gate closes only after the taken bits of a
pass, failed every run of the merged RTL in CI (``gate closed without the
taken bits of a pass``). The rule was dropped, and the check keeps its
second rule: no pass pulse is in flight while the gate is closed. The
planted fault ``port_gate_closes_when_idle`` no longer applied to the new
RTL; ``port_gate_without_pass_wake`` takes its place, a port 4 gate whose
wake lacks the pass pulses. On c6544be with the rewritten check,
``python3 tb/check_internal.py`` passes 12 of 12 runs, and the fault fails
``workload`` and ``multicast`` with ``g_port[4].u_ingress.u_port_gate_check:
gate closed with pass pulses 01000000000 in flight`` (130.32 and 132.32 us)
while ``spi`` passes. Whether sign-off's mutant campaign on the merged RTL
still leaves 91 as a survivor, under its new number, has not been run.

Concentrator case and transmit reset handshake
----------------------------------------------

The lane rounds stopped reaching their case when the activity-driven port
gates moved a new cell's first offer to pass 1, and the planted
concentrator fault then passed ``order`` (rtl_lookup_arbitration.rst). The
rounds were rewritten so that they reach the case by construction in every
pass 0, whatever the rotation (bench_lane_rounds.rst), so the item about the
rotation under Not checked above no longer applies to them. Two checks were
added:

==================  ============================================  =============================================
Check               Fault that must fail it                       First failing line
==================  ============================================  =============================================
concentrator case   ``lane_rounds_even_only``: the second cells   ``order: BENCH FAIL concentrator node 10
                    of the lane rounds want their even output     never kept a lone upper lane copy in the
                    alone                                         order run (at 353.07 us)``
transmit reset      ``tx_reset_busy_without_ack``: survivor 11,   ``tx_reset: BENCH FAIL
                    port 4's ``reset_busy`` without the           ...g_port[4].u_tx_port.u_reset_busy_check:
                    acknowledge                                   handshake not busy with soft reset 0,
                                                                  request 0, acknowledge 1 (at 1075.61 us)``
==================  ============================================  =============================================

The lines are from the faults run below, which applies each patch to a copy
of the project and runs the entry's command there. The concentrator case
check also fails with the whole bench of f16b9fd, at 386.15 us. On the clean
RTL the concentrator case is reached in 3 steps of ``order``, all in stage
0.

``make internal-check JOBS=3`` at 169d481 passes all 12 runs::

    INTERNAL CHECK PASS 12 runs

=============  ==========================================  ====================================
Run            node 10 steps, stages 0, 1, 2               transmit acknowledge cycles
=============  ==========================================  ====================================
order          3, 0, 0                                     0
chip_reset     0, 1, 0                                     0
tx_reset       0, 0, 0                                     49,929
others         0, 0, 0                                     0
=============  ==========================================  ====================================

The stage-1 step in ``chip_reset`` is the one that the lookup record's probe
found at 200.02 us. It comes from the traffic around the chip reset and not
from a round built for it, which is why the check asks for the case in
``order`` only.

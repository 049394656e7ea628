Mutant survivors of the power changes
=====================================

The mutant campaign on the RTL of bdba7be (runs/power_idle.rst) caught 26
of 30 mutants over all modules and 17 of 20 in control logic. Seven
survived, and each is answered here with a better test or with the reason
why none can be written. The RTL is unchanged.

======  ===============================  =====================================================
Number  Place                            Change
======  ===============================  =====================================================
14      ``csw_offer_select.sv`` line 80  port 5's search from the pointer returns slot 13
                                         when slot 12 is the first eligible slot
19      ``csw_return_serializer.sv``     bit 2 of the port of return entry 15 inverted
        line 60
27      ``csw_core.sv`` line 472         the late-winner window ends at cycle 1 instead of 3
29      ``csw_concentrator.sv`` line 26  the concentrator node at sorter position 10 swaps
                                         whenever only its upper input requests
91      ``csw_ingress.sv`` line 220      port 4's clock gate closes in any idle cycle instead
                                         of after the taken bits of a pass
103     ``csw_cell_state.sv`` line 59    port 2's pointer decode of slot 33 stuck at 0
107     ``csw_broadcast_banyan.sv``      the upper line of banyan stage 1 taken as valid in
        line 56                          its lower-half request
======  ===============================  =====================================================

Cause
-----

Mutants 14 and 103 break the circular slot rule, but only where the
allocation pointer has gone round the buffer. Mutant 103 leaves slot 32
allocated after a discard there, so the pointer stops at slot 32 on its next
round and the port discards every later cell as full. Mutant 14 passes over
a cell that has stayed in slot 12 while the pointer wrapped, so the cell is
never offered and the pointer stops behind it. The buffer case sent only 18
cells on port 2 and none on port 5, and no run took port 2's pointer round
past a discard in slot 32 or port 5's past a waiting cell in slot 12.

Fix
---

Both checks now run in the buffer case (``+test=buffer_full``), on lines
that were idle or nearly idle there. The traffic comes from
``model/gen_cases.py``, which predicts the discards as before.

* Port 2 sends 72 cells instead of 18. The unknown cells of the case stay
  where they were, and one more unknown cell falls in slot 32. On the next
  round the pointer must find that slot free again.
* Port 5 sends 52 cells, the first 14 to output 3, which ports 0 and 1
  already oversubscribe, and the rest to output 4. Its cell in slot 12 waits
  for output 3 until the pointer has wrapped to slots 0 to 12, so it must
  then be offered before the younger cell in slot 13, and leave before the
  pointer returns to its slot. The generator prints the margins over every
  prediction: the copy starts at least 5.5 cell times after the wrap and
  6.5 cell times before the pointer returns.

A lost cell on either port shows in the discard check against the model,
which predicts 0 +- 1 for both ports. With the campaign's mutant binary and
the new case, the runs fail as they should::

    mutant 14:  BENCH FAIL port 5 discarded 5 cells, the model predicts 0 +- 1
    mutant 103: BENCH FAIL port 2 discarded 4 cells, the model predicts 0 +- 1

Results
-------

Both campaigns ran with ``make mutants JOBS=2`` (sign-off lock, design,
bench and mutants), first on the starting commit 3d8c47a, whose RTL and
generated cases are those of bdba7be, and then on 7cf6b51::

    3d8c47a  PASS  mutants      2 of 2 items passed, 1394 s
             86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
             85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
    7cf6b51  PASS  mutants      2 of 2 items passed, 1242 s
             90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
             90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

============================  ==============================  ====================
Figure                        3d8c47a                         7cf6b51
============================  ==============================  ====================
mutants, all                  26 of 30                        27 of 30
mutants, control              17 of 20                        18 of 20
survivors                     14, 19, 27, 29, 91, 103, 107    19, 27, 29, 91, 107
bench, simulated              2643 us                         2680 us
bench, run time               19.3 s                          16.2 s, 17.5 s
``buffer_full``, simulated    200.2 us                        237.2 us
============================  ==============================  ====================

The run times are sign-off's own figure for the twelve runs, inside each
campaign and once more with ``make bench JOBS=2`` at 7cf6b51, so they follow
the machine's load more than the bench. The buffer run grew by 37 us because
port 5's two entries load before the traffic (two more SPI frames) and output
3 carries 14 more cells, which lengthens the drain. Throughput (7547 kcps),
passes a slot (6.000) and pin latency (2282 ns) are unchanged.

Survivors left
--------------

Mutant 91 does not change the pins. With the gate closing in any idle
cycle, a pass pulse of port 4 (the selection, tag read and taken delays) can
stop half way and resume when the port wakes. The port is idle only with no
cell, no word, no lookup and no BIST, so it has no owed bits, and an offer
made from a resumed pulse finds nothing to offer and clears its bits as in
normal operation. The first cell after the wake needs about 1 us to be
queued, and every resumed pulse is flushed within a pass, long before. The
rule that the gate closes only after the taken bits is an internal rule of
the specification (Clock gating), and the bench cannot observe it, because
the bench may not reach inside the chip and sign-off drops the RTL's
assertions from the mutated design.

Mutant 107 cannot change a copy. Stage 1 line 0 of the broadcast banyan is
invalid only in a pass in which no port offers, because the first offering
port always starts at line 0. In such a pass every copy count is zero, so
every interval end is zero and the mutated request to the lower half finds
bit 1 clear.

Mutant 19 cannot be reached with four lanes. The sorter holds at most the
eight new copies and four lane copies, sorted valid first, so entry 15 of
the return serializer never carries a return.

Mutant 27 delays by one slot a winner of pass 5 whose grant enters its queue
in cycle 2 of the next slot. It shows at the pins only when that queue was
empty, so an output must stay open through passes 0 to 4 and get its only
copy in pass 5. As bench_and_mutants.rst found for the same mutant (then
number 29), a pass-5 winner in the runs follows an earlier grant still in
its queue, and the line does not idle. A port offers only copies for open
outputs, so a copy reaches pass 5 untouched only if the copy network cut it
in every earlier pass, which depends on the start port's rotation. The
rotation is not visible at the pins, and the extra slot lies within the
spread that the bench must allow for the unknown slot phase.

Mutant 29 needs a pass that grants all eight outputs and sends the third
lane copy from sorter position 10 or 11, with the first one not at position
8 or 9. Only then does the node at position 10 drop a lane copy in the
concentrator's second stage. A probe of the reference model with that
condition, over six phases of each case, found it once in the multicast
case, twice in the transmit reset case and never in the workload. Such a
pass needs lane copies from the slot before for just the right outputs, one
of them the output that the rotation puts last, and the rotation is not
visible at the pins. A burst of two fanout-8 cells from every port, tried in the
multicast run, did not catch the mutant (each pass 0 then grants one copy
of every output and no copy loses), and about ten minutes of random search
over bursts of two to four rounds found no traffic that met the condition
in every one of 13 sampled phases. The burst was not kept.

Other runs and what was not checked
-----------------------------------

Coverage and the planted faults were run at 7cf6b51 with ``signoff run
signoff/csw_chip.toml -j 2 --only lock,design,bench,coverage,faults``.
Coverage reads 99.762% of lines (1674 of 1678) and 99.392% of branches (818
of 823), and all three faults are still caught, by the BIST, chip reset and
SPI runs. The bench took 15.5 s in that run. The gate-level runs were not
run on the new case. The margins of port 5's held cell were checked over
the model's phases only, and each RTL run has one phase. A first
campaign at 3d8c47a was started before the new case was written and read it
halfway through, so its figures are not used. Its logs of mutants 14 and
103 show the failures above. Mutant 91's and 107's equivalence rests on the
arguments above and not on a proof.

Survivors after the lookup change
---------------------------------

The campaign on main at e3dd9c0 (rtl_lookup_arbitration.rst), whose RTL and
bench main still had at f16b9fd, left four survivors. The draw is fixed by
each expression's text, so three of them are survivors of earlier draws
under new numbers, and their reasons stand:

======  ===================================  ==================================================
Number  Mutant                               Answer
======  ===================================  ==================================================
11      ``csw_tx_port.sv`` line 86: port     Killed at the pins by the stopped-clock releases
        4's acknowledge left out of          of ``tx_reset`` (below), and by the new transmit
        ``reset_busy``                       reset check of the internal-state checks.
20      ``csw_return_serializer.sv`` line    Number 19 above and in internal_checks.rst.
        61: bit 2 of the port of return      Equivalent in the built chip, because position
        entry 15 inverted                    15 of the sorter is never valid with four lanes.
28      ``csw_core.sv`` line 619: the        Number 27 above and in internal_checks.rst. The
        late-winner window ends at cycle 1   grant slot check catches it in ``rx_reset``
        instead of 3                         (fault ``late_window_to_cycle_1``). The pins
                                             cannot show it.
108     ``csw_broadcast_banyan.sv`` line     Number 107 above, 108 in internal_checks.rst.
        56: stage 1 line 0 taken as valid    Equivalent under the reachable states, because
        in its lower-half request            line 0 is invalid only in a pass with no offer.
======  ===================================  ==================================================

Survivor 11
~~~~~~~~~~~

``reset_busy`` of a transmit port is ``soft_reset || request ||
ack_at_core``, and its OR over the ports holds the switch gate open during a
soft reset. The gate clocks the port's core side, including the acknowledge
synchronizer. Without the acknowledge term, the gate can close at the last
cycle of a slot in the few cycles after the request has fallen and before the
acknowledge follows. The acknowledge then stays high, so ``STATUS`` shows the
port held and the output stays out of service until some other work opens the
gate.

The bench reset only port 2, in the release sweep of ``tx_reset``, so port
4's handshake never ran. Resetting every port together does not help either,
because the other ports' acknowledges keep the gate open in the same cycles.
``tx_reset`` now ends with two steps:

* Each port is reset alone, and ``tx_clk`` is held low from just before its
  release until 1.5 us after it. The acknowledge cannot fall while the
  transmit clock stands, so the request-low, acknowledge-high state spans at
  least one slot end, whatever the slot phase. ``STATUS`` must read the port
  released 500 ns after the clock runs again.
* All eight ports are reset together, ``STATUS`` must show all eight held
  and then all released, and a broadcast cell from port 7 must reach every
  output.

The specification's clock gating table now says that a transmit soft reset
holds the switch gate until the port's acknowledge has dropped. A copy of
the RTL with survivor 11 planted (``tests/cases/bench_faults/tx_reset_busy_without_ack.patch``)
fails at the pins, with the RTL's assertions off::

    BENCH FAIL STATUS after transmit port 4 was released with tx_clk stopped (0x0004) reads 001000ff,
    expected 00000000 under mask 00ff0000 (at 1084.35 us)

and the internal check fails on the same patch as the ``[[fault]]`` entry
``tx_reset_busy_without_ack``, in the faults run of bench_lane_rounds.rst::

    tx_reset: BENCH FAIL csw_tb.dut.u_core.g_port[4].u_tx_port.u_reset_busy_check: handshake not busy
    with soft reset 0, request 0, acknowledge 1 (at 1075.61 us)

Campaign
~~~~~~~~

=======================  ==========================  ==========================
Figure                   Before (e3dd9c0, f16b9fd)   After (169d481)
=======================  ==========================  ==========================
mutants, all             27 of 30                    28 of 30
mutants, control         19 of 20                    19 of 20
survivors                11, 20, 28, 108             20, 28, 108
bench simulation time    27.1 s                      30.0 s
``tx_reset`` simulated   980.9 us                    1193.5 us
=======================  ==========================  ==========================

The before column's mutant figures are the lookup record's campaign at
e3dd9c0, and its times come from an export of f16b9fd, which has the same
RTL and bench. The after column is ``make mutants JOBS=3`` on branch
``verif2`` at 169d481,
whose bench is the one above and the lane rounds of bench_lane_rounds.rst.
Sign-off now reports mutant 11 caught by ``test=tx_reset``::

    PASS  mutants      2 of 2 items passed, 741 s
    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The bench time is sign-off's ``rtl_simulation_s`` from ``make bench JOBS=3``
at the same commit, on a machine shared with layout runs. The two new steps
add 212.6 us to ``tx_reset``, most of it in SPI frames. The simulated times
are the bench's own figures.

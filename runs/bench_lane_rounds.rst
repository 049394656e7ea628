Lane rounds for the concentrator fault
======================================

The planted fault ``concentrator_node_10_swaps`` makes node 10 of the
reverse-banyan concentrator swap whenever only the upper input of its pair
requests. It is mutant survivor 29 of an earlier draw, and the lane rounds of
``test=order`` were written to catch it at the pins (mutant_survivors.rst,
internal_checks.rst). The fault changes a pass only in two cases:

* stage 0, with position 11 holding a lane copy of odd rank and position 10
  no lane copy. Node 10 takes the copy from 11 as well, and the element that
  stood at 10 is lost. If that element was a winner, its copy is never sent.
* stage 1, with a lane copy of rank 2 or 3 at position 10 and none at 8.
  Node 10 gives it away while node 8 does not take it, so the lane copy is
  lost.

Both need at least eleven valid elements in the sorter and all eight outputs
won in the same pass. Ranks stay below 4 with four lanes, so stages 2
and 3 never meet the case.

Why the lane rounds stopped reaching it
---------------------------------------

The faults check on the lookup change found ``order`` passing with the fault
planted (rtl_lookup_arbitration.rst). The fault patch was applied to exports
of three trees, and ``order`` was run on each, built with the Verilator
options of ``tb/check_internal.py`` but without the internal checks. The third tree is main's RTL with one line changed in
``csw_ingress``, which was used only for this run and is not committed:

==================================  ==========================================================
Tree                                ``order`` with the fault planted
==================================  ==========================================================
c106e43, main before the            fails at 298.39 us: ``output 2 granted while closed or
clock-gating merge                  unannounced`` (``csw_grant.sv``)
b1518fd, the clock-gating merge     ``BENCH PASS``
f16b9fd with                        fails at 298.39 us, the same assertion; a probe counts
``select_delay1 <= select_start &&  the case once
(engaged || waiting)``
==================================  ==========================================================

The cause is the activity-driven port gates of 77953e2. Since then a port
starts a selection only when it takes part in the pass (``engaged``: it owes
a copy, its last selection found a winner, or its offer registers still hold
bits). A cell completed in slot n is queued at cycle 114, in the same cycle
as the selection for pass 0 of slot n+1 starts, and its owed bits are set a
cycle later. A port that owed nothing before therefore sits out that
selection, and its new cell is first offered in pass 1. The old lane rounds
counted on the spread cells being offered in pass 0 beside the three lane
copies. A bind probe on the sorter (kept in the build folder, not committed)
printed the sorted list of each pass of the first old round::

    297.48 us slot 297 pass 1 rot 7   o1p0 W  o1p1 L0  o3p2 W  o3p3 L1  o5p4 W  o5p5 L2
    297.64 us slot 297 pass 2 rot 0   o1p1 L0  o3p3 L1  o5p5 L2
    298.31 us slot 298 pass 0 rot 4   o5p5 W  o1p1 W  o3p3 W
    298.48 us slot 298 pass 1 rot 5   o6p6 W  o7p7 W  o0p0 W  o2p2 W  o4p4 W

The lane copies won pass 0 alone and the spread cells came one pass later,
in all eight rounds, so the sorter never held more than six copies in the
rounds. The test-mode reset bypass, the resolve root gate and the extra
lookup cycle play no part, since the third tree has all three and reaches the
case again. The specification's Cell state section now says that a cell
queued at a port that owed nothing is first offered in pass 1.

New lane rounds
---------------

Ports 2k and 2k+1 each send a cell for output 2k+1 and, right behind it, a
cell for outputs 2k and 2k+1. The rounds then run by construction:

#. The first cells are offered in pass 1 of slot n+1. Each odd output gets
   one winner and one loser, and the four losers circulate in the lanes while
   the odd outputs stay closed.
#. In pass 0 of slot n+2 the four lane copies win and close the odd outputs
   for that slot. The second cells are offered in pass 1 for their even
   output only, and four more losers take the lanes.
#. The ports still owe the odd outputs, so they take part in the selection
   at cycle 114 and offer the odd outputs in pass 0 of slot n+3, two copies
   for each, beside four lane copies for the even outputs.

The rotation r counts passes from reset, so it is even in every pass 0 (the
specification now says so). The sorted list of that pass therefore alternates
one even and two odd copies for every value of r, and always ends with the
winner and the rank-3 loser of an odd output at positions 10 and 11, which
is the stage-0 case. The probe shows it for r = 0::

    328.31 us slot 328 pass 0 rot 0 n 12   0:o0p1 W  1:o1p0 W  2:o1p1 L0  3:o2p3 W  4:o3p2 W  5:o3p3 L1
                                           6:o4p5 W  7:o5p4 W  8:o5p5 L2  9:o6p7 W  10:o7p6 W  11:o7p7 L3

The meeting still needs the odd outputs open in pass 0 of slot n+3. They
have grants from slots n+1 and n+2 in their two-entry queues, and the first
leaves only when its transfer ends, which depends on where the transmit
line's cell boundary falls in the slot. The bench queues four rounds 12 line
cells apart, which moves the lines by 280 ns against the slots from one round
to the next. Three of the four rounds met the case in this run (slots 328,
341 and 366), and the one at slot 352 had its odd copies closed out until
pass 2. A cell pair that straddles a queue point by less than 60 ns is queued
two slots apart, which can spoil one round as well.

With the fault planted, the sign-off bench fails ``order`` on the RTL's
concentrator assertion, and with assertions off (``+verilator+noassert``, as
the mutant campaign reads the design) at the pins::

    %Error: csw_batcher_sorter.sv:263: ... concentrator: node asked for one side twice      (328.33 us)
    BENCH FAIL cell c200001e of port 2: copies for outputs 00001000 never arrived (at 376.21 us)

Guarding the case
-----------------

The new ``concentrator case`` check of ``tb/csw_internal_checks.sv``
(doc/checks.rst) counts the steps in which node 10 carries a lone lane copy
on the upper input of its pair whose destination bit keeps it there, and
fails the ``order`` run when there is none. On the new bench it counts 3
(all in stage 0). Run with the old bench of f16b9fd it fails::

    order: BENCH FAIL concentrator node 10 never kept a lone upper lane copy in the order run (at 386.15 us)

The planted fault ``lane_rounds_even_only`` lets the second cells want their
even output only, so that no port owes an odd output at the meeting, and
must fail the check in ``make internal-check``.

Results
-------

The before column is main at f16b9fd. Its faults figure is the lookup
record's run at 3ac58b3, and its mutant figures are from the same record's run
at e3dd9c0, both with the RTL and bench of f16b9fd, as are its coverage
figures, from the same record. The after column is
branch ``verif2`` at 169d481, which also has the transmit reset steps of
mutant_survivors.rst, run with three threads. The first faults run was made
on the tree of 4c31181, with the ten entries of main and the pending row.

=========================  =========================  =========================  ==========================================
Figure                     Before (f16b9fd)           After (169d481)            Command
=========================  =========================  =========================  ==========================================
bench                      17 of 17 items pass        17 of 17 items pass        ``make bench JOBS=3``
bench simulation time      27.1 s                     30.0 s                     same run (``rtl_simulation_s``)
``order`` simulated        386.1 us                   373.2 us                   same run, the bench's own figure
planted faults             9 of 10                    10 of 10 (4c31181),        ``signoff run ... -j 3 --only
                                                      12 of 12 (169d481)         lock,design,bench,faults``
concentrator case steps    0                          3                          ``python3 tb/check_internal.py order``
line coverage              99.771%, 1743 of 1747      99.771%, 1743 of 1747      ``signoff run ... -j 3 --only
                                                                                 lock,design,bench,coverage``
branch coverage            99.410%, 842 of 847        99.410%, 842 of 847        same run
mutants, all               27 of 30                   28 of 30                   ``make mutants JOBS=3``
mutants, control           19 of 20                   19 of 20                   same run
survivors                  11, 20, 28, 108            20, 28, 108                same run
=========================  =========================  =========================  ==========================================

Throughput (7547 kcps), the measured window (40 slots, 240 passes) and pin
latency (2282 ns) are unchanged. The first faults run took 683 s and also
failed the pending row of the fault, which was then removed from
signoff/pending::

    FAIL  faults       10 of 11 items passed, 683 s
            fail pending/concentrator_node_10_swaps: nothing fails under the pending row ...: remove the row

The final faults run had the two new entries of internal_checks.rst and the
pending row gone::

    PASS  faults       12 of 12 items passed, 875 s
    concentrator_node_10_swaps | caught by bench:run/test=order: %Error: csw_batcher_sorter.sv:263:
      Assertion failed in csw_tb.dut.u_core.u_resolve.u_sorter: concentrator: node asked for one side twice

The before bench time comes from an export of f16b9fd run with the same
command, whose ``lock`` check reads N/A there because the export has no lock
folder beside it. The rise of 2.9 s comes from the transmit reset steps of
mutant_survivors.rst, because ``order`` got shorter.

Not checked
-----------

* The meeting depends on the transmit lines' phase in the slot. Three rounds
  of four reach it now, and the internal check would show a drift that takes
  all four away, but the sign-off bench itself would then pass with the fault
  again.
* The stage-1 case, in which node 10 loses a lane copy, is reached once, in
  ``chip_reset`` and not by design (internal_checks.rst). The stage-0 case
  loses a winner, which is enough for the fault.
* The probe, the bisection trees and the diagnostic line in ``csw_ingress``
  stay in the build folder.
* The gate-level runs were not run on the new bench, so the stopped
  transmit clock of ``tx_reset`` has not been simulated on a netlist. The
  coverage run was made at f601d7e, whose bench is that of 169d481.

Slot count over a chip reset, and the core at 8 lanes
=====================================================

Two one-line faults in ``rtl/csw_regs.sv`` passed every CI step of e34ef36.
This record gives the test that each lacked and the runs that show it catch
them. The RTL is unchanged.

The faults
----------

``slot_count_kept_at_reset``
    The chip reset no longer clears ``slot_count`` (``slot_count <= '0;``
    becomes an empty statement), so SLOT_COUNT counts on over a reset from
    its value before it. Verilator starts every variable at zero, so after
    the power-up reset the count is right in every run; it is wrong only
    after a later reset. ``test=chip_reset`` resets the chip in mid-traffic,
    but read only CONTROL, RX_RESET, TX_RESET, LANES and THRESHOLD[2] after
    it.

``lanes_max_three_bits``
    ``LANES_MAX`` is declared three bits wide. The core of the chip is built
    with ``LANES`` = 4, which three bits hold, so at ``csw_chip`` the fault
    changes nothing: no output of the chip as built can show it, and no test
    of ``csw_chip`` can catch it. With ``LANES`` = 8 the value 8 becomes 0,
    so LANES resets to 0 and every write above 3 stores 0. The only bench
    is the chip's, and the specification accepts 4 to 8 lanes, but nothing
    in CI built the core at 8: the earlier 8-lane runs were made by hand in
    a copy (rtl_line_rate_bist_capture.rst).

The tests
---------

* ``tb/csw_tb.sv``, ``test=chip_reset``: right after the first read that
  follows the chip reset, the run reads SLOT_COUNT and PASS_COUNT. SLOT_COUNT
  must be at least 1 and at most one more than the slot times (120 core
  clock cycles) since the release, rounded up; PASS_COUNT must be 0, since
  every receive port is then held in reset. The run also checks that more
  slots passed between the power-up phase and the reset than the bound
  allows, so that a count carried over the reset must exceed it.
* ``tb/check_internal.py --lanes N`` builds the chip bench with the core's
  ``LANES`` at N (4 to 8) from a copy of ``rtl/csw_core.sv`` in the build
  folder whose default is changed, since the bench may not override a
  parameter. It fails if that default is not found exactly once. Every run
  gets ``+lanes=N``, and the bench then requires LANES to read exactly N
  after reset (without the plusarg, as in the sign-off bench, any value
  from 4 to 8 passes). ``make internal-check-lanes8`` runs all twelve runs
  at 8 lanes; ``make signoff`` runs it after ``internal-check``.
* CI gains the step ``internal_lanes8`` (``tb/check_internal.py --lanes 8
  --jobs 8``), and its first step now adds the ``faults`` check, so every
  planted fault of ``signoff/csw_chip.toml`` is applied and must be caught
  in CI.
* ``signoff/csw_chip.toml`` has the two faults as ``[[fault]]`` entries,
  with their patches in ``tests/cases/bench_faults/``.

Runs
----

All on e34ef36's RTL with the bench, script, Makefile, CI and configuration
changes of the commit that adds this record, on this session's machine:

=========================================  ==================================================
Command                                    Result
=========================================  ==================================================
``signoff run signoff/csw_chip.toml -j 6   bench PASS, 17 of 17; ``chip_reset`` prints
--only lock,design,bench``                 "SLOT_COUNT 9 and PASS_COUNT 0 after the chip
                                           reset (110 slots before it)"; figures unchanged
                                           (7547 kcps, 40 slots, 240 passes, 2282 ns)
``python3 tb/check_internal.py --lanes 8   INTERNAL CHECK PASS 12 runs at 8 lanes
--jobs 6``
``python3 tb/check_internal.py --jobs 4``  INTERNAL CHECK PASS 12 runs at 4 lanes
``signoff run signoff/csw_chip.toml -j 8   faults PASS, 14 of 14 items, 578 s
--only lock,design,bench,faults``
=========================================  ==================================================

The two new faults in that run::

    slot_count_kept_at_reset | caught by bench:run/test=chip_reset: BENCH FAIL SLOT_COUNT reads 212
      after the chip reset, 17 slot times since the release (at 219.30 us)
    lanes_max_three_bits | the command exited with 1 and printed 'LANES reads 0 after reset'
      (its log: spi: BENCH FAIL LANES reads 0 after reset (at 80.55 us))

Bench time
----------

The bench check adds up the run times of its twelve runs. On this machine,
alone at ``-j 3`` (``signoff run ... -j 3 --only lock,design,bench``), e34ef36
took 44 s and the changed bench 43 s; at ``-j 6`` beside the 8-lane check it
took 45 s. The added reads cost about 15 us of simulated time in one run, below
the spread between runs. Both are over the 40 s that the bench is to stay
under: the check passes with a note, and this is a miss (6fbf578 measured
39.7 s on an earlier machine).

What this does not cover
------------------------

* The 8-lane build is checked only by the project's own script, not by the
  sign-off bench, gate-level simulation or the mutant draw, which build the
  chip as it is (4 lanes).
* A lost reset of ``pass_count`` is caught by the same read. It was tried
  once, in a copy of the tree with ``pass_count <= '0;`` made an empty
  statement, by ``python3 tb/check_internal.py --jobs 2 chip_reset``:
  ``BENCH FAIL PASS_COUNT reads 22 after the chip reset, with every receive
  port held in reset (at 219.30 us)``. It has no ``[[fault]]`` entry, so CI
  does not repeat it.

CI
--

``bash .ci/run`` in a clean clone of e839955 with an empty HOME (20:21 to
21:25): 15 passed, 0 failed. Its first step: bench 17 of 17 (44 s of runs,
with the note), coverage 99.774% of lines and 99.419% of branches, mutants
29 of 30 and 19 of 20 (survivors 21 and 108, as before), faults 14 of 14
(537 s); ``internal`` and ``internal_lanes8`` pass.

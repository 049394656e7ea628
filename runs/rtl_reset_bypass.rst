Test-mode reset bypass
======================

Each of the three domains takes its asynchronous reset from a two-flop
reset synchronizer (``csw_reset_sync``). In test mode a mux in the
synchronizer now passes ``rst_n`` straight to the domain, and the six
synchronizer flops shift on the scan chains like the others.

Report
------

Until now the synchronizer outputs had no bypass, so a zero shifted
through a synchronizer would have cleared its whole domain. The stitch
stage therefore held the six flops out of the chains, with SCD on their
functional input. The seventh pass's stitch report and chain map showed::

    held_flops 6
    chain 0: 2064 flops ... chain 5: 2064 flops, chain 6: 2063 flops, chain 7: 2063 flops

Those six flops are untested by scan, and the domain resets could not be
driven by the tester in capture.

Change
------

* ``csw_reset_sync`` has a ``test_mode`` input and an ``sg13g2_mux2_2``
  (``u_bypass``) that selects ``rst_n_in`` when it is high. Its flops are
  renamed ``sync_stage1`` and ``sync_stage2``, so that the stitch stage and
  the floorplan check treat the first stage like every other synchronizer's
  and never end a segment on it.
* ``csw_core`` connects ``test_mode`` to the three synchronizers. No other
  user of the resets changes.
* ``flow/scan_stitch.tcl`` no longer holds any flop out. It checks that
  ``rst_n`` reaches only the six synchronizer flops and the three bypasses,
  takes the bypass outputs as the domain resets, and stops if any other
  register output reaches a reset pin. The ``rx_clk`` and ``tx_clk``
  synchronizers have no port, so they go to chain 0, whose core share is
  the northmost. ``flow/scan_replace.tcl`` needed no change, because it
  already swaps every flop.
* ``constraints/csw_chip_shift.sdc`` holds ``rst_n`` at 1 by case analysis,
  as the scan test holds it while it shifts, and drops it from the
  asynchronous inputs. Before, it bounded ``rst_n`` to one core period up to
  the synchronizers. With the bypass it would have bounded every register's
  reset pin instead. The functional and BIST constraints hold ``test_mode``
  at 0, which blocks the bypass leg, so they are unchanged.
* ``signoff/csw_chip.toml`` limits the reset crossing entry to the ``func``
  and ``bist`` modes and gives ``shift`` an entry of scheme ``other`` for
  ``rst_n``.
* ``scripts/check_floorplan.tcl`` now requires every scan flop on a chain
  and ``test_mode`` on the three bypasses as well as the two clock muxes.
  The planted ``broken_scan_chain`` case also disconnects the transmit
  bypass's select, and ``make -f flow/flow.mk floorplan-check-bad`` requires
  both new failures.

Results
-------

The flow ran to detailed placement twice: at 14175bc, whose floorplan still
derived the outline from the cell area, and at afea947, after main was
merged with its frozen outline of 2030 x 4532 um. Each run was followed by
``make -f flow/flow.mk floorplan-check``, ``make scan-check``, ``make
scan-check-bad`` and ``make -f flow/flow.mk floorplan-check-bad`` on its
database (``place`` took 20 min at ``FLOW_THREADS=2`` and 24 min at 3). The
before column is the seventh pass's build (RTL of ce0a03a).

===============================  ======================  ======================  ======================
Figure                           Before (seventh pass)   After (14175bc)         After (afea947)
===============================  ======================  ======================  ======================
scan flops                       16,516                  16,532                  16,532
flops on chains                  16,510                  16,532                  16,532
held out                         6                       0                       0
chain lengths                    2064 (six), 2063 (two)  2067 (four), 2066       2067 (four), 2066
                                                         (four)                  (four)
scan wire                        --                      304.7 mm                309.2 mm
lockup latches                   16                      16                      16
shift mode, setup (ideal)        2.926 ns                2.807 ns                2.925 ns
shift mode, hold (ideal)         -0.389 ns               -0.376 ns               -0.376 ns
floorplan check                  --                      39 of 39 pass           39 of 39 pass
scan shift simulation            --                      8 chains pass           8 chains pass
die                              2030 x 4532 um          2034 x 4538 um          2030 x 4532 um
===============================  ======================  ======================  ======================

The stitch stage of the second run printed::

    Reset bypass muxes: 3, synchronizer flops chained: 6
    chain 0: 2067 flops, rx_data[0] to tx_data[0], 41.0 mm of scan wire
    chain 7: 2066 flops, rx_data[28] to tx_data[28], 38.7 mm of scan wire
    Lockup latches: 16, scan wire 309.2 mm in all

and the floorplan check::

    PASS test_mode_reach: test_mode selects 2 clock muxes and 3 reset bypasses: ...
    PASS scan_balance: lengths 2067, 2067, 2067, 2067, 2066, 2066, 2066, 2066, spread 1
    PASS scan_coverage: 16532 flops on chains, 0 off every chain
    PASS scan_segment_ends: no segment ends on a synchronizer's first stage

All three constraint modes read with every name matched and a clean
``check_setup`` in both runs. The shift simulation shifts 2579 cycles at 25
MHz with ``test_mode`` and ``rst_n`` high, so every synchronizer flop
carries random data while the chains shift. ``make scan-check-bad`` still
fails on its broken chain 5. To see that the simulation depends on the
bypass, it was also run once on a copy of the first run's ``place.v`` with
the core synchronizer's bypass select tied low (not kept as a target).
Every chain failed, because the random bits in ``sync_stage2`` reset the
core domain while it shifted::

    FAIL chain 1: 238 of 513 bits wrong after 2067 cycles, and no length within 16 fits
    FAIL chain 7: 258 of 514 bits wrong after 2066 cycles, and no length within 16 fits
    SCAN FAIL: 8 of 8 chains broken

The first run's die was derived from the cell area (1,757,517 um2 here),
since the outline was frozen on main only after this branch started. The
second run used the frozen outline at 0.506 of the core, and its floorplan
check passes ``settings_die_area`` (9,199,960 um2 against the 9,200,000 um2
goal).

At detailed placement the ``core_clk`` register paths end at -0.051 ns on
24 endpoints in the first run and at -0.735 ns on 38 endpoints in the
second (ideal clocks). The worst of the second run goes from port 7's
``lookup_req`` into the lookup unit's ``issue_vci_outside`` register, and
the next one (-0.116 ns) from the register unit's ``capture_index`` into a
counter. Neither passes through the changed logic, and the cause of the
difference between the runs was not looked into.

Not run
-------

Both placements were taken through the clock tree, where the shift hold
session ended at +0.028 ns and +0.020 ns, and the merged one through
global route (rtl_register_events.rst). Detailed routing and sign-off
timing were not run, and the reset tree's recovery and removal in the
functional mode were not looked at separately. The ``crossings`` check needs the final netlist and was
not run, so the new crossing entries are read only by ``signoff validate``.
No capture-mode simulation or ATPG was run, so the use of ``rst_n`` as a
controlled reset in capture is untested beyond the shift simulation.

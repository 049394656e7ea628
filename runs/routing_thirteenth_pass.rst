Routing, thirteenth pass: hold before routing, open nets found in the repair stage
===================================================================================

Runs of 2026-12-23 (second session of the day). Figures are at the slow
corner unless named.

The twelfth pass's release verdict
----------------------------------

The ``--release`` run on the twelfth pass's database (``make signoff`` of
396f547 from a clean checkout, ``runs/routing_twelfth_pass.rst``), started
the session before, printed its verdict at 10:14:

::

    PASS  faults       12 of 12 items passed, 1671 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for csw_chip: run once with --record, and commit it
    SIGNOFF FAIL csw_chip (not signed off): 21 passed; failed: routing, antenna, drc, lvs, parasitics,
      slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels

The second record run (``-j 4``) was stopped by the machine's out-of-memory
killer at 08:44 (exit 137), as the first had been at 07:52, so there is
still no ``runs/signoff.csv``.

Where the open trunk nets came from
-----------------------------------

The repair stage writes ``8_eco_routed.odb`` after its routing calls and
before its antenna rounds. An extraction of that database in a session of
its own (OpenROAD's ``extract_parasitics`` at the typical corner, as in
``flow/finish.tcl``), read by ``scripts/spef_net_pieces.py --all``, finds
eight nets in pieces, all under the trunk rule:

::

    clknet_2_0__leaf_core_clk_core: 8 pins in 4 piece(s)
    clknet_2_1__leaf_core_clk_core: 8 pins in 6 piece(s)
    clknet_2_2__leaf_core_clk_core: 8 pins in 4 piece(s)
    clknet_2_3__leaf_core_clk_core: 8 pins in 2 piece(s)
    clknet_0_core_clk_core_regs: 3 pins in 3 piece(s)
    clknet_1_0_0_core_clk_core_regs: 9 pins in 5 piece(s)
    clknet_1_1_0_core_clk_core_regs: 9 pins in 3 piece(s)
    net57628: 3 pins in 3 piece(s)
    8 of 117485 nets in more than one piece

The same reading of the stage's final extraction (``final.spef``, 11 s)
finds the five nets that sign-off named and no other. Two of the three
that came out whole, ``clknet_0_core_clk_core_regs`` and
``clknet_2_0__leaf_core_clk_core``, were over the antenna ratio in the
first antenna round's report, so that round removed their wires and
routed them again from nothing. The open nets therefore come from the
stage's first routing call, the one after the hold buffers: its router
started from 46,883 violations in its first round, ripped up and routed
again most of the core, and left the wide nets in pieces with no
violation counted. A net routed again whole, with its wires removed first,
came out connected.

Changes
-------

Hold repair on the global routes (bf7ee83, ``flow/global_route_hold.tcl``)
    A stage after the receive clock balance (which now writes
    ``6_4_clock_rebalanced.odb``) repairs hold on the global routes'
    parasitics with both corners loaded, before detailed routing, with a
    0.05 ns margin. Delay cells may serve as hold cells here (they stay
    out of every setup repair). The reset distribution is kept out
    (``flow/reset_nets.tcl``: every net from the three reset synchronizers'
    outputs through the test-mode bypass muxes' data inputs, buffers and
    inverters; 2,222 nets on this pass).

Repair stage (``flow/eco.tcl``)
    - Its hold repair may use delay cells and keeps the reset distribution
      out, as above.
    - Its incremental global routing runs with no layer adjustment by
      default (the trial in ``runs/routing_twelfth_pass.rst``: 11.5% more
      route for the moved nets against 23.8% with the routing stage's
      adjustments). ``ECO_GR_ADJUST`` still sets others.
    - Its antenna rounds became rounds for antenna nets and open nets. Each
      round writes the database, extracts it in a session of its own
      (``flow/extract_opens.tcl``, since extraction drops the router's
      patches from the database it runs on), reads the SPEF with
      ``scripts/spef_net_pieces.py --all`` (``flow/open_nets.tcl``), and
      routes again, from nothing, each open net beside the diodes' nets.
      Up to five rounds; an open net left after them fails the stage.
    - ``make opens-check`` and ``opens-check-bad`` (in CI) run the SPEF
      reading on a small SPEF of two whole nets, and on the same with one
      resistor removed, where it must report the net in two pieces.

Router trials on the twelfth pass's final database
--------------------------------------------------

``scripts/eco_reconnect_trial.tcl`` reads the twelfth pass's final
database (``8_eco.odb``, five trunk nets open), removes the wires of the
nets that the open check finds, routes with one router call of eight
rounds at 4 threads, as a round of the repair stage does, and runs the
open check again on what it writes:

==========================================  ============  ==========  =======================================
Trial                                       first round   left        open nets after
==========================================  ============  ==========  =======================================
the five open nets routed again             667           0           clknet_2_0__leaf_core_clk_core,
                                                                      clknet_0_core_clk_core_regs,
                                                                      clknet_1_1_0_core_clk_core_regs
the same, the rule taken off for the call   95            0           clknet_2_0__leaf_core_clk_core,
(``TRIAL_NO_NDR=1``)                                                  clknet_1_1_0_core_clk_core_regs
the five, and the seven other trunk nets    1,648         0           none
laid from nothing (``TRIAL_FRESH_NDR=1``)
==========================================  ============  ==========  =======================================

The columns are the router's violation counts after its first round and
at the end. In both trials the five nets that were routed from nothing
came out whole, and trunk nets whose wires had been kept and that the
router ripped up in part came out in pieces, with the rule or without it.
Every trunk net laid from nothing has come out whole so far: the twelve
of the routing stage, the five of each of the first two trials, the two
of the antenna round, and all twelve in the third trial, which removed
the wires of every net under the rule before the call and left no open
net and no violation. The repair stage now does the same before each
router call (1a51ca6), and its open rounds stay as the check behind it.
The third trial was run after that commit, as its check on the twelfth
pass's database; the commit's comment cites the first two.

Thirteenth pass
---------------

A clone of bf7ee83 in the machine's cache, later brought to 1a51ca6 (the
repair stage's changes, before that stage ran). Its build folder was
seeded with the twelfth pass's databases up to the buffering repair on the
global routes, whose inputs have the same content at this commit
(``git diff 396f547`` touches none of them; the buffering stage's script
differs only in the name of the database it writes, which is seeded as
``6_3_global_route_buffered.odb``), and their times set in stage order.
From there ``make -f flow/flow.mk detail_route FLOW_THREADS=4
FLOW_ROUTE_THREADS=11``:

- Receive clock balance (``flow/clock_rebalance.tcl``, 102 s): the same
  figures as its trial in ``runs/clock_rebalance.rst`` (29 leaf nets
  delayed, hold at fast -0.905 ns on 1,171 endpoints).
- Hold repair on the global routes (``flow/global_route_hold.tcl``,
  462 s), both corners loaded:

  ::

      6_global_route: 2222 reset nets kept out of the hold repair
      6_global_route_hold_before: worst hold slack -1.401 ns, 1208 failing endpoints, 0 of them reset pins
      [INFO RSZ-0046] Found 1517 endpoints with hold violations.
          final |       0 |       0 |            0 |    +0.9% |  -0.620 |  -3.851 | u_core.g_port[6].u_rx_port.soft_reset_ack_reg/SCD
      [WARNING RSZ-0064] Unable to repair all hold checks within margin.
      6_global_route: cells added by master: sg13g2_dlygate4sd3_1 1534
      6_global_route_hold: worst setup slack -0.546 ns, total negative slack -9.1 ns
      6_global_route_hold: core_clk_registers worst setup slack -0.546 ns, 75 failing endpoints, total -7.7 ns
      6_global_route_hold: worst hold slack -0.620 ns, 20 failing endpoints, 0 of them reset pins

  The resizer's table counts no buffers, while the database gained 1,534
  ``sg13g2_dlygate4sd3_1``. Hold went from 1,208 failing endpoints to 20;
  setup kept its worst slack and went from 10 failing endpoints (after
  the receive balance) to 75. The repair stage had inserted 6,807
  ``sg13g2_buf_1`` for the same work after routing on the twelfth pass.
- Detailed routing (``flow/detail_route.tcl``, 15,052 s in all, 11
  threads, with the router trials at 4 threads and later CI at 8 beside
  it on 15 cores): the first call counted 60,033 violations after its
  first round against 91,440 on the twelfth pass and 2,663 after its
  fourth against 5,455, and ended at 480 after its eighth (twelfth pass:
  129) at 15:52, 191 minutes after the stage began (twelfth pass: 128
  minutes alone on the machine). The antenna round left 613 violations
  and 12 antenna nets, which go to the repair stage
  (``7_detail_route: 613 routing violations, 12 nets over the antenna
  ratio``). The 1,534 delay cells sit among the others; where the
  violations lie was not read this session.
- The extraction for the repair stage (``signoff run --only
  parasitics``) then failed only on its pending row:
  ``fail pending/*: nothing fails under the pending row
  csw_chip:parasitics: remove the row`` — no net of the routing stage's
  database is in pieces. The row was removed (2590108) and ``make signoff
  JOBS=8 FLOW_THREADS=11 FLOW_ROUTE_THREADS=11`` started again in the
  clone at 17:03, from the extraction on; at landing it had not reached
  the repair stage's results.

Not done in this session: the repair stage, the GDS with the cut fill,
the own checks and sign-off of the thirteenth pass; a record run.

CI
--

``.ci/run`` from a clean clone of 1a51ca6 (the last code commit) with an
empty HOME, 16:05 to about 17:05: 12 passed, 0 failed, the new
``opens`` and ``opens_bad_input`` steps among them. Its mutants step
passed (2 of 2 items) and named four survivors: 20, 28 and 108 as before,
and survivor 13 (``rtl/csw_batcher_sorter.sv:163:
u_core.u_resolve.u_sorter.g_position[13].choice is never reset``), which
earlier listed runs did not name. The RTL is unchanged since, so the
mutant set differs between runs; survivor 13 has no better test yet and
stays listed.

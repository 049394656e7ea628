Register unit event gate
========================

The register unit loads its 90 event registers (``rx_cell_event`` to
``oos_discard_step``, ``slot_event`` and ``pass_event`` in ``csw_regs``)
only while an event arrives or is held, so synthesis puts them behind one
inferred clock gate. Yosys names the registers after the nets they drive,
so they appear as ``counter_step``, ``irq_events``, ``slot_event`` and
``pass_event``.

Report
------

On the seventh pass's global route with the repeated-trunk tree
(routing_seventh_pass.rst), the buffering repair ended on that gate::

    Iter | Removed | Resized | Inserted | Cloned | Pin   | Area  | WNS    | StTNS | EnTNS | Viol | Worst
     0*  |       0 |       0 |        0 |      0 |     0 | +0.0% | -1.236 | -71.4 | -3.6  | 64   | _116663_/GATE
    final|       0 |      25 |       32 |      0 |    42 | +0.0% | -0.706 | -30.8 | -0.8  | 4    | _116663_/GATE

The timing report of the same database gives the path (cut)::

    Startpoint: u_core.u_grant.g_output[1].u_queue.entry[19]_reg
    Endpoint: _116663_ (rising clock gating-check end-point clocked by core_clk)
                 3.396    3.396   clock network delay (propagated)
       0.707    4.103 ^ u_core.u_grant.g_output[1].u_queue.entry[19]_reg/Q (sg13g2_sdfrbpq_1)
       ...      (15 gates and 3 buffers)
       1.066   10.452 v _114182_/Y (sg13g2_nand4_1)
                10.462 v _116663_/GATE (sg13g2_slgcp_1)
                 2.067   10.400   clock network delay (propagated)
                         10.249 ^ _116663_/CLK (sg13g2_slgcp_1)
                -0.503    9.746   library setup time
                         -0.716   slack (VIOLATED)

The gate sits near the ``core_clk`` root and is clocked 1.33 ns before the
queue entry that launches the path, so the enable has about 6.35 ns from
the launching edge, clock-to-output included.

Cause
-----

The load enable is ``event_arriving || event_held``. ``event_held`` is an
OR of the event registers themselves, but ``event_arriving`` is an OR of the
event inputs, and two of them were not registers:

* ``tx_cell`` was the transfer engines' ``done``, which depends on the
  buffer arbiters' read acknowledge and the grant queue heads.
* ``oos_discard_count`` was the sum of the resolve unit's discards, the
  grant unit's combinational ``flush`` and the ports' registered purged bits.

In the synthesized netlist of ce0a03a the longest input of the enable ran
20 levels, from ``g_port[2].u_ingress.u_arbiter.tag_read_slot[5]_reg``
through ``done`` into the ``TX_CELLS`` events. The flush paths ran 8 to 11
levels from ``u_grant.release_pending``, followed by the adder.

Change
------

* ``csw_grant`` registers ``tx_cells`` and ``oos_flush`` (16 flops). They are
  clocked by the switch gate, which closes only after a slot's last cycle
  in which the grant unit was idle, and ``done`` and ``flush`` are 0 in such
  a cycle. A new assertion in ``csw_core`` checks that both registers are
  clear whenever ``switch_clock_on`` is low.
* ``csw_core`` forms ``oos_discard_any``, the OR of the registered bits that
  feed the discard sums, and ``csw_regs`` uses it in ``event_arriving`` in
  place of ``oos_discard_count != 0``. The sums of at most ten single bits
  cannot wrap, so the two are equal, and a second assertion checks it in
  every bench run. The adders stay on the data path only.

A registered sum was tried first (48 flops in all, 5 levels). It was dropped
in favour of the flag because it added 32 flops and a cycle to every
out-of-service discard.

Event timing
^^^^^^^^^^^^

=================================================  ======  =====
Event                                              Before  After
=================================================  ======  =====
copy read out (``TX_CELLS``)                       n+2     n+3
grant flushed (``OOS_DISCARDS``, ``IRQ_STATUS``)   n+2     n+3
other discards and the receive events              n+2     n+2
=================================================  ======  =====

Here n is the cycle of the event pulse at its unit, and each column gives
the first cycle in which the counter's new value can be read. The interface
document states no cycle count for the counters or the interrupt, and an SPI
read captures a word at least 8 SCLK periods ahead of its first bit, so the
interface document was not changed. The specification's Clock gating
section now describes the event registers.

Results
-------

The levels were counted on ``build/flow/1_synth.v`` by a short script that
walks from the gate's ``GATE`` pin back to the first flip-flop or SRAM. It
is not kept in the repository. The bench, coverage and mutants ran at
14175bc with ``signoff run signoff/csw_chip.toml -j 1 --only
lock,design,bench,coverage,mutants --out build/signoff/rtl_regs`` (one job,
beside the placement run, 45 min), and synthesis with ``make -f
flow/flow.mk synth``. The before figures come from the seventh pass's
synthesis (RTL of ce0a03a) and from the runs recorded in
rtl_buffer_read.rst, whose RTL and testbench equal those of ce0a03a.

==========================  ====================  ====================  ==============================================
Figure                      Before                After                 Command
==========================  ====================  ====================  ==============================================
event gate enable, levels   20                    6                     level walk on ``1_synth.v``
deepest start               ingress arbiter       port 5's
                            ``tag_read_slot``     ``drop_full_reg``
registers behind the gate   90                    90                    same walk
bench                       17 of 17 runs pass    17 of 17 runs pass    sign-off run
throughput                  7547 kcps             7547 kcps             same run (``+test=workload``)
pin latency                 2282 ns               2282 ns               same runs
line coverage               99.764%, 1694 of      99.765%, 1701 of      same run
                            1698                  1705
branch coverage             99.401%, 830 of 835   99.403%, 832 of 837   same run
mutants, all                27 of 30              27 of 30              same run
mutants, control            18 of 20              18 of 20              same run
synthesized cells           78,501                78,500                ``make -f flow/flow.mk synth``
flip-flops                  16,516                16,532                ``scripts/count_gated.py``
behind a clock gate         97.1%                 97.1%                 same run
reset-x                     125 signals known     128 signals known     ``make reset-x``
==========================  ====================  ====================  ==============================================

Every run passed. The bench's Verilator build contains both new assertions
(``csw_core.sv`` lines 572 and 576), and no run reported a failed one. The
survivors are those of the freeze (19, 27, 29 and 91). The banyan survivor listed as 107 in
mutant_survivors.rst is number 108 in this draw, because mutant 101 now
falls on the changed ``event_arriving`` line (``tx_cell != '0`` inverted),
which the ``tx_reset`` run catches. Cells include the pads and SRAMs.

After main's bench changes were merged (5f72cd9), ``signoff run
signoff/csw_chip.toml -j 3 --only lock,design,bench`` passed 17 of 17 runs
again with the same figures, and ``python3 tb/check_internal.py --jobs 3``
passed all 12 runs with the internal-state checks bound in. ``signoff run
signoff/csw_chip.toml -j 3 --only lock,design,bench,faults`` then caught
all 10 planted faults (801 s). Coverage and mutants were not repeated on
that commit.

Clock tree
----------

The placements of rtl_reset_bypass.rst were taken through the clock tree
stage: at 14175bc with ``make -f flow/flow.mk cts FLOW_THREADS=3`` (583 s,
shift hold +0.028 ns after its session), and at afea947, after main was
merged with its clock balancing, at ``FLOW_THREADS=2`` (23 min, shift hold
+0.020 ns). The setup repair of the first no longer starts at the gate::

    before  0*    | ... | -2.178 | -86.9 | -35.4 | 171 | _116663_/GATE
    before  final | ... | -0.934 | -33.5 | -1.0  | 4   | _116663_/GATE
    after   0*    | ... | -0.843 | -27.4 | -49.4 | 291 | u_core.u_grant.g_output\[3\].u_queue.ready\[0\]_reg/D
    after   final | ... | -0.139 | -0.4  | -0.2  | 5   | u_core.u_grant.g_output\[3\].u_queue.ready\[0\]_reg/D

The gates were also timed in one OpenROAD session each on the tree's final
database (``5_cts.odb``, functional constraints, propagated clocks,
placement parasitics, slow corner), with ``report_checks`` to the gate's
``GATE`` pin. The session script lies in the build folder and is not kept.

========================  =====================  =====================  ==================
Figure                    Before (seventh pass)  After (14175bc)        After (afea947)
========================  =====================  =====================  ==================
gate                      ``_116663_``           ``_116289_``           ``_116289_``
worst start               output 1's queue       port 7's               port 0's
                          ``entry[21]``          ``status_at_core[0]``  ``slot_start``
cells from Q to ``GATE``  14 gates, 3 buffers    5 gates, 2 buffers     5 gates, 2 buffers
launch clock              3.908 ns               2.951 ns               3.663 ns
gate clock                2.518 ns               2.452 ns               2.490 ns
arrival at ``GATE``       11.308 ns              7.835 ns               8.377 ns
slack                     -1.114 ns              +2.564 ns              +2.032 ns
========================  =====================  =====================  ==================

For the seventh pass the session reads -1.114 ns where the repair ended at
-0.934 ns. The session reads the database after the shift hold session,
and the difference was not looked into further. The clock tree stage's
``core_clk`` register paths end at -0.090 ns on 2 endpoints in the first
run and at -0.986 ns on 1 endpoint in the second, the lookup unit's
``issue_vci_outside`` register, which was also the worst at its placement.

Global route
------------

The merged run was taken on through ``make -f flow/flow.mk global_route
FLOW_THREADS=3`` (global route 1086 s with no overflow, then the sizing and
buffering repairs). The gate was timed as above, but with the global
routes' parasitics (``estimate_parasitics -global_routing`` and the flow's
layer settings). On the seventh pass's database the same session reads
-0.716 ns, as its timing report did.

==========================  =====================  ======================
Figure                      Before (seventh pass)  After (afea947)
==========================  =====================  ======================
worst start                 output 1's queue       port 0's
                            ``entry[19]``          ``slot_start``
cells from Q to ``GATE``    15 gates, 3 buffers    5 gates, 3 buffers
launch clock                3.396 ns               4.161 ns
gate clock                  2.067 ns               2.314 ns
arrival at ``GATE``         10.462 ns              9.988 ns
slack after sizing          --                     +0.336 ns
slack after buffering       -0.716 ns              +0.239 ns
==========================  =====================  ======================

The enable now meets setup, but by less than after the tree: main's clock
balancing puts the launching registers 1.85 ns after the gate, and
``slot_start`` crosses from port 0's strip to the north band through
single-strength buffers (0.9 ns each before the buffering repair). The
stage's own figures are dominated by other paths: ``core_clk`` register
paths end at -2.948 ns on 27 endpoints. The eight worst in the register
path report start at port 6's ``lookup_req`` and end in the lookup unit or
port 3's ingress, which the change does not touch::

    6_global_route: core_clk_registers worst setup slack -2.948 ns, 27 failing endpoints, total -13.0 ns
    -2.948   31    ingress 6        lookup           u_core.g_port[6].u_ingress.lookup_req_reg    u_core.u_lookup.issue_vci_outside_reg

Not run
-------

Global route was started on the first run's tree and stopped in its pin
access, to free the threads for the merged run, so only the merged run has
a global-route figure. Detailed routing and sign-off timing with extracted
parasitics were not run. Gate-level runs, equivalence, the clock-domain
crossing check and the power runs were not made on the new RTL.

Out-of-service registers
========================

The out-of-service bits tell the grant unit, the resolve trap and every
port's ingress which outputs are held in a transmit soft reset. Before
58cff2c they were the OR of the ``TX_RESET`` register bits and the ports'
acknowledges, computed in the core and spread from there to the port strips
along the west edge and to the resolve cluster at mid height. Since
58cff2c they come from registers.

Report
------

The register_paths report of the fourth pass's global routes (clock trees
with root gates, slow corner) gave::

    slack    depth from_unit   to_unit       startpoint                                  endpoint
    -1.182   24    tx_port 2   ingress 7     u_core.g_port[2].u_tx_port.soft_reset_reg   u_core.g_port[7].u_ingress.u_buffer.u_macro
    -0.692   21    tx_port 2   grant         u_core.g_port[2].u_tx_port.soft_reset_reg   u_core.u_grant.g_output[5].u_queue.ready[1]_reg
    -0.434   21    tx_port 2   grant         u_core.g_port[2].u_tx_port.soft_reset_reg   u_core.u_grant.g_output[5].u_queue.head_valid_reg
    -0.270   20    tx_port 2   grant         u_core.g_port[2].u_tx_port.soft_reset_reg   u_core.u_grant.g_output[5].u_queue.full_reg
    -0.218   14    tx_port 7   ingress 1     u_core.g_port[7].u_tx_port.ack_at_core_reg  u_core.g_port[1].u_ingress.owed[87]_reg

The startpoint is bit 2 of the ``TX_RESET`` register in ``csw_regs``. Yosys
names it after the transmit port's ``soft_reset`` net that it drives.

Cause
-----

The head of the worst path, read in the timing report and the placed
netlist::

     3.894 v u_core.g_port[2].u_tx_port.soft_reset_reg/Q (sg13g2_sdfrbpq_2)
     4.293 ^ _055141_/Y (sg13g2_nor2_2)     reset bit NOR acknowledge of port 2
     5.248 v _056700_/Y (sg13g2_nand4_1)    read request of output 2's transfer engine
     ...
    12.696 ^ u_core.g_port[7].u_ingress.u_buffer.u_macro/A_ADDR[8]   required 11.514

The NOR is ``out_of_service[2]`` inverted. The NAND is the payload read
request of output 2 (payload phase, not out of service, room in the hold
buffer), which goes to every port's buffer arbiter and from there to the
SRAM address. The grant queue paths start at the same register bit and
end in output 5's queue. Their cells are not in the timing report. The path
from ``ack_at_core`` ends in the cell state's owed bits, which the scanner
clears per output. The worst path does not use the OR of the eight bits,
but the port clock gates, the slot scanners and the purge counters read
that OR, and it would be built from the same far sources.

Change
------

The core registers ``out_of_service`` and its OR ``any_out_of_service``,
both from the register bits and the acknowledges of the cycle before. The
transmit ports take the register bits through a register of their own
(``tx_port_reset``). ``csw_ingress`` gets ``any_out_of_service`` as a new
input and passes it to the port clock gate's idle term and to the scanner,
whose input is now that one bit. ``purge_load`` in the core reads it too.
That is 17 flip-flops.

Every user still sees the same bits in the same cycle, so the grant unit,
the trap, the scanner, the cell state and the discard counters keep their
relations to each other. Only the timing against the register and the
acknowledge moves:

=================================  ==================================  ========================
Event                              Before                              After
=================================  ==================================  ========================
``TX_RESET`` bit set in cycle n    port reset and output out of        both from cycle n+1
                                   service from cycle n
``TX_RESET`` bit cleared in        port reset input low from cycle n   from cycle n+1
cycle n
acknowledge low from cycle n       output in service from cycle n,     both from cycle n+1
                                   port ready from cycle n+1 at the
                                   earliest
=================================  ==================================  ========================

This is safe for three reasons. First, ``out_of_service`` in a cycle is the
port's own reset input of that cycle ORed with the acknowledge of the cycle
before, so an output is out of service in every cycle in which its port
sees the reset. The transfer engine therefore stops pushing in the cycle in
which the port's reset starts, and the port's registered ``ready`` drops a
cycle later, as before. Second, ``ready`` is computed from the acknowledge
of the cycle before, so the extra cycle out of service ends in the first
cycle in which the port can be ready. No push can meet a port that is not
ready, which the port's own assertion checks in every run. A transfer that
could start in that extra cycle starts a cycle later, and a copy offered in
it is discarded and counted like any other copy for an output out of
service. Third, the interface specification states no cycle count here.
The port and the outputs see a write 8.3 ns later, against an SCLK period
of at least 100 ns, and ``STATUS`` still shows the acknowledge. A cell received after the
release becomes a request only at the end of its slot, at least a cell
time later.

The receive side is unchanged. Its ``port_reset`` feeds only its own port
strip and appears in no failing path.

Note that in the next netlist the register bits are named
``u_core.tx_soft_reset[p]_reg``, the new port copies
``u_core.g_port[p].u_tx_port.soft_reset_reg`` and the out-of-service bits
``u_core.u_grant.g_output[p].u_engine.out_of_service_reg``, again after
nets that they drive. A path from ``soft_reset_reg`` in a later report
starts at the port copy, whose only load is its own transmit port.

Results
-------

The bench, coverage and mutants ran at 58cff2c with ``make bench JOBS=4``,
``make mutants JOBS=4`` and ``signoff run signoff/csw_chip.toml -j 3 --only
lock,design,bench,coverage``. The planted faults ran with ``--only
lock,design,bench,faults``. Synthesis ran with ``make -f flow/flow.mk
synth``, and the clock-gate share with ``make gating-check``'s script on the
new netlist and on the third pass's. The figures before the change are
those of the RTL freeze, where the bench and its cases are those of
7cf6b51 (``mutant_survivors.rst``). The bench was run again on that RTL
before the change, and the third pass's synthesis used the same RTL and
synthesis scripts.

==========================  ==============================  ==============================
Figure                      Before (freeze)                 After (58cff2c)
==========================  ==============================  ==============================
bench                       17 of 17 runs pass              17 of 17 runs pass
throughput, latency         7547 kcps, 2282 ns              7547 kcps, 2282 ns
line coverage               99.762% (1674 of 1678)          99.763% (1683 of 1687)
branch coverage             99.392% (818 of 823)            99.394% (820 of 825)
mutants, all                27 of 30                        27 of 30
mutants, control            18 of 20                        18 of 20
survivors                   19, 27, 29, 91, 107             19, 27, 29, 91, 107
planted faults              3 of 3 caught                   3 of 3 caught
synthesized cells           78,248                          78,276
flip-flops                  16,411                          16,428
behind a clock gate         97.2%                           97.1%
standard-cell area          1.514 mm2                       1.511 mm2
==========================  ==============================  ==============================

Cells include the pads and SRAMs. The standard-cell area is Yosys's chip
area less the pads and the SRAMs at their outline. No mutant was drawn in
the changed lines, so the survivors are those of the freeze. ``make
reset-x`` also passed (125 control signals, none unknown after reset).

Not run
-------

The change was not placed, routed or timed, so the slack on these paths is
not known. The OR with the acknowledge now lies ahead of the register, so
its NOR (0.399 ns in the report) leaves the path, and the bits start at
registers that placement can put among their loads. The NAND
of the read request, with its 0.92 ns slew, stays. The next global route
decides whether the paths close. The gate-level runs, equivalence, the
clock-domain crossing check and the power runs were not made on the new
RTL.

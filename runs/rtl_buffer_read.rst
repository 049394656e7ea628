Payload read address from registers
===================================

Each output's transfer engine reads the twelve payload words of its head
grant from the input port's buffer, one word for each acknowledge of that
port's buffer arbiter. Before cee854d the engine sent a read request, the
cell slot and the word number to all eight buffers. Each arbiter then
picked one request round robin, took that output's slot and word and formed
the SRAM address 14 x slot + word, all in one cycle. Since cee854d the
request and a ready-formed address leave the engine from registers.

Report
------

The register_paths report of the fifth pass's detailed placement (RTL of
c61d69f, ideal clocks, slow corner 1.08 V 125 C) gave::

    slack    depth from_unit  to_unit    startpoint                                             endpoint
    -0.875   26    grant      ingress 0  u_core.u_grant.g_output[3].u_engine.in_flight[0]_reg   u_core.g_port[0].u_ingress.u_buffer.u_macro

The other failing paths in that report miss by 0.211 ns at most, and
start and end in the register, lookup and resolve units.

Cause
-----

The path in ``5_detail_place_timing.rpt``, with the logic that each part
belongs to, as read from the placed netlist::

     0.533 v u_core.u_grant.g_output[3].u_engine.in_flight[0]_reg/Q (sg13g2_sdfrbpq_2)
     1.705 ^ _056521_/Y (sg13g2_nor4_2)      room in the hold buffer (in_flight + held < 2)
     2.491 v _056793_/Y (sg13g2_nand4_1)     read request of output 3
     3.880 v place39999/X (sg13g2_buf_1)     round-robin pick in port 0's arbiter
     5.193 v _079814_/Y (sg13g2_nand4_1)     word of the chosen output, 1.10 ns slew
     6.212 ^ _079815_/Y (sg13g2_a22oi_1)     access mux against the cell word
     9.095 v _079838_/X (sg13g2_xor2_1)      14 x slot + word
     9.419 v u_core.g_port[0].u_ingress.u_buffer.u_macro/A_ADDR[8]   required 8.545

About 1.2 ns went into the count arithmetic ahead of the request gate and
2.5 ns into the adder behind the access mux. Both work on values that are
known a cycle earlier. The fourth pass's worst path, which started at the
transmit soft reset, ended in the same arbiter and adder. After the clock
tree the buffer SRAMs are clocked about 0.7 ns ahead of the engines, so this
path would lose that much more.

Change
------

The transfer engine (``csw_transfer_engine``) gets three new registers and
sends an address in place of the slot and word:

==============  ====  ============================================================
Register        Bits  Contents
==============  ====  ============================================================
``rd_address``  9     address of the next payload word, 14 x slot + 2 when the
                      grant starts, plus 1 for each word issued
``room``        1     ``in_flight + held < 2``, from the next values of both counts
``last_word``   1     the next word is word 13
==============  ====  ============================================================

The read request is now an AND-OR of the phase, ``out_of_service``,
``room``, ``last_word`` and ``release_free``, which are all register
outputs. The address is loaded at the grant's start rather than when the
header is issued, so its enable also comes from registers and not from the
egress arbiter. The grant queue holds its head from the start of a copy
until the copy is done or abandoned for an output out of service. The grant
unit passes the head slot to the engine and the address (``rd_address``,
8 x 9 bits) to every port, in place of ``rd_slot`` and ``rd_word`` (8 x 10
bits).

The buffer arbiter (``csw_buffer_arbiter``) selects the chosen output's
address with its one-hot pick as before. It forms 14 x slot + word only for
the port's own tag reads, cell writes and tag writes, and a last 2:1 mux
driven by ``payload_turn`` picks between the two addresses.

The request, the acknowledge and the SRAM address are the same as before
in every cycle, so no latency or throughput figure moves. Three new
assertions in the engine check ``room`` against the counts, ``last_word``
against the word number, and ``rd_address`` against 14 x slot + word in
the payload phase. These three were also proved on the engine alone by
k-induction with SymbiYosys, with one more assertion on the word range so
that the induction closes. The proof assumed that the head slot holds from the start of a
copy until the engine is idle again, and took the engine's three existing
assertions on its inputs as assumptions. It was a one-off run and is not
part of the repository.

Note that Yosys names registers after nets that they drive. In the next
netlist the new address registers appear as
``u_core.g_port[0].u_ingress.rd_address[k]_reg`` (k from 0 to 71, nine bits
for each output), and the grant queue heads' slot bits as
``u_engine.grant_slot[k]_reg``. Both sit in the grant unit. The ``room``
registers have generated names.

Results
-------

The before figures are those of c61d69f, whose RTL, testbench and cases
equal those of 58cff2c, so its mutant, coverage and reset-x figures are
taken from ``rtl_out_of_service.rst``. Its synthesis figures are those of
the fifth pass's own synthesis. The bench was run again on c61d69f, and
every run printed the same lines as on cee854d, apart from Verilator's run
time.

=====================  ====================  ====================  =========================================
Figure                 Before (c61d69f)      After (cee854d)       Command
=====================  ====================  ====================  =========================================
bench                  17 of 17 runs pass    17 of 17 runs pass    ``make bench JOBS=4``
throughput             7547 kcps             7547 kcps             same run (``+test=workload``)
pin latency            2282 ns               2282 ns               same runs
line coverage          99.763%, 1683 of      99.764%, 1694 of      ``signoff run signoff/csw_chip.toml -j 3
                       1687                  1698                  --only lock,design,bench,coverage``
branch coverage        99.394%, 820 of 825   99.401%, 830 of 835   same run
mutants, all           27 of 30              27 of 30              ``make mutants JOBS=4``
mutants, control       18 of 20              18 of 20              same run
reset-x                125 signals known     125 signals known     ``make reset-x``
synthesized cells      78,276                78,501                ``make -f flow/flow.mk synth``
flip-flops             16,428                16,516                same run
behind a clock gate    97.1%                 97.1%                 ``scripts/count_gated.py``
standard-cell area     1.511 mm2             1.518 mm2             same synthesis
``A_ADDR`` slack,      3.03 ns               4.12 ns               OpenSTA on ``1_synth.v``
no wires (estimate)
=====================  ====================  ====================  =========================================

Cells include the pads and SRAMs. The standard-cell area is Yosys's chip
area less the pads and the SRAMs at their outline. The 88 new flip-flops are
eleven for each engine.

The last row is a check of logic depth alone. It uses the two synthesized
netlists at the slow corner with ideal clocks and no wire load, so it is an
estimate. Its worst paths to the buffer SRAMs now start at
``out_of_service`` and pass the request, the round-robin pick and the
address mux (16 cells, was 19). In that estimate ``in_flight`` and ``held``
no longer reach ``A_ADDR``, and the paths into the engines' own registers
improve as well (into ``in_flight`` from 2.16 to 2.49 ns, into ``phase``
from 2.42 to 2.86 ns).

The mutant draw moved slightly. Mutant 22 (``arrive``) and mutant 94
(``held - 2'd1`` in the new ``held_next``) fall in the engine, and both are
caught. The survivors are 19, 27, 29, 91 and 108. Number 108 is the banyan
mutant that ``mutant_survivors.rst`` lists as 107 (stage 1 line 0 taken as
valid in its lower-half request). It is renumbered because the mutants
before it in the draw changed.

Not run
-------

The change was not placed, routed or timed with wires. From the report
above, the count logic (about 1.2 ns, down to one gate of registers) and
the adder (2.5 ns, down to one 2:1 mux) leave the path, which points to
about 3 ns gained at placement. The next detailed placement will give the
real figure. After it, the round-robin pick and the address mux (about
3.7 ns in the report) are the rest of this path. The gate-level runs,
equivalence, the clock-domain crossing check and the power runs were not
made on the new RTL.

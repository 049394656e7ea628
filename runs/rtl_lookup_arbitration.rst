Lookup choice from registered requests
======================================

The lookup unit now makes its round-robin choice from requests that it has
registered itself. A live ``lookup_req`` from a port strip passes only the
grant gate, and the choice, the VPI and VCI multiplexer and the issue
registers work from flops inside the unit. Each lookup takes one more
``core_clk`` cycle.

Report
------

At the ninth pass's global route (a024e74, whose RTL main still has), the
worst ``core_clk`` register paths all started at a port's ``lookup_req``
(``6_global_route_register_paths.rpt``, slow corner)::

    slack    depth from_unit  to_unit    startpoint                                 endpoint
    -1.481   39    ingress 6  lookup     u_core.g_port[6].u_ingress.lookup_req_reg  u_core.u_lookup.issue_vci_high[1]_reg
    -1.465   39    ingress 6  lookup     u_core.g_port[6].u_ingress.lookup_req_reg  u_core.u_lookup.issue_address[4]_reg
    -1.324   38    ingress 6  lookup     u_core.g_port[6].u_ingress.lookup_req_reg  u_core.u_lookup.issue_vpi[0]_reg
    -1.239   25    ingress 7  lookup     u_core.g_port[7].u_ingress.lookup_req_reg  u_core.u_lookup.issue_vci_outside_reg
    -0.207   22    ingress 6  ingress 4  u_core.g_port[6].u_ingress.lookup_req_reg  u_core.g_port[4].u_ingress.lookup_orphan_reg

The worst path in ``6_global_route_timing.rpt`` (cut)::

     4.586 v u_core.g_port[6].u_ingress.lookup_req_reg/Q (sg13g2_sdfrbpq_2)
     ...     (ten gates of the rotate and priority logic)
     7.445 v _074568_/Y (sg13g2_a21oi_2)
     8.218 ^ _074570_/Y (sg13g2_inv_16)
     ...     (twenty sg13g2_buf_16 repeaters, 8.391 to 11.365)
    12.415 ^ u_core.u_lookup.issue_vci_high[1]_reg/D (sg13g2_sdfrbpq_1)
            -1.481   slack (VIOLATED)

Cause
-----

The request left port 6's strip on the west edge, and the whole choice
(``doubled``, ``rotated_first``, ``chosen_index``) followed it in the same
cycle. The chosen index then crossed the die again through 2 ns of
repeaters to the 8:1 multiplexer of ``lookup_vci`` and ``lookup_vpi``, whose
data inputs sit with the ports. The grant went back over the same distance,
which gave the -0.207 ns path from port 6's request into port 4's
``lookup_orphan``.

Change
------

``csw_lookup`` keeps a flop per port, ``waiting``, which is set when
``lookup_req`` was up in the cycle before and was not granted. The existing
pointer picks among ``waiting``, and ``lookup_grant`` is the chosen one-hot
ANDed with the live ``lookup_req``, so a request that a receive reset has
withdrawn is not granted. That cycle is then lost, and the pointer stays.
``issue_lookup`` and the pointer load only with a grant, so the pointer
still moves to the port after the last one granted. The issue fields load
whenever a request waits, because only ``issue_lookup`` makes them count,
and this keeps the live requests off their enables. An SPI table access is
taken only in a cycle in which nothing waits, so it can never meet a
lookup issue.

The ingress is unchanged. It holds ``lookup_req``, ``lookup_vpi`` and
``lookup_vci`` from ``start_cell`` until it sees the grant, and it cannot
start another cell while the request is up, because ``cell_active`` stays
set until the lookup result or ``port_reset_drop``. A port reset clears the
request and the cell in one edge, so ``waiting`` never refers to a newer
header. ``lookup_req`` is a wake term of the port clock gate, and a grant
now comes only in a cycle after one with the request up, so the gate is
open for it. The assertion in ``csw_ingress`` that no lookup grant reaches a
closed gate held in every run.

Registering the chosen index instead would still have to choose from the
live requests in one cycle, or add a second cycle. Registering the requests
removes the choice from the live path for one cycle of latency.

The live request now drives the grant AND gate, which goes back to its own
port, and the OR of the eight grants into ``issue_lookup``, the pointer
enable and ``waiting``. Whether that closes at the next layout was not
checked here.

What the extra cycle changes
----------------------------

An uncontended answer (``lookup_done``) now comes in cycle 5 of the
request instead of cycle 4, and with all eight ports asking at once the
last one in cycle 12 instead of 11. The figures below are from a temporary
bind probe, run on the bench's runs ``order``, ``rx_reset``, ``workload``,
``spi``, ``chip_reset`` and ``multicast`` against the RTL of 59a81e6 and of
aeba3e3. The probe was kept in the build folder and not committed.

===================================  ==============  ==============
Figure (all six runs)                59a81e6         aeba3e3
===================================  ==============  ==============
``lookup_done``, cycles of request   4 to 11         5 to 12
longest wait for the grant           8 cycles        9 cycles
longest run of held requests         8 cycles        8 cycles
SPI accesses held by a lookup        0               0
===================================  ==============  ==============

The table lists the other places that the extra cycle could reach. Only
the bench's aim for the receive reset needed a change.

=============================  ===========================================================
Place                          Finding
=============================  ===========================================================
tag write and queue slot       The tag is written once the last word is in, about 125
                               cycles after the header word, so a result at cycle 12
                               comes long before it. Pin latency stays 2282 ns in every
                               run.
threshold discard              It is judged at the lookup result, now 8.3 ns later. The
                               reference model judges it at the header with a 120 to
                               180 ns bracket for the receive path, which was not derived
                               again. ``buffer_full`` stays within the model's tolerance.
receive reset in the lookup    The bench aimed the reset 120 ns after the cells start.
window                         With the extra cycle it reached the core while all eight
                               requests still waited, so no port had a lookup under way.
                               The aim is now 130 ns (below).
SPI and table writes           The ordering rule in doc/interface.rst (Where requests
                               meet) now names held requests. No run makes an SPI access
                               wait behind a lookup, before or after the change.
internal checks                The SRAM use check (``lookup_stage2`` as the taker of a
                               read) and the start port check are untouched, and all 12
                               runs of ``make internal-check`` pass.
Murphi models                  Neither model contains the lookup, since the pipeline model
                               starts at the offer selection.
=============================  ===========================================================

doc/spec.rst gains a Connection lookup section with the cycle table, and the
planted fault ``shared_label_space.patch`` was moved to the new line numbers.

The receive reset in the lookup window
--------------------------------------

``rx_reset`` sends one cell on every port at one line boundary and writes
``RX_RESET`` so that the reset reaches the core while the headers queue for
the lookup unit. The probe counted, per port, a reset drop with the request
still up, one with the lookup under way (granted, result not yet back), and
the results thrown away as orphans:

==============  ===================  ===================  ====================
Port            59a81e6, 120 ns      aeba3e3, 120 ns      e3dd9c0, 130 ns
==============  ===================  ===================  ====================
0               under way, orphan    request up, orphan   under way, orphan
1               request up, orphan   request up           request up, orphan
2 to 7          request up           request up           request up
lost choices    0                    1                    1
==============  ===================  ===================  ====================

At 120 ns the reset that used to find port 0's lookup under way found all
eight ports still asking, so the orphan path through ``lookup_waiting`` was
no longer taken, though line and branch coverage could not show it, since
both terms sit in one condition. At 130 ns the run again has a lookup under
way, one granted in the reset cycle and six still asking, and the lost
choice cycle of a withdrawn request is taken too.

Results
-------

The before column is main at 59a81e6, exported into the build folder and
run with the same commands. Its ``lock`` check reads N/A there, because the
export has no lock folder beside it. The after column is e3dd9c0, whose RTL
is that of aeba3e3. The bench, coverage, mutant and internal-check runs
were made on both after commits and gave the same figures. The coverage and
mutants ran in one command, ``signoff run signoff/csw_chip.toml -j 3 --only
lock,design,bench,coverage,mutants``, on e3dd9c0.

=====================  =======================  =======================  ======================================
Figure                 Before (59a81e6)         After (e3dd9c0)          Command
=====================  =======================  =======================  ======================================
bench                  17 of 17 items pass      17 of 17 items pass      ``make bench JOBS=3``
throughput             7547 kcps                7547 kcps                same run (``+test=workload``)
pin latency            2282 ns                  2282 ns                  same runs
internal checks        not run                  12 of 12 runs pass       ``make internal-check JOBS=3``
line coverage          99.770%, 1738 of 1742    99.771%, 1743 of 1747    ``signoff run signoff/csw_chip.toml -j
                                                                         3 --only
                                                                         lock,design,bench,coverage,mutants``
branch coverage        99.408%, 840 of 845      99.410%, 842 of 847      same run
mutants, all           27 of 30                 27 of 30                 same run
mutants, control       19 of 20                 19 of 20                 same run
survivors              11, 20, 28, 108          11, 20, 28, 108          same run
planted faults         see below                9 of 10, open            ``signoff run ... --only
                                                                         lock,design,bench,faults``
lookup cells           430                      442                      ``scripts/count_units.py``
lookup flip-flops      109                      117                      same
lookup clock gates     5                        6                        same
synthesized cells      80,764                   80,676                   ``make -f flow/flow.mk
                                                                         build/flow/1_synth.v``
flip-flops             16,560                   16,568                   same
standard-cell area     1.5430 mm2               1.5436 mm2               same synthesis
=====================  =======================  =======================  ======================================

The before synthesis is the ninth pass's own ``1_synth.v``, and the after
one ran at aeba3e3 with ``FLOW_THREADS=3``. The eight new
flip-flops are ``waiting``. The other units move by up to 187 cells between
the two netlists, which comes from the mapper and from counting shared
logic with the nearest register, since their RTL is unchanged. Every line
of ``csw_lookup.sv`` is covered. The mutant draw is the same on both
commits, with one mutant in the lookup unit (``issue_address`` from
``tbl_addr`` bit 0 stuck at 1), caught by ``hec`` both times. The four
survivors are those of main and are not answered here.

Planted fault that no longer fails its run
------------------------------------------

The faults check failed one entry, first at aeba3e3 and again at 3ac58b3
(the bench of e3dd9c0), where the pending row below makes it open::

    OPEN  faults       9 of 10 items passed, 610 s
            fail concentrator_node_10_swaps: no item of bench:run/test=order went from pass to fail
            (fail run/test=chip_reset: %Error: csw_grant_queue.sv:104: Assertion failed in
            csw_tb.dut.u_core.u_grant.g_output[6].u_queue: grant pushed into a full queue)

This is not caused by the change. The same patch on the RTL of 59a81e6 also
passes ``order`` and fails ``chip_reset``, in a build of the internal-check
runner with the probe. The probe counts the cycles in which node 10 of the
concentrator carries a lone lane copy on its upper input while it routes,
which is where the fault acts. It finds none in ``order`` and one in
``chip_reset`` (at 200.02 us), on both commits. The last record of all ten
faults passing (rtl_register_events.rst) was made on a commit that did not
yet have the clock-gating changes, which a024e74 merged with it. Which later change moved the lane rounds away from the
case was not looked into. The entry stays as it is and is listed in
signoff/pending.

Not run
-------

No layout or timing run was made of the new RTL, so the effect on the
paths above is not known yet. The gate-level runs, equivalence and the
power checks were not run. The faults check and the internal checks were
not run on 59a81e6 as a whole, only the one fault above. The extra cycle of
port clock gate opening per cell was not measured for power. No run makes
an SPI table access wait behind a lookup, so the new rule for that case is
tested only by reading the RTL.

Clock trees, fifth and sixth passes
===================================

Runs: the fourth pass's tree read by the clock script at placement (RTL of
2574e87); a tree experiment on the fourth pass's placement (not kept); the
fifth pass (c61d69f) from synthesis to global routing; the sixth pass
(8a49a34) from synthesis into the tree stage. All at the slow corner unless
named, with the flow's estimated parasitics. The build folders of the fifth
and sixth passes were lost with the machine they ran on before their logs
were copied here, so the figures below are those read off the logs while
the runs went on; the seventh pass reruns the same flow from 25f7fab.

Changes under test
------------------

==========  ================================================================
Commit      Change
==========  ================================================================
58cff2c     ``out_of_service``, ``any_out_of_service`` and the transmit soft
            resets from registers (rtl_out_of_service.rst)
b8d1cf9     each receive scan segment starts on a pin (nibble) register of
            its port; chain 2 had begun on a gated header register, which
            counted as the 33rd register at the port's pins
c61d69f     the tree's leaf buffers sized to their loads: the smallest of
            ``sg13g2_buf_2`` to ``sg13g2_buf_16`` whose clock pins see at
            most 0.16 ns of slew at slow; the scan constants lifted for the
            repair after the root gates move (their ``SCE`` pins had 3.7 ns
            of slew)
16b484e     each SRAM's clock delayed through a chain of ``sg13g2_buf_2``
            by min((output slack - input slack) / 2, output slack - 0.3,
            0.5 - input slack), only when its input paths fail
cee854d     payload read address, read request and room from registers
            (rtl_buffer_read.rst)
==========  ================================================================

Before c61d69f every one of the 4,234 tree buffers of the routed third pass
was a ``sg13g2_buf_16`` (power_clock_tree.rst).

Fourth pass, clock script at placement
--------------------------------------

``scripts/check_clocks.tcl`` on the fourth pass's tree with placement
parasitics: ``core_clk`` insertion 3.429 ns (limit 3.5), ``rx_clk`` 2.820
ns, ``tx_clk`` 3.271 ns; the receive pin registers spread 0.439 ns (FAIL,
limit 0.3) and the transmit pin registers 0.222 ns.

Tree experiment, not kept
-------------------------

On the fourth pass's placement: a ``sg13g2_buf_8`` tree, ``sg13g2_buf_4``
sink buffers, and trees of their own for the pin registers. Against the
fourth pass it read worse on every figure, so it was dropped:

==========================================  ===========  ==========
Figure                                      Fourth pass  Experiment
==========================================  ===========  ==========
``core_clk`` insertion                      3.429 ns     3.712 ns
setup after the tree, before repair         -0.98 ns,    -1.236 ns,
                                            22           582
transmit pin register spread                0.222 ns     0.414 ns
==========================================  ===========  ==========

Fifth pass
----------

Placement met all but one path: -0.875 ns from a transfer engine's
``in_flight`` count to a buffer SRAM's ``A_ADDR``, the path that cee854d
then registered (rtl_buffer_read.rst). The tree stage took 561 s, with
4,651 functional and 709 shift hold buffers; leaf sizing left 2,469
``buf_2``, 594 ``buf_4``, 238 ``buf_8`` and 41 ``buf_16``. Setup after the
tree's repair was -1.918 ns on 32 endpoints.

The clock script on the tree (placement parasitics):

=====================================  ========  =====  =======
Figure                                 Value     Limit  Verdict
=====================================  ========  =====  =======
``core_clk`` insertion                 3.614 ns  3.5    FAIL
``rx_clk`` insertion                   2.706 ns  3.5    pass
``tx_clk`` insertion                   2.932 ns  3.5    pass
receive pin register spread            0.228 ns  0.3    pass
transmit pin register spread           0.224 ns  0.3    pass
flip-flops behind clock gates          97.1%     90%    pass
=====================================  ========  =====  =======

Global routing had no overflow (23.05% of the routing resources used).
Its repair went from -2.255 ns on 1,271 endpoints to -2.137 ns on 312,
with the worst paths on the SRAM addresses. At the ports on the global
routes, transmit setup was -0.065 ns at slow, transmit falling-data hold
+0.320 ns at fast, and receive hold +1.096 and +1.510 ns.

The SRAMs' slacks after the tree were -1.95 to -0.02 ns at their inputs
and +0.86 to +1.57 ns at their outputs: the tree clocks them about 0.78 ns
after the registers, a stage above them. 16b484e delays the clock of an
SRAM whose inputs fail by half the difference.

Where the insertion delay goes
------------------------------

The slowest ``core_clk`` register on the fifth pass at placement
(``entry_stamp[21]``, 3.218 ns):

==========================================  ========
Stage                                       Delay
==========================================  ========
pad                                         0.38 ns
pad split buffer (``buf_2`` after sizing)   0.18 ns
switch gate                                 0.20 ns
root gate buffer (0.535 pF)                 0.21 ns
``clkbuf_0_switch_clk`` (``buf_16``,        0.86 ns
0.446 pF of wire to the tree's centre)
two tree levels                             0.51 ns
inferred unit gate                          0.23 ns
three-level subtree below it                0.64 ns
==========================================  ========

Leaf sizing shrank the pad's split buffer, which is not a leaf. The wire
from the north entry to the tree's centre costs 0.86 ns in one
``buf_16``. Left to try: a buffered trunk from the north entry, the split
buffers kept out of leaf sizing, and flatter trees under the small gated
nets.

Sixth pass
----------

With all of the above, placement met timing: worst ``core_clk`` slack
+0.069 ns, no failing endpoint. Leaf sizing left 2,414 ``buf_2``, 626
``buf_4``, 253 ``buf_8`` and 40 ``buf_16``; the SRAM clock delay went on
ports 0 and 5 (8 and 12 buffers). Setup after the tree, before repair,
was -1.183 ns on 260 endpoints. The run was stopped by the machine's
shutdown in the tree stage's repair.

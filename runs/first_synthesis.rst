First synthesis of the whole chip
=================================

Run: Yosys 0.69 on the RTL of commit af53276 (LANES = 8), flat, ``synth
-flatten -nofsm``, ``dfflibmap`` and ``abc -D 8333`` on the kit's slow
library (1.08 V, 125 C). Pads and SRAMs are black boxes. No scan flops and no
inferred clock gates yet. The script was a count script outside the flow
(the flow's own synthesis was still being brought up on a stand-in core).

What it showed
--------------

The first attempt with FSM extraction enabled did not finish in 50 minutes:
Yosys enumerated state codes of the delineation and slot registers. Both this
count and the flow now run with ``-nofsm``.

=========================  ==========  ============
Figure                     Value       Note
=========================  ==========  ============
standard cells             110,862     without the 94 pads
flip-flops                 17,397      ``sg13g2_dfrbpq_1``
standard-cell area         1.94 mm2    of which flip-flops 0.85 mm2
SRAM area                  0.77 mm2    ten macros, from their LEF sizes
=========================  ==========  ============

The eight ingress units dominate: each is about 9,950 cells with 941
flip-flops after the first rework (13,116 cells and 1,399 flip-flops in their
first version), so the receive side alone is about 80,000 cells. The resolve
loop is 13,645 cells after running the Batcher network stage by stage on one
register bank (31,624 as first written). The plan's 32,000 cells assumed about
6,500 flip-flops.

Decision
--------

The ingress is reworked once more (circular slot allocation, so that index
order is arrival order and no order structure is needed; counts updated
through three shared read-modify-write paths). L is set after the next count.
The specification's estimate is corrected there.

Placement with a data slew limit
================================

Run: ``FLOW_THREADS=6 make place`` at 955bc56, against the same run at
7ff6140 without the change. Both at the slow corner with the functional
constraints, scan flops stitched, 5% OCV, 0.25 ns uncertainty and ideal
clocks.

Once the clock gating enables went in (7ff6140), the worst placed register
path was -0.916 ns. It ran from a transmit port's reset flag through 24
gates into the address of port 7's buffer, and two small gates on it drove
long wires at large slews::

     5    0.070    1.271    1.115    2.075 v _058183_/Y (sg13g2_nand4_1)
     1    0.106    1.897    1.558    5.842 v _066197_/Y (sg13g2_nand4_1)
     1    0.098    1.261    0.991    9.131 ^ _100742_/X (sg13g2_xor2_1)
                                    -0.916   slack (VIOLATED)

The library allows 2.5 ns of slew, so ``repair_design`` left these nets
alone, and setup repair runs without buffering because buffering once built
a 35-buffer chain (placement_closure.rst). Those three gates cost about
3 ns between them. The fix holds data slews to 40% of the library limit in
the repair after global placement (``repair_design -slew_margin 60
-cap_margin 20`` in flow/global_place.tcl). It resized 321 cells and
inserted 968 buffers on 862 nets.

=====================  ===========  ===========
Detailed placement     7ff6140      955bc56
=====================  ===========  ===========
core_clk WNS           -0.916 ns    -0.086 ns
core_clk TNS           -2.8 ns      -1.0 ns
Failing endpoints      16           33
rx_data WNS            +0.703 ns    +0.703 ns
=====================  ===========  ===========

The worst path is now a statistics counter in the register block (a
capture index into the counter's adder). The transmit outputs still show
-4.55 ns, which is not real before the clock tree: the forwarded clock has
no latency yet. Hold was not read in this run.

Clock trunks on the global routes
=================================

The ungated ``core_clk`` register tree (``core_clk_core_regs``) costs far
more on routed passes than the tree stage estimates, and its late registers
launch the worst setup paths into early-clocked clock-gate enables
(runs/routing_tenth_pass.rst). These trials were run on a copy of the
eleventh pass's tree database (``5_cts.odb``, built by the flow of 2925b6b),
and judged at global routing. They change nothing in that pass.

Each run routed the copy as ``flow/global_route.tcl`` does (the SRAM antenna
diodes, ``set_signal_layers``, ``set_clock_layers``, the layer adjustments,
``pin_access`` and ``global_route -congestion_iterations 50
-allow_congestion``) at 4 threads. A trial made its change just before
``pin_access``. A second OpenROAD session read each routed database at the
slow corner, with the functional constraints and propagated clocks, as
``flow/global_route_repair.tcl`` reads it (``estimate_parasitics
-global_routing``), and ran the flow's ``report_setup`` before any repair.
Every delay, arrival and slack below therefore comes from estimated
global-route parasitics, not from extraction. On the eighth pass these came
within about 0.2 ns of the sign-off extraction. The baseline run gave the
same total wirelength as the flow's own global routing of the database
(13,510,886 um).

Baseline
--------

The tree's root buffer ``clkbuf_0_core_clk_core_regs`` at (960, 2499) drives
``clkbuf_1_0_0`` at (938, 1712) and ``clkbuf_1_1_0`` at (978, 3270), and
each of those drives eight ``clkbuf_4_*__f`` buffers. The router laid both
upper levels with large detours:

::

    [INFO GRT-0237] Net clknet_0_core_clk_core_regs global route wire length: 4651.20um
        Layer Metal2: 151.20um
        Layer Metal3: 691.20um
        Layer Metal4: 1648.80um
        Layer Metal5: 2160.00um
    [INFO GRT-0237] Net clknet_1_0_0_core_clk_core_regs global route wire length: 5126.40um

The guides of ``clknet_0`` show where. Going south, the route steps sideways
between y = 2,030 and 2,260 um in short Metal4 pieces joined on Metal5, out
to x = 1,706 um, which is past the core's east edge at 1,670 um, and back.
To see why, the Metal4 and Metal2 guides of every net were summed in tiles
of 50 by 100 um over the trunk's span and divided by the layer's tracks (a
guide counts its whole gcell, so the figures run high and serve to compare
tiles). Metal4 is at 72% to 93% across the whole centre and east columns (x
860 to 1,660 um) between y 2,000 and 2,200 um, and up to 102% at y 1,500 to
1,600 um. Metal2 is at 70% to 122% in the same tiles, and the port buffers
block both layers in the west column. No column of the core has vertical
room to cross that band, and Metal2 has less than Metal4. Moving the trunk
to another column, or opening Metal2 to the trunk nets, was therefore not
tried. Note also that four of ``clkbuf_1_0_0``'s eight children sit at y =
2,287 to 2,374 um, above the band and near the root, so the south branch
crosses the band twice.

Global routing left no overflow (Metal2 47.3%, Metal3 37.7%, Metal4 36.7%,
Metal5 13.1%). The 212 clock pins under the ungated tree came out at 2.593
to 4.585 ns, and the root's input to the slowest ``clkbuf_4`` input took
1.425 ns:

=================================  ======  ===========  ==============
Stage (baseline)                   cell    wire         input slew
=================================  ======  ===========  ==============
``clkbuf_0`` to ``clkbuf_1_*``     0.176   0.154/0.427  0.053
``clkbuf_1_1_0`` to ``clkbuf_4``   0.314   up to 0.182  0.351
``clkbuf_1_0_0`` to ``clkbuf_4``   0.423   up to 0.400  0.813
=================================  ======  ===========  ==============

Width in the global-route estimate
----------------------------------

A rule (``create_ndr -name trunk_test -width {Metal3:Metal5 0.6}
-spacing {Metal3:Metal5 0.63}``) was put on ``clknet_0`` on the baseline
routes, without routing again, and the estimate was written to SPEF before
and after (``estimate_parasitics -global_routing -spef_file``). On that net
61 wire resistors became exactly a third of their value, and the 88 via
and Metal2 resistors stayed as they were. The net's resistance went from
3.652 to 1.530 kOhm, its capacitance stayed at 0.540 pF, and the input of
``clkbuf_1_1_0`` moved from 1.742 to 1.691 ns. The estimate thus scales a
wire's resistance by the layer's width over the rule's width. It keeps the
layer's capacitance per micron, so neither the wider plate nor the wider
spacing is seen.

The capacitance that it leaves out can be taken from the tech LEF as c(W) =
CPERSQDIST x W + 2 x EDGECAPACITANCE. At 0.6 um against 0.2 um this is
0.0968 against 0.0920 fF/um on Metal3 (+5.2%), +3.9% on Metal4 and +3.2% on
Metal5, before the coupling that the wider spacing removes. Trial A's
``clknet_0`` runs 893 um on Metal3 and 1,634 um on Metal4, 2,410 Ohm and 435
fF at the flow's layer figures (``setRC.tcl``), so the LEF adds 19 fF. With
the Elmore delay of one branch, t = R_b (C_b / 2 + C_pin), and half the net
in each branch, the default width gives 1,205 Ohm x (109 + 16) fF = 0.150
ns, the rule 402 Ohm x 125 fF = 0.050 ns, and the rule with the LEF
capacitance 402 Ohm x 130 fF = 0.052 ns. The timer read 0.049 to 0.056 ns on
that trial's routes. The part that the estimate misses is about 2 ps of wire
delay and a few picoseconds in the driver.

Trials
------

Trial A put a rule of three times the width and spacing on Metal3 to Metal5
on the 12 upper nets of both trees: the four nets from the pad to the two
root buffers, and the root and level-1 nets that drive only buffers
(``clknet_0``, ``clknet_1_0_0`` and ``clknet_1_1_0`` of the register tree,
``clknet_0`` and the four ``clknet_2_*`` of the gate tree
``core_clk_core``):

::

    create_ndr -name clock_trunk -width {Metal3:Metal5 *3} -spacing {Metal3:Metal5 *3}
    assign_ndr -ndr clock_trunk -net clknet_0_core_clk_core_regs
    (and so on for each of the 12 nets)

Trial A2 put the same rule on the 99 nets from the pad through every root
clock gate to each tree's root buffer, with that tree's root and level-1
nets.

Trial B1 kept the default rule and shortened the register tree's stages.
Each level-1 buffer was moved between the centroids of its southern and
northern four children, each group of four went behind a copy of the buffer
at its centroid, and a repeater went halfway between the root and each
level-1 buffer. No upper net then has a sink more than about 500 um from its
driver, and the tree has two more buffer stages:

::

    clkbuf_1_0_0 moved to (961, 1925), copies at (890, 1520) and (1031, 2330), repeater at (962, 2213)
    clkbuf_1_1_0 moved to (959, 3453), copies at (902, 3177) and (1016, 3728), repeater at (962, 2977)
    insert_buffer -net clknet_1_0_0_core_clk_core_regs -load_pins {clkbuf_4_0__f.../A ...}
      -buffer_cell sg13g2_buf_16 -location {890 1520}
    insert_buffer -net clknet_0_core_clk_core_regs -load_pins clkbuf_1_0_0_core_clk_core_regs/A
      -buffer_cell sg13g2_buf_16 -location {962 2213}
    detailed_placement

Trial B1A is B1 with trial A's rule on the 18 upper nets that it leaves.

A null run moved ``clkbuf_0_core_clk_core_regs`` one site (0.48 um) west and
changed nothing else, to see how far the routes move on their own.

Clock arrivals over the 14,422 ``core_clk`` register and macro clock pins,
and over the 212 under the ungated tree, in ns:

=========  ==============================  ==============  ===============  ==============================
Run        all pins min/median/p99/max     ungated median  ungated max      root input to ``clkbuf_4`` input
=========  ==============================  ==============  ===============  ==============================
baseline   2.497 / 3.481 / 4.078 / 5.199   3.637           4.585            1.413 to 2.838 (1.425)
A          2.218 / 3.404 / 4.306 / 5.147   3.207           3.464            1.209 to 1.855 (0.646)
A2         2.079 / 3.082 / 3.549 / 4.359   3.056           3.532            1.122 to 1.826 (0.704)
B1         2.461 / 3.521 / 4.192 / 4.334   3.513           3.915            1.324 to 2.347 (1.023)
B1A        2.316 / 3.696 / 4.836 / 5.556   3.340           3.620            1.267 to 2.061 (0.794)
null       2.480 / 3.523 / 4.627 / 5.075   3.597           4.354            1.420 to 2.578 (1.158)
=========  ==============================  ==============  ===============  ==============================

Detour (global-route length over the bounding box of the pins), routing and
setup before repair. WNS and TNS are for ``core_clk`` register paths as
``report_setup`` counts them, and the clock-gate enables are the 883
``GATE`` pins of ``sg13g2_slgcp_1``:

=========  =====================================  ========  ==============  ===========  ==============================  ==========================
Run        ``clknet_0`` / ``1_0_0`` / ``1_1_0``   Overflow  Wire (um)       Route time   Registers WNS, TNS, failing     Enables WNS, TNS, failing
=========  =====================================  ========  ==============  ===========  ==============================  ==========================
baseline   2.91 / 3.15 / 1.75                     0         13,510,886      5 min 44 s   -2.612 ns, -1291.4 ns, 2,443    -2.519 ns, -202.4 ns, 334
A          1.58 / 1.49 / 1.66                     0         13,528,375      5 min 30 s   -2.028 ns, -587.5 ns, 1,417     -1.896 ns, -114.8 ns, 252
A2         1.10 / 2.02 / 1.69                     0         13,902,429      15 min 47 s  -3.555 ns, -727.9 ns, 1,430     -2.450 ns, -147.4 ns, 256
B1         1.82 / 3.17 / 1.61                     0         13,258,080      4 min 35 s   -1.735 ns, -385.6 ns, 1,170     -1.872 ns, -100.3 ns, 230
B1A        1.73 / 1.85 / 1.07                     0         13,743,633      6 min 17 s   -2.906 ns, -1021.8 ns, 1,543    -2.780 ns, -171.4 ns, 251
null       2.49 / 3.01 / 1.75                     0         13,538,664      5 min 49 s   -3.134 ns, -988.0 ns, 1,709     -2.390 ns, -156.1 ns, 279
=========  =====================================  ========  ==============  ===========  ==============================  ==========================

For B1 and B1A the first figure is the root's net, which now ends at the two
repeaters (772 um across), and the second the moved ``clkbuf_1_0_0``'s net
to its two copies (956 um across).

The rule takes the detour out of the trunk. In trial A ``clknet_0`` came to
2,527 um on Metal3 and Metal4 alone, its wire delay fell from 0.427 to 0.056
ns, and every ``clkbuf_4`` input of the register tree came within 1.789 to
1.855 ns, at 0.21 to 0.26 ns of slew. The shorter stages of B1 kept the
slews under 0.13 ns, but the moved ``clkbuf_1_0_0``'s net still crossed the
crowded band with a detour of 3.2, and its two more buffer stages left the
root-to-``clkbuf_4`` delay at 1.023 ns. With the rule on top (B1A) that net
came to 1,771 um (1.85) and the delay to 0.794 ns, still more than trial A's
0.646 ns for the same 212 pins.

A2 gave the earliest clocks, but its 99 wide nets took tracks from the
signal nets: 391,543 um more wire than the baseline, Metal3 at 40.6%, 32
congestion rounds instead of 17, and nearly three times the routing time.
Its worst paths are signal wires that the router lengthened (a
``sg13g2_nor3_1`` driving 0.183 pF at 3.49 ns of slew, slack -3.555 ns),
which the repair stage would have to buffer.

Branches that a trial did not touch moved too, and the null run shows how
far. Moving one buffer by 0.48 um took WNS from -2.612 to -3.134 ns and TNS
from -1291.4 to -988.0 ns, put the median under port 6's gate 0.71 ns later,
and changed the ungated tree's own root-to-``clkbuf_4`` delay by 0.27 ns and
its latest pin by 0.23 ns. The worst register path of A, B1 and B1A is the
same pair, port 0's ``rel_slot[0]_reg`` (clocked through the switch gate and
port 0's transmit tree) to ``u_cell_state.count[103]_reg`` (port 0's gate),
on trees that no trial changed, and it read -2.028, -1.735 and -2.906 ns.
The congestion rounds route the other clock nets another way after any small
change, so the WNS and TNS of these runs, and shifts of up to about 0.7 ns
on untouched branches, say little about a trial. The figures of the changed
nets themselves (lengths, stage delays, ``clkbuf_4`` inputs) do, where they
move by more than the null run's 0.3 ns.

Next pass
---------

Trial A is worth taking into the next layout pass. The rule on the 12 upper
nets of the register tree and the gate tree removed the detour that made the
register tree late, took 0.78 ns off the root-to-``clkbuf_4`` delay and 1.12
ns off the latest of its 212 clock pins (4.585 to 3.464 ns), and cost 17,489
um of wire (0.13%), with no overflow and no longer routing. It needs no new
cells and no change to the tree's topology, and it can be assigned by query
after the tree is built, before global routing. The tree stage balances on
placement parasitics, and whether those see the rule was not checked, so the
balance against the gated trees must be judged again on the global routes of
that pass.

B1 is not worth taking by itself. It kept the detour on the level-1 net that
still crosses the crowded band and added two stages to every path of the
tree, and with the rule on top (B1A) it stayed behind trial A. A2 shows that
the rule cannot go on every trunk from the entry without costing the signal
nets about 3% of wire and the global routing nearly three times its time.
The gated trees move from run to run by up to 0.7 ns in the median, and the
worst paths now lie on them rather than on the ungated tree. A rule on the
root gates' trunks alone, or a narrower rule, would be the next trial.

Not checked
-----------

No trial was taken to the repair stage, detailed routing or extraction, so
nothing here shows how the wide wires route in detail, their DRC, or the
sign-off delays. Hold, the fast corner, the scan shift mode and the clock
power were not read. The spread from routing order rests on the one null
run. The rule widths other than three times (for
example twice) were not tried, nor whether ``estimate_parasitics
-placement`` sees a rule. The trunk change was not made in
``flow/cts.tcl``, where the tree stage would balance it.

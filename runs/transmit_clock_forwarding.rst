Transmit clock forwarding
=========================

Runs: the pin timing (``flow/port_timing.tcl`` of this change) on a copy of
the seventh pass's tree database, edited in OpenROAD sessions, and then the
flow from synthesis through the clock tree, twice with two threads
(``FLOW_THREADS=2``) and once more after merging main with three. Figures come from placement parasitics, with one
corner loaded a session. Nothing here was routed.

Cause
-----

On the routed third pass transmit data missed setup at the pins by
1.041 ns at slow with four delay stages, and on the seventh pass's tree by
0.054 ns, while the falling-data hold at fast needed the stages. The pin
timing on the seventh pass's tree shows why:

::

    slow tx_data_setup: worst slack -0.054 ns, through 4 delay stages of 2.981 ns together, met with 1 fewer stages of 0.745 ns
    fast tx_data_hold_falling: worst slack 0.355 ns, through 4 delay stages of 1.089 ns together
    slow forwarding point u_pad_tx_clk/p2c: clock arrival 0.569 ns
    slow launch register skew to the forwarding point: 1.751 to 1.962 ns
    fast launch register skew to the forwarding point: 0.829 to 1.035 ns

``tx_clk_out`` left from the ``tx_clk`` pad, while the launch registers sat
behind the clock mux and the whole tree. The tree was on the data path
alone and grew by 0.9 ns from fast to slow, so what it gave falling-data
hold at fast it took twice from setup at slow, by a different amount on
every build.

Change
------

``csw_core`` exports the clock behind the ``tx_clk`` mux, and ``csw_chip``
drives the 32 data pads and ``tx_clk_out`` through one wrapper,
``csw_pad_driver`` (``sg13g2_buf_8``). After the tree is built,
``flow/cts_tx_clock.tcl`` places every transmit pad driver at the core edge
beside its pad and hangs the ``tx_clk_out`` driver on the leaf net of the
launch registers nearest the pad. The tree builder had put the driver's
input with the 40 clock gates of the ``tx_clk`` tree (``Clock net
"tx_clk_forward" for macros has 41 sinks``), since it balances register
clock pins only. The scan output mux of ``tx_data[4p]`` now goes ahead of
the pad driver. The shift constraints make ``tx_clk_out`` a generated clock
of ``core_clk``, which it carries in test mode.

Experiments on the seventh pass's tree
--------------------------------------

Each variant was made in an OpenROAD session on a copy of the tree database
(cells inserted or reconnected, then legalized) and timed at each corner.
Setup is the worst pin at slow, hold the worst falling-data pin at fast.

==============================================================  =========  =========
Variant                                                         Setup      Hold
==============================================================  =========  =========
as built: ``tx_clk_out`` from the pad, four stages              -0.054     +0.355
``sg13g2_buf_16`` beside the nearest leaf, four stages          +1.547     -0.379
the same, six stages                                            +0.323     +0.096
``sg13g2_buf_8`` on the nearest leaf net, six stages            +0.485     +0.030
``sg13g2_nor2b_2`` gated by ``test_mode`` on that net, six      +1.111     -0.546
``sg13g2_buf_4`` before all 33 pads, five stages                +1.268     -0.225
the same, six stages                                            +0.663     +0.013
the same, seven stages                                          +0.054     +0.241
the same, six stages and ``sg13g2_dlygate4sd1_1``               +0.449     +0.087
the same, six stages and ``sg13g2_dlygate4sd2_1``               +0.365     +0.128
``sg13g2_buf_8`` before all 33 pads, six stages                 +0.628     +0.048
the same, six stages and ``sg13g2_dlygate4sd2_1``               +0.291     +0.160
the same, six stages, sd1 and sd2                               +0.044     +0.255
the netlist of 94cf4a9 and ``flow/cts_tx_clock.tcl``            +0.297     +0.162
the same, driver hung on a port 2 or port 3 leaf instead        +0.401     +0.100
==============================================================  =========  =========

With the clock at the leaves, hold at fast rests on the clock-to-output and
the chain, and the data pads' input slew then decided much of the spread:
0.42 to 0.82 ns at slow from the last delay cell over its wire, against
0.11 ns at the clock pad. The same driver before every pad brings all of
them to 0.07 to 0.09 ns. The gated ``sg13g2_nor2b_2`` was too weak for the
wire to the pad, and a leaf farther from the pad only adds wire to the
clock. A full stage moves about 0.67 ns of setup against 0.25 ns of hold,
so the count is coarse and the trim cell decides the balance.

The stage count
---------------

The specification (Interface timing) derives the count from the terms of
the worst pins and compares the trim cells over three trees. The first
build, with the RTL of 94cf4a9 and an ``sg13g2_dlygate4sd2_1`` trim, read
+0.051 ns of setup at slow and +0.274 ns of falling-data hold at fast.
Swapping its 32 trim cells in the database gave +0.144 and +0.231 ns with
``sg13g2_dlygate4sd1_1``, and +0.279 and +0.181 ns with an ``sg13g2_buf_1``
as a stand-in for a shorter cell. 0984548 takes the sd1 trim, which keeps the
largest smaller slack over the three trees.

The build of 0984548
--------------------

Synthesis gave 78,544 cells. At detailed placement ``core_clk`` registers
read -0.049 ns on one endpoint, and after the tree and its repair +0.078 ns
with 2,508 hold buffers. The tree stage printed:

::

    Transmit pad drivers placed beside their pads: 33
    Launch register leaves: 10
    tx_clk_out forwarded from clknet_4_11_0_tx_clk_forward_regs, 75 um from its pad, with 6 other clock pins; 0 tree buffers removed

``make -f flow/flow.mk ports``:

::

    slow tx_data_setup: worst slack 0.085 ns, through 7 delay stages of 4.572 ns together
    slow forwarding point u_tx_clk_out_driver.u_cell/A: clock arrival 2.132 ns
    slow tx_clk_out: rising edge at 6.608 ns, falling at 12.089 ns, high 5.481 ns and low 4.519 ns for a tx_clk of 50% duty
    slow launch register skew to the forwarding point: -0.002 to 0.144 ns
    fast tx_data_hold_falling: worst slack 0.235 ns, through 7 delay stages of 1.597 ns together
    fast tx_data_hold_rising: worst slack 0.536 ns, through 7 delay stages of 1.558 ns together
    fast tx_clk_out: rising edge at 2.920 ns, falling at 7.831 ns, high 4.910 ns and low 5.090 ns for a tx_clk of 50% duty
    fast launch register skew to the forwarding point: 0.014 to 0.159 ns

Every pad's input slew is 0.076 to 0.090 ns at slow, the clock pad's
0.077 ns. Hold at slow keeps +2.521 ns and setup at fast +3.235 ns. Receive
hold is +1.595 ns at slow and +1.049 ns at fast.

Before is the seventh pass's tree as built (four stages, ``tx_clk_out`` from
the pad), after is the tree of 0984548. Setup is at slow, hold is the
falling-data hold at fast, in ns:

===============  ==========  ==========  ==========  ==========
Pin              Setup,      Hold,       Setup,      Hold,     
                 before      before      after       after     
===============  ==========  ==========  ==========  ==========
``tx_data[0]``   +0.125      +0.529      +0.085      +0.560
``tx_data[1]``   +0.344      +0.430      +0.368      +0.455
``tx_data[2]``   +0.188      +0.480      +0.383      +0.447
``tx_data[3]``   +0.361      +0.417      +0.412      +0.435
``tx_data[4]``   +0.108      +0.517      +0.291      +0.422
``tx_data[5]``   +0.287      +0.423      +0.601      +0.361
``tx_data[6]``   +0.269      +0.412      +0.520      +0.336
``tx_data[7]``   +0.379      +0.381      +0.680      +0.278
``tx_data[8]``   +0.309      +0.414      +0.313      +0.404
``tx_data[9]``   +0.274      +0.396      +0.351      +0.369
``tx_data[10]``  +0.375      +0.366      +0.430      +0.382
``tx_data[11]``  +0.280      +0.426      +0.473      +0.367
``tx_data[12]``  +0.084      +0.491      +0.332      +0.421
``tx_data[13]``  +0.249      +0.452      +0.634      +0.306
``tx_data[14]``  -0.054      +0.461      +0.391      +0.369
``tx_data[15]``  +0.053      +0.491      +0.338      +0.366
``tx_data[16]``  +0.221      +0.443      +0.551      +0.290
``tx_data[17]``  +0.398      +0.355      +0.665      +0.264
``tx_data[18]``  +0.405      +0.358      +0.663      +0.255
``tx_data[19]``  +0.381      +0.385      +0.708      +0.235
``tx_data[20]``  +0.049      +0.542      +0.153      +0.492
``tx_data[21]``  +0.156      +0.481      +0.399      +0.421
``tx_data[22]``  +0.168      +0.479      +0.519      +0.377
``tx_data[23]``  +0.221      +0.480      +0.410      +0.416
``tx_data[24]``  +0.075      +0.564      +0.109      +0.478
``tx_data[25]``  +0.189      +0.500      +0.602      +0.296
``tx_data[26]``  +0.198      +0.507      +0.772      +0.235
``tx_data[27]``  +0.169      +0.526      +0.609      +0.311
``tx_data[28]``  -0.011      +0.626      +0.182      +0.479
``tx_data[29]``  +0.148      +0.550      +0.611      +0.307
``tx_data[30]``  +0.146      +0.550      +0.634      +0.312
``tx_data[31]``  +0.063      +0.582      +0.401      +0.398
===============  ==========  ==========  ==========  ==========

The worst setup pins are ``tx_data[0]``, ``[24]``, ``[20]`` and ``[28]``.
Each carries the scan output mux (0.228 ns at slow), and the launch leaves
of ports 0 and 6 are the latest (0.144 and 0.137 ns after the forwarding
leaf). The worst hold pins are port 4's, whose leaf is within 0.03 ns of the
forwarding leaf at fast, and ``tx_data[26]``.

Other checks on this build, each on its own database:

==========================================  =============================================  ======
Check                                       Figure                                         Result
==========================================  =============================================  ======
``make -f flow/flow.mk clocks-check``       ``core_clk`` insertion 3.384 ns, ``tx_clk``    PASS
                                            2.781 ns; transmit pin registers within
                                            0.087 ns of their mean; 9 of 9 items
``make -f flow/flow.mk floorplan-check``    39 of 39 items; chains end on                  PASS
                                            ``tx_data[4p]`` through the scan output mux
``make -f flow/flow.mk sdc-check``          every mode reads, ``check_setup`` clean        PASS
``make -f flow/flow.mk scan-check``         8 chains out after exactly 2,064 or 2,063      PASS
                                            cycles on ``place.v``
shift hold after the tree                   +0.033 ns                                      PASS
``make -f flow/flow.mk ports-bad``          stops on an inverter planted ahead of the      PASS
                                            ``tx_clk_out`` pad
``make reset-x``                            0 of 125 control outputs unknown, among        PASS
                                            them ``tx_clk_out``
sign-off lock, design, bench, coverage,     12 runs pass; 99.76% of lines, 99.40% of       PASS
mutants (``-j 1``)                          branches; mutants 27 of 30 and 18 of 20
==========================================  =============================================  ======

The mutant survivors are 19, 27, 29, 91 and 108, none in the transmit path.
The sign-off run is in ``build/signoff/tx_clock``.

After merging main
------------------

c544e64 merges main into this change, with its balance of the gated
``core_clk`` branches and its placement and floorplan changes. It was
built again from the floorplan through the clock tree at three threads
(``FLOW_THREADS=3``), on the same synthesis:

::

    slow tx_data_setup: worst slack 0.148 ns, through 7 delay stages of 4.537 ns together
    slow tx_clk_out: rising edge at 6.761 ns, falling at 12.254 ns, high 5.493 ns and low 4.507 ns for a tx_clk of 50% duty
    slow launch register skew to the forwarding point: -0.009 to 0.129 ns
    fast tx_data_hold_falling: worst slack 0.197 ns, through 7 delay stages of 1.640 ns together
    fast tx_data_hold_rising: worst slack 0.499 ns, through 7 delay stages of 1.601 ns together
    fast tx_clk_out: rising edge at 3.023 ns, falling at 7.937 ns, high 4.914 ns and low 5.086 ns for a tx_clk of 50% duty

The worst setup pins are ``tx_data[9]``, ``[8]`` and ``[28]``, the worst hold
pins ``tx_data[19]`` and ``[18]``. Pad input slews are 0.076 to 0.099 ns at
slow. The forwarding driver hangs on ``clknet_4_11__leaf_tx_clk_forward_regs``,
143 um from its pad. ``core_clk`` registers keep +0.036 ns after the tree's
repair, and shift hold +0.038 ns. The clock check passes 9 of 10 items: the
transmit pin registers lie within 0.079 ns of their mean, and
``core_clk`` insertion fails at 3.544 ns against 3.5 ns, behind main's
balance cells.

fd3a2e3 merges main once more, with its internal-state checks, and was not
built. On it the sign-off lock, design and bench checks pass (``-j 3``,
12 runs, 7547 kcps), and ``tb/check_internal.py`` passes all 12 runs.

Open
----

* Setup at slow keeps +0.085 ns (+0.148 ns after the merge, with hold
  +0.197 ns), and the specification asks for 0.2 ns at sign-off. The scan output mux and the spread of the launch leaves take
  most of the window, and the same netlist read 0.06 ns apart on two
  placements. Ending each chain on the launch register of ``tx_data[4p]``
  would take the mux out of the path. It has not been tried.
* Nothing here was routed or extracted, and the sign-off timing of the
  transmit pins was not run in any mode, so the comparison with sign-off
  that the review asks for is still to be made.
* The gate-level simulation with timing and a pulse-width monitor on
  ``tx_clk_out`` across ``rst_n``, a transmit soft reset and the BIST were
  not written. The bench's transmit monitor takes ``tx_data`` on
  ``tx_clk_out`` without delays.
* The tree stage reports a worst hold slack of -3.556 ns, which is the
  transmit pins read with both corners loaded. The pin timing with one
  corner is the figure that counts.
* The tapped leaf is set to ``sg13g2_buf_16`` after the leaf sizing, since it
  also drives the wire to the pad driver.

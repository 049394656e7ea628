Scan insertion
==============

Runs: ``FLOW_THREADS=2 make -f flow/flow.mk place`` at 65476d3, which swaps
every flop for ``sg13g2_sdfrbpq_1`` after the floorplan and stitches the
chains after global placement. It is compared with two runs on the same
1260 x 3780 um core:

- the flow at 24f00e7, which swapped the flops in the floorplan stage and
  left each scan input closed on its own Q (unstitched);
- the flow at 65476d3 without scan, from scratch copies of ``grid.tcl`` and
  ``detail_place.tcl`` that read ``2_floorplan.odb`` and
  ``4_global_place.odb``, so that the flops stay ``sg13g2_dfrbpq_1``. The
  copies were not committed.

Timing is at the slow corner from the functional constraints, with ideal
clocks and placement parasitics, as in runs/README.rst.

Chains
------

``scan_stitch.rpt`` and ``scan_chains.txt`` of the stitched run:

::

    chain 0: 2007 flops, rx_data[0] to tx_data[0], 38.3 mm of scan wire
    chain 5: 2006 flops, rx_data[20] to tx_data[20], 40.6 mm of scan wire
    chain 7: 2006 flops, rx_data[28] to tx_data[28], 33.3 mm of scan wire
    lockup_latches 16
    held_flops 6

Chain p runs from the receive pad of ``rx_data[4p]`` through port p's
``rx_clk`` flops, a share of the ``core_clk`` flops dealt out from north to
south, and port p's ``tx_clk`` flops to the mux ahead of ``tx_data[4p]``. The
16,053 chained flops give five chains of 2007 and three of 2006. The scan
wire, measured from cell centres after global placement, is 299.6 mm in all,
about 19 um a flop.

Causes and fixes
----------------

The first stitched placement showed ``tx_data[28]`` at -7.46 ns, against
-4.3 ns after global placement. The scan output mux had a 4.7 ns output slew,
taken from its select pin::

    Net scan_en_core
     Total capacitance: 100.171-103.389
     Number of loads: 16872
    Driver pins
     u_pad_scan_en/p2c output (sg13g2_IOPadIn) (498, 4186)

``scan_en_core`` had never been buffered. The functional constraints hold
``scan_en`` at 0, and ``repair_design`` leaves a constant net alone, so the
pad drove every scan enable and clock gate test enable directly. This was
already so at 24f00e7. The stitch stage now repairs with that case lifted,
which adds 3,024 buffers (+0.8% area) at the Liberty fanout limit of 8.

The RTL has no test-mode bypass on its three reset synchronizers, whose
outputs are the asynchronous resets of the three domains. A zero shifted
through them would clear the flops behind them, so their six flops are held
out of the chains with SCD on their functional input. The stitch stage stops
if any other register output reaches a reset pin.

Results
-------

=====================================  ===========  ===========  ===========
Detailed placement                     No scan      Unstitched   Stitched
=====================================  ===========  ===========  ===========
Standard-cell area                     1.623 mm2    1.885 mm2    1.906 mm2
Flip-flop area                         0.787 mm2    1.020 mm2    1.020 mm2
Buffers                                14,511       17,188       19,922
Cells and SRAMs over the core          0.502        0.557        0.561
``core_clk`` registers, WNS            -0.102 ns    -0.508 ns    -0.581 ns
``core_clk`` registers, TNS            -0.4 ns      -30.3 ns     -24.0 ns
Failing ``core_clk`` endpoints         11           211          207
Legalized HPWL                         5.81 m       6.37 m       6.75 m
``tx_data[4p]``, worst setup           -3.568 ns    -3.914 ns    -4.547 ns
=====================================  ===========  ===========  ===========

After global placement the ``core_clk`` register WNS was -1.087 ns without
scan and -1.356 ns with scan flops (-1.318 ns in the 24f00e7 run from the
same inputs, so about 0.04 ns is run-to-run spread).

Scan costs 0.283 mm2 of cells (+17%): 0.233 mm2 for the scan flops (63.5
against 49.0 um2 each), 0.021 mm2 for the scan_en tree, lockup latches and
output muxes, and the rest in repair buffers. It costs about 0.48 ns of
register WNS, nearly all from the swap itself. The scan flop's setup on D is
0.13 ns longer and its clock-to-output 0.05 ns longer in the slow Liberty,
and the larger flops are placed more densely. The flow's WNS target of
-0.42 ns is therefore missed by the scan flops, not by the stitching.

The output mux adds 0.40 ns (A0 to X, slow corner) to ``tx_data[4p]``. The
transmit figures count from ideal clocks and are not real before the clock
tree. The mux belongs in the delay-line sizing of those four bits.

Shift mode on the stitched placement (``sdc_shift.log``, ideal clocks) has a
worst setup slack of 2.394 ns and a worst hold slack of -0.376 ns, on SRAM
data inputs as in the functional mode. Paths into the lockup latches have
19.05 ns of setup and 0.358 ns of hold.

The shift simulation (``make scan-check``, 9ac9258) shifted 2,519 cycles at
25 MHz through the placed netlist and every chain returned its pattern after
exactly its length, 513 or 514 bits compared a chain. ``make scan-check-bad``
moves one scan input of chain 5 past its neighbour and fails as it should::

    FAIL chain 5: the pattern came out after 2005 cycles, the map has 2006 flops
    SCAN FAIL: 1 of 8 chains broken

The early sign-off check on the stitched placement (``signoff run
signoff/csw_chip.toml --early build/flow/place.odb``) gave SIGNOFF PARTIAL
with lock, sdc, constrained and exceptions passing, and
``make floorplan-check`` passed all 39 items, the five scan chain items
among them.

Not checked
-----------

- Hold in shift mode after the clock tree. The functional constraints hold
  ``scan_en`` at 0, so hold repair in that mode does not see the scan paths.
  Hold repair has to run with the shift constraints as well.
- Capture. The simulation shifts only, and no ATPG was run.
- The crossings and equivalence checks of sign-off, which need the final
  netlist. ``[[inserted]]`` and the lockup latches' ``[[allow]]`` entry are in
  signoff/csw_chip.toml but have not been read by a run.
- The placed utilization of 0.561 lies above the old band of 0.51 to 0.56.
  The floorplan check now allows 0.01 more for the scan_en tree.

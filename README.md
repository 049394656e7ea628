# Tantalite-CSW

Tantalite-CSW is an eight-port multicast ATM cell switch on one chip in IHP
SG13G2 with 94 pads. Cells arrive on eight 4-bit receive ports at 100 MHz, are
stored in one 512x32 SRAM buffer per port, and are scheduled once per 1 us
slot of the 120 MHz core clock by a copy network and a Batcher sorter with
recirculation lanes. An 8x8 crossbar moves each granted copy to its transmit
port, where the header is replaced from the egress table and the HEC is
regenerated. The chip is configured over SPI.

<img src="runs/layout_place.png" alt="Placed chip: eight port buffers on the west beside a routing channel, tables at the ends of the centre column, pad ring" width="240">

## Targets and results

Figures are from the commit and run named in each row; runs/ has the records.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput at the transmit pins, full load | at least 7500 kcps | 7547 kcps | a3cd1b8, bench `test=workload` |
| Passes a slot under full load | 6 | 6.000 | a3cd1b8, bench `test=workload` |
| Uncontended pin latency | 1.1 to 3.4 us | 2.28 us (the run's cells) | a3cd1b8, bench `test=partial` |
| Bench runs | 12 runs, under 40 s together | 12 pass, 17.5 s | 7cf6b51, `make bench JOBS=2`, `runs/mutant_survivors.rst` |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.35% of branches | a3cd1b8, `runs/bench_time.rst` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (survivors 19, 27, 29, 91, 107) | 7cf6b51, `make mutants JOBS=2`, `runs/mutant_survivors.rst` |
| Second-review faults | each caught | 3 of 3 caught | a3cd1b8, `[[fault]]` entries |
| Protocol models | pass, under 5 min each | pass: 17 s and 73 s | `make model`, `models/README.rst` |
| Cells | about 32,000 (locked plan 64,000, bar 96,000) | 78,526 synthesized (16,403 flip-flops); first synthesis 110,862 | 3931d32, sign-off `size`; af53276, `runs/first_synthesis.rst` |
| Recirculation lanes | 4 to 8, nearest the planned size | 4 | 8a90747, bench at 4 and 8 lanes |
| Core outline | 3:1 at 52% | 1310 x 3810 um: 3:1 at 52% plus a 40 um routing channel along the west edge | 61a824d, `make place`, `runs/routing_second_pass.rst` |
| Die | pad-limited | 2030 x 4532 um, core-limited (open) | 61a824d, `make place`, `runs/routing_second_pass.rst` |
| Placed setup, `core_clk` registers, slow corner | no worse than -0.42 ns | -0.028 ns, 1 endpoint failing | 3931d32 with the channel, `runs/routing_second_pass.rst` |
| Receive data setup, placed | met | +0.797 ns | 3931d32 with the channel, `runs/routing_second_pass.rst` |
| Early sign-off on the placed database | PARTIAL with nothing failing | PARTIAL, lock, sdc, constrained and exceptions pass | 955bc56, CI steps in a clean clone |
| Flip-flops behind clock gates | at least 90% | 97.2% (15,944 of 16,411) in the synthesized netlist | bdba7be, `make gating-check`, `runs/power_idle.rst` |
| Scan chains | 8, balanced to one flop, shift at 25 MHz | 8 chains of 2049 and 2050 flops (floorplan check at 955bc56); each shifted out after exactly its length at 65476d3 | `make floorplan-check`, `make scan-check`, `runs/scan_insertion.rst` |
| No control output unknown after reset | none | 0 of 125 | bdba7be, `make reset-x`, `runs/power_idle.rst` |
| Idle standard-cell power | at most 15% of full load | 15.1% (4.99 of 32.98 mW, placed, ideal clocks): missed | bdba7be, `make power`, `runs/power_idle.rst` |
| 25% unicast standard-cell power | at most 40% of full load | 46.3% (15.27 of 32.98 mW, placed, ideal clocks): missed | bdba7be, `make power`, `runs/power_idle.rst` |
| Static IR drop | 1.6% at full load, 2% at 1.25 times | 0.98% and 1.23% (placed) | eab8464, `make ir`, `runs/checks_placed.rst` |
| Clock insertion delay | at most 3.5 ns | 3.719 ns for `core_clk`, 2.921 ns `rx_clk`, 2.554 ns `tx_clk`, slow corner, placement parasitics: missed | 61a824d, `make -f flow/flow.mk clocks-check`, `runs/routing_second_pass.rst` |
| Transmit data at the pins, slow and fast | 4.0 ns setup budget, falling-data hold | setup -0.084 ns, hold +0.339 ns (four delay stages, global-route database, placement parasitics) | ee483b7, `make -f flow/flow.mk ports`, `runs/routing_second_pass.rst` |
| Receive data hold at the pins | met at slow and fast | +1.357 ns slow, +1.001 ns fast | ee483b7, same run |
| Global routing | no overflow | 0 overflowing edges | 61a824d, `runs/routing_second_pass.rst` |
| Setup after global routing, `core_clk` | met | -1.132 ns, 131 endpoints | ee483b7, `runs/routing_second_pass.rst` |
| Detailed routing, GDS, sign-off | as specified | not finished: see Status | |

## Status

The RTL of every unit is written at full size and passes all twelve bench
runs with 99.8% line coverage; the protocol models pass. The second layout
pass took the RTL of 1c73418 through scan insertion, the clock trees, the
shift-mode hold repair and global routing with no overflow, and its detailed
routing was still converging when this was written: its eleventh round was
at 315 violations, down from 133,658 after the first
(`runs/routing_second_pass.rst`). No routed, filled and sealed GDS has come
out yet, so the full sign-off has not run on one. **The design is not signed
off.**

The RTL has changed since that layout: the power changes (`runs/power_idle.rst`)
came after it, so the next layout pass starts again from synthesis.

Open, with the reason:

- Detailed routing, fill, seal ring, GDS and the full sign-off of the second
  pass have not finished. The sign-off checks that read only the database,
  run on the global-route database, found the egress table clocked from the
  ungated tree (equiv and rtl fail; `flow/cts.tcl` is fixed at 1c73418, after
  that layout), no crossing entries (now listed, and the check passes) and
  unconnected supplies of the repair diodes (fixed in the flow).
- Timing. On the global routes `core_clk` setup is -1.132 ns on 131
  endpoints, and functional hold fails on 2,220 endpoints by up to 0.696 ns,
  where the placement estimate shows none. Hold repair on the global routes
  did not finish a first pass in 25 minutes. There is no post-route repair
  stage yet. Transmit data misses setup at the pins by 0.084 ns with four
  delay stages.
- Clock insertion delay. `core_clk` reaches its latest registers at 3.719 ns
  against 3.5 ns.
- Power. Idle and 25% unicast standard-cell power are 15.1% and 46.3% of
  full load against 15% and 40% (`signoff/pending`), measured at placement
  with ideal clocks. Idle power is now the line logic that must run on idle
  cells, and at 25% unicast the switch units and the ports that hold a cell
  keep running. With these changes placed `core_clk` setup reads -0.55 ns,
  the transmit pins lose about 1 ns, and the tree stage inserts 10,391 hold
  buffers where the second pass needed 3,203 (third pass,
  `runs/routing_second_pass.rst`).
- Scan. Shift-mode hold is repaired with the shift constraints alone (1,078
  buffers), with hold cut on the line crossings and the receive nibble
  registers' D pins, which scan flops do not capture in shift. The reset
  synchronizers stay off the chains because the RTL has no test-mode reset
  bypass.
- Size. The chip synthesizes to about 78,500 cells, over twice the plan's
  estimate of 32,000, though under the locked bar of 96,000.
- Die. At 52% utilization and 3:1 the core no longer fits the pad ring of a
  4.0 mm die, so the die is grown around the core and is not pad-limited as
  the requirements assume.
- Verification. The Murphi counterexamples C1 and C2 and the second
  review's cases 1 and 3 cannot be aimed at from the pins: the bench phases
  for them pass with the faulty variants too (`doc/design_review.rst`). Five
  mutants survive: three change nothing at the pins and two need a pass
  that the rotation decides (`runs/mutant_survivors.rst`).
- RTL freeze. The RTL is not frozen: the power and transmit timing figures
  above still call for RTL changes.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command:
every check of the design is its verdict), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout with its Python module, Python 3, and
`rumur` for the protocol models (`apt-get install rumur`). The IHP SG13G2 kit
is read from `$PDK_ROOT/ihp-sg13g2` and the flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off lock, design, bench and mutants; the flow through placement; the early sign-off check; the floorplan check and its bad case |
| `make bench` | sign-off lock, design and bench on the RTL |
| `make model` | the Murphi models of the scheduling protocol |
| `make place` | synthesis, floorplan, grid and placement into `build/flow/` |
| `make -f flow/flow.mk cts global_route final gds` | clock trees, global and detailed routing with fill, and the streamed GDS with seal ring and metal fill, each stage from the one before (`runs/routing_first_pass.rst` says how far they have run) |
| `make signoff` | the flow to the GDS, then every own check and the whole sign-off (hours, outside CI) |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make gating-check` | the share of flip-flops behind clock gates in the synthesized netlist, which must be at least 90% (`make gating-check-bad` shows it failing on a netlist with 60%) |
| `make scan-check` | scan shift simulation of every chain on the placed netlist (`make scan-check-bad` shows it failing on a broken chain) |
| `make reset-x`, `make power`, `make ir` | the project's own checks beside sign-off: no unknown control output after reset, power ratios of the three workloads, IR-drop maps (`doc/checks.rst`; each has a `-bad` target that shows it failing) |

`build/` is a link to a cache folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review table (`design_review.rst`), integration notes (`integration.rst`), the own checks (`checks.rst`) |
| `rtl/` | the RTL, one module per file; `csw_chip` is the top with its pad ring |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `models/` | the Murphi models |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | the sign-off configuration, the locked limits and open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |

# Tantalite-CSW

Tantalite-CSW is an eight-port multicast ATM cell switch on one chip in IHP
SG13G2 with 94 pads. Cells arrive on eight 4-bit receive ports at 100 MHz, are
stored in one 512x32 SRAM buffer per port, and are scheduled once per 1 us
slot of the 120 MHz core clock by a copy network and a Batcher sorter with
recirculation lanes. An 8x8 crossbar moves each granted copy to its transmit
port, where the header is replaced from the egress table and the HEC is
regenerated. The chip is configured over SPI.

<img src="runs/layout_place.png" alt="Placed chip: eight port buffers on the west, tables at the ends of the centre column, pad ring" width="240">

## Targets and results

Figures are from the commit and run named in each row; runs/ has the records.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput at the transmit pins, full load | at least 7500 kcps | 7547 kcps | a3cd1b8, bench `test=workload` |
| Passes a slot under full load | 6 | 6.000 | a3cd1b8, bench `test=workload` |
| Uncontended pin latency | 1.1 to 3.4 us | 2.28 us (the run's cells) | a3cd1b8, bench `test=partial` |
| Bench runs | 12 runs, under 40 s together | 12 pass, 36 to 39 s | a3cd1b8, `runs/bench_time.rst` |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.35% of branches | a3cd1b8, `runs/bench_time.rst` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 (survivors 14, 19, 27, 29, 91, 103, 107) | bdba7be, `make mutants JOBS=3`, `runs/power_idle.rst` |
| Second-review faults | each caught | 3 of 3 caught | a3cd1b8, `[[fault]]` entries |
| Protocol models | pass, under 5 min each | pass: 17 s and 73 s | `make model`, `models/README.rst` |
| Cells | about 32,000 (locked plan 64,000, bar 96,000) | 78,402 synthesized (16,403 flip-flops); first synthesis 110,862 | abf389d, `runs/clock_gating.rst`; af53276, `runs/first_synthesis.rst` |
| Recirculation lanes | 4 to 8, nearest the planned size | 4 | 8a90747, bench at 4 and 8 lanes |
| Core outline | 3:1 at 52% | 1260 x 3780 um, 0.520 at the floorplan | e51382a, `make place` (derivation in `runs/floorplan.rst`) |
| Die | pad-limited | 1980 x 4500 um, core-limited (open) | e51382a, `make place` (derivation in `runs/floorplan.rst`) |
| Placed setup, `core_clk` registers, slow corner | no worse than -0.42 ns | -0.086 ns, 33 endpoints failing | 955bc56, `runs/placement_slew_repair.rst` |
| Receive data setup, placed | met | +0.703 ns | 955bc56, `runs/placement_slew_repair.rst` |
| Early sign-off on the placed database | PARTIAL with nothing failing | PARTIAL, lock, sdc, constrained and exceptions pass | 955bc56, CI steps in a clean clone |
| Flip-flops behind clock gates | at least 90% | 97.2% (15,944 of 16,411) in the synthesized netlist | bdba7be, `make gating-check`, `runs/power_idle.rst` |
| Scan chains | 8, balanced to one flop, shift at 25 MHz | 8 chains of 2049 and 2050 flops (floorplan check at 955bc56); each shifted out after exactly its length at 65476d3 | `make floorplan-check`, `make scan-check`, `runs/scan_insertion.rst` |
| No control output unknown after reset | none | 0 of 125 | bdba7be, `make reset-x`, `runs/power_idle.rst` |
| Idle standard-cell power | at most 15% of full load | 15.1% (4.99 of 32.98 mW, placed, ideal clocks): missed | bdba7be, `make power`, `runs/power_idle.rst` |
| 25% unicast standard-cell power | at most 40% of full load | 46.3% (15.27 of 32.98 mW, placed, ideal clocks): missed | bdba7be, `make power`, `runs/power_idle.rst` |
| Static IR drop | 1.6% at full load, 2% at 1.25 times | 0.98% and 1.23% (placed) | eab8464, `make ir`, `runs/checks_placed.rst` |
| Clock insertion delay | at most 3.5 ns | 3.54 ns for `core_clk` at the slow corner, placement parasitics | 24f00e7 placement, `runs/clock_tree.rst` |
| Transmit and receive interface timing, hold, routing, GDS, sign-off | as specified | not yet met or not yet run: see Status | |

## Status

The RTL of every unit is written at full size and passes all twelve bench
runs with 99.8% line coverage; the protocol models pass; the flow takes the
chip through scan insertion and detailed placement, and CI holds it to its
constraints, floorplan and scan targets. Clock tree, routing and stream
scripts exist and have been run on earlier placements, but no routed, filled
and sealed GDS has come out of them yet, so the full sign-off has not been
run. **The design is not signed off.**

Open, with the reason:

- Routing. Global routing of the chip overflowed with the routing-layer
  adjustments first chosen (0.65 on Metal2), because the stacked port
  buffers on the west leave no vertical tracks over them. With 0.3, 0.25,
  0.1 and 0.1 it left 37 overflows, and the incremental router used by
  antenna and timing repair then stops on them (`runs/routing_first_pass.rst`).
- Power. Idle and 25% unicast standard-cell power are 15.1% and 46.3% of
  full load against 15% and 40% (`signoff/pending`). Idle power is now the
  line logic that must run on idle cells, and at 25% unicast the switch
  units and the ports that hold a cell keep running
  (`runs/power_idle.rst`).
- Transmit data timing. The seven-stage transmit delay chain costs about
  5 ns at the slow corner, which misses the 4.0 ns output budget by about
  2 ns once the forwarded clock has its tree (`runs/clock_tree.rst`).
- Size. The chip synthesizes to about 78,000 cells, over twice the plan's
  estimate of 32,000, though under the locked bar of 96,000. The
  specification's Size section gives the breakdown.
- Die. At 52% utilization and 3:1 the core no longer fits the pad ring of a
  4.0 mm die, so the die is grown around the core and is not pad-limited as
  the requirements assume.
- Scan. Hold in shift mode has not been repaired or checked after a clock
  tree, and the reset synchronizers stay off the chains because the RTL has
  no test-mode reset bypass.
- Verification. The Murphi counterexamples C1 and C2 and the second
  review's cases 1 and 3 cannot be aimed at from the pins: the bench phases
  for them pass with the faulty variants too (`doc/design_review.rst`). Four
  mutant survivors are listed in `runs/bench_time.rst`.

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

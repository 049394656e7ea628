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
| Throughput at the transmit pins, full load | at least 7500 kcps | 7547 kcps | e51382a, bench `test=workload` |
| Passes a slot under full load | 6 | 6.000 | e51382a, bench `test=workload` |
| Uncontended pin latency | 1.1 to 3.4 us | 2.28 us (the run's cells) | e51382a, bench `test=partial` |
| Bench runs | 12 runs, under 40 s together | 12 pass, 30.4 s | ff321db, `runs/bench_and_mutants.rst` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 (73f4220); bars passed again with the same four survivors at 5c7c6b3 | `runs/bench_and_mutants.rst` |
| Protocol models | pass, under 5 min each | pass: 17 s and 73 s | `make model`, `models/README.rst` |
| Cells | about 32,000 (locked plan 64,000, bar 96,000) | 77,142 synthesized (16,387 flip-flops); first synthesis 110,862 | dcbf2e2 flow synthesis; af53276, `runs/first_synthesis.rst` |
| Recirculation lanes | 4 to 8, nearest the planned size | 4 | 8a90747, bench at 4 and 8 lanes |
| Core outline | 3:1 at 52% | 1260 x 3780 um, 0.520 at the floorplan | e51382a, `make place` (derivation in `runs/floorplan.rst`) |
| Die | pad-limited | 1980 x 4500 um, core-limited (open) | e51382a, `make place` (derivation in `runs/floorplan.rst`) |
| Placed setup, `core_clk` registers, slow corner | no worse than -0.42 ns | -0.157 ns, 8 endpoints failing, all from the transmit ports' reset handshake | dcbf2e2, `runs/rtl_timing.rst` |
| Receive data setup, placed | met | +0.824 ns | e51382a, `runs/placement_closure.rst` |
| Early sign-off on the placed database | PARTIAL with nothing failing | PARTIAL, lock, sdc, constrained and exceptions pass | 90edcb9, CI run |
| Flip-flops behind clock gates | at least 90% | 92.1% (15,104 of 16,403) in the synthesized netlist | abf389d, `make gating-check`, `runs/clock_gating.rst` |
| Scan chains | 8, balanced to one flop, shift at 25 MHz | 8 chains of 2006 and 2007 flops, each shifts out after exactly its length | 65476d3, `make scan-check`, `runs/scan_insertion.rst` |
| Transmit data timing, hold, clock tree, routing, IR drop, power | as specified | not run yet | |

## Status

The RTL of every unit is written at full size and passes all twelve bench
runs; the protocol models pass; the flow takes the chip through detailed
placement, and CI holds it to its constraints and floorplan. The design is
not signed off: only the lock, design, bench and mutant checks and the early
check have been run.

Open, with the reason:

- Size. The chip synthesizes to about 76,000 cells, over twice the plan's
  estimate of 32,000, though under the locked bar of 96,000. The
  specification's Size section gives the breakdown.
- Die. At 52% utilization and 3:1 the core no longer fits the pad ring of a
  4.0 mm die, so the die is grown around the core and is not pad-limited as
  the requirements assume.
- Placed setup meets the -0.42 ns target but is not yet positive: -0.157 ns
  in the last run, on paths from the transmit ports' reset acknowledge
  through the out-of-service flag into the SRAM addresses and the trap
  (runs/rtl_timing.rst).
- Clock gating reaches 92.1% in the synthesized netlist, but the placed
  timing of the new enables has not been run (runs/clock_gating.rst).
- Transmit data timing needs the clock tree: before it, the forwarded clock
  has no latency and the transmit outputs show -4.2 ns that is not real. The
  delay chains are sized in the specification but not yet proved.
- Scan flops cost about 0.48 ns of placed register slack: -0.10 ns without
  them and -0.58 ns with the chains stitched (runs/scan_insertion.rst). Hold
  in shift mode has not been repaired or checked after a clock tree, and the
  reset synchronizers stay off the chains because the RTL has no test-mode
  reset bypass.
- The Murphi counterexamples C1 and C2 cannot be aimed at from the pins; the
  models cover them, and four mutant survivors are listed in
  `runs/bench_and_mutants.rst`.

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
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make gating-check` | the share of flip-flops behind clock gates in the synthesized netlist, which must be at least 90% (`make gating-check-bad` shows it failing on a netlist with 60%) |
| `make scan-check` | scan shift simulation of every chain on the placed netlist (`make scan-check-bad` shows it failing on a broken chain) |

`build/` is a link to a cache folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the specification (`spec.rst`), the interface (`interface.rst`), the design review table (`design_review.rst`) |
| `rtl/` | the RTL, one module per file; `csw_chip` is the top with its pad ring |
| `tb/` | the self-checking testbench and its open items (`tb/pending`) |
| `model/` | the reference model and the generator of `tests/cases/` |
| `models/` | the Murphi models |
| `constraints/` | SDC for the `func`, `shift` and `bist` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | the sign-off configuration, the locked limits and open items (`signoff/pending`) |
| `runs/` | the table of runs and a record of each run that decided something |

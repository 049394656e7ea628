# Tantalite-CSW

Tantalite-CSW is an eight-port multicast ATM cell switch on one chip in IHP
SG13G2 with 94 pads. Cells arrive on eight 4-bit receive ports at 100 MHz, are
stored in one 512x32 SRAM buffer per port, and are scheduled once per 1 us
slot of the 120 MHz core clock by a copy network and a Batcher sorter with
recirculation lanes. An 8x8 crossbar moves each granted copy to its transmit
port, where the header is replaced from the egress table and the HEC is
regenerated. The chip is configured over SPI.

<img src="runs/layout_route_eleventh.png" alt="Routed and repaired chip, eleventh pass: eight port buffers on the west beside a routing channel, tables at the ends of the centre column, pad ring" width="240">

## Targets and results

Figures are from the commit and run named in each row; runs/ has the records.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Throughput at the transmit pins, full load | at least 7500 kcps | 7547 kcps | a3cd1b8, bench `test=workload` |
| Passes a slot under full load | 6 | 6.000 | a3cd1b8, bench `test=workload` |
| Uncontended pin latency | 1.1 to 3.4 us | 2.28 us (the run's cells) | a3cd1b8, bench `test=partial` |
| Bench runs | 12 runs, under 40 s together | 12 pass, 30.0 s | 169d481, `make bench JOBS=3`, `runs/mutant_survivors.rst` |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.40% of branches | ebb024f, `signoff run --only lock,design,bench,coverage,mutants`, `runs/internal_checks.rst` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 (survivors 20, 28 and 108 by number at 169d481); 27 of 30 and 19 of 20 before the transmit reset steps | 169d481, `make mutants JOBS=3`, `runs/mutant_survivors.rst`; e3dd9c0, `runs/rtl_lookup_arbitration.rst` |
| Planted faults | each caught | 12 of 12 caught: four by the bench runs (three of the second review's cases and the concentrator fault, survivor 29, on the rebuilt lane rounds) and eight by the internal-state checks (among them the model's counterexamples C1 and C2, an SRAM enabled without an access, survivors 11, 27 and 91, and lane rounds that miss the concentrator case) | 169d481, `signoff run --only lock,design,bench,faults`, `runs/bench_lane_rounds.rst` |
| Protocol models | pass, under 5 min each | pass: 17 s and 73 s | `make model`, `models/README.rst` |
| Cells | about 32,000 (locked plan 64,000, bar 96,000) | 80,676 synthesized (16,568 flip-flops, 882 clock gates); first synthesis 110,862 | 1cafa29, `make units` on the eleventh pass, `doc/spec.rst` Size; af53276, `runs/first_synthesis.rst` |
| Recirculation lanes | 4 to 8, nearest the planned size | 4 | 8a90747, bench at 4 and 8 lanes |
| Core outline | 3:1 at 52%, frozen at RTL freeze | 2729 sites by 1008 rows (1309.92 x 3810.24 um) with a 40 um routing channel along the west edge; 0.565 of the core on the repaired eleventh pass | 26be1f4, `make signoff` (floorplan-check), `runs/routing_eleventh_pass.rst` |
| Die area | at most 9,200,000 um2; pad-limited | 2030 x 4532 um, 9,199,960 um2 (met); core-limited, the pad ring alone needs 1680 x 4000 um (open) | eighth pass, sign-off `goals` figure, `runs/routing_eighth_pass.rst` |
| Placed setup, `core_clk` registers, slow corner | no worse than -0.42 ns | -0.028 ns, 1 endpoint failing | 3931d32 with the channel, `runs/routing_second_pass.rst` |
| Receive data setup, placed | met | +0.797 ns | 3931d32 with the channel, `runs/routing_second_pass.rst` |
| Early sign-off on the placed database | PARTIAL with nothing failing | PARTIAL, lock, sdc, constrained and exceptions pass | 955bc56, CI steps in a clean clone |
| Flip-flops behind clock gates | at least 90% | 97.5% (16,153 of 16,568) in the synthesized netlist | 26be1f4, `make signoff` (gating-check), `runs/routing_eleventh_pass.rst` |
| Scan chains | 8, balanced to one flop, shift at 25 MHz | 8 chains of 2071 flops with the reset synchronizers on them, each shifted out after exactly its length on the placed netlist | 26be1f4, `make signoff` (floorplan-check, scan-check), `runs/routing_eleventh_pass.rst` |
| No control output unknown after reset | none | pass | 26be1f4, `make signoff` (reset-x) |
| Idle standard-cell power | at most 15% of full load | routed and repaired eleventh pass: 22.3% (12.541 of 56.159 mW, 8.415 mW of it in the clock network): missed; tenth pass 22.4%, eighth pass (without the clock-gating changes) 24.7% | 26be1f4, `make signoff` (power) on `final.odb`, `runs/routing_eleventh_pass.rst` |
| 25% unicast standard-cell power | at most 40% of full load | eleventh pass: 49.8% (27.992 mW, 16.743 mW clock network): missed; tenth 49.9%, eighth 58.9% | same run |
| Static IR drop | 1.6% at full load, 2% at 1.25 times | eleventh pass: VDD 1.05% and 1.31%, VSS 0.97% and 1.22% | 26be1f4, `make signoff` (ir) on `final.odb`, `runs/routing_eleventh_pass.rst` |
| Clock insertion delay | at most 3.5 ns | routed and repaired eleventh pass, sign-off SPEF: `core_clk` 5.373 ns (missed), `tx_clk` 3.531 ns (missed), `rx_clk` 3.387 ns; 3.377 ns at the tree. A trunk rule of three times the width took the latest ungated pin from 4.585 to 3.464 ns on the global routes and is not yet in the flow | 26be1f4, `scripts/check_clocks.tcl` with the record run's SPEF, `runs/routing_eleventh_pass.rst`; `runs/clock_trunk_trials.rst` |
| Transmit data at the pins, slow and fast | 4.0 ns setup budget, falling-data hold, 0.2 ns kept on each side at sign-off | eleventh pass with `tx_clk_out` forwarded from the transmit tree, sign-off SPEF: setup +0.192 ns at slow and falling hold +0.098 ns at fast (both under 0.2 ns), rising hold +0.400 ns | 26be1f4, `make -f flow/flow.mk ports` with the record run's SPEF, `runs/routing_eleventh_pass.rst`; `runs/transmit_clock_forwarding.rst` |
| Receive data hold at the pins | met at slow and fast | eleventh pass: +0.211 ns slow, +0.445 ns fast | 26be1f4, same run |
| Global routing | no overflow | eleventh pass: 0 overflowing edges in 522 s, Metal2 47.3%, Metal5 13.1% (the tenth pass's figures exactly) | 1cafa29, `runs/routing_eleventh_pass.rst` |
| Setup after global routing, `core_clk` | met | eleventh pass: -0.731 ns on 35 register endpoints, at the lookup unit's VCI select | 1cafa29, `runs/routing_eleventh_pass.rst` |
| Detailed routing | no violation, within about 90 minutes | eleventh pass: 337 violations after the first call (63 min at 11 threads), 75 after the antenna round (19 min), 143 after a plain call (15 min); the repair stage, which spreads the cells beside them, routed to 0 violations and 0 antenna nets | fc24254 and 26be1f4, `runs/routing_eleventh_pass.rst` |
| Full sign-off on the GDS | SIGNOFF PASS | not signed off. Routed and repaired eleventh pass: routing and antenna pass for the first time, with equiv, bench, coverage, crossings, grid, macros, power, constraints and the others; slack (setup -4.615 ns on 3,417 endpoints, hold -1.071 ns at fast), electrical and clocks open; decks not finished in the session | 26be1f4, `signoff run --record` and `make signoff`, `runs/routing_eleventh_pass.rst` |

## Status

The RTL of every unit is written at full size and passes all twelve bench
runs with 99.8% line coverage, and the internal-state checks bound into it
pass. **The design is not signed off.** Release 1.0 hands over the
eleventh layout pass as it stands, with every open item below.

The eleventh pass (`runs/routing_eleventh_pass.rst`) rebuilt the frozen
RTL with the lookup change (aeba3e3) from synthesis in a fresh checkout and
repeated the tenth pass's figures exactly up to the first call of
detailed routing. The routing stage now runs its antenna round straight
after that call, and left 143 violations in three 50 um tiles of the
centre column, where wide AND-OR cells crowd their pins. The repair stage
spreads the cells beside those violations and now places its antenna
diodes itself, since `repair_antennas` after its congested incremental
routing left guides that the router refused. It took the database to 0
routing violations and 0 antenna nets, so routing and antennas pass at
sign-off for the first time, together with equivalence, gate-level
simulation, crossings, the grid, power, IR and the constraints. The
kit's density deck finds a single 800 um window under 25%, on Metal5, where
the eighth pass had fourteen on Metal2 and Metal3. The repair stage's new routes in the congested
tiles are long, however, and sign-off's extraction of them puts setup at
-4.615 ns, where the stage's own estimate had read -1.473 ns. Trials on
the global routes found that a wide-wire rule on the ungated tree's trunk
nets takes the latest of its clock pins from 4.585 to 3.464 ns
(`runs/clock_trunk_trials.rst`).

Earlier passes are recorded in `runs/`: the eighth pass first routed to
zero violations within the target time (`runs/routing_eighth_pass.rst`),
the RTL changes after it have their records and reviews
(`doc/design_review.rst`), and the tenth pass took the lookup change
through routing (`runs/routing_tenth_pass.rst`). The RTL was frozen at
bdba7be, and every change since has its reason from a report or a review,
recorded in `runs/`.

Open, with the reason:

- Timing. On the repaired eleventh pass `core_clk` setup misses by 4.615 ns
  on 3,417 endpoints, worst through a `nand4_1` whose output net the
  repair stage routed at 288 fF. Hold misses by 1.071 ns at fast on 231
  endpoints and recovery by 1.612 ns at slow from the core reset
  synchronizer. The ungated tree's trunks still clock its registers up to
  about 2 ns after the gated ones. The next step is a second repair on the
  repaired database's own extraction, and the trunk rule in the tree stage.
- Electrical. 226 pins over their slew and 74 over their capacitance at
  slow, mostly on the nets that the repair stage routed again.
- Clocks. `core_clk` insertion is 5.373 ns and `tx_clk` 3.531 ns against
  3.5 ns; 62 clock pins see more than 150 ps of slew at typical, and the
  receive pin registers spread 0.600 ns against 0.5 ns.
- Power. Idle and 25% unicast are 22.3% and 49.8% of full load against 15%
  and 40%; the clock network takes 26.2 of the 56.2 mW of full-load
  standard-cell power.
- Transmit pins. Setup keeps +0.192 ns and the falling-data hold
  +0.098 ns, under the 0.2 ns that the specification asks at sign-off.
- Layout decks. On the eleventh pass's GDS the density deck finds one
  Metal5 window at 24.642% against 25% (the polygon fill covers Metal2 and
  Metal3 only). The other DRC rule sets and LVS had not finished when the
  session closed; LVS last passed on the eighth pass's GDS.
- Release. No `signoff run --release` has been made and there is no `v1.0`
  tag: the release run has to follow the record run (`runs/signoff.csv`,
  recorded at 26be1f4 if its run finished), and it could not be started in
  this session.
- Flow. The release database was made in steps (runs/routing_eleventh_pass.rst),
  not by one `make signoff` from a clean checkout: the routing stage was
  run on from its saved first call and its end by hand, and the repair
  stage ran by `make -f flow/flow.mk eco` on parasitics from a sign-off run
  of its own. `make signoff` then made the GDS and ran every check. The
  own clock check in `make signoff` reads the tree stage's database, so its
  pass does not speak for the routed clocks; the routed figures above come
  from the same script with the sign-off SPEF.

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
| `bash .ci/run` | the test command: sign-off lock, design, bench, coverage and mutants; the internal-state checks; the transmit monitor and its bad case; the flow through placement; the early sign-off check; the floorplan check and its bad case |
| `make bench` | sign-off lock, design and bench on the RTL |
| `make model` | the Murphi models of the scheduling protocol |
| `make place` | synthesis, floorplan, grid and placement into `build/flow/` |
| `make -f flow/flow.mk cts global_route final gds` | clock trees, global and detailed routing with fill, and the streamed GDS with seal ring and metal fill, each stage from the one before (`runs/routing_third_pass.rst` says how far they have run; `FLOW_ANTENNA_ROUNDS=0` leaves antennas to the repair stage) |
| `make -f flow/flow.mk eco` | timing and antenna repair on the routed database with the parasitics of a sign-off run (`ECO_SPEF_DIR`, default `build/signoff/full/parasitics`); it writes the final database again |
| `make signoff` | the flow to the GDS, then every own check and the whole sign-off (hours, outside CI) |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | the placed design against the floorplan and scan targets |
| `make gating-check` | the share of flip-flops behind clock gates in the synthesized netlist, which must be at least 90% (`make gating-check-bad` shows it failing on a netlist with 60%) |
| `make scan-check` | scan shift simulation of every chain on the placed netlist (`make scan-check-bad` shows it failing on a broken chain) |
| `make internal-check` | the bench runs again with the checks bound inside the RTL: SRAM enables and their use, the defer rule, start port, open mask, port clock gate and grant slot (`runs/internal_checks.rst`) |
| `make routing-check` | no signal wire or via above Metal5 on the routed database (`make routing-check-bad` shows it failing on a planted TopMetal1 wire) |
| `make handoff` | the hand-off views of the final database into `build/handoff/` (`flow/handoff.mk`) |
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

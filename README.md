# Tantalite-CSW

Tantalite-CSW is an eight-port multicast ATM cell switch on one chip in IHP
SG13G2 with 94 pads. Cells arrive on eight 4-bit receive ports at 100 MHz, are
stored in one 512x32 SRAM buffer per port, and are scheduled once per 1 us
slot of the 120 MHz core clock by a copy network and a Batcher sorter with
recirculation lanes. An 8x8 crossbar moves each granted copy to its transmit
port, where the header is replaced from the egress table and the HEC is
regenerated. The chip is configured over SPI.

<img src="runs/layout_route_tenth.png" alt="Routed chip, tenth pass: eight port buffers on the west beside a routing channel, tables at the ends of the centre column, pad ring" width="240">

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
| Cells | about 32,000 (locked plan 64,000, bar 96,000) | 78,526 synthesized (16,403 flip-flops); first synthesis 110,862 | 3931d32, sign-off `size`; af53276, `runs/first_synthesis.rst` |
| Recirculation lanes | 4 to 8, nearest the planned size | 4 | 8a90747, bench at 4 and 8 lanes |
| Core outline | 3:1 at 52%, frozen at RTL freeze | 2729 sites by 1008 rows (1309.92 x 3810.24 um) with a 40 um routing channel along the west edge; 0.560 of the core after placement | eighth pass, `make -f flow/flow.mk floorplan-check`, `runs/routing_eighth_pass.rst` |
| Die area | at most 9,200,000 um2; pad-limited | 2030 x 4532 um, 9,199,960 um2 (met); core-limited, the pad ring alone needs 1680 x 4000 um (open) | eighth pass, sign-off `goals` figure, `runs/routing_eighth_pass.rst` |
| Placed setup, `core_clk` registers, slow corner | no worse than -0.42 ns | -0.028 ns, 1 endpoint failing | 3931d32 with the channel, `runs/routing_second_pass.rst` |
| Receive data setup, placed | met | +0.797 ns | 3931d32 with the channel, `runs/routing_second_pass.rst` |
| Early sign-off on the placed database | PARTIAL with nothing failing | PARTIAL, lock, sdc, constrained and exceptions pass | 955bc56, CI steps in a clean clone |
| Flip-flops behind clock gates | at least 90% | 97.2% (15,944 of 16,411) in the synthesized netlist | bdba7be, `make gating-check`, `runs/power_idle.rst` |
| Scan chains | 8, balanced to one flop, shift at 25 MHz | with the reset synchronizers on them, 8 chains of 2067 and 2066 flops, each shifted out after exactly its length at placement; on the routed eighth pass (synchronizers off the chains) 2064 and 2063 | 14175bc, `runs/rtl_reset_bypass.rst`; eighth pass, `scan_shift.py` on `final.v`, `runs/routing_eighth_pass.rst` |
| No control output unknown after reset | none | 0 of 125 | bdba7be, `make reset-x`, `runs/power_idle.rst` |
| Idle standard-cell power | at most 15% of full load | routed tenth pass before its repair stage: 22.4% (12.475 of 55.727 mW, 8.391 mW of it in the clock network): missed; routed eighth pass (RTL without the clock-gating changes): 24.7% | tenth pass, `scripts/check_power.py` on `final.odb`, `runs/routing_tenth_pass.rst`; eighth pass, `runs/routing_eighth_pass.rst` |
| 25% unicast standard-cell power | at most 40% of full load | routed tenth pass: 49.9% (27.811 mW): missed; routed eighth pass: 58.9% | same runs |
| Static IR drop | 1.6% at full load, 2% at 1.25 times | routed eighth pass: VDD 1.15% and 1.44%, VSS 0.86% and 1.08% | eighth pass, `scripts/check_ir.py` on `final.odb`, `runs/routing_eighth_pass.rst` |
| Clock insertion delay | at most 3.5 ns | routed tenth pass before its repair stage, sign-off SPEF: `core_clk` 5.986 ns (missed), `rx_clk` 3.431 ns, `tx_clk` 3.478 ns; at its tree 3.377 ns with a flip-flop spread of 0.500 ns. Routed eighth pass: `core_clk` 5.074 ns. Repeaters 600 um apart and a second balance on the global routes did not lower it | tenth pass, `scripts/check_clocks.tcl`, `runs/routing_tenth_pass.rst`; eighth pass, `runs/routing_eighth_pass.rst` |
| Transmit data at the pins, slow and fast | 4.0 ns setup budget, falling-data hold, 0.2 ns kept on each side at sign-off | routed tenth pass with `tx_clk_out` forwarded from the transmit tree, sign-off SPEF: setup +0.214 ns at slow, falling hold +0.098 ns at fast (under 0.2 ns), rising hold +0.400 ns; routed eighth pass with `tx_clk_out` from its pad: setup -0.101 ns | tenth pass, `make -f flow/flow.mk ports` with the sign-off SPEF, `runs/routing_tenth_pass.rst`; `runs/transmit_clock_forwarding.rst` |
| Receive data hold at the pins | met at slow and fast | routed tenth pass: +0.199 ns slow, +0.447 ns fast | tenth pass, same run |
| Global routing | no overflow | tenth pass: 0 overflowing edges in 803 s, Metal2 47.3%, Metal5 13.1% | tenth pass, `runs/routing_tenth_pass.rst` |
| Setup after global routing, `core_clk` | met | tenth pass: -0.731 ns on 35 register endpoints, at the lookup unit's VCI select (ninth pass: -1.481 ns on 40, at the lookup requests) | tenth pass, `runs/routing_tenth_pass.rst`; `runs/rtl_lookup_arbitration.rst` |
| Detailed routing | no violation, within about 90 minutes | tenth pass: 337 violations after the first call of eight rounds (83 min at 10 threads), 418 after the second (23 min), 0 after the antenna round's call (16 min); 4 antenna nets left. Eighth pass: 0 after 7 rounds in 1 h 03 min | tenth pass, `flow/detail_route.tcl`, `runs/routing_tenth_pass.rst` |
| Full sign-off on the GDS | SIGNOFF PASS | not signed off. Routed tenth pass before its repair stage, without the bench and decks: routing, equiv, power, grid, macros, sdc, constrained, exceptions and the others reported pass; antenna (4 nets), slack (setup -2.388 ns on 2,908 endpoints, hold -1.171 ns at fast), clocks and electrical open; crossings failed on a shift-mode entry that the search never reaches (removed since). The repair stage did not finish in the session | tenth pass, `signoff run --only` all but bench and decks, `runs/routing_tenth_pass.rst` |

## Status

The RTL of every unit is written at full size and passes all twelve bench
runs with 99.8% line coverage, and the internal-state checks bound into it
pass. **The design is not signed off.**

The eighth layout pass (`runs/routing_eighth_pass.rst`) took the seventh
pass's netlist (RTL 8a49a34) through the frozen outline, a
routability-driven placement at a target density of 0.55, a clock tree
whose gated branches are matched in latency, and global routing with more
spare capacity on Metal2 and Metal3. Detailed routing reached zero
violations in 1 h 03 min at ten threads, where the seventh pass had 51 left
after 3 h 42 min. On its routed database the routing check passes for the
first time, as do equivalence, gate-level simulation, crossings, the grid,
power and IR, while antennas (10 nets), slack, clocks and the electrical
limits stay open. Routed, `core_clk` insertion is 5.074 ns: the upper levels
of the ungated tree cost 1.6 ns of wire where the placement estimate gave
0.5 ns, so the tree has to be built against the routed wire figures.

After the eighth pass the RTL took the changes that the reports called for,
each with its record: the register unit's event gate enable from flops
(`runs/rtl_register_events.rst`), the test-mode reset bypass with the
synchronizers on the chains (`runs/rtl_reset_bypass.rst`), activity-driven
port gates and a per-pass gate for the copy network and resolve loop
(`runs/power_gating_activity.rst`), and `tx_clk_out` forwarded from the
transmit tree beside its launch registers (`runs/transmit_clock_forwarding.rst`).
The architecture changes among them were reviewed first (`doc/design_review.rst`).
`make handoff` built every hand-off view from the eighth pass's routed
database (netlists, per-mode SDC, LEF abstract, Liberty models at three
corners, SPEF, GDS, power reports and IR maps, `runs/ir_eighth_*.png`).
The lookup unit now chooses among requests that it registers itself
(`runs/rtl_lookup_arbitration.rst`), and the bench's lane rounds and
transmit reset steps were rebuilt so that every planted fault is caught
again (`runs/bench_lane_rounds.rst`). The tenth pass (`runs/routing_tenth_pass.rst`)
took this RTL from synthesis to a routed database with 0 routing
violations. Detailed routing now runs in calls of eight rounds, since the
router's ninth round had run a single worker for 46 minutes on the ninth
pass, and the metal fill adds polygons in the channels that the squares
miss. The transmit pins keep positive slack on both sides with the
sign-off SPEF for the first time. The repair stage gained slew,
capacitance and clock-slew steps, but its first run stopped in its antenna
round (DRT-0352) and its second had not finished when the session closed.
The RTL was frozen at bdba7be, and every change since has its reason from a
report or a review, recorded in `runs/`.

Open, with the reason:

- Timing. On the routed tenth pass before any repair, setup misses by
  2.388 ns on 2,908 endpoints and hold by 1.171 ns at fast on 883. The
  ungated tree's two upper stages cost 2.3 ns of routed wire, so its
  registers are clocked up to 3.2 ns after the gated ones. The repair
  stage's first run reached -1.559 ns on 305 endpoints by its own timing
  before it stopped.
- Clocks. Routed `core_clk` insertion is 5.986 ns against 3.5 ns, 122 clock
  pins see more than 150 ps of slew at typical, and the receive pin
  registers spread 0.608 ns against 0.5 ns. Three tree changes have not
  moved the routed insertion; the trunks need wider or less detoured
  routes.
- Power. Idle and 25% unicast are 22.4% and 49.9% of full load on the routed
  tenth pass, against 15% and 40%; the clock network takes 26.1 of the
  55.7 mW of full-load standard-cell power.
- Antennas. 4 nets are left after the routing stage's antenna round.
- Electrical. 86 pins over their slew and 37 over their capacitance at slow
  on the routed tenth pass before its repair stage.
- Transmit pins. Routed, setup keeps +0.214 ns and the falling-data hold
  +0.098 ns, under the 0.2 ns that the specification asks at sign-off.
- Release. No release run and no `v1.0` tag yet: the hand-off views are of
  the eighth pass.
- Layout decks. On the eighth pass's GDS LVS passes 25 of 25 and DRC
  missed 7 windows on Metal2 and 7 on Metal3 and off-grid fill; the decks
  on the tenth pass's GDS, with the snapped squares and the new fill
  polygons, had not finished when the session closed.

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

# Tantalite-CSW

Tantalite-CSW is an eight-port multicast ATM cell switch on one chip in IHP
SG13G2 with 94 pads. Cells arrive on eight 4-bit receive ports at 100 MHz, are
stored in one 512x32 SRAM buffer per port, and are scheduled once per 1 us
slot of the 120 MHz core clock by a copy network and a Batcher sorter with
recirculation lanes. An 8x8 crossbar moves each granted copy to its transmit
port, where the header is replaced from the egress table and the HEC is
regenerated. The chip is configured over SPI.

<img src="runs/layout_route.png" alt="Routed chip, third pass: eight port buffers on the west beside a routing channel, tables at the ends of the centre column, pad ring" width="240">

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
| Scan chains | 8, balanced to one flop, shift at 25 MHz | 8 chains of 2050 and 2051 flops; on the routed netlist each shifted out after exactly its length | third pass, `make -f flow/flow.mk scan-check SCAN_NETLIST=build/flow/final.v`, `runs/routing_third_pass.rst` |
| No control output unknown after reset | none | 0 of 125 | bdba7be, `make reset-x`, `runs/power_idle.rst` |
| Idle standard-cell power | at most 15% of full load | routed: 24.5% (14.87 of 60.67 mW, 10.74 mW of it clock network): missed; 15.1% at placement with ideal clocks | third pass, `scripts/check_power.py` on `final.odb`, `runs/routing_third_pass.rst` |
| 25% unicast standard-cell power | at most 40% of full load | routed: 57.2% (34.70 of 60.67 mW): missed; 46.3% at placement with ideal clocks | third pass, same run |
| Static IR drop | 1.6% at full load, 2% at 1.25 times | routed: 1.01% and 1.26% (VDD) | third pass, `scripts/check_ir.py` on `final.odb`, `runs/routing_third_pass.rst` |
| Clock insertion delay | at most 3.5 ns | placement estimate: 3.433 ns for `core_clk` with the root-gate trunks repeated (every clock-script item passes), 3.575 ns without; routed third pass: 5.226 ns, sign-off SPEF: missed | 68d509b on the seventh pass's placement, `make -f flow/flow.mk clocks-check`, `runs/routing_seventh_pass.rst`; third pass, `runs/routing_third_pass.rst` |
| Transmit data at the pins, slow and fast | 4.0 ns setup budget, falling-data hold, 0.2 ns kept on each side at sign-off | tree with `tx_clk_out` forwarded from it: setup +0.148 ns, falling hold +0.197 ns with six delay stages and a trim stage (under 0.2 ns); routed third pass with `tx_clk_out` from its pad: setup -1.041 ns | c544e64, `make -f flow/flow.mk ports`, `runs/transmit_clock_forwarding.rst`; third pass, `runs/routing_third_pass.rst` |
| Receive data hold at the pins | met at slow and fast | routed: +1.151 ns slow, +0.952 ns fast | third pass, same run |
| Global routing | no overflow | 0 overflowing edges (Metal2 39.1%) | seventh pass, `runs/routing_seventh_pass.rst` |
| Setup after global routing, `core_clk` | met | -0.131 ns on 2 register endpoints with the repeated trunks (a clock-gate enable at -0.706 ns); -0.541 ns on 5 on the tree that was routed | a8eea9c and 257c631 on the seventh pass's placement, `runs/routing_seventh_pass.rst` |
| Detailed routing | no violation | third pass: 0 after 19 rounds, 3 h 53 min at 13 threads, 245 antenna nets left; seventh pass: 51 after 12 rounds (3 h 42 min at 14 threads), unfinished at this writing | third pass, `runs/routing_third_pass.rst`; seventh pass on ccdeaa5's flow, `runs/routing_seventh_pass.rst` |
| Full sign-off on the GDS | SIGNOFF PASS | antenna, electrical, clocks and routing fail, slack open, the other reported checks pass; in a run of the decks alone LVS passes 25 of 25 and DRC fails on fill density only (Metal2 34.48% against 35%, 800 um windows under 25% on Metal2 to Metal5, one front-end filler at the seal ring) | third pass, `signoff run signoff/csw_chip.toml` and `--only drc,lvs`, `runs/routing_third_pass.rst` |

## Status

The RTL of every unit is written at full size and passes all twelve bench
runs with 99.8% line coverage; the protocol models pass. The third layout
pass took the RTL of bdba7be (the power changes) from synthesis through scan
insertion, the clock trees, global and detailed routing with no violation,
fill, seal ring and metal fill to a GDS, and the whole sign-off ran on it
(`runs/routing_third_pass.rst`). Of the checks that reported, the logic,
equivalence, gate-level, crossing, grid, power and IR checks pass, while
antennas, the electrical limits, the clocks and the routing layer fail and
timing is open. Run on their own on the same GDS, the layout decks gave
LVS PASS and a DRC that fails only on fill density; `flow/metal_fill.py`
since adds a closer metal fill. **The design is not signed off.**

A seventh pass took the RTL of 8a49a34 (registered out-of-service bits and
payload read address) with the flow changes since the third pass (leaf
buffers sized to their loads, SRAM clocks delayed toward balance, repeaters
every 1.5 mm on long clock nets, a buffering setup repair at global route)
from synthesis to detailed routing (`runs/routing_seventh_pass.rst`).
Placement meets timing with ideal clocks, and global routing has no
overflow and -0.541 ns on 5 endpoints. On the same placement, repeating the
root gates' trunks (68d509b) brought `core_clk` insertion to 3.433 ns and
halved the hold buffers, and reached -0.131 ns on 2 register endpoints at
global route.

The RTL is frozen at bdba7be (`runs/rtl_freeze.rst`). Every RTL change after
it needs a reason from a report, a review or a failing test, recorded in
`runs/`.

Open, with the reason:

- Timing. On the routed third pass `core_clk` setup is -2.115 ns on 1,678
  endpoints and hold fails on 318 endpoints at the fast corner. On the
  seventh pass's global routes it is -0.541 ns on 5 register endpoints
  (-0.131 ns on 2 with the repeated trunks), and a clock-gate enable in
  the register unit, about 20 levels deep from the grant unit's queues and
  clocked 1.4 ns before its launching registers, misses by 0.706 to 0.870
  ns. Since 14175bc that enable comes from registers through 6 levels and
  meets setup by 0.239 ns at global route after main's clock balancing
  (`runs/rtl_register_events.rst`). The repair stage on the routed database (`flow/eco.tcl`) has not run
  to its end on any pass.
- Clocks. Insertion reaches 5.226 ns on the routed third pass against 3.5
  ns; at placement the seventh pass's tree with repeated trunks reads 3.433
  ns and passes every item of the clock script, which routing has still to
  confirm. The third pass's small gate nets had a single tree buffer for up
  to 32 sinks; the tree stage now splits such loads in eights.
- Antennas. 245 nets are over the ratio, since the stage's antenna round was
  left to the repair stage to save a second full routing.
- Transmit pins. `tx_clk_out` is now forwarded from the `tx_clk` tree
  beside the launch registers, and every transmit pad has the same driver.
  On the tree of c544e64 setup keeps +0.148 ns at slow and falling-data
  hold +0.197 ns at fast with six delay stages and a trim stage, under the
  0.2 ns that the specification asks at sign-off. No routed pass has this
  change yet (`runs/transmit_clock_forwarding.rst`).
- Fill density. The deck run on the third pass's GDS misses Metal2 density
  (34.48% against 35%) and 800 um windows on Metal2 to Metal5;
  `flow/metal_fill.py` leaves 6 Metal2 and 6 Metal3 windows at 23.3% to
  24.2% by a measurement of the session, not the deck.
- Run time. Detailed routing takes about four hours at 13 to 14 threads
  (79,000 cells and 5,000 hold buffers), so one pass from the RTL through
  the decks does not fit in one working session.
- Routing layer. The locked top layer of Metal5 also counts the 76 signal
  ports, which this chip has on its bond pads' TopMetal2
  (`signoff/pending`).
- Power. On the routed third pass idle and 25% unicast standard-cell power
  are 24.5% and 57.2% of full load against 15% and 40%; the clock network
  is half of full-load power and most of idle power (15.1% and 46.3% at
  placement with ideal clocks, `runs/power_idle.rst`).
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
| `make -f flow/flow.mk cts global_route final gds` | clock trees, global and detailed routing with fill, and the streamed GDS with seal ring and metal fill, each stage from the one before (`runs/routing_third_pass.rst` says how far they have run; `FLOW_ANTENNA_ROUNDS=0` leaves antennas to the repair stage) |
| `make -f flow/flow.mk eco` | timing and antenna repair on the routed database with the parasitics of a sign-off run (`ECO_SPEF_DIR`, default `build/signoff/full/parasitics`); it writes the final database again |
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

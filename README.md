# Tantalite-CSW

Tantalite-CSW is an eight-port multicast ATM cell switch on one chip in IHP
SG13G2 with 94 pads. Cells arrive on eight 4-bit receive ports at 100 MHz, are
stored in one 512x32 SRAM buffer per port, and are scheduled once per 1 us
slot of the 120 MHz core clock by a copy network and a Batcher sorter with
recirculation lanes. An 8x8 crossbar moves each granted copy to its transmit
port, where the header is replaced from the egress table and the HEC is
regenerated. The chip is configured over SPI.

![Placed chip](runs/layout_place.png)

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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

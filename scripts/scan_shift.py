#!/usr/bin/env python3
# Scan shift simulation of csw_chip

import argparse
import os
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/flow/place.v")
parser.add_argument("--chains", default="build/flow/scan_chains.txt")
parser.add_argument("--out", default="build/scan_shift")
parser.add_argument("--extra", type=int, default=512, help="cycles shifted beyond the longest chain")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()

started = time.time()


def step(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-30:]))
        sys.exit(f"FAIL: {command[0]} exited with {result.returncode}, see {log}")


# Read the chain lengths from the chain map
lengths = {}
with open(args.chains) as chain_map:
    for line in chain_map:
        if line.startswith("#") or not line.strip():
            continue
        chain, order, name, clock = line.split()
        if clock != "lockup":
            lengths[int(chain)] = lengths.get(int(chain), 0) + 1
if sorted(lengths) != list(range(8)):
    sys.exit(f"FAIL: {args.chains} holds chains {sorted(lengths)}, not 0 to 7")
for chain in range(8):
    step(f"chain {chain}: {lengths[chain]} flops in the map")
if not os.path.exists(args.netlist):
    sys.exit(f"FAIL: netlist {args.netlist} not found")
os.makedirs(args.out, exist_ok=True)

# Write cell models from the kit's Liberty
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
cells = os.path.join(args.out, "cells.v")
macros = os.path.join(args.out, "macros.v")
script = "; ".join([
    f"read_liberty -ignore_miss_func {platform}/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"read_liberty -ignore_miss_func {platform}/sg13g2_io_slow_1p08V_3p0V_125C.lib",
    f"read_liberty -lib {sram}/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"read_liberty -lib {sram}/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"write_verilog -noattr {cells}",
    f"write_verilog -noattr -blackboxes {macros}",
])
step("writing cell models from Liberty")
run(["yosys", "-q", "-p", script], os.path.join(args.out, "cells.log"))

# Stop at a cell of the netlist that has no model
with open(args.netlist) as netlist:
    used = set(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", netlist.read(), re.M))
modelled = set()
for path in (cells, macros, os.path.join(os.path.dirname(__file__), "scan_clock_gate.v")):
    with open(path) as models:
        modelled |= set(re.findall(r"^module\s+(\w+)", models.read(), re.M))
missing = sorted(used - modelled)
if missing:
    sys.exit(f"FAIL: no model for {', '.join(missing)}")
step(f"{len(used)} cell types in {args.netlist}, each with a model")

# Write the testbench
longest = max(lengths.values())
cycles = longest + args.extra
bench = os.path.join(args.out, "scan_shift_tb.sv")
with open(bench, "w") as output:
    output.write(f"""// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{", ".join(str(lengths[chain]) for chain in range(8))}}};
  localparam int WINDOW = 16;

  logic [31:0] rx_data = '0;
  logic        rx_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  wire  [31:0] tx_data;
  wire         tx_clk_out;
  wire         spi_miso;
  wire         irq;

  csw_chip dut (.*);

  // Shift clock at 25 MHz
  always #20 core_clk = !core_clk;

  bit pattern [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int failed = 0;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom);
      end
    end

    // Reset with scan_en low. In test mode every domain reset follows rst_n
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    $display("reset released at %0t, shifting %0d cycles", $time, CYCLES);

    // Shift, one bit into each chain a cycle, and record each scan output
    scan_en = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        rx_data[4 * chain] = pattern[chain][cycle];
      end
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = tx_data[4 * chain];
      end
      if (cycle % 1000 == 999) begin
        $display("shifted %0d cycles", cycle + 1);
      end
    end

    // Judge each chain: the bit shifted in at cycle c must come out after
    // exactly LENGTH cycles, at cycle c + LENGTH - 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      int best_length;
      int best_errors;
      int errors_at_length;
      best_length = -1;
      best_errors = CYCLES;
      errors_at_length = 0;
      for (int length = LENGTH[chain] - WINDOW; length <= LENGTH[chain] + WINDOW; length++) begin
        int errors;
        errors = 0;
        for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
          if (seen[chain][cycle] != pattern[chain][cycle + 1 - length]) errors++;
        end
        if (length == LENGTH[chain]) errors_at_length = errors;
        if (errors < best_errors) begin
          best_errors = errors;
          best_length = length;
        end
      end
      if (errors_at_length == 0) begin
        $display("PASS chain %0d: %0d bits came out after exactly %0d cycles", chain,
                 CYCLES - LENGTH[chain] + 1, LENGTH[chain]);
      end else begin
        failed++;
        if (best_errors == 0) begin
          $display("FAIL chain %0d: the pattern came out after %0d cycles, the map has %0d flops",
                   chain, best_length, LENGTH[chain]);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, and no length within %0d fits",
                   chain, errors_at_length, CYCLES - LENGTH[chain] + 1, LENGTH[chain], WINDOW);
        end
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains broken", failed, CHAINS);
    end
    $finish;
  end

endmodule
""")

# Build with Verilator
binary = os.path.join(args.out, "obj", "Vscan_shift_tb")
command = [
    "verilator", "--binary", "--timing", "-j", str(args.threads),
    "--top-module", "scan_shift_tb", "--Mdir", os.path.join(args.out, "obj"),
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
    "--x-assign", "unique", "--x-initial", "unique",
    "-CFLAGS", "-O0",
    cells, macros, os.path.join(os.path.dirname(__file__), "scan_clock_gate.v"), args.netlist, bench,
]
step(f"building {args.netlist} with Verilator")
run(command, os.path.join(args.out, "verilator.log"))

# Run from a random start
step(f"shifting {cycles} cycles at 25 MHz, seed {args.seed}")
log = os.path.join(args.out, "shift.log")
with open(log, "w") as output:
    process = subprocess.Popen([binary, "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdict = None
    for line in process.stdout:
        output.write(line)
        print(line, end="", flush=True)
        if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL"):
            verdict = line.split(":")[0]
    process.wait()
step("done")
if process.returncode != 0 or verdict != "SCAN PASS":
    sys.exit(f"FAIL: scan shift simulation {'ended without a verdict' if verdict is None else 'found broken chains'}")

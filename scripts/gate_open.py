#!/usr/bin/env python3
# Open time of the root clock gates in the bench's power windows

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Enable registers of the root gates, by the name of the net in the SAIF
ENABLES = {
    "switch": ("u_core", "switch_clock_on"),
    "resolve": ("u_core", "resolve_clock_on"),
}
for port in range(8):
    ENABLES[f"port {port}"] = (f"u_core.g_port[{port}].u_ingress", "port_clock_on")


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    print(f"running {' '.join(str(word) for word in command[:2])} ... (log {log})", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(word) for word in command], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}")


def read_workloads(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"unparsed workload line in {path}: {line}")
        rows[fields[0]] = fields
    if sorted(rows) != ["idle", "partial", "workload"]:
        fail(f"{path} must define workload, idle and partial")
    return rows


# Read the high time of the enable nets. Instance names in the SAIF carry
# escaped brackets, which are taken out before the path is compared.
def high_times(saif):
    instance = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
    net = re.compile(r"^\s*\((\S+)\s+\(T0 (\d+)\) \(T1 (\d+)\)")
    stack = []
    found = {}
    wanted = {(path, name): key for key, (path, name) in ENABLES.items()}
    for line in Path(saif).read_text().splitlines():
        text = line.strip()
        match = instance.match(line)
        if match or text == "(NET":
            stack.append(match[1].replace("\\", "") if match else "(NET")
            continue
        if text == ")":
            if stack:
                stack.pop()
            continue
        match = net.match(line)
        if match and stack and stack[-1] == "(NET":
            scopes = [scope for scope in stack[:-1]]
            if scopes[:3] != ["csw_power_top", "tb", "dut"]:
                continue
            key = (".".join(scopes[3:]), match[1].replace("\\", ""))
            if key in wanted:
                found[wanted[key]] = (int(match[2]), int(match[3]))
    missing = sorted(set(ENABLES) - set(found))
    if missing:
        fail(f"{saif} lacks the enable nets of {', '.join(missing)}")
    return found


parser = argparse.ArgumentParser(description="open time of the root clock gates in the power windows")
parser.add_argument("--out", default="build/gate_open", help="work folder")
parser.add_argument("--workloads", default="scripts/power_workloads.txt")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

# Find the tools and the kit
for tool in ("verilator", "yosys"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on the path")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
srams = [kit / f"sg13g2_sram/verilog/{name}.v"
         for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                      "RM_IHPSG13_1P_core_behavioral_bm_bist")]
for path in libraries + srams:
    if not path.is_file():
        fail(f"missing {path}")
design = json.loads(Path("design.json").read_text())
period_ns = design["clocks"][0]["period_ns"]
workloads = read_workloads(args.workloads)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Build the RTL bench with the activity window
cells = out / "cells.v"
reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], out / "cells.log", 300)
sources = ["scripts/power.vlt"] + design["bench"]["files"] + ["scripts/power_top.sv"] + design["files"] \
    + [str(cells), "scripts/power_cells.v"] + [str(model) for model in srams] + ["scripts/power_main.cpp"]
options = ["--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "csw_power_top"]
run(["verilator"] + options + ["-j", args.threads, "-Mdir", out / "sim", "-o", "csw_gate_open"] + sources,
    out / "verilator.log", 3600)

# Run each window and report the share of it with each enable high
print(f"{'gate':10s}" + "".join(f"{name:>10s}" for name in workloads))
shares = {}
for name, (_, test, start, from_ns, to_ns) in workloads.items():
    saif = out / f"{name}.saif"
    saif.unlink(missing_ok=True)
    log = out / f"{name}.sim.log"
    run([out / "sim" / "csw_gate_open", f"+test={test}", f"+power_window={start}", f"+power_from_ns={from_ns}",
         f"+power_to_ns={to_ns}", f"+saif={saif}", f"+period_ns={period_ns}"], log, 3600)
    text = log.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        fail(f"the bench fails in the {name} run (see {log})")
    if not re.search(r"^POWER window closes at", text, re.M) or not saif.is_file():
        fail(f"the {name} run recorded no complete window (see {log})")
    length_ps = round((float(to_ns) - float(from_ns)) * 1000)
    for key, (low, high) in high_times(saif).items():
        shares.setdefault(key, {})[name] = high / length_ps
for key in ENABLES:
    print(f"{key:10s}" + "".join(f"{shares[key][name]:10.1%}" for name in workloads))

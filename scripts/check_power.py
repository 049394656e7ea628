#!/usr/bin/env python3
# Standard-cell power of the three workloads

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

LIMITS = {"idle": 0.15, "partial": 0.40}
CELL_NS = 1060.0
MIN_ANNOTATED = 0.90
SRAMS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def fail(message):
    print(f"FAIL {message}", flush=True)
    print("POWER CHECK FAIL", flush=True)
    sys.exit(1)


def run(command, log, timeout, env=None):
    print(f"running {' '.join(str(word) for word in command[:3])} ... (log {log})", flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(word) for word in command], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}")
    print(f"  took {time.time() - start:.0f} s", flush=True)


def hex_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


# Expected windows from the cases that the bench plays
def case_windows():
    expect = hex_words("tests/cases/workload_expect.hex")
    words = hex_words("tests/cases/partial_cells.hex")
    cells = words[1:words[0] + 1]
    position = [-1] * 8
    starts = [[] for _ in range(8)]
    for word in cells:
        port = word >> 61
        position[port] += ((word >> 40) & 0xFFFF) + 1
        starts[port].append(position[port])
    end = min(port_starts[-1] + 1 for port_starts in starts)
    offered = sum(1 for port_starts in starts for index in port_starts if index < end) / (8 * end)
    return {"workload": (expect[3], expect[4]), "partial": (0, round(end * CELL_NS))}, offered


def read_workloads(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or fields[2] not in ("traffic", "irq_enable"):
            fail(f"unparsed workload line in {path}: {line}")
        rows.append({"name": fields[0], "test": fields[1], "start": fields[2],
                     "from_ns": float(fields[3]), "to_ns": float(fields[4])})
    names = [row["name"] for row in rows]
    if sorted(names) != ["idle", "partial", "workload"]:
        fail(f"{path} must define workload, idle and partial, not {', '.join(names)}")
    return {row["name"]: row for row in rows}


# Keep the chip's part of the SAIF and count the window alone. The SAIF writer
# counts time from zero and one rise for every net that is high when the file
# opens, so DURATION and T0 are moved to the window and a net that stays high
# loses that rise. The file closes at the window's end, so DURATION gives the
# end to the picosecond.
def window_saif(raw, fixed, duration):
    start_ps = None
    inside = ["csw_power_top", "tb", "dut"]
    instance = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
    counts = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")
    stack = []
    nets = 0
    unknown = 0
    high_opening = 0
    header = True
    with open(raw) as source, open(fixed, "w") as target:
        for line in source:
            text = line.strip()
            match = instance.match(line)
            if match or text == "(NET":
                header = False
                stack.append(match[1] if match else "(NET")
                if stack[:3] == inside:
                    target.write(line)
                continue
            if text == ")":
                if stack:
                    if stack[:3] == inside:
                        target.write(line)
                    stack.pop()
                else:
                    target.write(line)
                continue
            if header:
                if text.startswith("(DURATION"):
                    start_ps = int(text.strip("()").split()[1]) - duration
                    line = f"(DURATION {duration})\n"
                target.write(line)
                continue
            if start_ps is None:
                fail(f"{raw} has no DURATION")
            if stack[:3] != inside:
                continue
            match = counts.search(line)
            if not match:
                fail(f"unparsed SAIF line in {raw}: {text}")
            low, high, _, undefined, _, toggles = (int(value) for value in match.groups())
            low -= start_ps
            if low < 0 or low + high != duration:
                fail(f"SAIF times of {text.split()[0]} do not fit the window")
            if toggles == 1 and high == duration:
                toggles = 0
                high_opening += 1
            nets += 1
            unknown += 1 if undefined else 0
            line = line[:match.start()] + f"(T0 {low}) (T1 {high}) (TZ 0) (TX {undefined}) (TB 0) (TC {toggles})" \
                + line[match.end():]
            target.write(line)
    if stack:
        fail(f"{raw} ends inside {'/'.join(stack)}")
    if nets == 0:
        fail(f"{raw} holds no net of the chip")
    return start_ps, nets, unknown, high_opening


parser = argparse.ArgumentParser(description="standard-cell power of the three workloads")
parser.add_argument("--odb", default="build/flow/final.odb", help="database whose netlist is simulated")
parser.add_argument("--out", default="build/power", help="work folder")
parser.add_argument("--workloads", default="scripts/power_workloads.txt", help="windows of the bench runs")
parser.add_argument("--bench-dir", help="folder of the gate-level bench, default OUT/sim")
parser.add_argument("--activity", nargs="+", metavar="NAME", help="only write the activity of these workloads")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

# Find the tools, the kit and the database
for tool in ("openroad", "verilator", "yosys"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on the path")
for variable in ("PDK_ROOT", "FLOW_HOME"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
cell_libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                  kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
sram_models = [kit / f"sg13g2_sram/verilog/{sram}.v" for sram in SRAMS]
sram_models += [kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
odb = Path(args.odb)
for path in cell_libraries + sram_models + [odb, Path(args.workloads)]:
    if not path.is_file():
        fail(f"missing {path}")
design = json.loads(Path("design.json").read_text())
period_ns = design["clocks"][0]["period_ns"]

# Check the windows against the cases
workloads = read_workloads(args.workloads)
expected, offered = case_windows()
for row in workloads.values():
    if row["test"] in expected and row["start"] == "traffic":
        low, high = expected[row["test"]]
        if row["test"] == "workload" and (row["from_ns"], row["to_ns"]) != (low, high):
            fail(f"{args.workloads}: the +test=workload window is {low} to {high} ns in its case file")
        if row["test"] == "partial" and row["to_ns"] != high:
            fail(f"{args.workloads}: the +test=partial window ends at {high} ns by its case file")
print(f"odb: {odb} ({time.ctime(odb.stat().st_mtime)})")
for row in workloads.values():
    print(f"window {row['name']}: +test={row['test']}, {row['from_ns']:.0f} to {row['to_ns']:.0f} ns "
          f"after the {row['start']} start", flush=True)
print(f"offered load in the partial window: {offered:.1%} of the receive lines, unicast")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
environment = dict(os.environ)

# Write the netlist and the cell models
netlist = out / "netlist.v"
run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", args.threads, "scripts/power_netlist.tcl"],
    out / "netlist.log", 600, dict(environment, POWER_ODB=str(odb), POWER_NETLIST=str(netlist)))
cells = out / "cells.v"
reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in cell_libraries)
run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"], out / "cells.log", 300, environment)

# Build the gate-level bench unless nothing has changed
bench_files = design["bench"]["files"]
own_files = ["scripts/power.vlt", "scripts/power_top.sv", "scripts/power_cells.v", "scripts/power_main.cpp"]
sources = own_files[:1] + bench_files + own_files[1:2] + [str(netlist), str(cells)] + own_files[2:3] \
    + [str(model) for model in sram_models] + own_files[3:]
bench_dir = Path(args.bench_dir) if args.bench_dir else out / "sim"
binary = bench_dir / "csw_power"
options = ["--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
           "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", "csw_power_top"]
command = ["verilator"] + options + ["-j", str(args.threads), "-Mdir", str(bench_dir), "-o", "csw_power"] + sources
digest = hashlib.sha256(" ".join(options).encode())
for source in sources:
    digest.update(Path(source).read_bytes())
stamp = bench_dir / "inputs.sha256"
if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
    print(f"reusing {binary}: netlist and bench unchanged", flush=True)
else:
    stamp.unlink(missing_ok=True)
    run(command, out / "verilator.log", 7200, environment)
    stamp.write_text(digest.hexdigest())

# Run each workload and keep the activity of its window
activity = {}
if args.activity:
    unknown_names = set(args.activity) - set(workloads)
    if unknown_names:
        fail(f"no workload named {', '.join(sorted(unknown_names))}")
    workloads = {name: row for name, row in workloads.items() if name in args.activity}
for name, row in workloads.items():
    raw = out / f"{name}.raw.saif"
    raw.unlink(missing_ok=True)
    log = out / f"{name}.sim.log"
    run([binary, f"+test={row['test']}", f"+power_window={row['start']}", f"+power_from_ns={row['from_ns']}",
         f"+power_to_ns={row['to_ns']}", f"+saif={raw}", f"+period_ns={period_ns}"], log, 3600)
    text = log.read_text()
    opens = re.search(r"^POWER window opens at ([\d.]+) ns$", text, re.M)
    closes = re.search(r"^POWER window closes at ([\d.]+) ns$", text, re.M)
    if not opens or not closes or not raw.is_file():
        fail(f"the {name} run recorded no complete window (see {log})")
    if re.search(r"^POWER (no|window still)", text, re.M):
        fail(f"the {name} run reports a bad window (see {log})")
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text else "BENCH FAIL"
    if verdict != "BENCH PASS":
        fail(f"the bench fails on the netlist in the {name} run, so its activity is not trusted (see {log})")
    length_ps = round((row["to_ns"] - row["from_ns"]) * 1000)
    start_ps, nets, unknown, high_opening = window_saif(raw, out / f"{name}.saif", length_ps)
    end_ps = start_ps + length_ps
    if abs(start_ps - float(opens[1]) * 1000) > 1000 or abs(end_ps - float(closes[1]) * 1000) > 1000:
        fail(f"the {name} SAIF spans {start_ps} to {end_ps} ps, the run's window {opens[1]} to {closes[1]} ns")
    raw.unlink()
    activity[name] = {"window_us": (end_ps - start_ps) / 1e6, "nets": nets, "unknown": unknown}
    print(f"  {name}: window {start_ps / 1e6:.3f} to {end_ps / 1e6:.3f} us, {nets} nets, {unknown} unknown "
          f"in the window, {high_opening} held high, {verdict} on the netlist", flush=True)

if args.activity:
    print(f"activity written for {', '.join(workloads)}; no power reported")
    sys.exit(0)

# Group instances by register name with the indices taken out. Logic cells
# have no names of their own after synthesis, so they group by kind.
def instance_groups(table):
    groups = {}
    lines = Path(table).read_text().splitlines()
    if not lines or lines[0].split("\t")[0] != "instance":
        fail(f"{table} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {table}: {line}")
        name, cell = fields[0], fields[1]
        total = float(fields[5]) * 1e3
        if re.match(r"sg13g2_s?df", cell):
            group = re.sub(r"_reg\b.*$", "", re.sub(r"\[\d+\]", "[*]", name.replace("\\", "")))
        elif cell.startswith("sg13g2_slgcp"):
            group = "(clock gates)"
        elif cell.startswith("RM_IHPSG13"):
            group = "(SRAM macros)"
        elif cell.startswith("sg13g2_IOPad"):
            group = "(pads)"
        else:
            group = "(logic and buffers)"
        count, power = groups.get(group, (0, 0.0))
        groups[group] = (count + 1, power + total)
    return groups


# Report power at the typical corner
results = {}
for name in workloads:
    result = out / f"{name}.result"
    result.unlink(missing_ok=True)
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", args.threads, "scripts/check_power.tcl"],
        out / f"{name}.power.log", 3600,
        dict(environment, CHECK_ODB=str(odb), CHECK_SPEF=str(out / "parasitics.spef"),
             POWER_SAIF=str(out / f"{name}.saif"), POWER_OUT=str(out / name), POWER_THREADS=str(args.threads)))
    if not result.is_file():
        fail(f"no result from the {name} power run")
    power = {}
    annotation = {}
    notes = {}
    for line in result.read_text().splitlines():
        fields = line.split()
        if fields[0] == "power" and len(fields) == 4:
            power[(fields[1], fields[2])] = float(fields[3]) * 1e3
        elif fields[0] == "annotation" and len(fields) == 3:
            annotation[fields[1]] = int(fields[2])
        elif fields[0] in ("parasitics", "clocks"):
            notes[fields[0]] = line.split(" ", 1)[1]
        else:
            fail(f"unparsed line in {result}: {line}")
    groups = ("total", "sequential", "combinational", "clock", "macro", "pad")
    if len(power) != 24 or any((group, "sum") not in power for group in groups):
        fail(f"{result} lacks power groups")
    if "saif" not in annotation:
        fail(f"{result} shows no SAIF annotation")
    pins = sum(annotation.values())
    results[name] = {
        "power": power,
        "standard": power[("total", "sum")] - power[("macro", "sum")] - power[("pad", "sum")],
        "annotated": annotation["saif"] / pins,
        "pins": pins,
        "annotation": annotation,
        "notes": notes,
    }
    groups = instance_groups(out / f"{name}.instances.tsv")
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    with open(out / f"{name}.groups.txt", "w") as handle:
        for group, (count, power) in ranked:
            handle.write(f"{power:9.3f} mW {count:7d}  {group}\n")
    results[name]["groups"] = ranked
    print(f"  {name}: parasitics {notes['parasitics']}, clocks {notes['clocks']}")
    print(f"  {name}: {annotation['saif']} of {pins} pins annotated from the SAIF "
          f"({', '.join(f'{source} {count}' for source, count in annotation.items())})", flush=True)

# Report the figures
full = results["workload"]["standard"]
notes = results["workload"]["notes"]
lines = [f"odb {odb}", f"typical corner, parasitics {notes['parasitics']}, clocks {notes['clocks']}",
         f"{'workload':10} {'window':>8} {'cells':>8} {'seq':>8} {'comb':>8} {'clock':>8} "
         f"{'SRAM*':>8} {'pads':>8} {'chip':>8} {'annotated':>9}",
         f"{'':10} {'us':>8} {'mW':>8} {'mW':>8} {'mW':>8} {'mW':>8} {'mW':>8} {'mW':>8} {'mW':>8} {'pins':>9}"]
for name in ("workload", "idle", "partial"):
    figures = results[name]
    power = figures["power"]
    lines.append(f"{name:10} {activity[name]['window_us']:8.2f} {figures['standard']:8.3f} "
                 f"{power[('sequential', 'sum')]:8.3f} {power[('combinational', 'sum')]:8.3f} "
                 f"{power[('clock', 'sum')]:8.3f} {power[('macro', 'sum')]:8.3f} {power[('pad', 'sum')]:8.3f} "
                 f"{power[('total', 'sum')]:8.3f} {figures['annotated']:9.1%}")
lines.append("cells: standard cells (seq + comb + clock); * SRAM: estimate, from the kit's typical Liberty model "
             "of the macros")
failures = []
for name, limit in LIMITS.items():
    ratio = results[name]["standard"] / full if full > 0 else float("inf")
    verdict = "met" if ratio <= limit else "missed"
    lines.append(f"{name} standard-cell power is {ratio:.1%} of full load (limit {limit:.0%}): {verdict}")
    if ratio > limit:
        failures.append(f"{name} standard-cell power {ratio:.1%} of full load, over {limit:.0%}")
for name, figures in results.items():
    if figures["annotated"] < MIN_ANNOTATED:
        failures.append(f"{name}: only {figures['annotated']:.1%} of pins annotated, under {MIN_ANNOTATED:.0%}")
    if activity[name]["unknown"]:
        failures.append(f"{name}: {activity[name]['unknown']} nets unknown in the window")
for name in ("idle", "partial"):
    lines.append(f"largest groups of the {name} run (mW, instances):")
    for group, (count, power) in results[name]["groups"][:12]:
        lines.append(f"  {power:8.3f} {count:7d}  {group}")
print("\n".join(lines))
(out / "summary.txt").write_text("\n".join(lines) + "\n")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print("POWER CHECK FAIL")
    sys.exit(1)
print("POWER CHECK PASS")

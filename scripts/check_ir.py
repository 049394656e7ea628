#!/usr/bin/env python3
# Static IR drop maps of VDD and VSS

import argparse
import csv
import os
import re
import shutil
import struct
import subprocess
import sys
import time
import tomllib
import zlib
from pathlib import Path

SUPPLY_V = 1.2
SCALED_LIMIT_PCT = 2.0
MICRONS_PER_PIXEL = 5.0

# Glyphs of three by five pixels for the scale labels
FONT = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "000", "110", "111", "101"], "V": ["101", "101", "101", "101", "010"],
    "%": ["101", "001", "010", "100", "101"], "x": ["000", "101", "010", "101", "000"],
    "A": ["010", "101", "111", "101", "101"], "D": ["110", "101", "101", "101", "110"],
    "E": ["111", "100", "110", "100", "111"], "I": ["111", "010", "010", "010", "111"],
    "L": ["100", "100", "100", "100", "111"], "M": ["101", "111", "111", "101", "101"],
    "N": ["110", "101", "101", "101", "101"], "O": ["010", "101", "101", "101", "010"],
    "R": ["110", "101", "110", "101", "101"], "S": ["011", "100", "010", "001", "110"],
    "T": ["111", "010", "010", "010", "010"], "W": ["101", "101", "111", "111", "101"],
    ",": ["000", "000", "000", "010", "100"],
}
HEADER_PIXELS = 30
RAMP = [(0, 0, 160), (0, 160, 255), (0, 200, 0), (255, 220, 0), (230, 0, 0)]


def fail(message):
    print(f"FAIL {message}", flush=True)
    print("IR CHECK FAIL", flush=True)
    sys.exit(1)


def color(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    position = max(fraction, 0.0) * (len(RAMP) - 1)
    index = min(int(position), len(RAMP) - 2)
    weight = position - index
    return tuple(round(low + (high - low) * weight) for low, high in zip(RAMP[index], RAMP[index + 1]))


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def draw_text(rows, text, left, top, size):
    for offset, character in enumerate(text):
        for line, bits in enumerate(FONT[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            y = top + line * size + dy
                            x = left + (offset * 4 + column) * size + dx
                            if 0 <= y < len(rows) and 0 <= x < len(rows[0]):
                                rows[y][x] = (255, 255, 255)


# Draw the worst drop in each pixel over the die, the sources with their
# pads' names, a scale, and a title line with the worst drop and the limit
def draw_map(path, nodes, die, sources, limit_mv, title):
    left, bottom, right, top = die
    width = int((right - left) / MICRONS_PER_PIXEL) + 1
    height = int((top - bottom) / MICRONS_PER_PIXEL) + 1
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in nodes:
        column = int((x - left) / MICRONS_PER_PIXEL)
        row = height - 1 - int((y - bottom) / MICRONS_PER_PIXEL)
        if 0 <= row < height and 0 <= column < width:
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
    bar = 120
    rows = [[(40, 40, 40)] * (width + bar) for _ in range(height)]
    for row in range(height):
        for column in range(width):
            if worst[row][column] is not None:
                rows[row][column] = color(worst[row][column] / limit_mv)
    for x, y, pad in sources:
        column = int((x - left) / MICRONS_PER_PIXEL)
        row = height - 1 - int((y - bottom) / MICRONS_PER_PIXEL)
        for dy in range(-4, 5):
            for dx in range(-4, 5):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    rows[row + dy][column + dx] = (255, 0, 255)

        # Label the pad by its edge and number (W0 for u_pad_vdd_w0), inward
        label = pad.rsplit("_", 1)[-1].upper()
        if all(character in FONT for character in label):
            label_left = column + 8 if column < width // 2 else column - 8 - 8 * len(label)
            label_top = row + 8 if row < height // 2 else row - 18
            if column > width // 4 and column < 3 * width // 4:
                label_left = column + 8
            draw_text(rows, label, label_left, label_top, 2)
    top_of_bar = 40
    bottom_of_bar = height - 40
    for row in range(top_of_bar, bottom_of_bar):
        fraction = (bottom_of_bar - row) / (bottom_of_bar - top_of_bar)
        for column in range(width + 10, width + 40):
            rows[row][column] = color(fraction)
    draw_text(rows, f"{limit_mv:.1f} mV", width + 10, top_of_bar - 25, 3)
    draw_text(rows, "0", width + 10, bottom_of_bar + 8, 3)
    header = [[(0, 0, 0)] * (width + bar) for _ in range(HEADER_PIXELS)]
    draw_text(header, title, 6, 8, 3 if 12 * len(title) + 12 <= width + bar else 2)
    write_png(path, header + rows)


parser = argparse.ArgumentParser(description="static IR drop of VDD and VSS at full load and 1.25 times it")
parser.add_argument("--odb", default="build/flow/final.odb")
parser.add_argument("--saif", default="build/power/workload.saif", help="full-load activity from the power check")
parser.add_argument("--spef", default="build/power/parasitics.spef", help="parasitics, shared with the power check")
parser.add_argument("--out", default="build/ir")
parser.add_argument("--sources", default="", help="file of the supply pads whose pins stay sources, one name a line")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()

# Find the tools, the inputs and the limits
if shutil.which("openroad") is None:
    fail("openroad is not on the path")
for variable in ("PDK_ROOT", "FLOW_HOME"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
for path in [args.odb, args.saif] + ([args.sources] if args.sources else []):
    if not Path(path).is_file():
        fail(f"missing {path}")
limits = tomllib.loads(Path("signoff/csw_chip.limits.toml").read_text())
full_limit_pct = limits["limits"]["ir_drop_pct"]
limit_pct = {"1.00": full_limit_pct, "1.25": SCALED_LIMIT_PCT}
print(f"odb: {args.odb}, activity: {args.saif}")
print(f"limits: {full_limit_pct}% of {SUPPLY_V} V at full load, {SCALED_LIMIT_PCT}% at 1.25 times", flush=True)

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for stale in list(out.glob("*.csv")) + list(out.glob("*.log")) + list(out.glob("*.png")):
    stale.unlink()

# Raise every net's toggle rate by 1.25 through a shorter DURATION. Dynamic
# power then grows by exactly 1.25, and leakage, under 0.1% of the total,
# stays as it is.
scaled_saif = out / "workload_1p25.saif"
with open(args.saif) as source, open(scaled_saif, "w") as target:
    duration = None
    for line in source:
        if line.startswith("(DURATION"):
            duration = int(line.strip("()\n").split()[1])
            line = f"(DURATION {round(duration / 1.25)})\n"
        else:
            match = re.search(r"\(T0 (\d+)\) \(T1 (\d+)\)", line)
            if match:
                if duration is None:
                    fail(f"{args.saif} has no DURATION ahead of its nets")
                high = round(int(match[2]) / 1.25)
                line = line[:match.start()] + f"(T0 {round(duration / 1.25) - high}) (T1 {high})" + line[match.end():]
        target.write(line)
if duration is None:
    fail(f"{args.saif} has no DURATION")

# Extract the parasitics once, ahead of the parallel sessions that read them
setup_log = out / "setup.log"
print(f"running openroad scripts/power_setup.tcl (log {setup_log})", flush=True)
try:
    with open(setup_log, "w") as handle:
        setup = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                                "scripts/power_setup.tcl"], stdout=handle, stderr=subprocess.STDOUT,
                               env=dict(os.environ, CHECK_ODB=args.odb, CHECK_SPEF=args.spef), timeout=7200)
except subprocess.TimeoutExpired:
    fail("openroad did not finish scripts/power_setup.tcl within 7200 s")
if setup.returncode != 0:
    print(setup_log.read_text()[-3000:])
    fail(f"openroad exited with {setup.returncode} in scripts/power_setup.tcl")
parasitics = re.search(r"^parasitics: (.*)$", setup_log.read_text(), re.M)
if not parasitics:
    fail(f"{setup_log} does not say how the parasitics were taken")
print(f"parasitics: {parasitics[1]}", flush=True)

# Solve each rail at each load in a session of its own, two at a time
saifs = {"1.00": args.saif, "1.25": str(scaled_saif)}
jobs = [(net, scale) for scale in ("1.00", "1.25") for net in ("VDD", "VSS")]
parallel = max(1, min(args.threads, len(jobs)))
running = []
logs = {}
start = time.time()
while jobs or running:
    while jobs and len(running) < parallel:
        net, scale = jobs.pop(0)
        stem = out / f"{net}_{scale}"
        logs[(net, scale)] = Path(f"{stem}.log")
        environment = dict(os.environ, CHECK_ODB=args.odb, CHECK_SPEF=args.spef, IR_SAIF=saifs[scale],
                           IR_NET=net, IR_OUT=str(stem), IR_THREADS=str(max(1, args.threads // parallel)),
                           IR_SCALE=scale, IR_SOURCES=args.sources)
        print(f"running openroad scripts/check_ir.tcl for {net} at {scale} times full load (log {stem}.log)",
              flush=True)
        handle = open(f"{stem}.log", "w")
        process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-exit", "-threads",
                                    str(max(1, args.threads // parallel)), "scripts/check_ir.tcl"],
                                   stdout=handle, stderr=subprocess.STDOUT, env=environment)
        running.append((net, scale, process, handle))
    time.sleep(5)
    for job in list(running):
        net, scale, process, handle = job
        if process.poll() is None:
            if time.time() - start > 7200:
                process.kill()
                fail(f"the {net} solve at {scale} did not finish within 7200 s")
            continue
        handle.close()
        running.remove(job)
        if process.returncode != 0:
            print(logs[(net, scale)].read_text()[-3000:])
            fail(f"openroad exited with {process.returncode} for {net} at {scale} times full load")
        print(f"  {net} at {scale} done after {time.time() - start:.0f} s", flush=True)

# Read each report: die, sources, power and the solve
solves = {}
die = None
sources = {"VDD": [], "VSS": []}
for (net, scale), log in logs.items():
    text = log.read_text()
    die_match = re.search(r"^die ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$", text, re.M)
    power_match = re.search(r"^design power: total ([\d.]+) mW, macros ([\d.]+) mW, pads ([\d.]+) mW$", text, re.M)
    annotation = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    body = re.search(rf"^IR solve {net}$(.*?)^IR solved {net}$", text, re.M | re.S)
    if not die_match or not power_match or not annotation or not body:
        fail(f"{log} lacks the die, the power, the annotation or the solve")
    drop = re.search(r"Worstcase IR drop\s*:\s*([-\d.e+]+) V", body[1])
    total = re.search(r"Total power\s*:\s*([-\d.e+]+) W", body[1])
    if not drop or not total:
        fail(f"no IR report in {log}")
    die = tuple(float(value) for value in die_match.groups())
    if scale == "1.00":
        sources[net] = [(float(x), float(y), pad) for _, layer, x, y, pad in
                        re.findall(rf"^source ({net}) (\w+) ([\d.]+) ([\d.]+) (\S+)$", text, re.M)]
        for x, y, pad in sources[net]:
            print(f"source {net} at ({x:.1f}, {y:.1f}) um, pad {pad}")
        if not sources[net]:
            fail(f"{net} has no source")
    solves[(net, scale)] = {"drop_v": float(drop[1]), "power_w": float(total[1]),
                            "design_mw": float(power_match[1]), "pads_mw": float(power_match[3])}
    print(f"{net} at {scale}: design power {power_match[1]} mW (SRAMs {power_match[2]} mW, pads "
          f"{power_match[3]} mW), {annotation[1]} pins annotated, solver power {float(total[1]) * 1e3:.3f} mW")

failures = []
rows = []
for scale in ("1.00", "1.25"):
    for net in ("VDD", "VSS"):
        if (net, scale) not in solves:
            fail(f"{net} at {scale} times full load was not solved")
        voltages = out / f"{net}_{scale}.csv"
        if not voltages.is_file():
            fail(f"missing {voltages}")

        # Read every node's voltage and check the worst against the report
        nodes = []
        drops = {}
        nominal = SUPPLY_V if net == "VDD" else 0.0
        with open(voltages) as handle:
            reader = csv.reader(handle)
            if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"unexpected header in {voltages}")
            for record in reader:
                if len(record) != 6:
                    fail(f"unparsed line in {voltages}: {','.join(record)}")
                try:
                    x, y, voltage = float(record[3]), float(record[4]), float(record[5])
                except ValueError:
                    fail(f"unparsed line in {voltages}: {','.join(record)}")
                nodes.append((x, y, abs(voltage - nominal) * 1e3))
                drops[(record[0], record[1], record[3], record[4])] = nodes[-1][2]
        if not nodes:
            fail(f"{voltages} holds no node")
        worst_mv = max(drop for _, _, drop in nodes)
        reported_mv = solves[(net, scale)]["drop_v"] * 1e3
        solves[(net, scale)]["worst_mv"] = worst_mv
        solves[(net, scale)]["drops"] = drops

        # Judge the scaled load by the larger of its own solve and the
        # full-load solve times 1.25, because an instance whose power the
        # timer takes from its clocks may not rise by exactly 1.25
        judged_mv = worst_mv
        if scale == "1.25":
            judged_mv = max(worst_mv, 1.25 * solves[(net, "1.00")]["worst_mv"])
        worst_pct = judged_mv / (SUPPLY_V * 1e3) * 100
        limit_mv = limit_pct[scale] / 100 * SUPPLY_V * 1e3
        picture = out / f"ir_{net}_{scale.replace('.', 'p')}.png"
        verdict = "met" if worst_pct <= limit_pct[scale] else "missed"
        title = f"{net} {scale}x LOAD  WORST {judged_mv:.2f} mV  {worst_pct:.2f}%  LIMIT {limit_pct[scale]:.1f}%"
        draw_map(picture, nodes, die, sources[net], limit_mv, title)
        rows.append(f"{net:4} {scale:>6} {solves[(net, scale)]['power_w'] * 1e3:9.2f} {reported_mv:9.2f} "
                    f"{worst_mv:9.2f} {judged_mv:9.2f} {worst_pct:7.2f} {limit_pct[scale]:6.2f}  {verdict:7} {picture}")
        print(f"  {net} at {scale} times: worst drop {worst_mv:.2f} mV at the cell pins, {reported_mv:.2f} mV "
              f"reported, judged {judged_mv:.2f} mV, {worst_pct:.2f}% against {limit_pct[scale]}%, map {picture}",
              flush=True)
        if worst_pct > limit_pct[scale]:
            failures.append(f"{net} drops {worst_pct:.2f}% at {scale} times full load, over {limit_pct[scale]}%")

# The scaled activity must carry 1.25 times the power, and the grid, being
# linear, must then drop 1.25 times as much
for net in ("VDD", "VSS"):
    power_ratio = solves[(net, "1.25")]["power_w"] / solves[(net, "1.00")]["power_w"]
    print(f"{net}: power at 1.25 times over full-load power = {power_ratio:.4f}")
    if abs(power_ratio - 1.25) > 0.005:
        failures.append(f"{net}: the scaled activity gives {power_ratio:.4f} times the power, not 1.25")
    full = solves[(net, "1.00")]["drops"]
    scaled = solves[(net, "1.25")]["drops"]
    ratios = sorted(scaled[key] / drop for key, drop in full.items() if key in scaled and drop > 1.0)
    if not ratios:
        fail(f"{net}: no node drops more than 1 mV at full load")
    median = ratios[len(ratios) // 2]
    print(f"{net}: drop at 1.25 times over drop at full load, {len(ratios)} pins: median {median:.3f}, "
          f"least {ratios[0]:.3f}, most {ratios[-1]:.3f}")
    if abs(median - 1.25) > 0.0125:
        failures.append(f"{net}: the scaled solve gives {median:.3f} times the drop at the median pin, not 1.25")

feeds = []
for net in ("VDD", "VSS"):
    pads = sorted(pad for _, _, pad in sources[net])
    feeds.append(f"{net} fed at {len(pads)} pads: {', '.join(pads)}")
lines = [f"odb {args.odb}, activity {args.saif}"] + feeds + [
         f"{'net':4} {'load':>6} {'power':>9} {'reported':>9} {'worst':>9} {'judged':>9} {'drop':>7} {'limit':>6}  "
         f"verdict  map",
         f"{'':4} {'':>6} {'mW':>9} {'mV':>9} {'mV':>9} {'mV':>9} {'%':>7} {'%':>6}"] + rows
print("\n".join(lines))
(out / "summary.txt").write_text("\n".join(lines) + "\n")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print("IR CHECK FAIL")
    sys.exit(1)
print("IR CHECK PASS")

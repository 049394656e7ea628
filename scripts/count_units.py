#!/usr/bin/env python3
# Cells and flip-flops of each unit in the flat synthesized netlist

import argparse
import os
import re
import sys
from collections import deque
from pathlib import Path

# Units by instance name, the first match taken
UNITS = [
    ("memory wrappers and BIST", r"\.u_(buffer|egress_table|connection_table)\."),
    ("receive ports", r"^u_core\.g_port\[\d+\]\.u_rx_port\."),
    ("ingress", r"^u_core\.g_port\[\d+\]\.u_ingress\."),
    ("transmit ports", r"^u_core\.g_port\[\d+\]\.u_tx_port\."),
    ("lookup", r"^u_core\.u_lookup\."),
    ("copy network", r"^u_core\.u_copy_network\."),
    ("resolve", r"^u_core\.u_resolve\."),
    ("grant", r"^u_core\.u_grant\."),
    ("crossbar", r"^u_core\.u_crossbar\."),
    ("SPI", r"^u_core\.u_spi\."),
    ("registers", r"^u_core\.u_regs\."),
    ("core level", r"^u_core\."),
    ("pads and chip level", r""),
]
FLOP = re.compile(r"^sg13g2_s?df")


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def unit_of(name):
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    return UNITS[-1][0]


# Read the direction of every pin of the libraries' cells
def pin_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match[1]
                directions.setdefault(cell, {})
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
            if match:
                pin = re.sub(r"\[.*$", "", match[2])
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match[1]
                pin = None
    return directions


parser = argparse.ArgumentParser(description="cells and flip-flops per unit of the synthesized netlist")
parser.add_argument("netlist", help="flat netlist, as synthesis writes it")
parser.add_argument("--out", help="file for the table")
args = parser.parse_args()

if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
             kit / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
             kit / "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"]
for path in libraries + [Path(args.netlist)]:
    if not path.is_file():
        fail(f"missing {path}")
directions = pin_directions(libraries)
print(f"read pin directions of {len(directions)} cells", flush=True)

# Read the instances and their connections
text = Path(args.netlist).read_text()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,|$)", re.S)
cells = []
drivers = {}
loads = {}
for match in instance.finditer(text):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    if master not in directions:
        fail(f"{name}: cell {master} is in no library")
    index = len(cells)
    name = name.lstrip("\\")
    cells.append((master, name))
    for pin, net in connection.findall(body):
        direction = directions[master].get(pin)
        if direction is None:
            fail(f"{name}: {master} has no pin {pin}")
        nets = [part.strip() for part in net.strip().strip("{}").split(",") if part.strip()]
        for single in nets:
            if direction == "output":
                drivers[single] = index
            else:
                loads.setdefault(single, []).append(index)
print(f"read {len(cells)} instances from {args.netlist}", flush=True)

# Name registers, macros, pads and named cells by their instance names.
# Every other cell takes the unit of the nearest of them that it feeds,
# found breadth first backwards from them.
anonymous = re.compile(r"^_\d+_$")
units = [None] * len(cells)
queue = deque()
for index, (master, name) in enumerate(cells):
    if not anonymous.match(name):
        units[index] = unit_of(name)
        queue.append(index)
inputs = {}
for net, sinks in loads.items():
    for sink in sinks:
        inputs.setdefault(sink, []).append(net)
while queue:
    index = queue.popleft()
    for net in inputs.get(index, []):
        driver = drivers.get(net)
        if driver is not None and units[driver] is None:
            units[driver] = units[index]
            queue.append(driver)

# Give the cells that feed nothing named the unit of their driver
pending = [index for index, unit in enumerate(units) if unit is None]
for _ in range(len(pending)):
    changed = False
    for index in pending:
        if units[index] is not None:
            continue
        for net in inputs.get(index, []):
            driver = drivers.get(net)
            if driver is not None and units[driver] is not None:
                units[index] = units[driver]
                changed = True
                break
    if not changed:
        break
left = [cells[index][1] for index, unit in enumerate(units) if unit is None]
if left:
    fail(f"{len(left)} cells reach no named cell, such as {left[0]}")

# Count and report
table = {unit: [0, 0, 0] for unit, _ in UNITS}
for (master, name), unit in zip(cells, units):
    counts = table[unit]
    counts[0] += 1
    if FLOP.match(master):
        counts[1] += 1
    elif master.startswith("sg13g2_slgcp"):
        counts[2] += 1
total = [sum(counts[column] for counts in table.values()) for column in range(3)]
lines = [f"netlist {args.netlist}",
         f"{'unit':26} {'cells':>7} {'share':>6} {'flops':>7} {'gates':>6}"]
for unit, (count, flops, gates) in sorted(table.items(), key=lambda item: -item[1][0]):
    lines.append(f"{unit:26} {count:7d} {count / total[0]:6.1%} {flops:7d} {gates:6d}")
lines.append(f"{'total':26} {total[0]:7d} {1:6.1%} {total[1]:7d} {total[2]:6d}")
print("\n".join(lines))
if args.out:
    Path(args.out).write_text("\n".join(lines) + "\n")
if total[0] != len(cells):
    fail(f"counted {total[0]} of {len(cells)} cells")

#!/usr/bin/env python3
# Chip netlist without its pad cells

import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: strip_pads.py CHIP_NETLIST OUTPUT")
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# Find every pad instance and its pins
pad = re.compile(r"^\s*(sg13g2_IOPad\w+)\s+(\S+)\s*\((.*?)\);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
assigns = []
counts = {"input": 0, "output": 0, "supply": 0}
for match in pad.finditer(text):
    master, name, body = match.groups()
    # Keep the space that ends an escaped name
    pins = {pin_name: net.strip() + (" " if net.strip().startswith("\\") else "")
            for pin_name, net in pin.findall(body)}
    if master in ("sg13g2_IOPadIn",):
        if set(pins) != {"pad", "p2c"}:
            sys.exit(f"FAIL {name}: unexpected pins {sorted(pins)}")
        assigns.append(f" assign {pins['p2c']} = {pins['pad']};")
        counts["input"] += 1
    elif master.startswith("sg13g2_IOPadOut"):
        if set(pins) != {"pad", "c2p"}:
            sys.exit(f"FAIL {name}: unexpected pins {sorted(pins)}")
        assigns.append(f" assign {pins['pad']} = {pins['c2p']};")
        counts["output"] += 1
    elif pins:
        sys.exit(f"FAIL {name}: supply pad {master} with signal pins {sorted(pins)}")
    else:
        counts["supply"] += 1

if sum(counts.values()) == 0:
    sys.exit(f"FAIL {source} holds no pad cell")

# Replace the pads by assignments ahead of the end of the module
stripped = pad.sub("", text)
if stripped.count("endmodule") != 1:
    sys.exit(f"FAIL {source} must hold exactly one module")
stripped = stripped.replace("endmodule", "\n".join(assigns) + "\nendmodule")
target.write_text(stripped)
print(f"{target}: {counts['input']} input and {counts['output']} output pads replaced by assignments, "
      f"{counts['supply']} supply pads removed")

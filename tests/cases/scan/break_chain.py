#!/usr/bin/env python3
# Broken scan chain for the shift simulation

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chains")
parser.add_argument("output")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--order", type=int, default=1000)
args = parser.parse_args()


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


# Find the flop at the chosen place and the one before it
names = {}
with open(args.chains) as chain_map:
    for line in chain_map:
        fields = line.split()
        if len(fields) == 4 and fields[0] == str(args.chain) and fields[1].isdigit():
            names[int(fields[1])] = fields[2]
skipped = names[args.order - 1]
target = names[args.order]

# Read the scan input net of each
with open(args.netlist) as netlist:
    text = netlist.read()


def statement(name):
    match = re.search(r"\n\s*sg13g2_sdf\w+ " + re.escape(identifier(name)) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{name} not found in {args.netlist}")
    return match


def scan_input(match):
    return re.search(r"\.SCD\((.*?)\)", match.group(1), re.S)


skipped_input = scan_input(statement(skipped)).group(1)
match = statement(target)
found = scan_input(match)

# Feed the target from the skipped flop's input, so that the chain is one flop short
start = match.start(1) + found.start(1)
end = match.start(1) + found.end(1)
text = text[:start] + skipped_input + text[end:]
with open(args.output, "w") as output:
    output.write(text)
print(f"chain {args.chain}: {target} now takes {skipped_input.strip()}, which skips {skipped}")

#!/usr/bin/env python3
# Clock gating share of a netlist

import argparse
import re
import sys
from collections import Counter

FLOP = re.compile(r"sg13g2_s?df\w*$")
GATE = re.compile(r"sg13g2_slgcp_\d+$")

# Clock passes through these cells from the named input to the named output.
# A clock mux is followed on its functional input, as in the floorplan check.
PASS_THROUGH = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X"),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y"),
    (re.compile(r"sg13g2_mux2_\d+$"), "A0", "X"),
]

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = re.compile(r"\s*(" + IDENT + r")\s*(\[\d+\])?\s*$")
CONSTANT = re.compile(r"\s*\d+'[bhdo][0-9a-fA-FxXzZ_]+\s*$")
PIN = re.compile(r"\.(\w+)\s*\(")


class ParseError(Exception):
    pass


def net_name(text):
    match = NET.match(text)
    if not match:
        return None
    return match.group(1).rstrip() + (match.group(2) or "")


def pin_list(body, where):
    pins = {}
    position = 0
    rest = ""
    while True:
        match = PIN.search(body, position)
        if not match:
            rest += body[position:]
            break
        rest += body[position:match.start()]
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                raise ParseError(f"unbalanced pin list in {where}")
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = body[match.end():index - 1].strip()
        position = index
    if re.sub(r"[\s,]", "", rest):
        raise ParseError(f"unparsed text in the pins of {where}")
    return pins


def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    buffer = ""
    for token in re.split(r"(;|\bendmodule\b)", text):
        if token == "endmodule":
            yield "endmodule"
            buffer = ""
        elif token == ";":
            yield buffer.strip()
            buffer = ""
        else:
            buffer += token
    if buffer.strip():
        raise ParseError(f"text after the last statement: {buffer.strip()[:60]}")


def read_netlist(path):
    modules = []
    cells = []
    aliases = {}
    for statement in statements(open(path).read()):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword == "module":
            modules.append(words[1].split("(")[0].strip())
        elif keyword == "endmodule" or keyword in ("input", "output", "inout", "wire"):
            continue
        elif keyword == "assign":
            left, _, right = words[1].partition("=")
            target = net_name(left)
            source = net_name(right)
            if target is None or (source is None and not CONSTANT.match(right)):
                raise ParseError(f"unparsed assignment: {statement[:80]}")
            if source is not None:
                aliases[target] = source
        else:
            match = re.match(r"(\w+)\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ParseError(f"unparsed statement: {statement[:80]}")
            cells.append((match.group(1), match.group(2).rstrip(), pin_list(match.group(3), match.group(2))))
    if len(modules) != 1:
        raise ParseError(f"expected one flat module, found {len(modules)}")
    return cells, aliases


def clock_source(net, drivers, aliases):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return "undriven or a port"
        kind, source = drivers[net]
        if kind == "gate":
            return "gate"
        if kind == "other":
            return "another cell"
        net = source
    return "loop"


def main():
    parser = argparse.ArgumentParser(description="Share of flip-flops whose clock comes through a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--min", type=float, default=90.0, help="lowest passing share in percent")
    arguments = parser.parse_args()

    print(f"Reading {arguments.netlist}")
    try:
        cells, aliases = read_netlist(arguments.netlist)
    except (OSError, ParseError) as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 2

    # map each clock-carrying output to its driver
    drivers = {}
    for master, name, pins in cells:
        if GATE.match(master):
            drivers[net_name(pins.get("GCLK", "")) or name] = ("gate", None)
            continue
        for pattern, source, output in PASS_THROUGH:
            if pattern.match(master):
                drivers[net_name(pins.get(output, "")) or name] = ("cell", net_name(pins.get(source, "")))
                break
        else:
            for pin, value in pins.items():
                if not FLOP.match(master) and net_name(value):
                    drivers.setdefault(net_name(value), ("other", None))

    # trace every flop's clock
    flops = [(name, pins) for master, name, pins in cells if FLOP.match(master)]
    gates = sum(1 for master, _, _ in cells if GATE.match(master))
    print(f"{len(cells)} cells, {len(flops)} flip-flops, {gates} clock gates")
    if not flops:
        print("FAIL no flip-flops found")
        return 2

    sources = Counter()
    ungated = Counter()
    for name, pins in flops:
        clock = net_name(pins.get("CLK", ""))
        if clock is None:
            print(f"FAIL flip-flop {name} has no readable CLK pin")
            return 2
        source = clock_source(clock, drivers, aliases)
        sources[source] += 1
        if source != "gate":
            hierarchy = name.lstrip("\\").split(".")
            ungated[".".join(hierarchy[:-1]) if len(hierarchy) > 1 else "(unnamed)"] += 1

    # report the share
    gated = sources["gate"]
    share = 100.0 * gated / len(flops)
    for source, count in sorted(sources.items()):
        print(f"  clock from {source}: {count}")
    print("Ungated flip-flops by instance:")
    for group, count in ungated.most_common(12):
        print(f"  {count:6d}  {group}")
    verdict = "PASS" if share >= arguments.min else "FAIL"
    print(f"{verdict} {gated} of {len(flops)} flip-flops behind a clock gate ({share:.1f}%, at least {arguments.min:.1f}% needed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

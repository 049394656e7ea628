#!/usr/bin/env python3
"""Sum up the detours that scripts/route_detours.tcl wrote for one database,
or compare two (BEFORE AFTER): nets whose route exceeds the half-perimeter of
their pins by more than 300 um and 1000 um, and the nets that grew most.
--nets FILE limits the comparison to the nets named in FILE, one a line."""
import argparse
import csv
import sys


def read(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"route_detours.py: {path} has no nets")
    nets = {}
    for row in rows:
        nets[row["net"]] = (float(row["hpwl_um"]), float(row["route_um"]), row["source"], int(row["pins"]))
    return nets


def summary(label, nets, names):
    excess = sorted(((nets[n][1] - nets[n][0], n) for n in names), reverse=True)
    total = sum(nets[n][1] for n in names)
    sources = sorted({nets[n][2] for n in names})
    # On a net of two pins the route beyond the half-perimeter is all detour
    pairs = [nets[n][1] - nets[n][0] for n in names if nets[n][3] == 2]
    print(f"{label}: {len(names)} nets ({'/'.join(sources)}), route {total / 1e6:.3f} m, "
          f"{sum(1 for e, _ in excess if e > 300)} nets over 300 um beyond their half-perimeter, "
          f"{sum(1 for e, _ in excess if e > 1000)} over 1000 um; "
          f"of {len(pairs)} two-pin nets {sum(1 for e in pairs if e > 300)} over 300 um and "
          f"{sum(1 for e in pairs if e > 1000)} over 1000 um")
    for e, name in excess[:5]:
        print(f"  {name}: half-perimeter {nets[name][0]:.0f} um, route {nets[name][1]:.0f} um")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--nets")
    args = parser.parse_args()
    before = read(args.before)
    names = list(before)
    if args.nets:
        with open(args.nets) as file:
            listed = [line.strip() for line in file if line.strip()]
        missing = [n for n in listed if n not in before]
        if missing:
            sys.exit(f"route_detours.py: {len(missing)} listed nets not in {args.before}, first {missing[0]}")
        names = listed
    if not args.after:
        summary(args.before, before, names)
        return
    after = read(args.after)
    names = [n for n in names if n in after]
    total_before = summary(args.before, before, names)
    total_after = summary(args.after, after, names)
    print(f"route of these {len(names)} nets {100 * (total_after / total_before - 1):+.1f}%")
    growth = sorted(((after[n][1] - before[n][1], n) for n in names), reverse=True)
    print(f"grown by over 300 um: {sum(1 for g, _ in growth if g > 300)} nets; "
          f"by over 1000 um: {sum(1 for g, _ in growth if g > 1000)}")
    for g, name in growth[:5]:
        print(f"  {name}: {before[name][1]:.0f} um -> {after[name][1]:.0f} um")


if __name__ == "__main__":
    main()

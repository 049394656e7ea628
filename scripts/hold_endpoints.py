#!/usr/bin/env python3
"""Sum up the hold endpoints that scripts/hold_endpoints.tcl lists.

Usage: hold_endpoints.py LIST [OTHER]

Prints the count, a histogram of slack and the units that hold the most
endpoints and startpoints. With a second list (the same database timed
with the other set of corners), it also prints the endpoints that differ
between the two and by how much. A line of the list that is neither a
header, a rule nor an endpoint stops the script, as does an empty list.
"""
import collections
import re
import sys

LINE = re.compile(r'^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?\d+\.\d+)$')


def load(path):
    endpoints = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text or text.startswith('Startpoint') or set(text) == {'-'}:
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f'{path}:{number}: unparsed line: {text}')
            endpoints[match.group(2)] = (float(match.group(3)), match.group(1))
    if not endpoints:
        sys.exit(f'{path}: no endpoints')
    return endpoints


def unit(name):
    name = re.sub(r'\[\d+\]', '[]', name.split('/')[0])
    return '.'.join(name.split('.')[:3])


def summary(path, endpoints):
    worst = min(slack for slack, _ in endpoints.values())
    print(f'{path}: {len(endpoints)} failing endpoints, worst {worst:.2f} ns')
    bins = collections.Counter(max(-1.0, round(slack, 1)) for slack, _ in endpoints.values())
    print('  slack (ns, -1.0 stands for -1.0 and worse): ' +
          ', '.join(f'{key:.1f}: {count}' for key, count in sorted(bins.items())))
    ends = collections.Counter(unit(name) for name in endpoints)
    print('  endpoints by unit: ' + ', '.join(f'{key} {count}' for key, count in ends.most_common(8)))
    starts = collections.Counter(unit(start) for _, start in endpoints.values())
    print('  startpoints by unit: ' + ', '.join(f'{key} {count}' for key, count in starts.most_common(8)))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    first = load(sys.argv[1])
    summary(sys.argv[1], first)
    if len(sys.argv) == 3:
        second = load(sys.argv[2])
        summary(sys.argv[2], second)
        only_first = sorted(set(first) - set(second))
        only_second = sorted(set(second) - set(first))
        changed = [(name, second[name][0] - first[name][0]) for name in set(first) & set(second)
                   if abs(second[name][0] - first[name][0]) > 0.005]
        print(f'only in the first: {len(only_first)}, only in the second: {len(only_second)}, '
              f'common endpoints with another slack: {len(changed)}')
        for name in only_second[:40]:
            print(f'  second only: {name} {second[name][0]:.2f}')
        for name in only_first[:40]:
            print(f'  first only: {name} {first[name][0]:.2f}')


main()

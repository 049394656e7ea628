#!/usr/bin/env python3
"""Elmore delay of nets in a SPEF, from named driver pins to each sink.

Usage: spef_net_delay.py SPEF DRIVER_PIN [DRIVER_PIN ...]

A driver pin is written INSTANCE/PIN as the timing reports write it. For
each net that one of them drives, prints the net's total capacitance
(scaled by the file's *C_UNIT) and resistance, the Elmore delay from the
driver to each sink, and the five largest resistors. The resistor network
is read as a tree from the driver (the first path found to each node);
nodes that the driver does not reach are counted. Stops with an error for
a driver pin found on no net.
"""
import collections
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    path, drivers = sys.argv[1], set(sys.argv[2:])
    names = {}
    c_unit = None
    found = set()
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                words = line.split()
                c_unit = float(words[1]) * {'PF': 1.0, 'FF': 1e-3}[words[2]]
            if line.startswith('*NAME_MAP'):
                break
        if c_unit is None:
            sys.exit(f'{path}: no *C_UNIT before *NAME_MAP')
        section = None
        net, conn, caps, resistors, hit = None, [], {}, [], False
        for line in spef:
            words = line.split()
            if not words:
                continue
            if section is None and words[0].startswith('*') and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1].replace('\\', '')
                continue
            if words[0] == '*D_NET':
                net, conn, caps, resistors, hit = words[1], [], {}, [], False
                section = 'net'
            elif words[0] == '*CONN':
                section = 'conn'
            elif words[0] == '*CAP':
                section = 'cap'
            elif words[0] == '*RES':
                section = 'res'
            elif words[0] == '*END':
                if hit:
                    found.update(report(net, conn, caps, resistors, drivers, names, c_unit))
                section = 'done'
            elif section == 'conn' and words[0] in ('*I', '*P'):
                conn.append(words[1])
                if full(words[1], names) in drivers:
                    hit = True
            elif section == 'cap' and hit:
                if len(words) == 3:
                    caps[words[1]] = caps.get(words[1], 0.0) + float(words[2])
                else:
                    for node in words[1:3]:
                        caps[node] = caps.get(node, 0.0) + float(words[3])
            elif section == 'res' and hit:
                resistors.append((words[1], words[2], float(words[3])))
    missing = drivers - found
    if missing:
        sys.exit('driver pins on no net: ' + ' '.join(sorted(missing)))


def full(token, names):
    if ':' in token:
        instance, pin = token.rsplit(':', 1)
        return names.get(instance, instance).replace('\\', '') + '/' + pin
    return names.get(token, token).replace('\\', '')


def report(net, conn, caps, resistors, drivers, names, c_unit):
    graph = collections.defaultdict(list)
    for a, b, ohms in resistors:
        graph[a].append((b, ohms))
        graph[b].append((a, ohms))
    roots = [node for node in conn if full(node, names) in drivers]
    root = roots[0]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in graph[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    below = collections.defaultdict(float)
    for node in reversed(order):
        below[node] += caps.get(node, 0.0) * c_unit
        up = parent[node][0]
        if up is not None:
            below[up] += below[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * below[node]  # ohm * pF = ps
    print(f'net {full(net, names)} driven by {full(root, names)}: '
          f'{sum(caps.values()) * c_unit:.3f} pF, {sum(r for _, _, r in resistors):.0f} ohm, '
          f'{len(order)} nodes, {len(set(graph)) - len(set(graph) & set(parent))} not reached')
    for node in conn:
        if node != root:
            value = delay.get(node)
            text = f'{value / 1000:.3f} ns' if value is not None else 'not reached'
            print(f'  sink {full(node, names)}: Elmore {text}')
    largest = sorted(resistors, key=lambda item: -item[2])[:5]
    print('  largest resistors: ' + ', '.join(f'{ohms:.0f}' for _, _, ohms in largest))
    return [full(root, names)]


main()

#!/usr/bin/env python3
"""Count the unconnected pieces of nets in a SPEF.

Usage: spef_net_pieces.py SPEF NET [NET ...]
       spef_net_pieces.py --all SPEF

For each named net, joins its nodes along the resistors of its *RES
section and prints the groups of its pins (*CONN) that the resistors join.
A whole net prints one group; a net cut or left open prints several. Stops
with an error for a net the file does not have.

With --all it reads every net of the file, prints only the nets in more
than one piece and a count, and exits with status 1 if there is any such
net, or if the file holds no net at all (a file it cannot read is never a
pass). The repair stage uses it to find nets that its router left open.
"""
import collections
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    every = sys.argv[1] == '--all'
    if every:
        if len(sys.argv) != 3:
            sys.exit(__doc__)
        path, wanted = sys.argv[2], set()
    else:
        path, wanted = sys.argv[1], set(sys.argv[2:])
    names, ids = {}, {}
    nets = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                break
        current, section = None, None
        for line in spef:
            words = line.split()
            if not words:
                continue
            if section is None and current is None and words[0].startswith('*') \
                    and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1].replace('\\', '')
                if every or names[words[0]] in wanted:
                    ids[words[0]] = names[words[0]]
                continue
            if words[0] == '*D_NET':
                current = words[1] if (every or words[1] in ids or words[1] in wanted) else None
                if current:
                    nets[current] = {'conn': [], 'res': []}
                section = 'net'
            elif current is None:
                continue
            elif words[0] in ('*CONN', '*CAP', '*RES'):
                section = words[0]
            elif words[0] == '*END':
                current = None
            elif section == '*CONN' and words[0] in ('*I', '*P'):
                nets[current]['conn'].append(words[1])
            elif section == '*RES':
                nets[current]['res'].append((words[1], words[2]))

    def full(token):
        if ':' in token:
            instance, pin = token.rsplit(':', 1)
            return names.get(instance, instance) + '/' + pin
        return names.get(token, token)

    found = set()
    open_nets = 0
    for key, data in nets.items():
        name = ids.get(key, key)
        found.add(name)
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node
        for a, b in data['res']:
            parent[root(a)] = root(b)
        groups = collections.defaultdict(list)
        for pin in data['conn']:
            groups[root(pin)].append(full(pin))
        if every and len(groups) <= 1:
            continue
        open_nets += len(groups) > 1
        print(f'{name}: {len(data["conn"])} pins in {len(groups)} piece(s)')
        for pins in groups.values():
            print('  ' + ' '.join(pins))
    if every:
        print(f'{open_nets} of {len(nets)} nets in more than one piece')
        if not nets:
            sys.exit(f'no net read from {path}')
        sys.exit(1 if open_nets else 0)
    missing = wanted - found
    if missing:
        sys.exit('nets not in the file: ' + ' '.join(sorted(missing)))


main()

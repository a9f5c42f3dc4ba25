#!/usr/bin/env python3
"""One net of a SPEF file: each node's grounded and coupling capacitance,
the resistors, and the Elmore delay from the driver to each load.

Usage: spef_net.py NET SPEF [SPEF ...]

NET is the net's full name (through the name map). Capacitance is printed
in fF and delay in ps, with SPEF's units read from its header (C_UNIT,
R_UNIT). Coupling capacitance is counted as grounded at its node, as the
timer counts it. Exits 1 if the net or its driver is not found, or a line
of the net is not understood.
"""
import collections
import sys

SCALE = {'F': 1.0, 'PF': 1e-12, 'FF': 1e-15, 'NF': 1e-9, 'OHM': 1.0, 'KOHM': 1e3}


def fail(text):
    print(f'spef_net: {text}', file=sys.stderr)
    sys.exit(1)


def read_net(path, name):
    units = {}
    index = None
    lines = []
    with open(path) as spef:
        section = None
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] in ('*C_UNIT', '*R_UNIT'):
                units[words[0]] = float(words[1]) * SCALE[words[2].upper()]
                continue
            if words[0] == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map':
                if not words[0].startswith('*') or not words[0][1:].isdigit():
                    section = None
                elif len(words) == 2 and words[1] == name:
                    index = words[0]
                    section = None
                continue
            if words[0] == '*D_NET' and words[1] in (index, name):
                lines.append(words)
                for line in spef:
                    words = line.split()
                    lines.append(words)
                    if words and words[0] == '*END':
                        return units, lines
    fail(f'no net {name} in {path}')


def analyse(path, name):
    units, lines = read_net(path, name)
    if set(units) != {'*C_UNIT', '*R_UNIT'}:
        fail(f'no C_UNIT or R_UNIT in {path}')
    farad, ohm = units['*C_UNIT'], units['*R_UNIT']
    own = lines[0][1] + ':'
    ground = collections.Counter()
    coupling = collections.Counter()
    resistors = []
    driver, loads = None, []
    section = None
    for words in lines[1:]:
        if not words:
            continue
        if words[0] in ('*CONN', '*CAP', '*RES', '*END'):
            section = words[0]
            continue
        if section == '*CONN' and words[0] in ('*I', '*P'):
            direction = words[2]
            if (words[0] == '*I' and direction == 'O') or (words[0] == '*P' and direction == 'I'):
                driver = words[1]
            else:
                loads.append(words[1])
        elif section == '*CAP' and len(words) == 3:
            ground[words[1]] += float(words[2]) * farad
        elif section == '*CAP' and len(words) == 4:
            node = words[1] if words[1].startswith(own) or words[1] in loads + [driver] else words[2]
            coupling[node] += float(words[3]) * farad
        elif section == '*RES' and len(words) == 4:
            resistors.append((words[1], words[2], float(words[3]) * ohm))
        else:
            fail(f'line not understood in {path}: {" ".join(words)}')
    if driver is None:
        fail(f'no driver of {name} in {path}')

    print(f'{path}: net {name} ({lines[0][1]}), {len(resistors)} resistors, '
          f'{sum(r for _, _, r in resistors):.1f} ohm, '
          f'{sum(ground.values()) * 1e15:.2f} fF grounded, {sum(coupling.values()) * 1e15:.2f} fF coupling')
    for a, b, r in resistors:
        print(f'  R {a} - {b}: {r:.1f} ohm')
    for node in sorted(set(ground) | set(coupling)):
        print(f'  C {node}: {ground[node] * 1e15:.2f} fF grounded, {coupling[node] * 1e15:.2f} fF coupling')

    neighbours = collections.defaultdict(list)
    for a, b, r in resistors:
        neighbours[a].append((b, r))
        neighbours[b].append((a, r))
    parent = {driver: (None, 0.0)}
    order = [driver]
    stack = [driver]
    while stack:
        node = stack.pop()
        for other, r in neighbours[node]:
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
                stack.append(other)
    downstream = collections.Counter()
    for node in reversed(order):
        downstream[node] += ground[node] + coupling[node]
        if parent[node][0] is not None:
            downstream[parent[node][0]] += downstream[node]
    for load in loads:
        if load not in parent:
            fail(f'load {load} not connected to the driver in {path}')
        delay, node = 0.0, load
        while parent[node][0] is not None:
            delay += parent[node][1] * downstream[node]
            node = parent[node][0]
        print(f'  Elmore delay {driver} to {load}: {delay * 1e12:.1f} ps')


def main():
    if len(sys.argv) < 3:
        fail('usage: spef_net.py NET SPEF [SPEF ...]')
    for path in sys.argv[2:]:
        analyse(path, sys.argv[1])


if __name__ == '__main__':
    main()

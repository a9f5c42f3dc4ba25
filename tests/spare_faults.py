#!/usr/bin/env python3
"""Bad copies of a DEF with spare groups, one fault each, for the spare check."""
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import SPARE_NAME, SPARE_PREFIX, CannotRun, read_def

FLOP_MASTER = re.compile(r'^(SDF|DFF|ASYNC_DFF)')
SECTIONS = ('COMPONENTS', 'SPECIALNETS', 'NETS')


class Fault:
    def __init__(self, file_name, text):
        self.file_name = file_name
        self.text = text
        self.removed_components = set()
        self.deleted_nets = set()
        self.removed_pins = {}
        self.added_pins = {}

    def move(self, instance, pin, old_net, new_net):
        self.removed_pins.setdefault(old_net, []).append((instance, pin))
        self.added_pins.setdefault(new_net, []).append((instance, pin))


def is_flop(design, instance):
    component = design.components.get(instance)
    return component is not None and FLOP_MASTER.match(component.master) is not None


def tie_net_of(design, instance, pin):
    group = SPARE_NAME.match(instance).group(1, 2)
    for side in ('lo', 'hi'):
        net = design.nets.get(f'spare_{group[0]}{group[1]}_{side}')
        if net is not None and (instance, pin) in net.pins:
            return net.name
    raise CannotRun(f'{instance} {pin} is on no tie net of its group in the good DEF')


def plan_faults(design):
    groups = sorted({(match.group(1), int(match.group(2)))
                     for match in map(SPARE_NAME.match, design.components) if match})
    if not groups:
        raise CannotRun('no spare group in the good DEF')
    group_names = [f'spare_{region}{index}' for region, index in groups]

    def pick(position, role):
        instance = f'{group_names[position % len(group_names)]}_{role}'
        if instance not in design.components:
            raise CannotRun(f'no {instance} in the good DEF')
        return instance

    faults = []

    # Gate removed from its group
    instance = pick(0, 'nand2_1')
    fault = Fault('incomplete_group.def', f'{instance} removed')
    fault.removed_components.add(instance)
    for net in design.nets.values():
        own = [connection for connection in net.pins if connection[0] == instance]
        if not own:
            continue
        if len(own) == len(net.pins):
            fault.deleted_nets.add(net.name)
        else:
            fault.removed_pins.setdefault(net.name, []).extend(own)
    for net in design.special_nets.values():
        own = [connection for connection in net.pins if connection[0] == instance]
        if own:
            fault.removed_pins.setdefault(net.name, []).extend(own)
    faults.append(fault)

    # Gate input on the ground rail
    if 'VSS' not in design.special_nets:
        raise CannotRun('no special net VSS in the good DEF')
    instance = pick(1, 'nand2_0')
    tie = tie_net_of(design, instance, 'A')
    fault = Fault('input_on_rail.def', f'{instance} A moved from {tie} to special net VSS')
    fault.move(instance, 'A', tie, 'VSS')
    faults.append(fault)

    # Flop clock on a clock tree net
    clock = None
    for net in design.nets.values():
        if net.use == 'CLOCK' and any(pin == 'CLK' and not name.startswith(SPARE_PREFIX) and is_flop(design, name)
                                      for name, pin in net.pins):
            clock = net.name
            break
    if clock is None:
        raise CannotRun('no clock net driving register CLK pins in the good DEF')
    instance = pick(2, 'sdfh_0')
    tie = tie_net_of(design, instance, 'CLK')
    fault = Fault('flop_on_clock.def', f'{instance} CLK moved from {tie} to clock net {clock}')
    fault.move(instance, 'CLK', tie, clock)
    faults.append(fault)

    # Flop spliced into a scan chain
    chain = None
    for net in design.nets.values():
        others = [(name, pin) for name, pin in net.pins if not name.startswith(SPARE_PREFIX) and is_flop(design, name)]
        if any(pin in ('Q', 'QN') for _, pin in others) and any(pin == 'SI' for _, pin in others):
            chain = net.name
            break
    if chain is None:
        raise CannotRun('no net from a scan flop output to another scan flop SI in the good DEF')
    instance = pick(3, 'sdfh_1')
    tie = tie_net_of(design, instance, 'SI')
    fault = Fault('flop_in_chain.def', f'{instance} SI moved from {tie} to scan chain net {chain}')
    fault.move(instance, 'SI', tie, chain)
    faults.append(fault)
    return faults


def write_fault(source_path, fault, out_path):
    applied = {'removed': 0, 'added': 0, 'components': 0, 'nets': 0}
    section = None
    name = None
    skipping = False
    with open(source_path, encoding='latin-1') as source, open(out_path, 'w', encoding='latin-1') as out:
        for line in source:
            text = line.strip()
            if section is None:
                words = line.split()
                if words and words[0] in SECTIONS and len(words) == 3:
                    section = words[0]
                    count = int(words[1])
                    if section == 'COMPONENTS':
                        count -= len(fault.removed_components)
                    elif section == 'NETS':
                        count -= len(fault.deleted_nets)
                    if count != int(words[1]):
                        line = f'{section} {count} ;\n'
                out.write(line)
                continue
            if text == f'END {section}':
                section = None
                out.write(line)
                continue

            if text.startswith('- '):
                name = text.split()[1]
                skipping = (section == 'COMPONENTS' and name in fault.removed_components) or \
                           (section != 'COMPONENTS' and name in fault.deleted_nets)
                if skipping:
                    applied['components' if section == 'COMPONENTS' else 'nets'] += 1
                elif section != 'COMPONENTS':
                    for instance, pin in fault.added_pins.get(name, ()):
                        line, done = re.subn(r'^(\s*- \S+)', lambda match: f'{match.group(1)} ( {instance} {pin} )', line)
                        applied['added'] += done
            if skipping:
                if text.endswith(';'):
                    skipping = False
                continue
            if section != 'COMPONENTS' and name in fault.removed_pins:
                for instance, pin in fault.removed_pins[name]:
                    line, done = re.subn(rf' \( {re.escape(instance)} {re.escape(pin)} \)', '', line, count=1)
                    applied['removed'] += done
            out.write(line)

    expected = {
        'removed': sum(len(pins) for pins in fault.removed_pins.values()),
        'added': sum(len(pins) for pins in fault.added_pins.values()),
        'components': len(fault.removed_components),
        'nets': len(fault.deleted_nets),
    }
    if applied != expected:
        raise CannotRun(f'{fault.file_name}: edits applied {applied}, expected {expected}')


def main():
    parser = argparse.ArgumentParser(description='Bad copies of a DEF with spare groups, one fault each')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file, lambda net: True)
        faults = plan_faults(design)
        os.makedirs(arguments.out, exist_ok=True)
        for fault in faults:
            out_path = os.path.join(arguments.out, fault.file_name)
            write_fault(arguments.def_file, fault, out_path)
            print(f'{out_path}: {fault.text}')
    except CannotRun as error:
        print(f'spare_faults: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())

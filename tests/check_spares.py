#!/usr/bin/env python3
"""Spare cell groups of one level, checked on its DEF."""
import argparse
import fnmatch
import re
import sys

import numpy

# One group: fourteen spare gates and flops, and their two tie cells
ROLES = {
    'nand2_0': 'NAND2x1_ASAP7_75t_R',
    'nand2_1': 'NAND2x1_ASAP7_75t_R',
    'nor2_0': 'NOR2x1_ASAP7_75t_R',
    'nor2_1': 'NOR2x1_ASAP7_75t_R',
    'inv_0': 'INVx2_ASAP7_75t_R',
    'inv_1': 'INVx2_ASAP7_75t_R',
    'aoi21': 'AOI21x1_ASAP7_75t_R',
    'oai21': 'OAI21x1_ASAP7_75t_R',
    'xor2': 'XOR2x2_ASAP7_75t_R',
    'xnor2': 'XNOR2x2_ASAP7_75t_R',
    'buf': 'BUFx4f_ASAP7_75t_R',
    'hold': 'HB4xp67_ASAP7_75t_R',
    'sdfh_0': 'SDFHx1_ASAP7_75t_R',
    'sdfh_1': 'SDFHx1_ASAP7_75t_R',
    'tielo': 'TIELOx1_ASAP7_75t_R',
    'tiehi': 'TIEHIx1_ASAP7_75t_R',
}
TIE_ROLES = {'tielo': ('L', 'lo'), 'tiehi': ('H', 'hi')}
FLOP_ROLES = ('sdfh_0', 'sdfh_1')
LOW_TIED_PINS = ('CLK', 'SE')

SPARE_PREFIX = 'spare_'
SPARE_NAME = re.compile(r'^spare_([a-z]+)(\d+)_([a-z0-9_]+)$')
STANDARD_CELL = re.compile(r'_ASAP7_75t_[A-Z]+$')
PHYSICAL_ONLY = ('TAPCELL', 'FILLER', 'DECAP')

# Keywords that start routing or shapes; the rest of such a line is geometry
GEOMETRY = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD', 'SHIELD', 'POLYGON', 'RECT', 'VIA'}
NET_KEYWORDS = {
    'USE': 1, 'NONDEFAULTRULE': 1, 'SOURCE': 1, 'WEIGHT': 1, 'ORIGINAL': 1,
    'PATTERN': 1, 'ESTCAP': 1, 'XTALK': 1, 'FREQUENCY': 1, 'SHIELDNET': 1,
    'VOLTAGE': 1, 'FIXEDBUMP': 0,
}
COMPONENT_KEYWORDS = {
    'SOURCE': 1, 'WEIGHT': 1, 'REGION': 1, 'EEQMASTER': 1, 'MASKSHIFT': 1,
    'ROUTEHALO': 3, 'UNPLACED': 0,
}
SWAPPED_ORIENTS = {'E', 'W', 'FE', 'FW'}


class CannotRun(Exception):
    pass


class Macro:
    def __init__(self):
        self.size = None
        self.pins = {}


class Component:
    __slots__ = ('master', 'status', 'x', 'y', 'orient')

    def __init__(self, master):
        self.master = master
        self.status = 'UNPLACED'
        self.x = self.y = None
        self.orient = None


class Net:
    __slots__ = ('name', 'pins', 'use')

    def __init__(self, name, pins, use):
        self.name = name
        self.pins = pins
        self.use = use


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.special_nets = {}
        self.net_count = 0
        self.complete = False


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            lef = open(path, encoding='latin-1')
        except OSError as error:
            raise CannotRun(f'cannot read LEF {path}: {error.strerror}')
        macro = name = pin = None
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) > 1:
                    name = words[1]
                    macro = macros.setdefault(name, Macro())
                elif macro is None:
                    continue
                elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                    macro = name = pin = None
                elif words[0] == 'PIN' and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = [None, 'SIGNAL']
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'SIZE' and pin is None and len(words) >= 4 and words[2] == 'BY':
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == 'DIRECTION' and pin is not None:
                    macro.pins[pin][0] = words[1]
                elif words[0] == 'USE' and pin is not None:
                    macro.pins[pin][1] = words[1]
    if not macros:
        raise CannotRun('no MACRO read from the LEF files')
    return macros


def statements(source, section, geometry_keywords=GEOMETRY):
    """Header tokens of each statement of a DEF section, routing left out."""
    tokens = None
    start = 0
    geometry = False
    for number, line in source:
        text = line.strip()
        if not text:
            continue
        if tokens is None:
            if text.startswith('END'):
                if text.split() != ['END', section]:
                    raise CannotRun(f'line {number}: expected END {section}, read "{text[:60]}"')
                return
            if not text.startswith('- '):
                raise CannotRun(f'line {number}: unparsed line in {section}: "{text[:60]}"')
            tokens = []
            start = number
            geometry = False
        if geometry:
            if text.startswith('NEW '):
                if text.endswith(' ;'):
                    yield start, tokens
                    tokens = None
                continue
            if text == ';':
                yield start, tokens
                tokens = None
                continue
            if not text.startswith('+ '):
                raise CannotRun(f'line {number}: unparsed line in {section}: "{text[:60]}"')
            geometry = False
        words = text.split()
        ended = words[-1] == ';'
        if ended:
            words.pop()
        for index, word in enumerate(words):
            if word == '+' and index + 1 < len(words) and words[index + 1] in geometry_keywords:
                tokens.extend(words[:index])
                geometry = True
                break
        else:
            tokens.extend(words)
        if ended:
            yield start, tokens
            tokens = None
    raise CannotRun(f'{section} section not closed')


def parse_component(start, tokens):
    if len(tokens) < 3 or tokens[0] != '-':
        raise CannotRun(f'line {start}: unparsed component')
    component = Component(tokens[2])
    index = 3
    while index < len(tokens):
        if tokens[index] != '+' or index + 1 >= len(tokens):
            raise CannotRun(f'line {start}: unparsed component {tokens[1]} at "{tokens[index]}"')
        keyword = tokens[index + 1]
        index += 2
        if keyword in ('PLACED', 'FIXED', 'COVER'):
            place = tokens[index:index + 5]
            if len(place) != 5 or place[0] != '(' or place[3] != ')':
                raise CannotRun(f'line {start}: unparsed location of {tokens[1]}')
            component.status = keyword
            component.x = int(place[1])
            component.y = int(place[2])
            component.orient = place[4]
            index += 5
        elif keyword == 'HALO':
            index += 5 if index < len(tokens) and tokens[index] == 'SOFT' else 4
        elif keyword == 'PROPERTY':
            while index < len(tokens) and tokens[index] != '+':
                index += 1
        elif keyword in COMPONENT_KEYWORDS:
            index += COMPONENT_KEYWORDS[keyword]
        else:
            raise CannotRun(f'line {start}: unknown component keyword {keyword}')
    return tokens[1], component


def parse_net(start, tokens):
    if len(tokens) < 2 or tokens[0] != '-':
        raise CannotRun(f'line {start}: unparsed net')
    pins = []
    use = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            try:
                close = tokens.index(')', index)
            except ValueError:
                raise CannotRun(f'line {start}: unclosed connection in net {tokens[1]}')
            inside = tokens[index + 1:close]
            if len(inside) == 4 and inside[2:] == ['+', 'SYNTHESIZED']:
                inside = inside[:2]
            if len(inside) != 2:
                raise CannotRun(f'line {start}: unparsed connection in net {tokens[1]}')
            pins.append((inside[0], inside[1]))
            index = close + 1
        elif token == '+' and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            index += 2
            if keyword == 'PROPERTY':
                while index < len(tokens) and tokens[index] != '+':
                    index += 1
            elif keyword in NET_KEYWORDS:
                if keyword == 'USE':
                    use = tokens[index] if index < len(tokens) else None
                index += NET_KEYWORDS[keyword]
            else:
                raise CannotRun(f'line {start}: unknown net keyword {keyword} in {tokens[1]}')
        else:
            raise CannotRun(f'line {start}: unparsed net {tokens[1]} at "{token}"')
    return Net(tokens[1], pins, use)


def section_count(line, number):
    words = line.split()
    if len(words) != 3 or not words[1].isdigit() or words[2] != ';':
        raise CannotRun(f'line {number}: unparsed section header "{line.strip()}"')
    return int(words[1])


def read_def(path, keep_net):
    design = Design()
    seen = set()
    try:
        handle = open(path, encoding='latin-1')
    except OSError as error:
        raise CannotRun(f'cannot read DEF {path}: {error.strerror}')
    with handle:
        source = enumerate(handle, 1)
        for number, line in source:
            if line.startswith('DESIGN '):
                design.name = line.split()[1]
            elif line.startswith('UNITS DISTANCE MICRONS '):
                design.dbu = int(line.split()[3])
            elif line.startswith('COMPONENTS '):
                expected = section_count(line, number)
                for start, tokens in statements(source, 'COMPONENTS', ()):
                    name, component = parse_component(start, tokens)
                    design.components[name] = component
                if len(design.components) != expected:
                    raise CannotRun(f'COMPONENTS declares {expected}, read {len(design.components)}')
                seen.add('COMPONENTS')
            elif line.startswith('SPECIALNETS '):
                expected = section_count(line, number)
                for start, tokens in statements(source, 'SPECIALNETS'):
                    net = parse_net(start, tokens)
                    design.special_nets[net.name] = net
                if len(design.special_nets) != expected:
                    raise CannotRun(f'SPECIALNETS declares {expected}, read {len(design.special_nets)}')
                seen.add('SPECIALNETS')
            elif line.startswith('NETS '):
                expected = section_count(line, number)
                for start, tokens in statements(source, 'NETS'):
                    net = parse_net(start, tokens)
                    design.net_count += 1
                    if keep_net(net):
                        design.nets[net.name] = net
                if design.net_count != expected:
                    raise CannotRun(f'NETS declares {expected}, read {design.net_count}')
                seen.add('NETS')
            elif line.startswith('END DESIGN'):
                design.complete = True
    missing = [name for name in ('COMPONENTS', 'SPECIALNETS', 'NETS') if name not in seen]
    if design.name is None:
        missing.insert(0, 'DESIGN')
    if design.dbu is None:
        missing.insert(0, 'UNITS')
    if not design.complete:
        missing.append('END DESIGN')
    if missing:
        raise CannotRun(f'{path} has no {", ".join(missing)}')
    return design


def read_chains(path):
    names = set()
    try:
        handle = open(path, encoding='latin-1')
    except OSError as error:
        raise CannotRun(f'cannot read chain table {path}: {error.strerror}')
    count = 0
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[0] != 'chain' or not words[1].isdigit() or not words[2].isdigit():
                raise CannotRun(f'{path} line {number}: unparsed "{line.strip()[:60]}"')
            names.update(word.replace('\\', '') for word in words[3:])
            count += 1
    if count == 0:
        raise CannotRun(f'no chain in {path}')
    return names


def parse_groups(text):
    groups = {}
    for item in text.split(','):
        region, _, count = item.partition('=')
        if not re.fullmatch(r'[a-z]+', region) or not count.isdigit() or int(count) == 0:
            raise CannotRun(f'unparsed --groups item "{item}"')
        groups[region] = int(count)
    return groups


def rectangle(component, macro, dbu):
    width, height = (round(side * dbu) for side in macro.size)
    if component.orient in SWAPPED_ORIENTS:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def nearest_distances(cells, spares):
    """Manhattan distance from every cell rectangle to the nearest spare rectangle."""
    best = numpy.empty(len(cells))
    nearest = numpy.empty(len(cells), dtype=int)
    for begin in range(0, len(cells), 4096):
        block = cells[begin:begin + 4096, None, :]
        dx = numpy.maximum(0.0, numpy.maximum(spares[None, :, 0] - block[:, :, 2], block[:, :, 0] - spares[None, :, 2]))
        dy = numpy.maximum(0.0, numpy.maximum(spares[None, :, 1] - block[:, :, 3], block[:, :, 1] - spares[None, :, 3]))
        distance = dx + dy
        nearest[begin:begin + 4096] = distance.argmin(axis=1)
        best[begin:begin + 4096] = distance[numpy.arange(len(distance)), nearest[begin:begin + 4096]]
    return best, nearest


def special_pins(design):
    explicit = {}
    wildcards = []
    for net in design.special_nets.values():
        for instance, pin in net.pins:
            if instance == 'PIN':
                continue
            if '*' in instance or '?' in instance:
                wildcards.append((instance, pin, net.name))
            else:
                explicit.setdefault((instance, pin), []).append(net.name)
    return explicit, wildcards


def check(arguments):
    findings = []
    notes = []
    macros = read_lef(arguments.lef)
    chain_names = read_chains(arguments.chains)
    regions = parse_groups(arguments.groups)

    def keep_net(net):
        return net.name.startswith(SPARE_PREFIX) or any(instance.startswith(SPARE_PREFIX) for instance, _ in net.pins)

    design = read_def(arguments.def_file, keep_net)
    if design.name != arguments.level:
        raise CannotRun(f'DEF is of design {design.name}, not {arguments.level}')

    # Masters and LEF sizes
    without_lef = {}
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if macro is not None and macro.size is not None:
            continue
        if STANDARD_CELL.search(component.master) or name.startswith(SPARE_PREFIX):
            raise CannotRun(f'no LEF size for {component.master} ({name})')
        without_lef[component.master] = without_lef.get(component.master, 0) + 1
    for master, count in sorted(without_lef.items()):
        notes.append(f'{master} ({count} placed) has no LEF entry; not a standard cell, so out of the distance rule')

    # Spare instances by group
    groups = {}
    for name in design.components:
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            findings.append(f'{name}: name is not spare_<region><index>_<role>')
            continue
        region, index, role = match.group(1), int(match.group(2)), match.group(3)
        groups.setdefault((region, index), {})[role] = name
    spare_count = sum(len(members) for members in groups.values())
    if spare_count == 0:
        raise CannotRun(f'no spare instance (prefix {SPARE_PREFIX}) in {arguments.def_file}')

    for region, count in regions.items():
        for index in range(count):
            if (region, index) not in groups:
                findings.append(f'spare_{region}{index}: group missing')
    for region, index in sorted(groups):
        if index >= regions.get(region, 0):
            findings.append(f'spare_{region}{index}: group not expected (expected {arguments.groups})')

    # Pins of every spare on nets and special nets
    net_of_pin = {}
    pins_on_nets = {}
    for net in design.nets.values():
        for instance, pin in net.pins:
            if instance.startswith(SPARE_PREFIX):
                net_of_pin.setdefault((instance, pin), []).append(net)
                pins_on_nets.setdefault(instance, set()).add(pin)
                if instance not in design.components:
                    findings.append(f'net {net.name} names {instance} {pin}, which is not a component')
    explicit_special, wildcard_special = special_pins(design)

    def special_nets_of(instance, pin):
        nets = list(explicit_special.get((instance, pin), []))
        for pattern, wildcard_pin, net_name in wildcard_special:
            if wildcard_pin == pin and fnmatch.fnmatchcase(instance, pattern):
                nets.append(net_name)
        return nets

    complete = []
    for (region, index), members in sorted(groups.items()):
        group = f'spare_{region}{index}'
        tie_nets = {f'{group}_lo', f'{group}_hi'}
        whole = True

        # Count and type
        for role, master in ROLES.items():
            if role not in members:
                findings.append(f'{group}: incomplete, no {role} ({master})')
                whole = False
            elif design.components[members[role]].master != master:
                findings.append(f'{members[role]}: master {design.components[members[role]].master}, expected {master}')
                whole = False
        for role in sorted(set(members) - set(ROLES)):
            findings.append(f'{members[role]}: role {role} is not in the spare group list')
            whole = False

        for role, instance in sorted(members.items()):
            component = design.components[instance]
            if component.status != 'FIXED':
                findings.append(f'{instance}: placement status {component.status}, expected FIXED')
            if instance.replace('\\', '') in chain_names:
                findings.append(f'{instance}: named in the scan chain table')
            macro = macros[component.master]

            for pin, (direction, use) in sorted(macro.pins.items()):
                nets = net_of_pin.get((instance, pin), [])
                rails = special_nets_of(instance, pin)
                if use in ('POWER', 'GROUND'):
                    if not rails and not nets:
                        findings.append(f'{instance} {pin}: on no supply net')
                    for net in nets:
                        if net.use not in ('POWER', 'GROUND'):
                            findings.append(f'{instance} {pin}: supply pin on signal net {net.name}')
                    continue
                for rail in rails:
                    findings.append(f'{instance} {pin}: on special net {rail}')
                if len(nets) > 1:
                    findings.append(f'{instance} {pin}: on {len(nets)} nets ({", ".join(net.name for net in nets)})')
                names = [net.name for net in nets]

                if role in TIE_ROLES:
                    tie_pin, side = TIE_ROLES[role]
                    if pin != tie_pin:
                        findings.append(f'{instance} {pin}: unexpected pin of a tie cell')
                    elif names != [f'{group}_{side}']:
                        findings.append(f'{instance} {pin}: on {", ".join(names) or "no net"}, expected {group}_{side}')
                elif direction == 'INPUT':
                    if not nets and not rails:
                        findings.append(f'{instance} {pin}: unconnected input')
                    for name in names:
                        if name not in tie_nets:
                            findings.append(f'{instance} {pin}: on net {name}, not on its group\'s tie nets')
                        elif role in FLOP_ROLES and pin in LOW_TIED_PINS and name != f'{group}_lo':
                            findings.append(f'{instance} {pin}: on net {name}, expected {group}_lo')
                elif direction == 'OUTPUT':
                    for net in nets:
                        others = [f'{name} {other}' for name, other in net.pins if (name, other) != (instance, pin)]
                        if others:
                            findings.append(f'{instance} {pin}: output not open, net {net.name} also holds {", ".join(others[:3])}')
                else:
                    findings.append(f'{instance} {pin}: LEF direction {direction} not handled')

            for pin in sorted(pins_on_nets.get(instance, ())):
                if pin not in macro.pins:
                    findings.append(f'{instance} {pin}: no such pin on {component.master}')

        # Tie nets
        for role, (tie_pin, side) in TIE_ROLES.items():
            name = f'{group}_{side}'
            net = design.nets.get(name)
            if net is None:
                findings.append(f'{group}: no tie net {name}')
            elif role in members and (members[role], tie_pin) not in net.pins:
                findings.append(f'{name}: not driven by {members[role]} {tie_pin}')

        if whole:
            complete.append((region, index))

    # Nets that spare pins share with clocks or other cells
    for net in design.nets.values():
        spare_pins = [pin for pin in net.pins if pin[0].startswith(SPARE_PREFIX)]
        if not spare_pins:
            continue
        listed = ', '.join(f'{instance} {pin}' for instance, pin in spare_pins[:3])
        if net.use == 'CLOCK':
            findings.append(f'{listed}: on clock net {net.name} (USE CLOCK)')
        others = [pin for pin in net.pins if not pin[0].startswith(SPARE_PREFIX)]
        if others:
            shown = ', '.join(f'{instance} {pin}' for instance, pin in others[:3])
            more = f' and {len(others) - 3} more' if len(others) > 3 else ''
            chain = ' (a scan chain net)' if any(pin == 'SI' for _, pin in others) else ''
            findings.append(f'{listed}: on net {net.name}, shared with non-spare pins {shown}{more}{chain}')

    # Distance rule
    limit = arguments.distance
    worst = None
    if not complete:
        findings.append('distance rule: no complete group')
    else:
        spare_rectangles = []
        owners = []
        for region, index in complete:
            for instance in groups[(region, index)].values():
                component = design.components[instance]
                if component.x is None:
                    continue
                spare_rectangles.append(rectangle(component, macros[component.master], design.dbu))
                owners.append(f'spare_{region}{index}')
        cells = []
        cell_names = []
        for name, component in design.components.items():
            if name.startswith(SPARE_PREFIX) or not STANDARD_CELL.search(component.master):
                continue
            if component.master.startswith(PHYSICAL_ONLY):
                continue
            if component.x is None:
                findings.append(f'{name}: unplaced, distance not measured')
                continue
            cells.append(rectangle(component, macros[component.master], design.dbu))
            cell_names.append(name)
        if not cells:
            raise CannotRun('no own standard cell for the distance rule')
        if not spare_rectangles:
            findings.append('distance rule: no placed cell in a complete group')
        else:
            distances, nearest = nearest_distances(numpy.array(cells, dtype=float), numpy.array(spare_rectangles, dtype=float))
            distances /= design.dbu
            farthest = int(distances.argmax())
            worst = (distances[farthest], cell_names[farthest], owners[nearest[farthest]])
            over = int((distances > limit).sum())
            if over:
                findings.append(f'distance rule: {over} of {len(cells)} cells farther than {limit:g} um from a complete group, worst {worst[0]:.1f} um at {worst[1]} (nearest {worst[2]})')

    expected_groups = sum(regions.values())
    return findings, notes, {
        'complete': len(complete),
        'groups': expected_groups,
        'spares': spare_count,
        'worst': worst,
        'limit': limit,
    }


def main():
    parser = argparse.ArgumentParser(description='Spare cell groups of one level, checked on its DEF')
    parser.add_argument('--level', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', action='extend', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--groups', required=True, help='region=count,... e.g. spine=10,west=8')
    parser.add_argument('--distance', type=float, required=True, help='um')
    arguments = parser.parse_args()
    name = f'spares-{arguments.level}'

    try:
        findings, notes, summary = check(arguments)
    except CannotRun as error:
        print(f'check: {name} FAIL {error}')
        return 1
    except Exception as error:
        print(f'check: {name} FAIL cannot run: {type(error).__name__}: {error}')
        return 1

    for note in notes:
        print(f'{name}: note: {note}')
    for finding in findings:
        print(f'{name}: {finding}')
    worst = summary['worst']
    distance = 'no distance measured'
    if worst is not None:
        distance = f'worst distance {worst[0]:.1f} um (limit {summary["limit"]:g}) at {worst[1]}'
    if findings:
        counted = f'{len(findings)} finding' + ('s' if len(findings) > 1 else '')
        print(f'check: {name} FAIL {counted}, {summary["complete"]} of {summary["groups"]} groups complete, '
              f'{summary["spares"]} spares, {distance}')
        return 1
    print(f'check: {name} pass {summary["complete"]} groups of {len(ROLES)}, {summary["spares"]} spares, {distance}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

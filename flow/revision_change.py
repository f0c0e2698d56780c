#!/usr/bin/env python3
"""Writes the metal-only change of the hardware revision: revision_change.py NETLIST DEF --revision N --out TCL"""

import argparse
import collections
import re
import sys

TIE_NAME = re.compile(r'^(?P<prefix>(?:\S+\.)?)u_revision\.g_bit\[(?P<bit>[0-7])\]\.u_tie_(?P<value>high|low)$')
TIE_OUTPUT = {'high': 'H', 'low': 'L'}
MASTERS = {'high': 'TIEHI', 'low': 'TIELO'}


def fail(message):
    sys.exit('revision_change: FAIL ' + message)


def plain(name):
    return name.replace('\\', '')


def read_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('def_path', metavar='DEF')
    parser.add_argument('--revision', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--max-distance', type=float, default=2.0, help='twin to tie, between origins, um')
    parser.add_argument('--plant', choices=('twin-missing', 'twin-used', 'twin-far'),
                        help='write copies of both files with this fault on the first twin the change takes')
    parser.add_argument('--plant-out', help='path of the copies, without .def and .v')
    arguments = parser.parse_args()
    if not 0 <= arguments.revision <= 255:
        fail('revision %d does not fit the eight bits of ID[15:8]' % arguments.revision)
    return arguments


# Netlist
def read_netlist(path):
    """Pins of every cell by plain name: {instance: (master, {pin: net})}"""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {pin: plain(net.strip()) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells[plain(name.strip())] = (master, pins)
    if not cells:
        fail('no cells in %s' % path)
    return cells


# Layout
def section(text, name, path):
    start = re.search(r'^%s\s' % name, text, re.M)
    end = re.search(r'^END %s\s' % name, text, re.M)
    if not start or not end:
        fail('no %s section in %s' % (name, path))
    return text[start.end():end.start()]


def read_def(path):
    """Places and masters of the components, and the pins on each net, all by the layout's own names"""
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    if not units:
        fail('no UNITS line in %s' % path)
    scale = float(units.group(1))

    components = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             section(text, 'COMPONENTS', path)):
        name, master, x, y = match.groups()
        components[name] = (master, int(x) / scale, int(y) / scale)

    nets = {}
    pins_of = collections.defaultdict(list)
    for match in re.finditer(r'^\s*-\s+(\S+)(.*?);', section(text, 'NETS', path), re.S | re.M):
        name, body = match.groups()
        connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', body.split('+')[0])
        nets[name] = connections
        for instance, pin in connections:
            pins_of[instance].append((pin, name))
    return components, nets, pins_of


# Planted faults
def plant(arguments, bit, tie, twin, tie_net, value, other):
    """Copies of the DEF and the netlist in which the twin of one bit is missing, in use or moved 3 um away"""
    layout = open(arguments.def_path).read()
    netlist = open(arguments.netlist).read()
    component = re.compile(r'^\s*-\s+%s\s[^;]*;\n' % re.escape(twin), re.M)
    statement = re.compile(r'(\\%s\s*\(\s*\.%s\()([^()]*)(\))' % (re.escape(plain(twin)), TIE_OUTPUT[value]))
    twin_pin = re.compile(r'\(\s*%s\s+%s\s*\)\s*' % (re.escape(twin), TIE_OUTPUT[value]))

    if arguments.plant == 'twin-missing':
        layout, count = component.subn('', layout)
        layout = twin_pin.sub('', layout)
        netlist = re.sub(r'^\s*\w+\s+\\%s\s*\([^;]*;\n' % re.escape(plain(twin)), '', netlist, flags=re.M)
    elif arguments.plant == 'twin-used':
        # The twin's output joins the net of the tie in use, in both files
        layout = twin_pin.sub('', layout)
        layout, count = re.subn(r'^(\s*-\s+%s\s)' % re.escape(tie_net),
                                r'\1( %s %s ) ' % (twin.replace('\\', '\\\\'), TIE_OUTPUT[value]), layout, flags=re.M)
        tie_text = re.search(r'\\%s\s*\(\s*\.%s\(([^()]*)\)' % (re.escape(plain(tie)), TIE_OUTPUT[other]), netlist)
        if not tie_text:
            fail('plant: no netlist statement for %s' % plain(tie))
        netlist = statement.sub(lambda match: match.group(1) + tie_text.group(1) + match.group(3), netlist)
    else:
        def shift(match):
            return re.sub(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                          lambda place: '( %d %s )' % (int(place.group(1)) + 3000, place.group(2)), match.group(0))
        layout, count = component.subn(shift, layout)
    if count != 1:
        fail('plant: %d places to plant %s in %s, where one was expected' % (count, arguments.plant, arguments.def_path))
    with open(arguments.plant_out + '.def', 'w') as output:
        output.write(layout)
    with open(arguments.plant_out + '.v', 'w') as output:
        output.write(netlist)
    print('planted: %s %s of bit %d, in %s.def and .v' % (arguments.plant, plain(twin), bit, arguments.plant_out))


def main():
    arguments = read_arguments()
    cells = read_netlist(arguments.netlist)
    components, nets, pins_of = read_def(arguments.def_path)

    # Tie cells of each bit
    ties = collections.defaultdict(dict)
    prefixes = set()
    for name in components:
        match = TIE_NAME.match(plain(name))
        if match:
            ties[int(match.group('bit'))][match.group('value')] = name
            prefixes.add(match.group('prefix'))
    if len(prefixes) > 1:
        fail('revision tie cells under several hierarchies: %s' % ', '.join(sorted(prefixes)))
    for bit in range(8):
        for value in ('high', 'low'):
            if value not in ties[bit]:
                fail('bit %d has no %s tie cell in %s' % (bit, MASTERS[value], arguments.def_path))
    prefix = prefixes.pop()

    def output_net(tie, value):
        found = [net for pin, net in pins_of.get(tie, []) if pin == TIE_OUTPUT[value]]
        return found[0] if found else None

    def loads(tie, net):
        return [] if net is None else [(instance, pin) for instance, pin in nets[net] if instance != tie]

    netlist_pins = collections.defaultdict(list)
    for instance, (_, pins) in cells.items():
        for pin, net in pins.items():
            netlist_pins[net].append((instance, pin))

    def check_netlist(tie, value, layout_loads):
        if plain(tie) not in cells:
            fail('%s is in %s but not in %s' % (plain(tie), arguments.def_path, arguments.netlist))
        master, pins = cells[plain(tie)]
        if not master.startswith(MASTERS[value]):
            fail('%s is a %s, where its name asks for a %s' % (plain(tie), master, MASTERS[value]))
        net = pins.get(TIE_OUTPUT[value])
        netlist_loads = sorted(each for each in netlist_pins.get(net, []) if each[0] != plain(tie)) if net else []
        if netlist_loads != sorted((plain(instance), pin) for instance, pin in layout_loads):
            fail('the netlist and the layout disagree on the loads of %s' % plain(tie))

    # Revision as laid out
    current = 0
    in_use = {}
    for bit in range(8):
        used = []
        for value in ('high', 'low'):
            tie = ties[bit][value]
            net = output_net(tie, value)
            check_netlist(tie, value, loads(tie, net))
            if loads(tie, net):
                used.append(value)
        if len(used) != 1:
            fail('bit %d has %s in use' % (bit, 'both tie cells' if used else 'neither tie cell'))
        in_use[bit] = used[0]
        current |= (used[0] == 'high') << bit
    if current == arguments.revision:
        fail('the layout already carries revision %d' % current)

    # Each bit that differs moves from its tie to the twin beside it
    lines = ['# Revision %d to %d, metal-only: each bit that differs moves its load onto the twin tie cell' %
             (current, arguments.revision),
             '# Written by flow/revision_change.py from %s and %s; not edited by hand.' %
             (arguments.netlist, arguments.def_path)]
    for bit in range(8):
        value = 'high' if arguments.revision >> bit & 1 else 'low'
        if value == in_use[bit]:
            continue
        other = in_use[bit]
        tie, twin = ties[bit][other], ties[bit][value]
        tie_net = output_net(tie, other)
        if arguments.plant:
            plant(arguments, bit, tie, twin, tie_net, value, other)
            return
        _, tie_x, tie_y = components[tie]
        _, twin_x, twin_y = components[twin]
        distance = abs(tie_x - twin_x) + abs(tie_y - twin_y)
        if distance > arguments.max_distance:
            fail('bit %d: the twin %s stands %.3f um from %s, more than %.1f um' %
                 (bit, plain(twin), distance, plain(tie), arguments.max_distance))
        net = '%su_revision.revision%d_bit%d' % (prefix, arguments.revision, bit)
        if net in nets:
            fail('net %s already exists in %s' % (net, arguments.def_path))

        lines += ['', '# Bit %d: %s to %s, %.3f um apart' % (bit, MASTERS[other], MASTERS[value], distance),
                  'take_tie {%s} {%s}' % (twin, net)]
        for instance, pin in loads(tie, tie_net):
            lines.append('move_pin {%s} %s {%s}' % (instance, pin, net))
        lines.append('release_tie {%s}' % tie)
        print('revision_change: bit %d moves from %s to %s, %.3f um apart' %
              (bit, plain(tie), plain(twin), distance))

    with open(arguments.out, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print('revision_change: PASS revision %d to %d, change in %s' % (current, arguments.revision, arguments.out))


if __name__ == '__main__':
    main()

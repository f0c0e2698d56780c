#!/usr/bin/env python3
"""Writes the metal-only change for SATURATION from the base netlist and DEF: saturation_change.py NETLIST DEF OUTPUT"""
import collections
import re
import sys

netlist_path, def_path, output_path = sys.argv[1:4]
LANES = 8


def fail(message):
    sys.exit('saturation_change: ' + message)


def clean(name):
    return name.strip().lstrip('\\').strip()


# Netlist
OUTPUT_PINS = {'Y', 'QN', 'H', 'L', 'GCLK', 'CON', 'SN'}
instances = {}
drivers = {}
loads = collections.defaultdict(list)
text = open(netlist_path).read()
for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
    master, name, body = match.groups()
    if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
        continue
    pins = {pin: clean(net) for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
    name = clean(name)
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))
if not instances:
    fail('no cells in %s' % netlist_path)

# Places
text = open(def_path).read()
start, end = text.find('\nCOMPONENTS'), text.find('END COMPONENTS')
if start < 0 or end < 0:
    fail('no COMPONENTS section in %s' % def_path)
places = {}
for match in re.finditer(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text[start:end]):
    places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)


def place(name):
    if name not in places:
        fail('%s has no place in %s' % (name, def_path))
    return places[name]


def register(prefix):
    found = [name for name in instances if name.startswith(prefix + '$')]
    if len(found) != 1:
        fail('register %s matches %d cells' % (prefix, len(found)))
    return found[0]


def pin_net(instance, pin):
    net = instances[instance][1].get(pin)
    if not net:
        fail('%s/%s is unconnected' % (instance, pin))
    return net


def net_cells(net):
    cells = [drivers[net][0]] if net in drivers else []
    return cells + [cell for cell, _ in loads.get(net, [])]


def centroid(cells):
    points = [place(cell) for cell in cells]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def require_driver(net, master_prefix):
    if net not in drivers or not instances[drivers[net][0]][0].startswith(master_prefix):
        fail('net %s is not driven by a %s cell' % (net, master_prefix))


# Tapped nets
# Found in the base netlist by simulating each lane's cones against the RTL's out_of_range on random
# accumulator and mask values: _0568_ and _0675_ are the imaginary and real parts in range (AND4 outputs).
# Each lane was synthesized alike, so the names repeat in every lane.
lanes = []
for lane in range(LANES):
    prefix = 'u_lane_array.g_lane[%d].u_lane.' % lane
    in_range_imag, in_range_real = prefix + '_0568_', prefix + '_0675_'
    require_driver(in_range_imag, 'AND4')
    require_driver(in_range_real, 'AND4')
    load_register = register(prefix + 'chain_load_q[0]')
    load_n = pin_net(load_register, 'QN')
    load_inverters = [cell for cell, pin in loads[load_n] if instances[cell][0].startswith('INV')]
    if not load_inverters:
        fail('lane %d: no inverter on %s' % (lane, load_n))
    load = pin_net(load_inverters[0], 'Y')
    results = [register(prefix + 'result_q[%d]' % bit) for bit in range(24)]
    chains = [register(prefix + 'chain_q[%d]' % bit) for bit in range(24)]
    lanes.append(dict(prefix=prefix, in_range=(in_range_imag, in_range_real), load=load, load_n=load_n,
                      results=results, chains=chains))

# The sticky bit's inputs: send flags, the capture and the read select of the decoder, and the status
# register's D input of bit 13. ~capture is the NAND2 in bfe_status, the read select is
# step == EXECUTE & opcode == STATUS_READ, both found by simulation against the RTL.
send_donor_n = pin_net(register('u_sequencer.send_donor_q[0]'), 'QN')
send_access_n = pin_net(register('u_sequencer.send_access_q[0]'), 'QN')
capture_n = 'u_control.u_status._01_'
status_select = 'u_control._160_'
read_register = register('u_control.u_decoder.result_q[13]')
read_d = pin_net(read_register, 'D')
require_driver(capture_n, 'NAND2')
require_driver(status_select, 'INV')

# The reset that the status register takes, high while reset: the nearest copy below the bypass mux
reset_root = 'u_resets.u_clk_compute.u_bypass'
resets = {}
front = [(pin_net(reset_root, 'Y'), True)]
while front:
    net, high = front.pop()
    if net in resets:
        continue
    resets[net] = high
    for cell, pin in loads.get(net, []):
        master = instances[cell][0]
        if master.startswith('BUF') or master.startswith('INV'):
            front.append((pin_net(cell, 'Y'), high == master.startswith('BUF')))
reset_nets = [net for net, high in resets.items() if high]

# Spare clusters
clusters = collections.defaultdict(dict)
for name in instances:
    match = re.fullmatch(r'spare_c(\d+)_(\w+)', name)
    if match:
        clusters[int(match.group(1))][match.group(2)] = name
if not clusters:
    fail('the netlist holds no spare cells')
cluster_place = {number: place(cells['dff']) for number, cells in clusters.items()}

# New flops and what they pull on
# Each flop's cost is the distance to each cell it connects to, weighted by that net's transitions a cycle, since
# the wire is what a change adds to power: a lane's chain clock runs in eight cycles of nine, its result clock and
# load select once a period, the flags themselves seldom.
CLOCK_RUNNING, ONCE_A_PERIOD, SELDOM = 16 / 9, 2 / 9, 0.02
for lane, info in enumerate(lanes):
    result_clock = collections.Counter(instances[cell][1]['CLK'] for cell in info['results']).most_common(1)[0][0]
    chain_clock = collections.Counter(instances[cell][1]['CLK'] for cell in info['chains']).most_common(1)[0][0]
    info.update(result_clock=result_clock, chain_clock=chain_clock)
flops = {}
for lane, info in enumerate(lanes):
    flops['result%d' % lane] = [(ONCE_A_PERIOD, place(drivers[info['result_clock']][0])),
                                (SELDOM, centroid(info['results']))]
    flops['chain%d' % lane] = [(CLOCK_RUNNING, place(drivers[info['chain_clock']][0])),
                               (ONCE_A_PERIOD, place(drivers[info['load']][0])),
                               (ONCE_A_PERIOD, place(drivers[info['load_n']][0]))]
flops['sticky'] = [(SELDOM, centroid([register('u_control.u_status.sticky_q[0]'), read_register]))]


def pull(name, point):
    return sum(weight * distance(anchor, point) for weight, anchor in flops[name])


# Flops to clusters at the least total distance (Hungarian method)
def assign(cost):
    rows, columns = len(cost), len(cost[0])
    big = float('inf')
    u, v = [0.0] * (rows + 1), [0.0] * (columns + 1)
    owner, way = [0] * (columns + 1), [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [big] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current, delta, next_column = owner[column], big, 0
            for j in range(1, columns + 1):
                if not used[j]:
                    reduced = cost[current - 1][j - 1] - u[current] - v[j]
                    if reduced < least[j]:
                        least[j], way[j] = reduced, column
                    if least[j] < delta:
                        delta, next_column = least[j], j
            for j in range(columns + 1):
                if used[j]:
                    u[owner[j]] += delta
                    v[j] -= delta
                else:
                    least[j] -= delta
            column = next_column
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    return {owner[j] - 1: j - 1 for j in range(1, columns + 1) if owner[j]}


flop_names = sorted(flops)
cluster_numbers = sorted(clusters)
cost = [[pull(name, cluster_place[number]) for number in cluster_numbers] for name in flop_names]
choice = {flop_names[row]: cluster_numbers[column] for row, column in assign(cost).items()}


def spare(flop, kind):
    return clusters[choice[flop]][kind]


# Scan enable is static in operation, and any leaf of its tree serves: each new flop takes the nearest one.
enable_leaves = sorted(net for net in drivers if re.fullmatch(r'scan_enable_leaf_\d+_net', net))
if not enable_leaves:
    fail('no scan_enable leaf nets in the netlist')


def enable_leaf(flop):
    here = cluster_place[choice[flop]]
    return min(enable_leaves, key=lambda net: (distance(place(drivers[net][0]), here), net))


# Scan: a new flop goes into a chain after a flop of the given leaf clock net, nearest first, whose output feeds
# exactly one scan input directly. Synchronizer stages are left alone.
def scan_link(here, clock_net, candidates):
    best = None
    for cell in candidates:
        master, pins = instances[cell]
        if (not master.startswith('SDF') or pins.get('CLK') != clock_net or cell.startswith('spare_')
                or re.search(r'sync|u_resets|gray', cell)):
            continue
        followers = [(load, pin) for load, pin in loads.get(pins['QN'], []) if pin == 'SI']
        if len(followers) != 1:
            continue
        key = (distance(place(cell), here), cell)
        if best is None or key < best[0]:
            best = (key, cell, followers[0][0])
    if best is None:
        fail('no chain link on %s' % clock_net)
    _, before, after = best
    return before, after


# Each lane's NAND2 sits by the two AND4s whose outputs it reads, which change with the accumulator, so that those
# nets gain the least wire. Its own output changes only with the clamp flag.
nand_cluster = {}
for lane, info in enumerate(lanes):
    here = centroid([drivers[net][0] for net in info['in_range']])
    free = [number for number in cluster_numbers if number not in nand_cluster.values()]
    nand_cluster[lane] = min(free, key=lambda number: (distance(cluster_place[number], here), number))

# The sticky flop takes the nearest leaf of the free-running clock that the status registers are on.
status_clock_name = instances[register('u_control.u_status.sticky_q[0]')][1]['CLK']
domain = re.sub(r'^clknet_leaf_\d+_', '', status_clock_name)
leaves = [net for net in drivers if re.fullmatch(r'clknet_leaf_\d+_' + re.escape(domain), net)]
sticky_place = cluster_place[choice['sticky']]
leaves.sort(key=lambda net: (distance(place(drivers[net][0]), sticky_place), net))


lines = []
emit = lines.append
emit('# Metal-only change for SATURATION on the base layout of release 1.3.')
emit('# Generated by flow/saturation_change.py from the base netlist and DEF; edit the generator, not this file.')
emit('')


def take(cell, connections):
    emit('take_spare %s {%s}' % (cell, ' '.join('%s %s' % pair for pair in connections)))


def move(cell, pin, net):
    emit('move_pin {%s} %s {%s}' % (cell, pin, net))


links = []
for lane, info in enumerate(lanes):
    last = lane == LANES - 1
    result_flop, chain_flop = 'result%d' % lane, 'chain%d' % lane
    result_n = 'clamp_lane%d_result_n' % lane
    chain_n = 'clamp_lane%d_chain_n' % lane
    next_n = 'spare_c%d_hi' % choice[chain_flop] if last else 'clamp_lane%d_chain_n' % (lane + 1)

    # The two flops go into one chain together, behind a result register, which changes once a period at most.
    before, after = scan_link(cluster_place[choice[result_flop]], info['result_clock'], info['results'])
    emit('# Lane %d: result_clamp_q and chain_clamp_q' % lane)
    take(clusters[nand_cluster[lane]]['nand2'], [('A', info['in_range'][0]), ('B', info['in_range'][1]),
                                                 ('Y', 'clamp_lane%d_result_d' % lane)])
    take(spare(result_flop, 'dff'), [('CLK', info['result_clock']), ('D', 'clamp_lane%d_result_d' % lane),
                                    ('SE', enable_leaf(result_flop)), ('SI', pin_net(before, 'QN')), ('QN', result_n)])

    # Load selects the result, else the flag of the lane behind; the AO22 gives the inverse.
    if last:
        take(spare(chain_flop, 'tiehi'), [('H', next_n)])
    take(spare(chain_flop, 'ao22'), [('A1', info['load']), ('A2', result_n), ('B1', info['load_n']),
                                     ('B2', next_n), ('Y', 'clamp_lane%d_chain_dn' % lane)])
    take(spare(chain_flop, 'inv_x1'), [('A', 'clamp_lane%d_chain_dn' % lane), ('Y', 'clamp_lane%d_chain_d' % lane)])
    take(spare(chain_flop, 'dff'), [('CLK', info['chain_clock']), ('D', 'clamp_lane%d_chain_d' % lane),
                                   ('SE', enable_leaf(chain_flop)), ('SI', result_n), ('QN', chain_n)])
    move(after, 'SI', chain_n)
    links.append((before, spare(result_flop, 'dff'), spare(chain_flop, 'dff'), after))
    emit('')

# Sticky bit
# event = lane 0's flag & (send_donor | send_access); hold_n = ~(sticky & ~capture | event);
# sticky_d = ~hold_n & ~reset; the read takes sticky where the decoder loads the status word.
reset = min(reset_nets, key=lambda net: (distance(place(drivers[net][0]), sticky_place), net))
for status_clock in leaves:
    try:
        before, after = scan_link(sticky_place, status_clock, [cell for cell, pin in loads[status_clock] if pin == 'CLK'])
        break
    except SystemExit:
        continue
else:
    fail('no leaf of %s has a chain link' % domain)
emit('# Status: sticky_q[5] and status bit 13 of the read')
take(spare('chain0', 'aoi21'), [('A1', send_donor_n), ('A2', send_access_n), ('B', 'clamp_lane0_chain_n'),
                                ('Y', 'saturation_event')])
take(spare('sticky', 'inv_x1'), [('A', 'saturation_sticky_n'), ('Y', 'saturation_sticky')])
take(spare('sticky', 'aoi21'), [('A1', 'saturation_sticky'), ('A2', capture_n), ('B', 'saturation_event'),
                                ('Y', 'saturation_hold_n')])
take(spare('sticky', 'nor2'), [('A', 'saturation_hold_n'), ('B', reset), ('Y', 'saturation_sticky_d')])
take(spare('sticky', 'dff'), [('CLK', status_clock), ('D', 'saturation_sticky_d'), ('SE', enable_leaf('sticky')),
                              ('SI', pin_net(before, 'QN')), ('QN', 'saturation_sticky_n')])
move(after, 'SI', 'saturation_sticky_n')
links.append((before, spare('sticky', 'dff'), after))
take(spare('sticky', 'tiehi'), [('H', 'spare_c%d_hi' % choice['sticky'])])
take(spare('sticky', 'ao22'), [('A1', status_select), ('A2', 'saturation_sticky'), ('B1', read_d),
                               ('B2', 'spare_c%d_hi' % choice['sticky']), ('Y', 'status_read_bit13')])
move(read_register, 'D', 'status_read_bit13')
emit('')

emit('# Flops, their clusters and the distance to their clock drivers')
clock_of = {'sticky': status_clock}
for lane, info in enumerate(lanes):
    clock_of['result%d' % lane] = info['result_clock']
    clock_of['chain%d' % lane] = info['chain_clock']
for name in flop_names:
    emit('#   %-8s cluster %2d, %5.1f um' % (
        name, choice[name], distance(place(drivers[clock_of[name]][0]), cluster_place[choice[name]])))
emit('# Scan links')
for link in links:
    emit('#   ' + ' -> '.join(link))

with open(output_path, 'w') as output:
    output.write('\n'.join(lines) + '\n')

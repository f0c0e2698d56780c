#!/usr/bin/env python3
"""Chain lengths from the stitching report, as simulator plusargs: scan_chains.py REPORT NETLIST CHAINS OUTPUT"""
import os
import re
import sys

report_path, netlist_path, chain_count, output_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]


def fail(message):
    print('scan_shift: FAIL ' + message)
    sys.exit(1)


try:
    report = open(report_path).read()
    netlist = open(netlist_path).read()
except OSError as error:
    fail('cannot read %s' % error.filename)

lengths = {}
for chain, length in re.findall(r'^Scan chain\s+(\d+):\s+(\d+) flops', report, re.M):
    if int(chain) in lengths:
        fail('chain %s reported twice in %s' % (chain, report_path))
    lengths[int(chain)] = int(length)
if sorted(lengths) != list(range(chain_count)):
    fail('%s reports chains %s, not 0 to %d' % (report_path, sorted(lengths), chain_count - 1))

# Every scan flop of the netlist must be on some chain, but the spares
flops = re.findall(r'^\s*SDF\w+\s+(\\?\S+)\s*\((.*?)\);', netlist, re.M | re.S)
spares = [(name, pins) for name, pins in flops if name.startswith('spare_')]
scan_flops = len(flops) - len(spares)
if scan_flops != sum(lengths.values()):
    fail('the chains hold %d flops but the netlist has %d functional scan flops' % (sum(lengths.values()), scan_flops))

# A spare flop stays off the chains until a metal change takes it, with SE and SI on its cluster's tie net
for name, pins in spares:
    connections = dict(re.findall(r'\.(\w+)\s*\(\s*(\S+?)\s*\)', pins))
    if not all(re.fullmatch(r'spare_c\d+_lo_[ab]', connections.get(pin, '')) for pin in ('SE', 'SI')):
        fail('spare flop %s is not tied off the chains: SE on %s, SI on %s' % (
            name, connections.get('SE', 'nothing'), connections.get('SI', 'nothing')))
print('scan flops: %d functional on %d chains, %d spares tied off' % (scan_flops, chain_count, len(spares)))

with open(output_path, 'w') as output:
    for chain in sorted(lengths):
        output.write('+length%d=%d\n' % (chain, lengths[chain]))
    output.write('+netlist=%s\n' % os.path.basename(netlist_path))

#!/usr/bin/env python3
"""Run every testbench run of a design file in the simulator: tools/bench.py DESIGN_JSON OUT_DIR"""
import glob
import json
import os
import re
import subprocess
import sys

design_path, out_dir = sys.argv[1:3]
os.makedirs(out_dir, exist_ok=True)
design = json.load(open(design_path))
bench = design.get('bench')
if not bench:
    sys.exit('bench: %s names no testbench' % design_path)

# Sources: the design, the macro and cell models, then the bench
sources = list(design['files']) + sorted(glob.glob('sim/*.sv')) + sorted(glob.glob('sim/cells/*.sv'))
sources += list(bench['files'])
words = []
for folder in design.get('inc', []) + bench.get('inc', []):
    words.append('+incdir+' + folder)
for name in list(design.get('defines') or []) + list(bench.get('defines') or []):
    words.append('+define+' + name)
if bench.get('timescale'):
    words += ['--timescale', bench['timescale']]
period = design['clocks'][0]['period_ns']

# Runs, one at a time on one thread
passed = failed = 0
for plusargs in bench.get('plusargs') or ['']:
    name = re.sub(r'[^A-Za-z0-9_=,.-]', '', plusargs.replace(' ', ',').replace('+', '')) or 'default'
    log_path = os.path.join(out_dir, name + '.log')
    command = ['poppy', 'sim', '--threads', '1', '--top', bench['top']] + words + sources
    command += plusargs.split() + ['+period_ns=%s' % period]
    with open(log_path, 'w') as log:
        log.write(' '.join(command) + '\n')
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=600).returncode
        except subprocess.TimeoutExpired:
            status = 'time-out'
    lines = [line.strip() for line in open(log_path) if line.strip()]
    ok = status == 0 and lines and lines[-1] == 'BENCH PASS' and not any('BENCH FAIL' in line for line in lines)
    print('%-40s %s (exit %s)' % (name, 'pass' if ok else 'FAIL', status))
    passed += ok
    failed += not ok

print('%d passed, %d failed' % (passed, failed))
sys.exit(1 if failed or not passed else 0)

#!/usr/bin/env python3
"""Standard-cell fill of the floorplan's regions in a placed DEF.

usage: region_fill.py DEF LEF...

The regions come from the codebook columns found in the DEF: the north band above them, the lane region between
them, the columns' channels and the strips outside them. Fill is the standard-cell area in a region over its free
area, which leaves out macros and their halos.
"""
import re
import sys

from outline import lef_sizes

CODEBOOK = ('fakeram_256x128', 'fakeram_256x64', 'fakeram7_256x32')


def main():
    def_path = sys.argv[1]
    sizes = lef_sizes(sys.argv[2:])
    text = open(def_path).read()
    unit = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    core = None
    rows = re.findall(r'^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M)
    if not rows:
        sys.exit('region_fill: no rows in %s' % def_path)
    xs = [int(r[0]) / unit for r in rows]
    ys = [int(r[1]) / unit for r in rows]
    core = (min(xs), min(ys), max(int(r[0]) + int(r[3]) * int(r[5]) for r in rows) / unit, max(ys) + 0.27)

    component = re.compile(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)'
                           r'(?: \+ HALO (\d+) (\d+) (\d+) (\d+))?', re.M)
    cells = []
    macros = []
    for name, master, x, y, orient, *halo in component.findall(text):
        if master not in sizes:
            sys.exit('region_fill: no LEF gives the size of %s' % master)
        width, height, _ = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = (int(x) / unit, int(y) / unit, int(x) / unit + width, int(y) / unit + height)
        if 'fakeram' in master:
            h = [int(v) / unit if v else 0.0 for v in halo]
            macros.append((master, box, (box[0] - h[0], box[1] - h[1], box[2] + h[2], box[3] + h[3])))
        else:
            cells.append(box)
    columns = [m for m in macros if m[0] in CODEBOOK]
    if len(columns) < 4:
        sys.exit('region_fill: found %d codebook macros' % len(columns))

    middle = (core[0] + core[2]) / 2
    west = [m[1] for m in columns if m[1][2] < middle]
    east = [m[1] for m in columns if m[1][0] > middle]
    column_top = max(m[2][3] for m in columns)
    regions = [
        ('north band', (core[0], column_top, core[2], core[3])),
        ('west strip', (core[0], core[1], min(b[0] for b in west), column_top)),
        ('west columns', (min(b[0] for b in west), core[1], max(b[2] for b in west), column_top)),
        ('lane region', (max(b[2] for b in west), core[1], min(b[0] for b in east), column_top)),
        ('east columns', (min(b[0] for b in east), core[1], max(b[2] for b in east), column_top)),
        ('east strip', (max(b[2] for b in east), core[1], core[2], column_top)),
    ]

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    print('%-14s %9s %9s %9s %6s' % ('region', 'area', 'free', 'cells', 'fill'))
    print('%-14s %9s %9s %9s %6s' % ('', 'um2', 'um2', 'um2', '%'))
    for name, region in regions:
        area = overlap(region, region)
        blocked = sum(overlap(region, m[2]) for m in macros)
        used = sum(overlap(region, c) for c in cells)
        free = area - blocked
        fill = 100.0 * used / free if free > 0 else 0.0
        print('%-14s %9.1f %9.1f %9.1f %6.1f' % (name, area, free, used, fill))
    print('north band %.2f um high over the codebook columns, whose halos reach %.2f um'
          % (core[3] - column_top, column_top))


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
"""Picture of where an ECO changed a placed layout: cells added and removed, over the start layout's cell density.

Reads the start layout's DEF and the ECO layout's DEF (COMPONENTS, DIEAREA, UNITS) and the LEFs that give the
masters' sizes, and writes a PNG (through ImageMagick's convert) of the die at --width pixels: the density of
standard cells in grey, macros in light blue, cells that the ECO removed in blue and cells that it added in red,
each marked with a dot of 3 by 3 pixels so that a single cell shows. Fill and decap cells are not marked (the ECO
frees and refills fill beside its new cells). It prints the counts it drew, by kind.

A DEF without COMPONENTS or DIEAREA, a master without a SIZE in the LEFs, or a failed conversion fails.
"""
import argparse
import os
import re
import subprocess
import sys
import tempfile

NOT_MARKED = re.compile(r'sg13g2_(fill|decap)_')


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == 'END' and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
    die = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    block = re.search(r'\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS', text, re.S)
    if not (units and die and block):
        raise ValueError(f'{path}: no UNITS, DIEAREA or COMPONENTS')
    scale = float(units.group(1))
    cells = {}
    for entry in block.group(1).split(';'):
        words = entry.split()
        if len(words) < 3 or words[0] != '-':
            continue
        place = re.search(r'\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', entry)
        if not place:
            raise ValueError(f'{path}: component {words[1]} is not placed')
        cells[words[1]] = (words[2], int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
    return [int(v) / scale for v in die.groups()], cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--before', required=True, help='DEF of the start layout')
    parser.add_argument('--after', required=True, help='DEF of the ECO layout')
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs with the masters (technology LEF may be left out)')
    parser.add_argument('--width', type=int, default=640)
    parser.add_argument('--out', required=True, help='PNG to write')
    args = parser.parse_args()
    try:
        sizes = lef_sizes(args.lef)
        (x0, y0, x1, y1), before = read_def(args.before)
        _, after = read_def(args.after)
        for cells in (before, after):
            missing = sorted({c[0] for c in cells.values()} - set(sizes))
            if missing:
                raise ValueError(f'no SIZE for masters {missing[:5]}')
    except (OSError, ValueError) as error:
        print(f'eco_map: FAIL: {error}')
        return 1
    width = args.width
    um = (x1 - x0) / width
    height = int(round((y1 - y0) / um))
    area = [[0.0] * width for _ in range(height)]
    macro = [[False] * width for _ in range(height)]

    def pixel(x, y):
        return min(width - 1, max(0, int((x - x0) / um))), min(height - 1, max(0, int((y1 - y) / um)))

    for master, x, y, orient in before.values():
        w, h = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        if w * h > 1000:
            (ca, ra), (cb, rb) = pixel(x, y + h), pixel(x + w, y)
            for r in range(ra, rb + 1):
                for c in range(ca, cb + 1):
                    macro[r][c] = True
        else:
            c, r = pixel(x + w / 2, y + h / 2)
            area[r][c] += w * h
    removed = [n for n in before if n not in after and not NOT_MARKED.match(before[n][0])]
    added = [n for n in after if n not in before and not NOT_MARKED.match(after[n][0])]
    image = bytearray()
    for r in range(height):
        for c in range(width):
            if macro[r][c]:
                image += bytes((170, 200, 235))
            else:
                shade = 255 - int(min(1.0, area[r][c] / (um * um)) * 150)
                image += bytes((shade, shade, shade))

    def mark(cells, names, colour):
        for name in names:
            master, x, y, _ = cells[name]
            w, h = sizes[master]
            c, r = pixel(x + w / 2, y + h / 2)
            for rr in range(r - 1, r + 2):
                for cc in range(c - 1, c + 2):
                    if 0 <= rr < height and 0 <= cc < width:
                        image[3 * (rr * width + cc):3 * (rr * width + cc) + 3] = bytes(colour)

    mark(before, removed, (40, 80, 220))
    mark(after, added, (220, 30, 30))
    with tempfile.NamedTemporaryFile(suffix='.ppm', delete=False) as ppm:
        ppm.write(f'P6 {width} {height} 255\n'.encode() + bytes(image))
    try:
        subprocess.run(['convert', ppm.name, args.out], check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f'eco_map: FAIL: convert: {error}')
        return 1
    finally:
        os.unlink(ppm.name)
    print(f'eco_map: {width} x {height} pixels of {um:.2f} um; marked {len(added)} added and {len(removed)} removed cells '
          f'(fill and decap not marked); wrote {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

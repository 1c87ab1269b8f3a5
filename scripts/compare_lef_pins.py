#!/usr/bin/env python3
"""Compare the pins and outline of two LEF views: shapes, layers, direction, use and order, antenna figures aside."""
import argparse
import re
import sys

ap = argparse.ArgumentParser(description=__doc__)
ap.add_argument('--old', required=True)
ap.add_argument('--new', required=True)
args = ap.parse_args()


def read(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE (.*?) ;', text, re.M)
    pins = {}
    for match in re.finditer(r'\n  PIN (\S+)\n(.*?)\n  END \1', text, re.S):
        lines = [line.strip() for line in match.group(2).split('\n') if 'ANTENNA' not in line]
        pins[match.group(1)] = ' '.join(lines)
    if not size or not pins:
        sys.exit(f'compare_lef_pins: FAIL: no outline or no pins in {path}')
    return size.group(1), pins


old_size, old_pins = read(args.old)
new_size, new_pins = read(args.new)
failures = []
if old_size != new_size:
    failures.append(f'outline {new_size}, was {old_size}')
if list(old_pins) != list(new_pins):
    failures.append('pin names or order differ')
moved = [name for name in old_pins if name in new_pins and old_pins[name] != new_pins[name]]
for name in moved:
    failures.append(f'pin {name} differs')
for failure in failures[:20]:
    print(f'FAIL {failure}')
if failures:
    print(f'compare_lef_pins: FAIL: {len(moved)} of {len(old_pins)} pins differ')
    sys.exit(1)
print(f'compare_lef_pins: PASS: outline {new_size}, {len(new_pins)} pins equal in shape, layer, direction, use and order')

#!/usr/bin/env python3
"""The [frozen] table of an ECO's sign-off configuration, from the ECO session's list of edits.

The table keeps the start layout's ports, pins, pin order, outline, placement and clock tree, and excepts by
name each cell that the ECO removes: registers and the gates left without loads.  The comparison does not count
fill cells, nor cells that the ECO adds (no flop is added), so those are not listed.  Its output is committed; the ECO stage compares the two, so that a changed ECO is seen.
"""
import argparse

ap = argparse.ArgumentParser(description=__doc__)
ap.add_argument('--edits', required=True)
ap.add_argument('--start', required=True, help='the start layout, from the repository root')
ap.add_argument('--output', required=True)
args = ap.parse_args()

removed = {'register': [], 'dead': [], 'fill': []}
added = []
for line in open(args.edits):
    tok = line.split()
    if not tok:
        continue
    if tok[0] == 'removed':
        removed[tok[3]].append(tok[1])
    elif tok[0] == 'added':
        if not tok[1].startswith('eco1_FILL_'):
            added.append(tok[1])
    elif tok[0] != 'net':
        raise SystemExit(f'eco_frozen: unread line {line!r}')

# the layout comparison prints names without the escapes of the database
def plain(name):
    return name.replace('\\', '')


def quoted(names):
    return ''.join(f'  "{plain(n)}",\n' for n in sorted(names))


with open(args.output, 'w') as f:
    f.write('# written by scripts/eco_frozen.py from the ECO session\'s list of edits; do not edit\n')
    f.write('[frozen]\n')
    f.write(f'start = "{args.start}"\n')
    f.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
    f.write(f'reason = "the ECO removes {len(removed["register"])} registers that the patched RTL no longer has '
            f'and {len(removed["dead"])} gates, clock buffers and diodes left without loads; it adds {len(added)} '
            f'cells and takes out {len(removed["fill"])} fill cells where new cells stand, which the comparison does not count"\n')
    f.write('except = [\n')
    f.write(quoted(removed['register']) + quoted(removed['dead']))
    f.write(']\n')

#!/usr/bin/env python3
"""Plants changes in copies of a final GDS and runs scripts/base_layer_compare.py on each.

Usage: base_layer_cases.py FINAL.gds WORK_DIR
Exit 0 when every case gives its expected result.
"""
import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
COMPARE = os.path.join(HERE, '..', '..', 'scripts', 'base_layer_compare.py')
TOP = 'barbel_pae'


def first_instance(top, prefix):
    for instance in top.each_inst():
        if instance.cell.name.startswith(prefix):
            return instance
    raise ValueError(f'no instance of {prefix}*')


def moved_cell(layout, top):
    instance = first_instance(top, 'sg13g2_nand2_1')
    instance.transform(db.Trans(480, 0))


def added_activ(layout, top):
    top.shapes(layout.layer(1, 0)).insert(db.Box(100000, 100000, 100480, 100480))


def changed_cell_metal1(layout, top):
    cell = layout.cell('sg13g2_inv_1')
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 160, 160))


def added_metal2_and_via(layout, top):
    top.shapes(layout.layer(10, 0)).insert(db.Box(100000, 100000, 120000, 100200))
    via = layout.create_cell('eco_via1')
    via.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 190, 190))
    via.shapes(layout.layer(8, 0)).insert(db.Box(-50, -50, 240, 240))
    via.shapes(layout.layer(10, 0)).insert(db.Box(-50, -50, 240, 240))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(100000, 100000)))


def removed_decap(layout, top):
    first_instance(top, 'sg13g2_decap_8').delete()


CASES = [
    ('unchanged', None, 0),
    ('nand2 moved by one site', moved_cell, 1),
    ('Activ shape added at the top', added_activ, 1),
    ('Metal1 shape added inside sg13g2_inv_1', changed_cell_metal1, 1),
    ('decap cell removed', removed_decap, 1),
    ('Metal2 wire and a via cell added', added_metal2_and_via, 0),
]


def main():
    if len(sys.argv) != 3:
        print('usage: base_layer_cases.py FINAL.gds WORK_DIR')
        return 2
    final, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    failed = 0
    for name, plant, expected in CASES:
        path = final
        if plant:
            layout = db.Layout()
            layout.read(final)
            plant(layout, layout.cell(TOP))
            path = os.path.join(work, plant.__name__ + '.gds')
            layout.write(path)
        result = subprocess.run([sys.executable, COMPARE, final, path, TOP], capture_output=True, text=True)
        last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()[-200:]
        verdict = 'ok' if result.returncode == expected else 'WRONG'
        if result.returncode != expected:
            failed += 1
        print(f'{verdict:5}  {name}: exit {result.returncode}, expected {expected}: {last}')
    print(f'base layer cases: {len(CASES) - failed} of {len(CASES)} as expected')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

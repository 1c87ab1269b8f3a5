#!/usr/bin/env python3
"""Holds a metal-only change of barbel_pae to the base layers and cell layouts of its release.

Metal1 to Metal5 and Via1 to Via4 are free, every other layer of the kit's layer table is compared, through the hierarchy
rather than by a flat XOR, so a change of hierarchy with the same geometry also counts. Exit 0 same, 1 differ, 2 unreadable.
"""
import collections
import os
import re
import sys

import klayout.db as db

FREE = re.compile(r'^(Metal[1-5]|Via[1-4])\.')
SHOWN = 20


def layer_names():
    path = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech', 'sg13g2.lyp')
    with open(path) as stream:
        text = stream.read()
    names = {}
    for name, source in re.findall(r'<name>([^<]+)</name>\s*<source>(\d+/\d+)[^<]*</source>', text):
        layer, datatype = (int(part) for part in source.split('/'))
        names[(layer, datatype)] = name
    if len(names) < 50 or not any(FREE.match(name) for name in names.values()):
        raise ValueError(f'{path}: layer table not understood ({len(names)} layers)')
    return names


def is_free(key, names):
    name = names.get(key)
    if name is None:
        return False
    return bool(FREE.match(name))


class Side:
    def __init__(self, path, top_name, names):
        self.layout = db.Layout()
        self.layout.read(path)
        top = self.layout.cell(top_name) if top_name else self.layout.top_cell()
        if top is None:
            raise ValueError(f'{path}: no cell {top_name}')
        self.top = top
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.base = {key: index for key, index in self.layers.items() if not is_free(key, names)}
        self.holds_base = {}

    def has_base(self, cell):
        # cells that hold base-layer shapes at any depth
        found = self.holds_base.get(cell.cell_index())
        if found is not None:
            return found
        found = any(not cell.shapes(index).is_empty() for index in self.base.values())
        if not found:
            for child in cell.each_child_cell():
                if self.has_base(self.layout.cell(child)):
                    found = True
                    break
        self.holds_base[cell.cell_index()] = found
        return found

    def instances(self, cell, only_base):
        placed = collections.Counter()
        for instance in cell.each_inst():
            child = instance.cell
            if only_base and not self.has_base(child):
                continue
            placement = str(instance.cplx_trans)
            if instance.is_regular_array():
                placement += f' array {instance.a} {instance.b} {instance.na}x{instance.nb}'
            placed[(child.name, placement)] += 1
        return placed

    def shapes(self, cell, index):
        return sorted(str(shape) for shape in cell.shapes(index).each())


def counter_difference(left, right):
    only_left = left - right
    only_right = right - left
    return list(only_left.elements()), list(only_right.elements())


def main():
    if len(sys.argv) not in (3, 4):
        print('usage: base_layer_compare.py BASE.gds CHANGED.gds [TOP]')
        return 2
    top_name = sys.argv[3] if len(sys.argv) == 4 else None
    try:
        names = layer_names()
        base = Side(sys.argv[1], top_name, names)
        changed = Side(sys.argv[2], top_name, names)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f'base_layer_compare: cannot read: {error}')
        return 2
    differences = []

    # top cell shapes on base layers
    for key in sorted(set(base.base) | set(changed.base)):
        left = base.shapes(base.top, base.base[key]) if key in base.base else []
        right = changed.shapes(changed.top, changed.base[key]) if key in changed.base else []
        if left != right:
            differences.append(f'top shapes on {names.get(key, key)} {key[0]}/{key[1]}: {len(left)} against {len(right)}')

    # placed cells with base layers
    left = base.instances(base.top, True)
    right = changed.instances(changed.top, True)
    gone, added = counter_difference(left, right)
    for cell_name, placement in gone[:SHOWN]:
        differences.append(f'instance of {cell_name} at {placement} only in the base layout')
    for cell_name, placement in added[:SHOWN]:
        differences.append(f'instance of {cell_name} at {placement} only in the changed layout')
    if len(gone) + len(added) > 2 * SHOWN:
        differences.append(f'instances: {len(gone)} only in the base layout, {len(added)} only in the changed layout')

    # cell layouts, every layer, through their hierarchy
    checked = set()
    queue = sorted({cell_name for cell_name, _ in left} | {cell_name for cell_name, _ in right})
    while queue:
        cell_name = queue.pop()
        if cell_name in checked:
            continue
        checked.add(cell_name)
        left_cell = base.layout.cell(cell_name)
        right_cell = changed.layout.cell(cell_name)
        if left_cell is None or right_cell is None:
            differences.append(f'cell {cell_name} is missing from one layout')
            continue
        for key in sorted(set(base.layers) | set(changed.layers)):
            left_shapes = base.shapes(left_cell, base.layers[key]) if key in base.layers else []
            right_shapes = changed.shapes(right_cell, changed.layers[key]) if key in changed.layers else []
            if left_shapes != right_shapes:
                differences.append(f'cell {cell_name} differs on {names.get(key, key)} {key[0]}/{key[1]}')
        left_children = base.instances(left_cell, False)
        right_children = changed.instances(right_cell, False)
        if left_children != right_children:
            differences.append(f'cell {cell_name} places other subcells')
        queue.extend(child for child, _ in left_children if child not in checked)

    placed = sum(left.values())
    print(f'base_layer_compare: {len(base.base)} base layers in the base layout, {placed} placed cells with base layers, '
          f'{len(checked)} cell layouts compared')
    for line in differences[:SHOWN * 3]:
        print(f'  {line}')
    if differences:
        print(f'base_layer_compare: DIFFER, {len(differences)} differences')
        return 1
    print('base_layer_compare: SAME')
    return 0


if __name__ == '__main__':
    sys.exit(main())

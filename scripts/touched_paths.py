#!/usr/bin/env python3
"""Worst setup and hold slack into a set of registers, before and after an ECO, from sign-off's timing tables.

Reads TIMING/<mode>/<corner>/sta.tsv of two sign-off output folders (the start layout's and the ECO's), takes the
slack rows whose end pin is the D or SCD pin of a register that --registers matches (a regular expression on the
instance name), and prints, for each mode and corner, the worst setup and the worst hold slack of each folder as a
reStructuredText list-table. The tables hold the paths that sign-off lists, which include the worst of each end.

A missing table, or a mode and corner without such a row in either folder, fails: no figure is no result.
"""
import argparse
import glob
import os
import re
import sys


def worst(folder, pattern):
    tables = sorted(glob.glob(os.path.join(folder, 'timing', '*', '*', 'sta.tsv')))
    if not tables:
        raise ValueError(f'no sta.tsv under {folder}/timing')
    out = {}
    for table in tables:
        mode = table.split(os.sep)[-3]
        corner = table.split(os.sep)[-2].split('_')[0]
        for line in open(table):
            field = line.rstrip('\n').split('\t')
            if field[0] != 'slack' or len(field) < 7 or field[2] not in ('setup', 'hold'):
                continue
            instance, _, pin = field[5].rpartition('/')
            if pin not in ('D', 'SCD') or not pattern.fullmatch(instance):
                continue
            key = (mode, corner, field[2])
            slack = float(field[4])
            if key not in out or slack < out[key][0]:
                out[key] = (slack, field[6], field[5])
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--before', required=True, help="sign-off's output folder of the start layout")
    parser.add_argument('--after', required=True, help="sign-off's output folder of the ECO layout")
    parser.add_argument('--registers', required=True, help='regular expression on the register instance names')
    args = parser.parse_args()
    pattern = re.compile(args.registers)
    try:
        before, after = worst(args.before, pattern), worst(args.after, pattern)
    except (OSError, ValueError) as error:
        print(f'touched_paths: FAIL: {error}')
        return 1
    keys = sorted(set(before) | set(after))
    if not keys:
        print(f'touched_paths: FAIL: no D or SCD row of a register that matches {args.registers!r}')
        return 1
    scenes = sorted({(m, c) for m, c, _ in keys}, key=lambda s: (s[0], {'slow': 0, 'typ': 1, 'fast': 2}.get(s[1], 3)))
    missing = [k for k in ((m, c, t) for m, c in scenes for t in ('setup', 'hold')) if k not in before or k not in after]
    if missing:
        print(f'touched_paths: FAIL: no row for {missing}')
        return 1
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Mode, corner\n     - Setup before\n     - Setup after\n     - Hold before\n     - Hold after')
    for mode, corner in scenes:
        row = [before[(mode, corner, 'setup')][0], after[(mode, corner, 'setup')][0],
               before[(mode, corner, 'hold')][0], after[(mode, corner, 'hold')][0]]
        print(f'   * - ``{mode}``, {corner}\n' + ''.join(f'     - {v:+.3f}\n' for v in row), end='')
    print()
    for (mode, corner, check), (slack, start, end) in sorted(after.items()):
        print(f'after {mode} {corner} {check}: {slack:+.6f} ns from {start} to {end}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

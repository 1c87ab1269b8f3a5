#!/usr/bin/env python3
"""Hold ends of a layout within reach of its worst hold slack, from sign-off's timing tables.

Reads every TIMING/<mode>/<corner>/sta.tsv that sign-off's slack check wrote, takes its rows of minimum-delay
checks ('slack', 'min', check, ..., slack, end pin, start pin), and writes each end pin whose slack in some mode
and corner lies within --reach of the worst of them, one a line, sorted. The functional ECO watches these ends.

A missing table, a table without such rows, or a row whose slack is no number fails, since no list is no result.
"""
import argparse
import glob
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--tables', required=True, help="sign-off's timing folder")
    parser.add_argument('--reach', type=float, required=True, help='ns above the worst hold slack')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    tables = sorted(glob.glob(os.path.join(args.tables, '*', '*', 'sta.tsv')))
    if not tables:
        print(f'hold_watch: FAIL: no sta.tsv under {args.tables}')
        return 1
    ends = []
    for table in tables:
        rows = 0
        with open(table) as f:
            for number, line in enumerate(f, 1):
                field = line.rstrip('\n').split('\t')
                if field[0] != 'slack' or len(field) < 2 or field[1] != 'min':
                    continue
                if len(field) < 6:
                    print(f'hold_watch: FAIL: {table}:{number}: a slack row with {len(field)} fields')
                    return 1
                try:
                    slack = float(field[4])
                except ValueError:
                    print(f'hold_watch: FAIL: {table}:{number}: slack {field[4]!r} is no number')
                    return 1
                ends.append((slack, field[5], table))
                rows += 1
        if rows == 0:
            print(f'hold_watch: FAIL: {table} has no minimum-delay slack rows')
            return 1
    worst = min(slack for slack, _, _ in ends)
    watched = sorted({pin for slack, pin, _ in ends if slack < worst + args.reach})
    with open(args.output, 'w') as f:
        f.write(f'# written by scripts/hold_watch.py: hold ends within {args.reach} ns of the worst hold slack '
                f'{worst:.6f} ns, from {len(tables)} sign-off timing tables\n')
        for pin in watched:
            f.write(pin + '\n')
    print(f'hold_watch: worst hold slack {worst:.6f} ns, {len(watched)} ends within {args.reach} ns')
    return 0


if __name__ == '__main__':
    sys.exit(main())

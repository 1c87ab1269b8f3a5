#!/usr/bin/env python3
"""The worst setup and hold path of each mode and corner in a sign-off run's timing folder.

Reads TIMING/MODE/CORNER/setup.rpt and hold.rpt (OpenSTA path reports, one path per group and end as sign-off writes
them), takes the path with the least slack in each, and prints one reStructuredText list-table row per mode, corner and
check: slack, start, end and the end's check. A missing report, or a report with no whole path, stops with an error,
since a missing figure is no result.

Usage: worst_paths.py TIMING_FOLDER [--modes func,shift] [--corners slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C]
"""
import argparse
import os
import re
import sys

START = re.compile(r'^Startpoint: (\S+)', re.M)
END = re.compile(r'^Endpoint: (\S+)\s*\((.*?)\)', re.M | re.S)
SLACK = re.compile(r'^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)', re.M)


def worst(path):
    with open(path) as report:
        text = report.read()
    found = []
    for block in re.split(r'\n(?=Startpoint:)', text):
        if not block.startswith('Startpoint:'):
            continue
        start, end, slack = START.search(block), END.search(block), SLACK.search(block)
        if not (start and end and slack):
            raise ValueError(f'{path}: a path without start, end or slack: {block[:80]!r}')
        found.append((float(slack.group(1)), start.group(1), end.group(1), ' '.join(end.group(2).split())))
    if not found:
        raise ValueError(f'{path}: no path')
    return min(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('timing', help="sign-off's timing folder (OUT/timing)")
    parser.add_argument('--modes', default='func,shift')
    parser.add_argument('--corners', default='slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C')
    args = parser.parse_args()
    print('.. list-table::\n   :header-rows: 1\n')
    print('   * - Mode\n     - Corner\n     - Check\n     - Slack (ns)\n     - Start\n     - End (its check)')
    try:
        for mode in args.modes.split(','):
            for corner in args.corners.split(','):
                for check in ('setup', 'hold'):
                    slack, start, end, kind = worst(os.path.join(args.timing, mode, corner, check + '.rpt'))
                    print(f'   * - ``{mode}``\n     - {corner.split("_")[0]}\n     - {check}\n     - {slack:+.4f}\n'
                          f'     - ``{start}``\n     - ``{end}`` ({kind})')
    except (OSError, ValueError) as error:
        print(f'worst_paths: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Compares two GDSII files record by record, leaving out only the dates of BGNLIB and BGNSTR.

Two writes of the same layout differ in the dates that each library and structure header holds, so their checksums
differ. This reads both streams as records (length, type, data) and compares each pair; the date records of BGNLIB
(0x0102) and BGNSTR (0x0502) are compared by type and length only. It prints the record count and exits 0 when every
other byte is equal, and prints the first difference and exits 1 otherwise. A short or unreadable stream fails.
"""
import struct
import sys

DATED = (0x0102, 0x0502)


def records(path):
    with open(path, 'rb') as stream:
        while True:
            head = stream.read(4)
            if not head:
                return
            if len(head) < 4:
                raise ValueError(f'{path}: short record header')
            length, kind = struct.unpack('>HH', head)
            if length < 4:
                raise ValueError(f'{path}: record of length {length}')
            data = stream.read(length - 4)
            if len(data) != length - 4:
                raise ValueError(f'{path}: short record')
            yield kind, data
            if kind == 0x0400:  # ENDLIB
                return


def main():
    if len(sys.argv) != 3:
        print('usage: gds_compare.py A.gds B.gds')
        return 2
    count = 0
    try:
        left, right = records(sys.argv[1]), records(sys.argv[2])
        while True:
            a, b = next(left, None), next(right, None)
            if a is None and b is None:
                break
            if a is None or b is None:
                print(f'gds_compare: DIFFER: one stream ends at record {count}')
                return 1
            same = a[0] == b[0] and len(a[1]) == len(b[1]) and (a[0] in DATED or a[1] == b[1])
            if not same:
                print(f'gds_compare: DIFFER at record {count}: type {a[0]:#06x} against {b[0]:#06x}')
                return 1
            count += 1
    except (OSError, ValueError) as error:
        print(f'gds_compare: FAIL: {error}')
        return 1
    print(f'gds_compare: SAME: {count} records equal, dates of library and structure headers left out')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Digest of GDSII files with their date records blanked"""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


# Hash every record, with the dates of BGNLIB and BGNSTR set to zero
def digest(path):
    data = open(path, 'rb').read()
    out = hashlib.sha256()
    offset = 0
    records = dates = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f'{path}: the stream ends inside a record header at byte {offset}')
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f'{path}: record 0x{kind:04x} of {length} bytes at byte {offset} is cut off')
        record = data[offset:offset + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f'{path}: date record 0x{kind:04x} of {length} bytes at byte {offset}')
            record = record[:4] + bytes(24)
            dates += 1
        out.update(record)
        records += 1
        offset += length
        if kind == ENDLIB:
            break
    else:
        raise ValueError(f'{path}: no ENDLIB record')
    return out.hexdigest(), records, dates


# Check each 'def MD5 PATH' or 'gds DIGEST PATH' line of a record; exit 2 where a line or file can't be read
def check_record(path):
    failed = checked = 0
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ('def', 'gds'):
            print(f'gds_digest: FAIL {path} line {number} is not read: {line.rstrip()}')
            return 2
        kind, expected, target = fields
        try:
            if kind == 'def':
                value = hashlib.md5(open(target, 'rb').read()).hexdigest()
            else:
                value = digest(target)[0][:16]
        except (OSError, ValueError) as error:
            print(f'gds_digest: FAIL {error}')
            return 2
        same = value.startswith(expected) and len(expected) >= 8
        print(f'{"PASS" if same else "FAIL"} {kind} {target}: {value[:16]}, record {expected}')
        failed += not same
        checked += 1
    if checked == 0:
        print(f'gds_digest: FAIL {path} holds no line to check')
        return 2
    print(f'gds_digest: {checked} checked, {failed} differ from {path}')
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('gds', nargs='*')
    parser.add_argument('--same', action='store_true', help='exit 1 unless all files have one digest')
    parser.add_argument('--record', help="file of 'def MD5 PATH' and 'gds DIGEST PATH' lines to check")
    args = parser.parse_args()
    if args.record:
        sys.exit(check_record(args.record))
    found = set()
    for path in args.gds:
        try:
            value, records, dates = digest(path)
        except (OSError, ValueError) as error:
            print(f'gds_digest: FAIL {error}')
            sys.exit(2)
        found.add(value)
        print(f'{value[:16]}  {path} ({records} records, {dates} date records blanked)')
    if args.same:
        print('gds_digest: ' + ('PASS one digest' if len(found) == 1 else f'FAIL {len(found)} digests'))
        sys.exit(0 if len(found) == 1 else 1)


if __name__ == '__main__':
    main()

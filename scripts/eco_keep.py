#!/usr/bin/env python3
"""Copy of an RTL tree with the signals that an ECO's points file names kept by name in synthesis

Lines of the points file:
  keep old|new|both FILE SIGNAL..   signals of FILE to keep in the old RTL, the new RTL or both
  point INSTANCE FILE OLD NEW       keeps OLD in the old RTL and NEW in the new RTL (see scripts/eco_diff.py)
"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def wanted(points, side):
    """Signals to keep, by file, for one side"""
    signals = {}
    for number, line in enumerate(open(points), 1):
        fields = line.split('#')[0].split()
        if not fields:
            continue
        if fields[0] == 'keep' and len(fields) >= 4 and fields[1] in ('old', 'new', 'both'):
            if fields[1] in (side, 'both'):
                signals.setdefault(fields[2], []).extend(fields[3:])
        elif fields[0] == 'point' and len(fields) == 5:
            signals.setdefault(fields[2], []).append(fields[3] if side == 'old' else fields[4])
        else:
            raise SystemExit(f'eco keep: {points}:{number}: line not understood: {line.strip()}')
    return signals


def mark(text, signal, path):
    """Put (* keep *) before the one declaration of a signal that stands alone on its line"""
    pattern = re.compile(r'^(\s*)(logic\b[^;=]*\b' + re.escape(signal) + r'\s*;)', re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise SystemExit(f'eco keep: {path}: {len(found)} lone declarations of {signal}, not one')
    return pattern.sub(r'\1(* keep *) \2', text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--points', required=True)
    parser.add_argument('--side', required=True, choices=['old', 'new'])
    parser.add_argument('--src', required=True, help='folder that holds rtl/')
    parser.add_argument('--out', required=True, help='folder to write rtl/ into')
    args = parser.parse_args()
    out = Path(args.out)
    if (out / 'rtl').exists():
        shutil.rmtree(out / 'rtl')
    shutil.copytree(Path(args.src) / 'rtl', out / 'rtl')
    count = 0
    for name, signals in sorted(wanted(args.points, args.side).items()):
        path = out / name
        if not path.is_file():
            raise SystemExit(f'eco keep: no file {name} in {args.src}')
        text = path.read_text()
        for signal in signals:
            text = mark(text, signal, name)
            count += 1
        path.write_text(text)
    print(f'eco keep: {count} signals kept in the {args.side} RTL of {args.src}')


if __name__ == '__main__':
    sys.exit(main())

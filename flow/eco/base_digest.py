#!/usr/bin/env python3
"""Digest of a layout's base layers: every instance's master, place and orientation, fill included."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)\s*;\s*$')


def base_layers(path):
    """Rows of name, master, x, y and orientation, and the count the DEF announces."""
    rows = []
    announced = None
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('COMPONENTS '):
                announced = int(line.split()[1])
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if not inside or not line.strip():
                continue
            match = COMPONENT.match(line)
            if not match:
                sys.exit(f'base digest: {path}:{number}: component line not understood: {line.strip()}')
            rows.append('\t'.join(match.groups()))
    if announced is None:
        sys.exit(f'base digest: {path}: no COMPONENTS section')
    if len(rows) != announced:
        sys.exit(f'base digest: {path}: {len(rows)} components read, the section announces {announced}')
    return sorted(rows)


def summary(rows):
    fill = sum(1 for row in rows if row.split('\t')[1].startswith('sg13g2_fill_'))
    digest = hashlib.sha256('\n'.join(rows).encode()).hexdigest()
    return f'sha256 {digest} instances {len(rows)} fill {fill}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--write', help='digest file to write')
    parser.add_argument('--check', help='committed digest file to compare with')
    args = parser.parse_args()

    found = summary(base_layers(args.def_file))
    if args.write:
        with open(args.write, 'w') as handle:
            handle.write(found + '\n')
    if args.check:
        with open(args.check) as handle:
            expected = [line.strip() for line in handle if line.strip() and not line.startswith('#')]
        if len(expected) != 1:
            sys.exit(f'base digest: {args.check} holds {len(expected)} digest lines, not one')
        if found != expected[0]:
            sys.exit(f'base digest: {args.def_file} differs from the released base layers\n'
                     f'  released: {expected[0]}\n  start:    {found}')
    print(f'base digest: {args.def_file}: {found}')


if __name__ == '__main__':
    main()

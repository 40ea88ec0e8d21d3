#!/usr/bin/env python3
"""A DEF whose nets are those of one DEF, but for the named nets, which come from another."""

import argparse
import re
import sys


def net_entries(lines, path):
    """Start and end line of the NETS section, and each net's entry by name."""
    try:
        start = next(number for number, line in enumerate(lines) if re.match(r'NETS \d+ ;', line))
        end = next(number for number in range(start, len(lines)) if lines[number].startswith('END NETS'))
    except StopIteration:
        sys.exit(f'eco splice: {path}: no NETS section')
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r'\s*- (\S+)', line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f'eco splice: {path}: line outside a net: {line.strip()}')
        entries[current].append(line)
        if line.rstrip().endswith(';'):
            current = None
    if current is not None:
        sys.exit(f'eco splice: {path}: net {current} is cut short')
    announced = int(lines[start].split()[1])
    if announced != len(order):
        sys.exit(f'eco splice: {path}: {len(order)} nets read, the section announces {announced}')
    return start, end, entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--connected', required=True, help='DEF of the changed netlist with the start wiring')
    parser.add_argument('--routed', required=True, help='DEF in which the named nets are routed')
    parser.add_argument('--nets', required=True, help='the nets to take from the routed DEF, one a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.split()[0] for line in handle if line.strip() and not line.rstrip().endswith('removed')]
    lines = open(args.connected).read().split('\n')
    start, end, entries, order = net_entries(lines, args.connected)
    _, _, routed, _ = net_entries(open(args.routed).read().split('\n'), args.routed)

    for name in names:
        if name not in entries:
            sys.exit(f'eco splice: {name} is not a net of {args.connected}')
        if name not in routed:
            sys.exit(f'eco splice: {name} is not a regular net of {args.routed}')
        if not any('+ ROUTED' in line for line in routed[name]):
            sys.exit(f'eco splice: {name} has no route in {args.routed}')
        entries[name] = routed[name]

    body = [line for name in order for line in entries[name]]
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines[:start + 1] + body + lines[end:]))
    print(f'eco splice: {args.out}: {len(names)} of {len(order)} nets from {args.routed}')


if __name__ == '__main__':
    main()

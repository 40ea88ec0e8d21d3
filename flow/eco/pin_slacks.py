#!/usr/bin/env python3
"""Sign-off slack at the endpoints of the change's new paths, before and after it, from two sign-off folders."""

import argparse
import os
import sys

MODES = ('func', 'shift')
CORNERS = ('slow_1p08V_125C', 'fast_1p32V_m40C')


def endpoint_slacks(folder, mode, corner):
    """Worst setup and hold slack of every endpoint in one timing view of a sign-off run."""
    path = os.path.join(folder, 'timing', mode, corner, 'sta.tsv')
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f'pin slacks: {error}')
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[2] not in ('setup', 'hold'):
                continue
            try:
                value = float(fields[4])
            except (IndexError, ValueError):
                sys.exit(f'pin slacks: {path}:{number}: slack line not understood')
            key = (fields[5], fields[2])
            if key not in slacks or value < slacks[key][0]:
                slacks[key] = (value, fields[6])
    if not slacks:
        sys.exit(f'pin slacks: {path}: no setup or hold slack')
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True, help="release 1.2's sign-off folder of the top")
    parser.add_argument('--after', required=True, help="the changed top's sign-off folder")
    parser.add_argument('--mapping', required=True)
    parser.add_argument('--bits', default='18 19 20 21')
    args = parser.parse_args()

    bits = args.bits.split()
    endpoints = [f'u_apb_bridge.response_data[{bit}]$_DFFE_PP_/D' for bit in bits]
    with open(args.mapping) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if len(fields) == 4 and (fields[0] in bits or fields[0] == 'all') and '_flop' in fields[1]:
                endpoints.append(f'{fields[1]}/D')

    print('| endpoint | mode | corner | setup before | setup after | hold before | hold after | worst setup path from |')
    print('|---|---|---|---|---|---|---|---|')
    for mode in MODES:
        for corner in CORNERS:
            before = endpoint_slacks(args.before, mode, corner)
            after = endpoint_slacks(args.after, mode, corner)
            for endpoint in endpoints:
                cells = []
                for check in ('setup', 'hold'):
                    for slacks in (before, after):
                        cells.append(f'{slacks[(endpoint, check)][0]:+.3f}' if (endpoint, check) in slacks else '-')
                if (endpoint, 'setup') not in after:
                    sys.exit(f'pin slacks: {endpoint} is not timed in {args.after} ({mode}, {corner})')
                source = after[(endpoint, 'setup')][1]
                print(f'| {endpoint} | {mode} | {corner.split("_")[0]} | ' + ' | '.join(cells) + f' | {source} |')


if __name__ == '__main__':
    main()

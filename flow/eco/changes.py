#!/usr/bin/env python3
"""What a change did to a layout: instances and nets of two DEFs compared."""

import argparse
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)')


def read_def(path):
    """Instances as name: (master, x, y, orientation), nets as name: (pins, wiring)."""
    instances = {}
    nets = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('NETS '):
                section = 'nets'
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'components' and line.strip().startswith('-'):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f'eco changes: {path}: component line not understood: {line.strip()}')
                name, master, x, y, orient = match.groups()
                instances[name] = (master, int(x), int(y), orient)
            elif section == 'nets':
                entry.append(line.strip())
                if line.rstrip().endswith(';'):
                    text = ' '.join(entry)
                    entry = []
                    name = text.split()[1]
                    head, _, wiring = text.partition('+ ROUTED')
                    pins = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+')[0])))
                    nets[name] = (pins, ' '.join(wiring.split()))
    return instances, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    start_instances, start_nets = read_def(args.start)
    final_instances, final_nets = read_def(args.final)
    added = sorted(set(final_instances) - set(start_instances))
    removed = sorted(set(start_instances) - set(final_instances))
    common = set(start_instances) & set(final_instances)
    resized = sorted(name for name in common if start_instances[name][0] != final_instances[name][0])
    moved = sorted(name for name in common if start_instances[name][1:] != final_instances[name][1:])
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    both = set(start_nets) & set(final_nets)
    repinned = sorted(name for name in both if start_nets[name][0] != final_nets[name][0])
    rerouted = sorted(name for name in both if start_nets[name][1] != final_nets[name][1])
    neighbours = sorted(set(rerouted) - set(repinned))

    lines = [
        f'cells added {len(added)}', f'cells removed {len(removed)}', f'cells moved {len(moved)}',
        f'cells resized {len(resized)}', f'nets added {len(new_nets)}', f'nets removed {len(gone_nets)}',
        f'nets with other pins {len(repinned)}', f'nets with other wires {len(rerouted)}',
        f'nets with other wires and the same pins {len(neighbours)}',
    ]
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
        for title, names in (('added', added), ('removed', removed), ('moved', moved), ('resized', resized),
                             ('new net', new_nets), ('removed net', gone_nets), ('repinned net', repinned),
                             ('neighbour net', neighbours)):
            for name in names:
                handle.write(f'{title}\t{name}\n')
    for line in lines:
        print('eco changes: ' + line)


if __name__ == '__main__':
    main()

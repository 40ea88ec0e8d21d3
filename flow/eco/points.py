#!/usr/bin/env python3
"""Joining points of the STATUS clip bits in the released top's netlist, found by simulation."""

import argparse
import random
import re
import sys

OUTPUTS = {'X', 'Y', 'Q', 'L_HI', 'L_LO'}
STATUS_ADDRESS = 0x030
WIDTH = 8192


def cell_functions(liberty):
    """Output pin functions of every cell, as Python expressions over its input pins."""
    text = open(liberty).read()
    functions = {}
    for cell in re.finditer(r'\n  cell \(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = text.find('\n  cell (', cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        for pin in re.finditer(r'pin \(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
            function = re.search(r'function : "([^"]*)"', pin.group(2))
            if function and re.search(r'direction : "?output', pin.group(2)):
                expression = function.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                expression = re.sub(r'\b([A-Z]\w*)\b', r"v['\1']", expression)
                functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, cell.group(1), 'eval')
    return functions


def read_netlist(path):
    """Instances as name: (master, {pin: net})."""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'^\s*(sg13g2_\w+|RM_\w+|dte_lane)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin.group(1): pin.group(2).strip()
                for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)', body)}
        instances[name.lstrip('\\')] = (master, pins)
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith('A_DOUT'):
                    self.driver[net] = (name, pin)
        self.values = {}
        self.forced = {}
        self.sources = {}

    def gate(self, net):
        """The combinational cell driving a net, or None at a register, macro, port or tie."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if master in self.functions and not master.startswith('sg13g2_sdf') and 'tie' not in master \
                and 'lgcp' not in master:
            return name
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        name = self.gate(net)
        if name is None:
            master = self.instances[self.driver[net][0]][0] if net in self.driver else ''
            if net not in self.sources:
                self.sources[net] = (1 << WIDTH) - 1 if master == 'sg13g2_tiehi' else 0 \
                    if master == 'sg13g2_tielo' else random.getrandbits(WIDTH)
            result = self.sources[net]
        else:
            master, pins = self.instances[name]
            inputs = {pin: self.forced.get((name, pin), None) for pin in pins if pin not in OUTPUTS}
            v = {pin: forced if forced is not None else self.value(pins[pin]) for pin, forced in inputs.items()}
            result = eval(self.functions[master][self.driver[net][1]]) & ((1 << WIDTH) - 1)
        self.values[net] = result
        return result

    def cone(self, net):
        """Every gate input pin in the combinational fan-in of a net, with its depth."""
        pins = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, depth = frontier.pop()
            name = self.gate(current)
            if name is None or name in seen:
                continue
            seen.add(name)
            for pin, source in self.instances[name][1].items():
                if pin not in OUTPUTS:
                    pins.append((depth + 1, name, pin, source))
                    frontier.append((source, depth + 1))
        return pins

    def support(self, net):
        """Nets at which the combinational fan-in of a net starts."""
        starts = set()
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            name = self.gate(current)
            if name is None:
                starts.add(current)
            else:
                frontier.extend(source for pin, source in self.instances[name][1].items() if pin not in OUTPUTS)
        return starts


def plain(net):
    return net.lstrip('\\')


def register_output(netlist, register):
    for name, (master, pins) in netlist.instances.items():
        if master.startswith('sg13g2_sdf') and name.split('$')[0] == register:
            return pins['Q']
    sys.exit(f'eco points: no register {register}')


def register_input(netlist, register):
    for name, (master, pins) in netlist.instances.items():
        if master.startswith('sg13g2_sdf') and name.split('$')[0] == register:
            return name, pins['D']
    sys.exit(f'eco points: no register {register}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    random.seed(1)

    netlist = Netlist(read_netlist(args.netlist), cell_functions(args.liberty))
    address = [register_output(netlist, f'u_apb_bridge.access_address[{bit}]') for bit in range(12)]
    pending = register_output(netlist, 'u_regfile.table_read_pending')
    mask = (1 << WIDTH) - 1

    # Address patterns: every address once, then STATUS and random ones
    addresses = list(range(4096)) + [STATUS_ADDRESS] * (WIDTH // 8)
    addresses += [random.getrandbits(12) for _ in range(WIDTH - len(addresses))]
    random.shuffle(addresses)
    start = {net: sum(1 << index for index, value in enumerate(addresses) if value >> bit & 1)
             for bit, net in enumerate(address)}
    status = sum(1 << index for index, value in enumerate(addresses) if value == STATUS_ADDRESS)
    lines = []

    # STATUS decode: a net of the address registers alone that is 1, or 0, exactly at STATUS
    decodes = []
    for net in list(netlist.driver):
        if netlist.gate(net) is None or not netlist.support(net) <= set(address):
            continue
        netlist.values = dict(start)
        found = netlist.value(net)
        if found == status:
            decodes.append(('select', net))
        elif found == status ^ mask:
            decodes.append(('select_n', net))
    if not any(kind == 'select_n' for kind, net in decodes):
        sys.exit('eco points: no net carries the inverted STATUS decode of the access address')
    for kind, net in sorted(decodes):
        lines.append(f'decode\t{kind}\t{plain(net)}')

    # Joining pin of each bit: a gate input of the response register's D cone that alone sets D
    # while a read loads the register with no table read pending, and that the register side
    # drives 0 at STATUS. The one nearest D is taken. Where the table data joins the read data in a
    # gate of its own, that pin is on the register side, and table reads keep their paths.
    for bit in range(18, 22):
        register, data = register_input(netlist, f'u_apb_bridge.response_data[{bit}]')
        netlist.values = dict(start)
        netlist.values[pending] = 0
        base = dict(netlist.values)
        held = register_output(netlist, f'u_apb_bridge.response_data[{bit}]')

        def sensitivity(name, pin):
            outputs = []
            for forced in (0, mask):
                netlist.values = dict(base)
                netlist.forced = {(name, pin): forced}
                outputs.append(netlist.value(data))
            netlist.forced = {}
            return outputs

        # The load is enabled where D does not follow the register's own output
        loads = [(name, pin) for depth, name, pin, net in netlist.cone(data) if net == held]
        if not loads:
            sys.exit(f'eco points: bit {bit}: the register output does not reach its D pin')
        enabled = mask
        for name, pin in loads:
            low, high = sensitivity(name, pin)
            enabled &= ~(low ^ high) & mask
        candidates = []
        for depth, name, pin, net in netlist.cone(data):
            if net in address or net == pending or net == held:
                continue
            low, high = sensitivity(name, pin)
            if low & enabled or (high & enabled) != enabled or (low ^ high) & ~enabled & mask:
                continue
            netlist.values = dict(base)
            if netlist.value(net) & status:
                continue
            candidates.append((depth, name, pin, net))
        if not candidates:
            sys.exit(f'eco points: no joining pin found for bit {bit}')
        depth, name, pin, net = min(candidates)
        lines.append(f'join\t{bit}\t{name}/{pin}\t{plain(net)}\t{register}')
        print(f'eco points: bit {bit} joins at {name}/{pin} on {net}, depth {depth}, '
              f'{len(candidates)} candidates')

    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines:
        print('eco points: ' + line.replace('\t', ' '))


if __name__ == '__main__':
    main()

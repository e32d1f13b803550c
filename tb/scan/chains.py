#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]\']+)\s*;', re.M)
REPEATER = re.compile(r'sg13g2_(buf|dlygate|dlyg|inv)')
GATE = re.compile(r'sg13g2_and2_')
OUTPUT = re.compile(r'scan_out\[(\d+)\]')

# links exchanged by --swap: (chain, position counted from 1)
SWAPPED = ((0, 100), (7, 30))


def net_name(net):
    return net[1:] if net.startswith('\\') else net


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        self.loads = defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            cell, instance, pins = match.groups()
            if cell in ('module', 'input', 'output', 'wire'):
                continue
            instance = net_name(instance)
            connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
            self.cells[instance] = (cell, connections)
            self.spans[instance] = match.span()
            for pin, net in connections.items():
                self.loads[net].append((instance, pin))
        # an assign is kept as a buffer named after its left side
        for left, right in ASSIGN.findall(self.text):
            instance = '=' + net_name(left)
            self.cells[instance] = ('assign', {'A': net_name(right), 'X': net_name(left)})
            self.loads[net_name(right)].append((instance, 'A'))

    def scan_flops(self):
        return {instance for instance, (cell, _) in self.cells.items() if cell.startswith('sg13g2_sdf')}

    def output_net(self, instance):
        connections = self.cells[instance][1]
        for pin in ('X', 'Y', 'Q'):
            if pin in connections:
                return connections[pin]
        return None

    def next_stage(self, net):
        """Scan flops and scan outputs that a net reaches through repeaters, each with its inversions.

        An AND gate is passed only on the way to a scan output, where it is the scan_mode gate."""
        flops, outputs = [], []
        front, seen = [(net, 0, False)], {net}
        while front:
            current, inversions, gated = front.pop()
            match = OUTPUT.fullmatch(current)
            if match:
                outputs.append((int(match.group(1)), inversions))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance][0]
                if cell.startswith('sg13g2_sdf'):
                    if pin == 'SCD' and not gated:
                        flops.append((instance, inversions))
                    continue
                passes_gate = GATE.match(cell) and not gated
                if cell != 'assign' and not REPEATER.match(cell) and not passes_gate:
                    continue
                target = self.output_net(instance)
                if target and target not in seen:
                    seen.add(target)
                    front.append((target, inversions + ('inv' in cell), gated or bool(passes_gate)))
        return flops, outputs

    def trace(self, chain):
        """The flops of one chain in shift order, its end, its inversions and any fault found."""
        net, order, inversions = f'scan_in[{chain}]', [], 0
        while True:
            flops, outputs = self.next_stage(net)
            if len(flops) + len(outputs) != 1:
                return order, None, inversions, (f'forks or stops after {len(order)} flops at net {net}: '
                                                 f'{len(flops)} scan inputs and {len(outputs)} scan outputs follow')
            if outputs:
                return order, outputs[0][0], inversions + outputs[0][1], None
            instance, parity = flops[0]
            if instance in order:
                return order, None, inversions, f'runs into {instance} a second time'
            order.append(instance)
            inversions += parity
            net = self.cells[instance][1]['Q']

    def swap_scan_inputs(self, first, second):
        """The netlist text with the scan inputs of two flops exchanged."""
        nets = {first: self.cells[second][1]['SCD'], second: self.cells[first][1]['SCD']}
        pieces, position = [], 0
        for instance in sorted(nets, key=lambda name: self.spans[name][0]):
            start, end = self.spans[instance]
            net = nets[instance]
            written = '\\' + net + ' ' if re.search(r'[^\w\[\]]', net) else net
            statement = re.sub(r'\.SCD\s*\(\s*(\\\S+|[^\s()]+)\s*\)', lambda _: f'.SCD({written})',
                               self.text[start:end])
            pieces += [self.text[position:start], statement]
            position = end
        pieces.append(self.text[position:])
        return ''.join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--plusargs', help='file for the lengths, as plusargs of the scan shift bench')
    parser.add_argument('--swap', help='write the netlist here with two links of two chains exchanged')
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    faults = 0
    chains = []
    for chain in range(CHAINS):
        order, end, inversions, fault = netlist.trace(chain)
        chains.append(order)
        if fault:
            print(f'MISS chain {chain} {fault}')
            faults += 1
        print(f'chain {chain}: {len(order)} flops, scan_in[{chain}] to scan_out[{end}], '
              f'{"inverting" if inversions % 2 else "not inverting"}')
        if arguments.plusargs:
            with open(arguments.plusargs, 'a' if chain else 'w') as plusargs:
                plusargs.write(f'+chain{chain}_length={len(order)} +chain{chain}_invert={inversions % 2}\n')

    # every scan flop must sit on exactly one chain
    scan_flops = netlist.scan_flops()
    on_chains = set().union(*chains)
    print(f'{len(scan_flops)} scan flops, {len(on_chains)} on the chains')
    for instance in sorted(scan_flops - on_chains)[:10]:
        print(f'MISS scan flop {instance} is on no chain')
    if scan_flops - on_chains:
        faults += 1

    if arguments.swap:
        (chain_a, place_a), (chain_b, place_b) = SWAPPED
        first, second = chains[chain_a][place_a - 1], chains[chain_b][place_b - 1]
        with open(arguments.swap, 'w') as swapped:
            swapped.write(netlist.swap_scan_inputs(first, second))
        print(f'scan inputs of {first} (chain {chain_a}) and {second} (chain {chain_b}) exchanged in {arguments.swap}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())

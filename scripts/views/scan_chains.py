#!/usr/bin/env python3
"""Scan chains of the final netlist"""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r'^SDF')
REPEATER = re.compile(r'^(BUF|INV|HB)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK'}

INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$', re.S)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$')


def name(text):
    text = text.strip()
    return text[1:] if text.startswith('\\') else text


def read_netlist(path):
    text = open(path).read()
    start = text.index('module ')
    body = text[text.index(';', start) + 1:text.index('endmodule', start)]
    cells = {}
    aliases = []
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('input', 'output', 'inout', 'wire'):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.append((name(match.group(1)), name(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f'scan chains: cannot read the statement "{statement[:80]}"')
        pins = {pin: name(net) for pin, net in CONNECTION.findall(match.group(3) + ' ')}
        cells[name(match.group(2))] = (match.group(1), pins)
    return cells, aliases


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--spares', default='spare_',
                        help='name prefix of spare flops, which stay out of the chains')
    args = parser.parse_args()

    print(f'scan chains: reading {args.netlist}')
    cells, aliases = read_netlist(args.netlist)

    # Join nets that an assign makes one
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)

    # Index the loads of every net
    loads = defaultdict(list)
    for instance, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[find(net)].append((instance, cell, pin))
    outputs = {find(f'scan_out[{chain}]'): chain for chain in range(args.chains)}

    # Follow a net through repeaters to the scan inputs and chain ends that it reaches
    def reach(net):
        found = []
        stack = [(find(net), 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(('out', outputs[net], inversions))
            for instance, cell, pin in loads[net]:
                if SCAN_FLOP.match(cell) and pin == 'SI':
                    found.append(('flop', instance, inversions))
                elif REPEATER.match(cell) and pin == 'A':
                    step = 1 if cell.startswith('INV') else 0
                    stack.append((find(cells[instance][1]['Y']), inversions + step))
        return found

    # Walk each chain from its scan_in
    scan_flops = {instance for instance, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    on_chain = set()
    chains = []
    for chain in range(args.chains):
        order = []
        inversions = 0
        net = f'scan_in[{chain}]'
        while True:
            found = reach(net)
            if len(found) != 1:
                where = order[-1] if order else f'scan_in[{chain}]'
                sys.exit(f'scan chains: chain {chain} forks or stops after {where}: {found[:4]}')
            kind, target, steps = found[0]
            inversions += steps
            if kind == 'out':
                if target != chain:
                    sys.exit(f'scan chains: scan_in[{chain}] ends at scan_out[{target}]')
                break
            if target in on_chain:
                sys.exit(f'scan chains: {target} is reached twice')
            on_chain.add(target)
            order.append(target)
            inversions += 1
            net = cells[target][1]['QN']
        chains.append((chain, order, inversions))
        print(f'scan chains: chain {chain}: {len(order)} flops, {inversions} inversions')

    # Write the chains
    spares = {name for name in scan_flops - on_chain if name.startswith(args.spares)}
    with open(args.out, 'w') as out:
        out.write(f'# Scan chains of {args.netlist.split("/")[-1]}, traced from scan_in to scan_out\n')
        out.write('# Each flop is listed from scan_in on. Inversions count the QN outputs and inverters on the way.\n')
        if spares:
            out.write(f'# {len(spares)} spare flops ({args.spares}*) stay out of the chains with SI and SE tied low.\n')
        for chain, order, inversions in chains:
            out.write(f'\nchain {chain} scan_in scan_in[{chain}] scan_out scan_out[{chain}] '
                      f'length {len(order)} inversions {inversions}\n')
            for instance in order:
                out.write(f'  {instance}\n')

    lengths = [len(order) for _, order, _ in chains]
    missing = scan_flops - on_chain - spares
    print(f'scan chains: {len(on_chain)} of {len(scan_flops)} scan flops on {args.chains} chains '
          f'of {min(lengths)} to {max(lengths)}, written to {args.out}')
    if spares:
        print(f'scan chains: {len(spares)} spare flops ({args.spares}*) left out of the chains, as planned')
    if missing:
        sys.exit(f'scan chains: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}')


if __name__ == '__main__':
    main()

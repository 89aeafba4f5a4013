#!/usr/bin/env python3

import argparse
import re
import sys


def read_table(path, chain):
    chains = {}
    with open(path) as stream:
        stream.readline()
        for line in stream:
            bit, _, position, flop = line.rstrip('\n').split('\t')
            chains.setdefault(int(bit), {})[int(position)] = flop.replace('\\', '')
    if chain is None:
        chain = min(chains)
    if chain not in chains or len(chains[chain]) < 3:
        sys.exit(f'spoil_netlist: no chain {chain} of three flops or more in {path}')
    flops = chains[chain]
    return chain, [flops[position] for position in sorted(flops)]


def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name} '


def instance_pattern(name):
    return re.compile(r'^(\s*\w+\s+)' + re.escape(verilog_name(name)) + r'(\s*\()', re.M)


def find_block(text, name):
    match = instance_pattern(name).search(text)
    if match is None:
        sys.exit(f'spoil_netlist: no instance {name} in the netlist')
    end = text.index(');', match.end()) + 2
    return match.start(), end


def main():
    parser = argparse.ArgumentParser(description='Copy of a netlist with one scan chain spoiled.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain table of the netlist')
    parser.add_argument('--chain', type=int, help='scan bit of the chain; the lowest in the table if not given')
    parser.add_argument('--mode', choices=['swap', 'skip'], required=True,
                        help='swap: two flops trade places; skip: a flop is bypassed')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    chain, flops = read_table(arguments.chains, arguments.chain)
    first = flops[len(flops) // 10 + 1]
    with open(arguments.netlist) as stream:
        text = stream.read()

    if arguments.mode == 'swap':
        # The two flops trade names, so the netlist's chain runs through them in the other order.
        second = flops[max(len(flops) * 6 // 10, len(flops) // 10 + 2)]
        for old, new in ((first, 'spoil_placeholder'), (second, first), ('spoil_placeholder', second)):
            text = instance_pattern(old).sub(lambda match: match.group(1) + verilog_name(new) + match.group(2),
                                             text, count=1)
        change = f'{first} and {second} of chain {chain} swapped'
    else:
        # The flop takes its scan input from the one before its predecessor.
        first = flops[len(flops) // 2]
        predecessor = flops[len(flops) // 2 - 1]
        start, end = find_block(text, predecessor)
        source = re.search(r'\.SI\(([^)]*)\)', text[start:end]).group(1)
        start, end = find_block(text, first)
        block = re.sub(r'\.SI\([^)]*\)', f'.SI({source})', text[start:end])
        text = text[:start] + block + text[end:]
        change = f'{predecessor} of chain {chain} bypassed'

    with open(arguments.output, 'w') as out:
        out.write(text)
    print(f'spoil_netlist: {change}, written to {arguments.output}')


if __name__ == '__main__':
    main()

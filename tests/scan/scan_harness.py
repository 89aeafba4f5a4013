#!/usr/bin/env python3

import argparse
import re
import sys

PORT = re.compile(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


# NETLIST
# Each module's ports and the master of every instance, by the name that the chain table uses.
def read_netlists(paths):
    modules = {}
    for path in paths:
        current = None
        with open(path) as stream:
            for line in stream:
                if line.startswith('module '):
                    name = line.split()[1].split('(')[0]
                    current = modules.setdefault(name, {'ports': [], 'instances': {}})
                    continue
                if current is None:
                    continue
                port = PORT.match(line)
                if port:
                    current['ports'].append((port.group(1), (port.group(2) or '').strip(), port.group(3)))
                    continue
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in KEYWORDS:
                    current['instances'][instance.group(2).lstrip('\\')] = instance.group(1)
    return modules


# CHAIN TABLES
# chain, domain, position and flop, with the database's escapes before brackets.
def read_chain_table(path):
    chains = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header != ['chain', 'domain', 'position', 'flop']:
            sys.exit(f'scan_harness: {path} is not a chain table')
        for line in stream:
            chain, domain, position, flop = line.rstrip('\n').split('\t')
            chains.setdefault(int(chain), []).append((int(position), flop.replace('\\', '')))
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _ in flops] != list(range(len(flops))):
            sys.exit(f'scan_harness: chain {chain} of {path} has gaps in its positions')
        chains[chain] = [flop for _, flop in flops]
    return chains


def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name} '


def main():
    parser = argparse.ArgumentParser(description='Scan shift harness of a level from its netlist and chain tables.')
    parser.add_argument('--top', required=True, help='module of the level')
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--chains', action='append', required=True,
                        help='TABLE[:MODULE:INSTANCE:FIRST_BIT] for a partition inside the level')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f'scan_harness: no module {arguments.top} in the netlists')

    # Chains of the level, by the level's scan bit
    chains = {}
    for spec in arguments.chains:
        fields = spec.split(':')
        table = fields[0]
        module, instance, first_bit = arguments.top, '', 0
        if len(fields) == 4:
            module, instance, first_bit = fields[1], fields[2], int(fields[3])
        if module not in modules:
            sys.exit(f'scan_harness: no module {module} in the netlists')
        for chain, flops in read_chain_table(table).items():
            stages = []
            for flop in flops:
                master = modules[module]['instances'].get(flop)
                if master is None:
                    sys.exit(f'scan_harness: flop {flop} of chain {chain} in {table} is not in {module}')
                # The bench shifts on the rising edge and inverts at every stage, as SDFH does.
                if not master.startswith('SDFH'):
                    sys.exit(f'scan_harness: {flop} of chain {chain} is a {master}, not a rising-edge scan flop')
                path = f'{escaped(instance)}.{escaped(flop)}' if instance else escaped(flop)
                stages.append(path)
            bit = first_bit + chain
            if bit in chains:
                sys.exit(f'scan_harness: scan bit {bit} is given twice')
            chains[bit] = stages

    ports = modules[arguments.top]['ports']
    scan_width = next((width for _, width, name in ports if name == 'scan_in'), None)
    if scan_width is None:
        sys.exit(f'scan_harness: {arguments.top} has no scan_in')
    count = int(re.match(r'\[(\d+):', scan_width).group(1)) + 1
    if sorted(chains) != list(range(count)):
        absent = sorted(set(range(count)) - set(chains))
        sys.exit(f'scan_harness: no chain table for scan bits {absent}')
    longest = max(len(stages) for stages in chains.values())

    with open(arguments.output, 'w') as out:
        # PACKAGE
        lengths = ', '.join(str(len(chains[bit])) for bit in range(count))
        out.write('package scan_chains_pkg;\n')
        out.write(f'  localparam string LEVEL = "{arguments.top}";\n')
        out.write(f'  localparam int CHAINS = {count};\n')
        out.write(f'  localparam int MAX_LENGTH = {longest};\n')
        out.write(f'  localparam int CHAIN_LENGTH [CHAINS] = \'{{{lengths}}};\n')
        out.write('endpackage\n\n')

        # HARNESS
        # Clocks take the shift clock, resets are held off and other inputs are tied low.
        out.write('module scan_level\n  import scan_chains_pkg::*;\n(\n')
        out.write('  input  wire                  clock,\n')
        out.write('  input  wire                  scan_en,\n')
        out.write('  input  wire                  scan_mode,\n')
        out.write('  input  wire [CHAINS-1:0]     scan_in,\n')
        out.write('  output wire [CHAINS-1:0]     scan_out,\n')
        out.write('  output wire [MAX_LENGTH-1:0] state [CHAINS]\n);\n\n')
        connections = []
        for direction, _, name in ports:
            if name in ('scan_en', 'scan_mode', 'scan_in', 'scan_out'):
                connections.append(f'    .{name} ({name})')
            elif direction != 'input':
                continue
            elif name.startswith('clk_'):
                connections.append(f'    .{name} (clock)')
            elif re.fullmatch(r'rst_\w+_n', name):
                connections.append(f"    .{name} (1'b1)")
            else:
                connections.append(f"    .{name} ('0)")
        out.write(f'  {arguments.top} level (\n' + ',\n'.join(connections) + '\n  );\n\n')

        # QN of each stage, which holds the inverse of what the flop took at SI
        for bit in range(count):
            for position, path in enumerate(chains[bit]):
                out.write(f'  assign state[{bit}][{position}] = level.{path}.QN;\n')
            if len(chains[bit]) < longest:
                out.write(f"  assign state[{bit}][MAX_LENGTH-1:{len(chains[bit])}] = '0;\n")
        out.write('\nendmodule\n')

    flops = sum(len(stages) for stages in chains.values())
    print(f'scan_harness: {count} chains, {flops} flops, longest {longest}, written to {arguments.output}')


if __name__ == '__main__':
    main()

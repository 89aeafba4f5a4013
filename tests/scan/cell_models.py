#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

GROUP_OPEN = re.compile(r'^(\w+)\s*\(([^)]*)\)\s*\{')
SIMPLE_ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# Lines with continuations joined and comments removed
def logical_lines(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as stream:
        pending = ''
        in_comment = False
        for line in stream:
            if in_comment:
                if '*/' not in line:
                    continue
                line = line[line.index('*/') + 2:]
                in_comment = False
            line = re.sub(r'/\*.*?\*/', '', line)
            if '/*' in line:
                line = line[:line.index('/*')]
                in_comment = True
            line = line.strip()
            if line.endswith('\\'):
                pending += line[:-1] + ' '
                continue
            yield pending + line
            pending = ''


# LIBERTY READER
# Only the library, type, cell, pin, bus, ff, latch and statetable groups are kept; timing and power
# tables are skipped by counting braces.
KEPT = {
    (): {'library'},
    ('library',): {'type', 'cell'},
    ('library', 'cell'): {'pin', 'bus', 'ff', 'latch', 'statetable'},
    ('library', 'cell', 'bus'): {'pin'},
}


def read_liberty(path, wanted):
    cells = {}
    types = {}
    stack = []
    skip_depth = 0
    for line in logical_lines(path):
        if not line:
            continue
        opened = GROUP_OPEN.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            if skip_depth:
                skip_depth += 1
            else:
                path_kinds = tuple(group.kind for group in stack)
                keep = kind in KEPT.get(path_kinds, set())
                if keep and kind == 'cell' and name not in wanted:
                    keep = False
                if keep:
                    group = Group(kind, name)
                    if stack:
                        stack[-1].children.append(group)
                    stack.append(group)
                else:
                    skip_depth = 1
            rest = line[opened.end():]
        else:
            rest = line
            attribute = SIMPLE_ATTRIBUTE.match(line)
            if attribute and not skip_depth and stack:
                stack[-1].attributes[attribute.group(1)] = attribute.group(2).strip('"')
        for _ in range(rest.count('}')):
            if skip_depth:
                skip_depth -= 1
            elif stack:
                group = stack.pop()
                if group.kind == 'cell':
                    cells[group.name] = group
                elif group.kind == 'type':
                    types[group.name] = group
    return cells, types


# BOOLEAN EXPRESSIONS
# Liberty: ! and ' negate, * & and juxtaposition are AND, + and | are OR, ^ is XOR.
def translate(expression):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_and()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_and():
        factors = [parse_xor()]
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            factors.append(parse_xor())
        return factors[0] if len(factors) == 1 else '(' + ' & '.join(factors) + ')'

    def parse_xor():
        terms = [parse_unary()]
        while peek() == '^':
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_unary():
        if peek() == '!':
            take()
            return '~' + parse_unary()
        operand = parse_primary()
        while peek() == "'":
            take()
            operand = '~' + operand
        return operand

    def parse_primary():
        token = take()
        if token == '(':
            inner = parse_or()
            if take() != ')':
                raise ValueError(f'unbalanced expression: {expression}')
            return '(' + inner + ')'
        if token in ('0', '1'):
            return "1'b" + token
        return token

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f'cannot read expression: {expression}')
    return result


# MODELS
def pin_declarations(cell, types):
    declarations = []
    for pin in cell.find('pin'):
        direction = pin.attributes.get('direction')
        if direction in ('input', 'output', 'inout'):
            declarations.append((direction, '', pin.name, pin))
    for bus in cell.find('bus'):
        bus_type = types.get(bus.attributes.get('bus_type'))
        if bus_type is None:
            raise ValueError(f'{cell.name}: bus {bus.name} has no known type')
        width = f"[{bus_type.attributes['bit_from']}:{bus_type.attributes['bit_to']}] "
        declarations.append((bus.attributes['direction'], width, bus.name, bus))
    return declarations


def write_model(cell, types, out):
    declarations = pin_declarations(cell, types)
    ports = ',\n'.join(f'  {direction} wire {width}{name}' for direction, width, name, _ in declarations)
    out.write(f'module {cell.name} (\n{ports}\n);\n')
    body = []

    for flop in cell.find('ff'):
        state, inverse = [name.strip() for name in flop.name.split(',')]
        clock = flop.attributes['clocked_on']
        for unsupported in ('clear', 'preset'):
            if unsupported in flop.attributes:
                raise ValueError(f'{cell.name}: ff with {unsupported} is not modelled')
        edge = 'negedge' if clock.startswith('!') else 'posedge'
        body.append(f'  reg {state};')
        body.append(f'  wire {inverse} = ~{state};')
        body.append(f'  always @({edge} {clock.lstrip("!")}) {state} <= {translate(flop.attributes["next_state"])};')

    for latch in cell.find('latch'):
        state, inverse = [name.strip() for name in latch.name.split(',')]
        body.append(f'  reg {state};')
        body.append(f'  wire {inverse} = ~{state};')
        body.append(f'  always @* if ({translate(latch.attributes["enable"])}) {state} = '
                    f'{translate(latch.attributes["data_in"])};')

    gating = cell.attributes.get('clock_gating_integrated_cell', '')
    if gating:
        roles = {}
        for _, _, name, pin in declarations:
            for role in ('clock', 'enable', 'test', 'out'):
                if pin.attributes.get(f'clock_gate_{role}_pin') == 'true':
                    roles[role] = name
        if not gating.startswith('latch_posedge'):
            raise ValueError(f'{cell.name}: clock gate {gating} is not modelled')
        enable = roles['enable'] + (f' | {roles["test"]}' if 'test' in roles else '')
        body.append('  reg IQ;')
        body.append(f'  always @* if (!{roles["clock"]}) IQ = {enable};')
        body.append(f'  assign {roles["out"]} = {roles["clock"]} & IQ;')

    for direction, _, name, pin in declarations:
        if direction != 'output' or 'clock_gate_out_pin' in pin.attributes:
            continue
        function = pin.attributes.get('function')
        if function:
            body.append(f'  assign {name} = {translate(function)};')

    if body:
        out.write('\n'.join(body) + '\n')
    out.write('endmodule\n\n')


# Returns the cells that the netlists instantiate, and those of them that are never connected
# (taps and other cells without signal pins).
def used_cells(netlists):
    defined = set()
    used = set()
    connected = set()
    for path in netlists:
        with open(path) as stream:
            for line in stream:
                if line.startswith('module '):
                    defined.add(line.split()[1].split('(')[0])
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
                    if not line[match.end():].lstrip().startswith(');'):
                        connected.add(match.group(1))
    used -= defined
    return used, used - connected


def main():
    parser = argparse.ArgumentParser(description='Verilog models of the cells in netlists, from Liberty.')
    parser.add_argument('--lib', action='append', default=[], help='Liberty file, once each')
    parser.add_argument('--netlist', action='append', default=[], help='netlist whose cells are modelled')
    parser.add_argument('--blackbox', action='append', default=[], help='module left to another file')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    wanted, unconnected = used_cells(arguments.netlist)
    wanted -= set(arguments.blackbox)
    cells = {}
    types = {}
    for path in arguments.lib:
        lib_cells, lib_types = read_liberty(path, wanted)
        for name, cell in lib_cells.items():
            cells.setdefault(name, cell)
        types.update(lib_types)

    missing = sorted(wanted - set(cells) - unconnected)
    if missing:
        sys.exit(f'cell_models: no Liberty for {" ".join(missing)}')
    with open(arguments.output, 'w') as out:
        for name in sorted(cells):
            write_model(cells[name], types, out)
        for name in sorted(wanted - set(cells)):
            out.write(f'module {name} ();\nendmodule\n\n')
    print(f'cell_models: {len(wanted)} cells written to {arguments.output}')


if __name__ == '__main__':
    main()

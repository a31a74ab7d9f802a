#!/usr/bin/env python3
"""Table of the core's clock gates, their enables, the flops behind them and their duty in the activity window."""
import argparse
import json
import pathlib
import re
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from activity import REGISTERS, ROOT, ActivityError, plan_units, registers_and_gates, rtl_digest  # noqa: E402

CLOCK_PINS = {'$dlatch': 'EN', '$adlatch': 'EN', '$dlatchsr': 'EN'}
ENABLE_WIDTH = 46
ENABLE_LINES = 3


class Nets:
    def __init__(self):
        self.parent = {}
        self.names = {}

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while node != root:
            self.parent[node], node = root, self.parent.get(node, node)
        return root

    # the net's name nearest the top
    def name(self, root):
        named = [(len(node[0]), len(text), text) for node, text in self.names.items() if self.find(node) == root]
        return min(named)[2] if named else 'an unnamed net'

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


# clock nets of the whole core, joined across the hierarchy and through buffers
def connectivity(modules, top, gate_module, units):
    nets = Nets()
    registers, gates, pins = [], {}, []

    def node(path, bit):
        return None if isinstance(bit, str) else (tuple(path), bit)

    def visit(module_name, path):
        module = modules[module_name]
        for name, net in module['netnames'].items():
            if not net.get('hide_name'):
                for index, bit in enumerate(net['bits']):
                    if node(path, bit):
                        text = '.'.join(path + [name]) + (f'[{index}]' if len(net['bits']) > 1 else '')
                        nets.names.setdefault(node(path, bit), text)
        for name, cell in sorted(module['cells'].items()):
            kind = cell['type']
            connections = cell['connections']
            where = '.'.join(path + [name])
            if kind in REGISTERS:
                clock = connections[CLOCK_PINS.get(kind, 'CLK')]
                if len(clock) != 1 or node(path, clock[0]) is None:
                    raise ActivityError(f'register {where} has no single clock net')
                reference = '.'.join(path + [name[len('$driver$'):]])
                unit = path[0] if path and path[0] in units else 'top level'
                registers.append((unit, reference, len(connections['Q']), node(path, clock[0])))
            elif kind == '$buf':
                for source, target in zip(connections['A'], connections['Y']):
                    if node(path, source) and node(path, target):
                        nets.join(node(path, source), node(path, target))
            elif kind.startswith('$mem') and kind not in ('$memrd_v2', '$meminit', '$meminit_v2'):
                raise ActivityError(f'{where}: memory cell {kind} holds state that is not counted')
            elif kind.startswith('$memrd') and int(cell['parameters'].get('CLK_ENABLE', '0'), 2):
                raise ActivityError(f'{where}: clocked memory read port is not counted')
            elif kind.split('$')[0] == gate_module:
                gates[where] = {'output': node(path, connections['clk_gated'][0]),
                                'input': node(path, connections['clk'][0]),
                                'source': cell['attributes'].get('src', '')}
            elif kind in modules and modules[kind].get('attributes', {}).get('blackbox'):
                for pin, bits in connections.items():
                    if cell['port_directions'].get(pin) == 'input':
                        pins.extend((f'{where}.{pin}', node(path, bit)) for bit in bits if node(path, bit))
            elif kind in modules:
                child = path + [name]
                for port, description in modules[kind]['ports'].items():
                    for inner, outer in zip(description['bits'], connections.get(port, [])):
                        if node(child, inner) and node(path, outer):
                            nets.join(node(child, inner), node(path, outer))
                visit(kind, child)

    if top not in modules:
        raise ActivityError(f'the elaborated design has no module {top}')
    visit(top, [])
    return nets, registers, gates, pins


def closing(text, start, source):
    depth, index = 1, start
    while depth and index < len(text):
        depth += {'(': 1, ')': -1}.get(text[index], 0)
        index += 1
    if depth:
        raise ActivityError(f'{source}: unbalanced parentheses')
    return index - 1


# the .enable connection within the port list of the instance at the source position
def enable_expression(source):
    found = re.fullmatch(r'(.+):(\d+)\.(\d+)(-\d+\.\d+)?', source)
    if not found:
        raise ActivityError(f'gate source "{source}" names no file and line')
    path = pathlib.Path(found.group(1))
    if not path.is_absolute():
        path = ROOT / path
    lines = open(path).read().splitlines()[int(found.group(2)) - 1:]
    lines[0] = lines[0][int(found.group(3)) - 1:]
    text = re.sub(r'/\*.*?\*/', ' ', '\n'.join(re.sub(r'//.*', '', line) for line in lines), flags=re.S)
    ports = text.find('(')
    if ports < 0:
        raise ActivityError(f'{source}: no port list')
    text = text[:closing(text, ports + 1, source)]
    start = re.search(r'\.enable\s*\(', text)
    if not start:
        raise ActivityError(f'{source}: no .enable connection')
    return ' '.join(text[start.end():closing(text, start.end(), source)].split())


# copies of one gate in a generate loop share a row
def fold(name):
    indices = [int(value) for value in re.findall(r'\[(\d+)\](?=\.)', name)]
    return re.sub(r'\[\d+\](?=\.)', '[*]', name), indices


def percent(share):
    if share == 0:
        return '0'
    return '< 0.01' if share < 0.00005 else f'{100 * share:.2f}'


def span(values):
    values = sorted(set(values))
    if values == list(range(values[0], values[-1] + 1)) and len(values) > 1:
        return f'{values[0]}..{values[-1]}'
    return ','.join(str(value) for value in values)


def rows_of(gates, flops, duty, units):
    groups = {}
    for gate in gates:
        pattern, indices = fold(gate)
        groups.setdefault(pattern, []).append((indices, gate))
    rows = []
    for pattern, members in groups.items():
        unit = pattern.split('.')[0]
        name = pattern
        for position in range(len(members[0][0])):
            name = name.replace('[*]', f'[{span(indices[position] for indices, _ in members)}]', 1)
        counts = [flops[gate] for _, gate in members]
        duties = [duty[gate] for _, gate in members]
        if len(members) == 1:
            count, share = str(counts[0]), percent(duties[0])
        else:
            count = f'{len(members)} x {counts[0]}' if len(set(counts)) == 1 else f'{sum(counts)} ({min(counts)} to {max(counts)})'
            low, high = percent(min(duties)), percent(max(duties))
            share = low if low == high else f'{low} to {high}'
        order = units.index(unit) if unit in units else len(units)
        rows.append((order, name, unit[2:] if unit in units else unit, members[0][1], count, share))
    rows.sort(key=lambda row: row[:2])
    return rows


def rst_table(header, rows):
    widths = [max(len(line) for row in [header] + rows for line in row[column]) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(f'{header[column][0]:<{widths[column]}}' for column in range(len(header))).rstrip(), rule]
    for row in rows:
        for line in range(max(len(cell) for cell in row)):
            cells = [row[column][line] if line < len(row[column]) else '' for column in range(len(header))]
            lines.append(' '.join(f'{cells[column]:<{widths[column]}}' for column in range(len(header))).rstrip())
    lines.append(rule)
    return lines


def wrapped(expression):
    lines = textwrap.wrap(expression, ENABLE_WIDTH, break_long_words=False, break_on_hyphens=False)
    shortened = len(lines) > ENABLE_LINES
    lines = lines[:ENABLE_LINES]
    lines[0] = '``' + lines[0]
    lines[-1] += '``' + (' ...' if shortened else '')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--activity', required=True, type=pathlib.Path, help='folder of an activity run')
    parser.add_argument('--out', required=True, type=pathlib.Path)
    parser.add_argument('--revision', default='', help='the commit that the activity run must have taken')
    parser.add_argument('--command', default='make clock-gate-table')
    parser.add_argument('--top', default='vimba_core')
    parser.add_argument('--gate-module', default='vimba_clock_gate')
    parser.add_argument('--plan', default=ROOT / 'doc/plan/units.rst', type=pathlib.Path)
    arguments = parser.parse_args()

    try:
        folder = arguments.activity
        units = plan_units(arguments.plan)
        run = json.load(open(folder / 'run.json'))
        if run['revision'] != arguments.revision:
            raise ActivityError(f'the activity run in {folder} took {run["revision"] or "the working tree"}, '
                                f'not {arguments.revision or "the working tree"}')
        tree = pathlib.Path(run['tree']) if run['revision'] else ROOT
        if rtl_digest(tree, [tree / name for name in run['files']]) != run['rtl']:
            raise ActivityError(f'the RTL in {tree} has changed since the activity run in {folder}')
        modules = json.load(open(folder / 'rtl.json'))['modules']
        nets, registers, gates, pins = connectivity(modules, arguments.top, arguments.gate_module, units)
        listed, listed_gates = registers_and_gates(modules, arguments.top, arguments.gate_module, units)
        if listed != [register[:3] for register in registers] or listed_gates != list(gates):
            raise ActivityError('the clock tracing found other registers or gates than the activity run lists')

        duty = {}
        for line in open(folder / 'gates.tsv').read().splitlines()[1:]:
            gate, high, _ = line.split('\t')
            if not 0 <= int(high) <= run['cycles']:
                raise ActivityError(f'{gate} has its enable high for {high} of {run["cycles"]} cycles')
            duty[gate] = int(high) / run['cycles']
        if set(duty) != set(gates):
            missing = sorted(set(gates) - set(duty))
            extra = sorted(set(duty) - set(gates))
            raise ActivityError(f'gates.tsv does not match the netlist: {len(missing)} gates have no duty '
                                f'({", ".join(missing[:3])}), {len(extra)} are not in it ({", ".join(extra[:3])})')

        behind = {nets.find(gate['output']): name for name, gate in gates.items()}
        cascaded = [f'{name} after {behind[nets.find(gate["input"])]}' for name, gate in gates.items()
                    if nets.find(gate['input']) in behind]
        if cascaded:
            raise ActivityError(f'gates behind other gates: {", ".join(cascaded)}')
        flops = dict.fromkeys(gates, 0)
        others = {}
        for unit, reference, bits, clock in registers:
            root = nets.find(clock)
            if root in behind:
                flops[behind[root]] += bits
            else:
                others.setdefault(root, []).append(bits)
        macro_pins = {name: [pin for pin, bit in pins if nets.find(bit) == nets.find(gate['output'])]
                      for name, gate in gates.items()}
        empty = [name for name in gates if not flops[name] and not macro_pins[name]]
        if empty:
            raise ActivityError(f'no flop or macro pin is behind {", ".join(empty)}')

        total_flops = sum(bits for _, _, bits, _ in registers)
        gated_flops = sum(flops.values())
        if not gated_flops:
            raise ActivityError('no flop is behind a clock gate')
        mean = sum(flops[name] * duty[name] for name in gates) / gated_flops

        rows = rows_of(list(gates), flops, duty, units)
        table = []
        for _, name, unit, first, count, share in rows:
            if not flops[first]:
                count = f'0, {len(macro_pins[first])} SRAM pins'
            table.append(([unit], [name], wrapped(enable_expression(gates[first]['source'])), [count], [share]))
        table.append((['total'], [f'{len(gates)} gates'], [''], [f'{gated_flops} of {total_flops}'],
                      [percent(mean)]))

        source = f'commit {run["commit"]}'
        if run['changed']:
            source = f'the working tree at {source} with changes to the RTL'
        intro = (f'Every clock gate of the core is listed below with its enable as connected in the RTL, the '
                 f'register bits on its gated clock in the elaborated netlist, and the share of clk cycles with '
                 f'its enable high over the all-acquiring window of the workload ({run["window"][0]} to '
                 f'{run["window"][1]} ns, {run["cycles"]} cycles). The copies of a gate in a generate loop share '
                 f'one row, which gives the flops of each copy and the range of their duties. The total row gives '
                 f'the gated flops out of all flops of the core, with the duty weighted by the flops behind each '
                 f'gate. Every gate is also open while its bank\'s reset is asserted (Clocking), which the '
                 f'enable column leaves out. The table is generated by ``{arguments.command}`` from the '
                 f'activity run of {source}.')
        lines = [f'.. generated by {arguments.command} from the activity run of {source} (RTL {run["rtl"]}); '
                 f'do not edit', '', 'Clock gates', '-----------', '']
        lines += textwrap.wrap(intro, 78) + ['']
        lines += rst_table([['Unit'], ['Gate instance'], ['Enable'], ['Flops'], ['Duty (%)']], table)
        ungated = sorted(others.items(), key=lambda item: -sum(item[1]))
        clocks = ', '.join(f'{sum(sizes)} on {nets.name(root)}' for root, sizes in ungated)
        lines += [''] + textwrap.wrap(f'The other {total_flops - gated_flops} flops of the core are clocked '
                                      f'without a gate: {clocks}.', 78)
        arguments.out.write_text('\n'.join(lines) + '\n')

        print(f'{len(gates)} gates in {len(rows)} rows, {gated_flops} of {total_flops} flops behind them, '
              f'flop-weighted duty {100 * mean:.1f}%, written to {arguments.out}')
        for name in gates:
            if macro_pins[name]:
                print(f'{name}: {flops[name]} flops, drives {", ".join(macro_pins[name])}')
    except (ActivityError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f'clock gate table: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()

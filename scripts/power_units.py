#!/usr/bin/env python3
"""Power of a routed vimba_core by unit and by class, from a power instance table and the layout."""
import argparse
import collections
import json
import math
import re
import sys

CLASSES = ['clock tree', 'registers', 'logic', 'SRAM', 'other']
OTHER_LEF_CLASSES = ('SPACER', 'ANTENNACELL', 'WELLTAP', 'ENDCAP')
TOP = 'top level'
NONE = 'no unit'


class InputError(Exception):
    pass


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f'power table: {error}')
    if not lines or lines[0].split('\t') != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
        raise InputError(f'{path}: not a power instance table (header {lines[0][:80] if lines else "missing"})')
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 6:
            raise InputError(f'{path}:{number}: {len(fields)} fields, not 6')
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            values = []
        if len(values) != 4 or not all(math.isfinite(value) for value in values):
            raise InputError(f'{path}:{number}: a power that is not a number: {line[:120]}')
        name = fields[0].replace('\\', '')
        if name in rows:
            raise InputError(f'{path}:{number}: {name} is listed twice')
        rows[name] = (fields[1], *values)
    if not rows:
        raise InputError(f'{path}: no instances')
    return rows


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        try:
            lines = open(path).readlines()
        except OSError as error:
            raise InputError(f'LEF: {error}')
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'class': '', 'pins': {}}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'PIN':
                pin = words[1]
                macros[name]['pins'][pin] = 'INPUT'
            elif words[0] == 'DIRECTION' and pin is not None:
                macros[name]['pins'][pin] = words[1]
            elif words[0] == 'USE' and pin is not None and words[1] in ('POWER', 'GROUND'):
                macros[name]['pins'].pop(pin, None)
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not macros:
        raise InputError('LEF: no macros')
    return macros


# sequential cells and the clock pins of integrated clock gates
def read_liberty(path):
    registers, gates = set(), {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    try:
        lines = open(path).readlines()
    except OSError as error:
        raise InputError(f'Liberty: {error}')
    for line in lines:
        found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if found:
            cell, cell_depth = found.group(1), depth
        elif cell:
            found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found:
                pin, pin_depth = found.group(1), depth
            elif re.match(r'\s*(ff|latch)\s*\(', line):
                registers.add(cell)
            elif re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                gates.setdefault(cell, None)
            elif pin and re.match(r'\s*clock_gate_clock_pin\s*:\s*true', line):
                gates[cell] = pin
        depth += line.count('{') - line.count('}')
        if pin and depth <= pin_depth:
            pin = None
        if cell and depth <= cell_depth:
            cell = None
    if not registers:
        raise InputError(f'{path}: no sequential cells')
    registers -= set(gates)
    unknown = [name for name, pin in gates.items() if pin is None]
    if unknown:
        raise InputError(f'{path}: clock gates without a clock pin: {", ".join(unknown)}')
    return registers, gates


def read_def(path):
    components, ports, nets = {}, {}, {}
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f'DEF: {error}')
    with handle:
        for line in handle:
            if section is None:
                found = re.match(r'(COMPONENTS|PINS|NETS)\s+\d+\s*;', line)
                if found:
                    section = found.group(1)
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'NETS':
                # only the connections, ahead of the first '+', and the USE of the net are needed
                if line.lstrip().startswith('- '):
                    words = line.split()
                    name = words[1].replace('\\', '')
                    nets[name] = {'pins': [], 'use': 'SIGNAL'}
                    connecting = True
                    words = words[2:]
                else:
                    words = line.split() if connecting or ' USE ' in line else []
                for index, word in enumerate(words):
                    if word == '+':
                        connecting = False
                        if words[index + 1:index + 2] == ['USE']:
                            nets[name]['use'] = words[index + 2]
                    elif connecting and word == '(':
                        nets[name]['pins'].append((words[index + 1].replace('\\', ''), words[index + 2]))
                continue
            statement += line.split()
            if statement and statement[-1] == ';':
                if statement[0] == '-':
                    if section == 'COMPONENTS':
                        components[statement[1].replace('\\', '')] = statement[2]
                    else:
                        words = statement
                        net = words[words.index('NET') + 1] if 'NET' in words else statement[1]
                        direction = words[words.index('DIRECTION') + 1] if 'DIRECTION' in words else 'INPUT'
                        ports[statement[1].replace('\\', '')] = (net.replace('\\', ''), direction)
                statement = []
    if not components or not nets:
        raise InputError(f'{path}: no components or no nets, not a routed DEF')
    return components, ports, nets


def plan_units(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f'plan: {error}')
    table = re.search(r'^(=+ +=+.*)\n(.*)\n\1\n(.*?)\n\1$', text, re.M | re.S)
    if not table or table.group(2).split()[0] != 'Unit':
        raise InputError(f'{path}: no unit table')
    return ['u_' + line.split()[0] for line in table.group(3).splitlines() if line and not line.startswith(' ')]


def owner(name, units):
    if '/' in name:
        first = name.split('/')[0]
        return first if first in units else TOP
    if '.' in name or '$' in name or re.fullmatch(r'_\d+_', name):
        return TOP
    return None


class Layout:
    def __init__(self, components, ports, nets, macros, registers, gates, units):
        self.cells = components
        self.macros = macros
        self.registers = registers
        self.gates = gates
        unknown = sorted({cell for cell in components.values() if cell not in macros})
        if unknown:
            raise InputError(f'no LEF for {", ".join(unknown[:5])}')
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.clock_roots = []
        for net, data in nets.items():
            for cell, pin in data['pins']:
                if cell == 'PIN':
                    if ports.get(pin, (None, 'INPUT'))[1] == 'INPUT':
                        self.drivers[net].append(cell)
                        if data['use'] == 'CLOCK':
                            self.clock_roots.append(net)
                    continue
                if cell not in components:
                    raise InputError(f'net {net} connects {cell}, which is not a component')
                direction = macros[components[cell]]['pins'].get(pin)
                if direction is None:
                    raise InputError(f'net {net}: {components[cell]} has no pin {pin}')
                if direction == 'OUTPUT':
                    self.outputs[cell].append(net)
                    self.drivers[net].append(cell)
                else:
                    self.inputs[cell].append(net)
                    self.sinks[net].append((cell, pin))
        self.owners = {name: owner(name, units) for name in components}

    def lef_class(self, name):
        return self.macros[self.cells[name]]['class']

    def is_other(self, name):
        macro = self.macros[self.cells[name]]
        directions = set(macro['pins'].values())
        return macro['class'].endswith(OTHER_LEF_CLASSES) or directions == {'OUTPUT'}

    # combinational cells and gates reached from the clock ports before a register or SRAM
    def clock_tree(self, roots):
        tree, seen = set(), set(roots)
        queue = list(roots)
        while queue:
            net = queue.pop()
            for cell, pin in self.sinks[net]:
                master = self.cells[cell]
                if master in self.registers or self.lef_class(cell) == 'BLOCK' or self.is_other(cell):
                    continue
                if master in self.gates and pin != self.gates[master]:
                    continue
                tree.add(cell)
                for output in self.outputs[cell]:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
        return tree

    def weights(self, cell, forward, memo):
        if cell in memo:
            return memo[cell]
        memo[cell] = collections.Counter()
        found = collections.Counter()
        if forward:
            neighbours = [sink for net in self.outputs[cell] for sink, _ in self.sinks[net]]
        else:
            neighbours = [driver for net in self.inputs[cell] for driver in self.drivers[net] if driver != 'PIN']
        for other in neighbours:
            if self.owners[other]:
                found[self.owners[other]] += 1
            else:
                found.update(self.weights(other, forward, memo))
        memo[cell] = found
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--table', required=True, help='power instance table (instances.tsv)')
    parser.add_argument('--def', required=True, dest='layout', help='routed DEF')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--plan', required=True, help='the plan page with the unit table')
    parser.add_argument('--report', help='report.json of the sign-off run, whose power_mw the table must add up to')
    parser.add_argument('--activity', help='activity.tsv of the activity run')
    parser.add_argument('--clock-ports', nargs='+', help='clock ports, by default the input pins of the clock nets')
    parser.add_argument('--remainder', type=float, default=0.5,
                        help='percent of the power that may stay without a unit (default 0.5)')
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.table)
        units = plan_units(arguments.plan)
        macros = read_lef(arguments.lef)
        registers, gates = read_liberty(arguments.liberty)
        components, ports, nets = read_def(arguments.layout)
        layout = Layout(components, ports, nets, macros, registers, gates, units)

        # the table and the layout must hold the same instances
        missing = [name for name in components if name not in rows]
        extra = [name for name in rows if name not in components]
        if missing or extra:
            words = []
            if missing:
                words.append(f'{len(missing)} layout instances have no row in the table, such as {", ".join(missing[:3])}')
            if extra:
                words.append(f'{len(extra)} rows of the table name no layout instance, such as {", ".join(extra[:3])}')
            raise InputError('; '.join(words))
        changed = [name for name in components if rows[name][0] != components[name]]
        if changed:
            raise InputError(f'{len(changed)} instances have another cell in the table than in the layout, '
                             f'such as {changed[0]}')
        absent = [unit for unit in units if unit not in set(layout.owners.values())]
        if absent:
            raise InputError(f'the layout has no cells under {", ".join(absent)}')

        if arguments.clock_ports:
            roots = [ports[port][0] for port in arguments.clock_ports if port in ports]
            if len(roots) != len(arguments.clock_ports):
                raise InputError('a clock port is not in the layout')
        else:
            roots = layout.clock_roots
        if not roots:
            raise InputError('no clock ports: no input pin drives a net of USE CLOCK')
        clock = layout.clock_tree(roots)

        activity = {}
        if arguments.activity:
            try:
                lines = open(arguments.activity).read().splitlines()
            except OSError as error:
                raise InputError(f'activity: {error}')
            header = lines[0].split('\t') if lines else []
            if 'unit' not in header or 'changed' not in header:
                raise InputError(f'{arguments.activity}: not an activity table')
            for line in lines[1:]:
                fields = dict(zip(header, line.split('\t')))
                try:
                    activity[fields['unit']] = (float(fields['changed']), float(fields['bit_weighted']))
                except (KeyError, ValueError):
                    raise InputError(f'{arguments.activity}: line not understood: {line[:80]}')
    except InputError as error:
        print(f'power units: {error}', file=sys.stderr)
        sys.exit(1)

    # attribution
    table_total = sum(row[4] for row in rows.values())
    by_unit = collections.defaultdict(lambda: collections.Counter())
    flops = collections.Counter()
    methods = collections.Counter()
    method_power = collections.Counter()
    split_power = 0.0
    top_groups = collections.defaultdict(lambda: [0, 0, 0.0])
    forward_memo, backward_memo = {}, {}
    for name in components:
        master, internal, switching, leakage, total = rows[name]
        if layout.is_other(name):
            kind = 'other'
        elif layout.lef_class(name) == 'BLOCK':
            kind = 'SRAM'
        elif name in clock:
            kind = 'clock tree'
        elif master in registers:
            kind = 'registers'
        else:
            kind = 'logic'
        parts = collections.Counter()
        if kind == 'registers':
            parts['registers'] += internal + leakage
            parts['logic'] += switching
        else:
            parts[kind] += internal + switching + leakage

        unit = layout.owners[name]
        if unit:
            shares, method = {unit: 1.0}, 'own name'
        else:
            found = layout.weights(name, True, forward_memo)
            method = 'fanout'
            if not found:
                found, method = layout.weights(name, False, backward_memo), 'fanin'
            if not found:
                found, method = {NONE: 1}, 'none'
            weight = sum(found.values())
            shares = {key: value / weight for key, value in found.items()}
            if len(shares) > 1:
                split_power += total
        methods[method] += 1
        method_power[method] += total
        for key, share in shares.items():
            for part, value in parts.items():
                by_unit[key][part] += share * value
        if unit and master in registers:
            flops[unit] += 1
        if unit == TOP:
            group = re.sub(r'\[\d+\]', '[*]', re.split(r'[.$]', name)[0]) if not re.fullmatch(r'_\d+_', name) else 'glue'
            top_groups[group][0] += 1
            top_groups[group][1] += master in registers
            top_groups[group][2] += total

    unit_total = sum(sum(parts.values()) for parts in by_unit.values())
    class_total = sum(by_unit[key][kind] for key in by_unit for kind in CLASSES)
    component_total = sum(row[1] + row[2] + row[3] for row in rows.values())
    remainder = sum(by_unit[NONE].values())
    problems = []
    for label, value in (('the units', unit_total), ('the classes', class_total),
                         ('internal, switching and leakage', component_total)):
        if abs(value - table_total) > 1e-3 * abs(table_total):
            problems.append(f'{label} add up to {value * 1e3:.4f} mW, not the table total of {table_total * 1e3:.4f} mW')
    if remainder > arguments.remainder / 100 * table_total:
        problems.append(f'{remainder * 1e3:.4f} mW ({100 * remainder / table_total:.2f}%) is in cells that reach no unit, '
                        f'more than {arguments.remainder}%')
    if arguments.report:
        try:
            reported = json.load(open(arguments.report))['figures']['power_mw']
        except (OSError, KeyError, ValueError) as error:
            problems.append(f'{arguments.report}: no power_mw ({error})')
        else:
            if abs(reported - table_total * 1e3) > 1e-3 * reported:
                problems.append(f'the table adds up to {table_total * 1e3:.4f} mW, the report states {reported:.4f} mW')

    # tables
    mw = 1e3
    print(f'power by unit: {table_total * mw:.3f} mW in {len(rows)} instances, clock tree of {len(clock)} cells from '
          f'{", ".join(sorted(roots))}')
    print()
    header = f'{"unit":<16}{"total mW":>10}{"clock":>8}{"regs":>8}{"logic":>8}{"SRAM":>8}{"other":>8}{"share":>8}{"flops":>7}{"uW/flop":>9}'
    if activity:
        header += f'{"changed":>9}{"per bit":>9}'
    print(header)
    order = sorted((key for key in by_unit if key not in (TOP, NONE)), key=lambda key: -sum(by_unit[key].values()))
    for key in order + [TOP, NONE]:
        if key not in by_unit and key == NONE:
            continue
        parts = by_unit[key]
        total = sum(parts.values())
        line = f'{key:<16}{total * mw:>10.3f}' + ''.join(f'{parts[kind] * mw:>8.3f}' for kind in CLASSES)
        line += f'{100 * total / table_total:>7.1f}%{flops[key]:>7}'
        line += f'{total * 1e6 / flops[key]:>9.2f}' if flops[key] else f'{"":>9}'
        if activity and key in activity:
            line += f'{100 * activity[key][0]:>8.1f}%{100 * activity[key][1]:>8.1f}%'
        print(line)
    line = f'{"total":<16}{unit_total * mw:>10.3f}' + ''.join(
        f'{sum(by_unit[key][kind] for key in by_unit) * mw:>8.3f}' for kind in CLASSES)
    print(line + f'{100.0:>7.1f}%{sum(flops.values()):>7}')
    print()
    print(f'{"class":<16}{"mW":>10}{"share":>8}')
    for kind in CLASSES:
        value = sum(by_unit[key][kind] for key in by_unit)
        print(f'{kind:<16}{value * mw:>10.3f}{100 * value / table_total:>7.1f}%')
    print()
    print(f'{"top level":<28}{"cells":>7}{"flops":>7}{"mW":>9}')
    for group, (count, group_flops, value) in sorted(top_groups.items(), key=lambda item: -item[1][2]):
        print(f'{group:<28}{count:>7}{group_flops:>7}{value * mw:>9.3f}')
    print()
    print('attributed by')
    for method in ('own name', 'fanout', 'fanin', 'none'):
        print(f'  {method:<10}{methods[method]:>8} cells{method_power[method] * mw:>10.3f} mW')
    print(f'  split among more than one unit: {split_power * mw:.3f} mW')
    if problems:
        for problem in problems:
            print(f'power units: {problem}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()

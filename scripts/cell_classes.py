#!/usr/bin/env python3
"""Cells that the layout flow adds to vimba_core between synthesis and the final netlist, by class."""
import argparse
import collections
import re
import sys

DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1', 'assign',
                'parameter', 'localparam', 'defparam'}
BUFFER = re.compile(r'sg13g2_(buf_|dlygate|inv_)\w*$')
FLOP = re.compile(r'sg13g2_s?df\w*$')


class InputError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'area': 0.0, 'class': '', 'outputs': set()}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                macros[name]['area'] = float(words[1]) * float(words[3])
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None and words[1] == 'OUTPUT':
                macros[name]['outputs'].add(pin)
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_verilog(path, connections):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/|\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    modules = {}
    for match in re.finditer(r'^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule', text, re.M | re.S):
        name, body = match.group(1), match.group(3)
        instances = []
        directions = {'input': [], 'output': []}
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                if keyword in directions:
                    directions[keyword] += port_bits(statement)
                continue
            found = re.fullmatch(r'([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)', statement, re.S)
            if not found:
                raise InputError(f'{path}: module {name}: statement not understood: {statement[:120]}')
            master, instance, ports = found.groups()
            pins = {}
            if connections:
                found = re.findall(r'\.\s*(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)', ports)
                if len(found) != len(re.findall(r'\.\s*\w+\s*\(', ports)):
                    raise InputError(f'{path}: {instance}: connections not understood')
                for pin, net in found:
                    if net.startswith('{'):
                        bits = [bit.strip().lstrip('\\') for bit in net[1:-1].split(',')]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f'{pin}[{index}]'] = bit
                    elif net:
                        pins[pin] = net.lstrip('\\')
            instances.append((master, instance.lstrip('\\'), pins))
        modules[name] = (instances, directions['input'], directions['output'])
    if not modules:
        raise InputError(f'{path}: no module found')
    return modules


def port_bits(statement):
    found = re.fullmatch(r'(?:input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)', statement, re.S)
    high, low, names = found.groups()
    bits = []
    for name in (word.strip().lstrip('\\') for word in names.split(',')):
        if high is None:
            bits.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            bits += [f'{name}[{index}]' for index in range(int(low), int(high) + step, step)]
    return bits


def flatten(modules, top, prefix=''):
    cells = {}
    for master, name, pins in modules[top][0]:
        if master in modules:
            cells.update(flatten(modules, master, f'{prefix}{name}/'))
        else:
            cells[prefix + name] = (master, pins)
    return cells


# classes of added cells: name, stage that inserts them, rule on instance name and master
CLASSES = [
    ('clock tree buffers and inverters', 'cts', lambda name, master: name.startswith('clkbuf_')),
    ('clock gate copies', 'cts',
     lambda name, master: re.fullmatch(r'.*u_icg_split\d+', name) and master == 'sg13g2_slgcp_1'),
    ('SRAM clock group buffers', 'cts', lambda name, master: re.fullmatch(r'sram_clock_group_\d+_buffer', name)),
    ('scan lock-up latches', 'cts', lambda name, master: re.fullmatch(r'scan_lockup_\d+', name)),
    ('tie cells of the lock-up latches', 'cts', lambda name, master: re.fullmatch(r'scan_lockup_\d+_tie', name)),
    ('port buffers, inputs', 'place_detail', lambda name, master: re.fullmatch(r'(\w+_)?input\d+', name)),
    ('port buffers, scan outputs', 'spares', lambda name, master: re.fullmatch(r'scan_out_\d+_buffer\d*', name)),
    ('slew, load and fanout repair buffers', 'place_detail, repair',
     lambda name, master: re.fullmatch(r'(.*/)?(load_slew|max_cap|fanout|wire)\d+', name)),
    ('setup repair buffers', 'place_global, place_detail, repair',
     lambda name, master: re.fullmatch(r'(.*/)?(rebuffer|split)\d+', name)),
    ('setup repair, rebuilt logic', 'place_detail, repair', lambda name, master: re.fullmatch(r'(.*/)?remap\d+', name)),
    ('cloned drivers', 'repair', lambda name, master: re.fullmatch(r'(.*/)?clone_?\d+\w*', name)),
    ('hold buffers', 'by log', lambda name, master: re.fullmatch(r'(.*/)?hold\d+', name)),
    ('hold chains', 'by log', lambda name, master: re.fullmatch(r'(.*/)?\w+_hold\d*', name) and not name.startswith('eco_')),
    ('hold cells of the electrical ECO', 'eco2', lambda name, master: re.fullmatch(r'eco_(hold|port_delay)\d*', name)),
    ('electrical ECO buffers', 'eco2', lambda name, master: re.fullmatch(r'(.*/)?eco_(strip|drive)\d*', name)),
    ('spare cells', 'spares', lambda name, master: re.fullmatch(r'spare_\d+_\w+', name) and 'tie' not in master),
    ('tie cells, spare groups', 'spares', lambda name, master: re.fullmatch(r'spare_\d+_tielo_\d+', name) and 'tie' in master),
    ('tie cells at the SRAM pins', 'place_detail',
     lambda name, master: re.fullmatch(r'sram_tie(lo|hi)_\d+', name) and 'tie' in master),
    ('antenna diodes', 'global_route, route', lambda name, master: master == 'sg13g2_antennanp'),
    ('scan output gates', 'place_global', lambda name, master: re.fullmatch(r'scan_out_gate_\d+', name)),
    ('decap (physical only)', 'global_route, route', lambda name, master: master.startswith('sg13g2_decap_')),
    ('fill (physical only)', 'global_route, route, eco, eco2', lambda name, master: master.startswith('sg13g2_fill_')),
]


def read_logs(paths, default_mode):
    sessions = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f'{path}: {error.strerror}')
        stage = path.split('/')[-2] if '/' in path else path
        found = re.search(r'^repair in mode (\w+)$|^eco (\w+): \d+ hold ends', text, re.M)
        mode = next((group for group in found.groups() if group), default_mode) if found else default_mode
        inserted = sum(int(count) for count in re.findall(r'RSZ-0032\] Inserted (\d+) hold buffers', text))
        # a chain's cells are named after its port, with each run of other
        # characters as one underscore, or after its pin's instance
        chains = [(re.sub(r'[./]', '_', re.sub(r'/[^/]+$', '', obj)) if '/' in obj else re.sub(r'\W+', '_', obj),
                   int(count)) for obj, count in re.findall(r'^hold chain (\S+): (\d+) cells', text, re.M)]
        electrical = len(re.findall(r'^eco2: \S+: \S+ for hold$', text, re.M))
        electrical += len(re.findall(r'^eco2: \S+: \S+ before \d+ loads$', text, re.M))
        sessions.append({'path': path, 'stage': stage, 'mode': mode, 'hold': inserted,
                         'chains': chains, 'electrical': electrical})
    return sessions


def split_holds(added, sessions, problems, notes):
    # the tool keeps numbering new instances from one session to the next, so
    # the hold buffers in the order of their numbers follow the sessions in
    # the order of the flow
    parts = {}
    holds = sorted((name for name, cls in added.items() if cls == 'hold buffers'),
                   key=lambda name: int(re.search(r'(\d+)$', name).group(1)))
    logged = sum(session['hold'] for session in sessions)
    if logged < len(holds):
        problems.append(f'hold buffers: {len(holds)} in the final netlist, only {logged} inserted by the logs')
        return parts
    if logged > len(holds):
        # a later repair of the same session or of a later one took some out,
        # so the order of the numbers no longer tells the sessions apart
        notes.append(f'hold buffers: {len(holds)} in the final netlist of {logged} inserted by the logs; '
                     'later repairs removed the rest, so their stage and mode are not given')
        return parts
    start = 0
    for session in sessions:
        key = (session['stage'], session['mode'])
        for name in holds[start:start + session['hold']]:
            parts[name] = key
        start += session['hold']

    chain_cells = collections.defaultdict(list)
    for name, cls in added.items():
        if cls == 'hold chains':
            chain_cells[re.sub(r'_hold\d*$', '', name.split('/')[-1])].append(name)
    for session in sessions:
        for prefix, count in session['chains']:
            cells = chain_cells.pop(prefix, [])
            if len(cells) != count:
                problems.append(f'hold chain {prefix}: {len(cells)} cells in the final netlist, {count} in {session["path"]}')
            for name in cells:
                parts[name] = (session['stage'], session['mode'])
    for prefix, cells in chain_cells.items():
        problems.append(f'hold chain {prefix}: {len(cells)} cells that no log names')

    electrical = [name for name, cls in added.items() if cls == 'hold cells of the electrical ECO']
    logged = sum(session['electrical'] for session in sessions)
    if logged != len(electrical):
        problems.append(f'electrical ECO hold cells: {len(electrical)} in the final netlist, {logged} in the logs')
    where = next(((session['stage'], session['mode']) for session in sessions if session['electrical']), ('?', '?'))
    for name in electrical:
        parts[name] = where
    return parts


class Netlist:
    def __init__(self, cells, inputs, outputs, macros):
        self.cells = cells
        self.macros = macros
        self.inputs = set(inputs)
        self.outputs = set(outputs)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in cells.items():
            outs = macros.get(master, {}).get('outputs', set())
            for pin, net in pins.items():
                if pin in outs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_buffer(self, name):
        return bool(BUFFER.match(self.cells[name][0]))

    def ends(self, name):
        # loads behind a cell, through buffers and delay cells
        ends = []
        queue = [self.cells[name][1].get(pin) for pin in self.cells[name][1]
                 if pin in self.macros[self.cells[name][0]]['outputs']]
        seen = set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                ends.append(('port', net))
            for load, pin in self.loads[net]:
                if self.is_buffer(load):
                    queue += [self.cells[load][1].get(out) for out in self.macros[self.cells[load][0]]['outputs']]
                else:
                    ends.append((load, pin))
        return ends

    def behind(self, name, pin):
        # buffers and delay cells in front of a pin, and the driver or input
        # port before them
        between = []
        net = self.cells[name][1].get(pin)
        while net in self.driver:
            cell, output = self.driver[net]
            if not self.is_buffer(cell):
                return between, cell
            between.append(cell)
            net = self.cells[cell][1].get('A')
        return between, net

    def clock_root(self, flop):
        # leaf buffer of the flop's clock, and the first cell above it that is
        # no buffer or inverter (clock gate, clock mux) or the port
        net = self.cells[flop][1].get('CLK')
        leaf = self.driver.get(net, (net, ''))[0]
        while net in self.driver:
            cell, pin = self.driver[net]
            if not re.match(r'sg13g2_(buf|inv)_', self.cells[cell][0]):
                return leaf, cell
            net = self.cells[cell][1].get('A')
        return leaf, net


def load_kind(netlist, load, pin):
    if load == 'port':
        return 'output port'
    master = netlist.cells[load][0]
    if netlist.macros[master]['class'].startswith('BLOCK'):
        return 'SRAM input'
    if FLOP.match(master):
        return {'SCD': 'scan data pin', 'D': 'flop data pin', 'RESET_B': 'flop reset', 'SCE': 'scan enable'}.get(pin, 'flop ' + pin)
    return 'logic'


def area(macros, master):
    if master not in macros:
        raise InputError(f'{master}: no LEF view')
    return macros[master]['area']


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    line = '  '.join('=' * width for width in widths)
    print(line)
    for index, row in enumerate([header] + rows):
        print('  '.join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))
        if index == 0 or index == len(rows):
            print(line)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--synth', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--top', default='vimba_core')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--logs', nargs='+', required=True, help='stage logs in the order of the flow')
    parser.add_argument('--default-mode', default='layout', help='mode of the stages whose logs name none')
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        synth_modules = read_verilog(args.synth, False)
        final_modules = read_verilog(args.final, True)
        for path, modules in ((args.synth, synth_modules), (args.final, final_modules)):
            if args.top not in modules:
                raise InputError(f'{path}: no module {args.top}')
        synth = {name: master for name, (master, pins) in flatten(synth_modules, args.top).items()}
        final_cells = flatten(final_modules, args.top)
        final = {name: master for name, (master, pins) in final_cells.items()}
        sessions = read_logs(args.logs, args.default_mode)
        for master in set(synth.values()) | set(final.values()):
            area(macros, master)
    except InputError as error:
        print(f'cell_classes: {error}')
        return 2

    def is_macro(master):
        return macros[master]['class'].startswith('BLOCK')

    synth_cells = [name for name, master in synth.items() if not is_macro(master)]
    removed = [name for name in synth_cells if name not in final]
    kept = [name for name in synth_cells if name in final]
    swapped = [name for name in kept if FLOP.match(synth[name]) and final[name].startswith('sg13g2_sdf')]
    resized = [name for name in kept if synth[name] != final[name] and name not in swapped]
    added_names = [name for name in final if name not in synth]

    # every added cell in exactly one class
    added = {}
    unclassified = []
    ambiguous = []
    for name in added_names:
        matches = [cls for cls, stage, rule in CLASSES if rule(name, final[name])]
        if len(matches) == 1:
            added[name] = matches[0]
        elif matches:
            ambiguous.append((name, matches))
        else:
            unclassified.append(name)

    problems = []
    notes = []
    parts = split_holds(added, sessions, problems, notes)

    rows = []
    for cls, stage, rule in CLASSES:
        members = [name for name, member in added.items() if member == cls]
        if cls.startswith('hold'):
            groups = collections.defaultdict(list)
            for name in members:
                groups[parts.get(name, ('?', '?'))].append(name)
            for (where, mode), names in sorted(groups.items()):
                rows.append((f'{cls}, {where} ({mode})', len(names), sum(area(macros, final[name]) for name in names)))
            if not groups:
                rows.append((cls, 0, 0.0))
        else:
            rows.append((f'{cls} ({stage})', len(members), sum(area(macros, final[name]) for name in members)))
    stray = unclassified + [name for name, matches in ambiguous]
    if stray:
        rows.append(('in no class or in several', len(stray), sum(area(macros, final[name]) for name in stray)))
    logic_rows = [row for row in rows if 'physical only' not in row[0]]
    physical_rows = [row for row in rows if 'physical only' in row[0]]
    logic_count = sum(row[1] for row in logic_rows)
    logic_area = sum(row[2] for row in logic_rows)
    body = [(label, count, f'{value:.0f}') for label, count, value in logic_rows]
    body.append(('added logic cells', logic_count, f'{logic_area:.0f}'))
    body += [(label, count, f'{value:.0f}') for label, count, value in physical_rows]
    body.append(('added cells', sum(row[1] for row in rows), f'{sum(row[2] for row in rows):.0f}'))
    table(f'cells added between {args.synth} and {args.final}', ('class (stage)', 'cells', 'area um2'), body)

    synth_area = sum(area(macros, synth[name]) for name in synth_cells)
    changed = [
        ('synthesized cells', len(synth_cells), f'{synth_area:.0f}'),
        ('removed (buffers taken out, logic rebuilt, ties)', -len(removed),
         f'{-sum(area(macros, synth[name]) for name in removed):.0f}'),
        ('flops swapped for scan flops', len(swapped),
         f'{sum(area(macros, final[name]) - area(macros, synth[name]) for name in swapped):+.0f}'),
        ('resized', len(resized), f'{sum(area(macros, final[name]) - area(macros, synth[name]) for name in resized):+.0f}'),
        ('added logic cells', logic_count, f'{logic_area:+.0f}'),
    ]
    final_logic = [name for name, master in final.items() if not is_macro(master)
                   and not macros[master]['class'].startswith('CORE SPACER')]
    changed.append(('final cells (no SRAM, fill or decap)', len(final_logic),
                    f'{sum(area(macros, final[name]) for name in final_logic):.0f}'))
    table('synthesized cells against the final netlist', ('cells', 'count', 'area um2'), changed)

    # hold cells by the pins that they delay
    netlist = Netlist(final_cells, *final_modules[args.top][1:], macros)
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name, cls in added.items():
        if not cls.startswith('hold'):
            continue
        found = {load_kind(netlist, load, pin) for load, pin in netlist.ends(name)}
        kind = found.pop() if len(found) == 1 else ('no load' if not found else 'mixed')
        entry = kinds[(kind, *parts.get(name, ('?', '?')))]
        entry[0] += 1
        entry[1] += area(macros, final[name])
    table('hold cells by the pins that they delay, and the stage and mode that inserted them',
          ('delayed pins, stage (mode)', 'cells', 'area um2'),
          [(f'{kind}, {stage} ({mode})', count, f'{value:.0f}') for (kind, stage, mode), (count, value) in sorted(kinds.items())])

    # scan links by the clocks of their two flops, with the hold cells on them
    links = collections.defaultdict(lambda: [0, 0, 0.0])
    counted = set()
    for name, (master, pins) in final_cells.items():
        if not master.startswith('sg13g2_sdf'):
            continue
        between, source = netlist.behind(name, 'SCD')
        if source in final_cells and FLOP.match(final[source]):
            launch_leaf, launch_root = netlist.clock_root(source)
            capture_leaf, capture_root = netlist.clock_root(name)
            if launch_root != capture_root:
                link = 'flops on two clock subtrees'
            elif launch_leaf != capture_leaf:
                link = 'flops on two leaf buffers of one subtree'
            else:
                link = 'flops on one leaf buffer'
        elif source in netlist.inputs:
            link = 'from a scan input port'
        else:
            link = 'from other logic'
        entry = links[link]
        entry[0] += 1
        for cell in between:
            if added.get(cell, '').startswith('hold') and cell not in counted:
                counted.add(cell)
                entry[1] += 1
                entry[2] += area(macros, final[cell])
    table('scan links by the clocks of their two flops', ('scan link', 'links', 'hold cells', 'area um2'),
          [(link, count, holds, f'{value:.0f}') for link, (count, holds, value) in sorted(links.items())])

    failed = False
    for name, matches in ambiguous:
        print(f'ambiguous: {name} ({final[name]}) matches {", ".join(matches)}')
        failed = True
    for name in sorted(unclassified):
        print(f'unclassified: {name} ({final[name]})')
        failed = True
    for problem in problems:
        print(f'problem: {problem}')
        failed = True
    for note in notes:
        print(f'note: {note}')
    if unclassified:
        print(f'{len(unclassified)} added cells in no class')
    if failed:
        return 1
    print(f'every one of the {len(added_names)} added cells is in exactly one class')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
"""Clock insertion delay of the routed core against the allowances of its port budgets."""
import argparse
import os
import re
import sys

MODES = ['func', 'shift', 'capture', 'mbist']
CORNERS = ['slow', 'typ', 'fast']
CLOCKS = ['clk', 's_clk', 'ring_clk']
# s_clk and ring_clk are no clocks in the test modes, where the muxes pass clk
MODE_CLOCKS = {'func': {'clk', 's_clk', 'ring_clk'}, 'shift': {'clk'}, 'capture': {'clk'},
               'mbist': {'clk', 's_clk', 'ring_clk'}}
# names of the corners in the allowances of the core's constraints, and of
# the sign-off's parasitics files
ALLOWANCE_CORNER = {'slow': 'slow', 'typ': 'typical', 'fast': 'fast'}
FULL_CORNER = {'slow': 'slow_1p08V_125C', 'typ': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m40C'}
SRAM_CLOCKS = {'clk'}

NUMBER = r'-?\d+\.\d+'
LINES = {
    'session': re.compile(r'^session (\S+) (\S+) (\S+)$'),
    'parasitics': re.compile(r'^parasitics (\S+) (\S+) (spef|extracted) (\S+)$'),
    'absent': re.compile(r'^tree (\S+) (\S+) (\S+) absent$'),
    'tree': re.compile(rf'^tree (\S+) (\S+) (\S+) (registers|srams) (\d+) (?:({NUMBER}) ({NUMBER}) ({NUMBER})|- - -)$'),
    'skew': re.compile(rf'^skew (\S+) (\S+) (\S+) spread ({NUMBER}) setup ({NUMBER}) hold ({NUMBER})$'),
    'levels': re.compile(r'^levels (\S+) (\S+) (\S+) min (\d+) max (\d+)$'),
    'cells': re.compile(r'^cells (\S+) (\S+) (\S+) buffers (\d+) inverters (\d+) others (\d+)$'),
    'gating': re.compile(rf'^gating (\S+) (\S+) gates (\d+) setup ({NUMBER}) (\S+) hold ({NUMBER}) (\S+)$'),
    'end': re.compile(r'^end (\S+) (\S+)$'),
}
KEYWORDS = ('session', 'parasitics', 'tree', 'skew', 'levels', 'cells', 'gating', 'end')


class Unreadable(Exception):
    pass


def allowances(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    lines = re.findall(r'^\s*set\s+allowance\((\S*?)\)\s+(.*?)\s*$', text, re.M)
    found = {}
    for clock, body in lines:
        if clock not in CLOCKS:
            raise Unreadable(f'{path}: allowance of an unknown clock {clock}')
        if clock in found:
            raise Unreadable(f'{path}: second allowance of {clock}')
        words = re.fullmatch(r'\{([^{}]*)\}', body)
        words = words.group(1).split() if words else []
        if not words or len(words) % 2:
            raise Unreadable(f'{path}: allowance of {clock} is not a list of corners and values: {body}')
        pairs = list(zip(words[::2], words[1::2]))
        names = [name for name, _ in pairs]
        if sorted(names) != sorted(ALLOWANCE_CORNER.values()):
            raise Unreadable(f'{path}: allowance of {clock} names the corners {" ".join(names)},'
                             f' expected each of {" ".join(ALLOWANCE_CORNER.values())} once')
        for name, value in pairs:
            if not re.fullmatch(r'\d+(\.\d*)?|\.\d+', value):
                raise Unreadable(f'{path}: allowance of {clock} at {name} is no number: {value}')
        found[clock] = {name: float(value) for name, value in pairs}
    missing = [clock for clock in CLOCKS if clock not in found]
    if missing:
        raise Unreadable(f'{path}: no "set allowance(CLOCK) {{slow NS typical NS fast NS}}" for {", ".join(missing)}')
    return found


def read_log(path, mode, corner):
    """The figures of one session by clock, and its parasitics; every line that the session must print is required."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f'cannot read {path}: {error}')
    clocks = {}
    parasitics = []
    gating = []
    sessions = ends = 0
    for number, line in enumerate(lines, 1):
        if line.startswith('Error') or line.startswith('[ERROR'):
            raise Unreadable(f'{path}:{number}: the session failed: {line}')
        if not line.startswith(KEYWORDS):
            continue
        for kind, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise Unreadable(f'{path}:{number}: unparsed line: {line}')
        fields = match.groups()
        if (fields[0], fields[1]) != (mode, corner):
            raise Unreadable(f'{path}:{number}: line of {fields[0]} {fields[1]} in the log of {mode} {corner}')
        if kind == 'session':
            sessions += 1
            continue
        if kind == 'end':
            ends += 1
            continue
        if kind == 'parasitics':
            parasitics.append(fields[2:4])
            continue
        if kind == 'gating':
            gating.append((int(fields[2]), float(fields[3]), fields[4], float(fields[5]), fields[6]))
            continue
        clock = fields[2]
        if clock not in CLOCKS:
            raise Unreadable(f'{path}:{number}: unknown clock {clock}')
        entry = clocks.setdefault(clock, {})
        key = kind if kind != 'tree' else fields[3]
        if key in entry:
            raise Unreadable(f'{path}:{number}: second {key} line for {clock}')
        if kind == 'absent':
            entry[key] = True
        elif kind == 'tree':
            count = int(fields[4])
            values = None if fields[5] is None else tuple(float(v) for v in fields[5:8])
            if (count == 0) != (values is None):
                raise Unreadable(f'{path}:{number}: count and figures disagree: {line}')
            if values and not values[0] <= values[1] <= values[2]:
                raise Unreadable(f'{path}:{number}: minimum, mean and maximum out of order: {line}')
            entry[key] = (count, values)
        elif kind == 'skew':
            entry[key] = tuple(float(v) for v in fields[3:6])
        elif kind == 'levels':
            entry[key] = (int(fields[3]), int(fields[4]))
        else:
            entry[key] = tuple(int(v) for v in fields[3:6])
    if sessions != 1 or ends != 1:
        raise Unreadable(f'{path}: {sessions} session and {ends} end lines, expected one of each')
    if len(parasitics) != 1:
        raise Unreadable(f'{path}: {len(parasitics)} parasitics lines, expected one')
    if len(gating) != 1:
        raise Unreadable(f'{path}: {len(gating)} gating lines, expected one')
    source, where = parasitics[0]
    if source == 'spef' and os.path.basename(where) != f'{FULL_CORNER[corner]}.spef':
        raise Unreadable(f'{path}: the {corner} session read {where}, not the file of its corner')

    for clock in CLOCKS:
        entry = clocks.get(clock, {})
        if clock not in MODE_CLOCKS[mode]:
            if set(entry) != {'absent'}:
                raise Unreadable(f'{path}: {clock} is no clock in {mode}, expected only its "absent" line')
            continue
        missing = {'registers', 'srams', 'skew', 'levels', 'cells'} - set(entry)
        if 'absent' in entry or missing:
            raise Unreadable(f'{path}: {clock} lacks its {", ".join(sorted(missing)) or "figures"}')
        if entry['registers'][0] == 0:
            raise Unreadable(f'{path}: {clock} reaches no register')
        if clock in SRAM_CLOCKS and entry['srams'][0] == 0:
            raise Unreadable(f'{path}: {clock} reaches no SRAM clock pin')
    return clocks, (source, where), gating[0]


def shown(values, index):
    return '-' if values is None else f'{values[index]:.3f}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--logs', required=True, help='folder of tree_MODE_CORNER.log from flow/clock_tree.tcl')
    parser.add_argument('--sdc', required=True, help="the core's constraints, with the insertion allowances")
    args = parser.parse_args()

    try:
        allowed = allowances(args.sdc)
        figures = {}
        parasitics = {}
        gating = {}
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.logs, f'tree_{mode}_{corner}.log')
                figures[mode, corner], parasitics[mode, corner], gating[mode, corner] = read_log(path, mode, corner)
        sources = {source for source, _ in parasitics.values()}
        if len(sources) != 1:
            raise Unreadable(f"the sessions in {args.logs} mix the sign-off's parasitics with the flow's extraction")
        for corner in CORNERS:
            if len({parasitics[mode, corner] for mode in MODES}) != 1:
                raise Unreadable(f'the modes at {corner} read different parasitics')
    except Unreadable as error:
        print(f'clock-tree check cannot run: {error}')
        return 3

    names = '/'.join(ALLOWANCE_CORNER[corner] for corner in CORNERS)
    print(f'allowances from {args.sdc} at {names}: ' + ', '.join(
        f'{clock} ' + '/'.join(f'{allowed[clock][ALLOWANCE_CORNER[corner]]:.3f}' for corner in CORNERS) + ' ns'
        for clock in CLOCKS))
    if sources == {'spef'}:
        print("parasitics: the sign-off's own extraction, a SPEF for each corner")
    else:
        print("parasitics: the flow's extraction rules, which can differ from the sign-off's own extraction")
    for corner in CORNERS:
        print(f'  {corner:6}  {parasitics[MODES[0], corner][1]}')
    print('The mean latency at the registers is compared, since the port budgets count from the mean clock')
    print('arrival at the registers; each corner has its own allowance, and the maximum is shown against it for information.')
    print()
    header = f'{"result":6}  {"clock":8}  {"mode":7}  {"corner":6}  {"allowed":>7}  {"mean":>6}  {"margin":>7}  {"max":>6}  {"margin":>7}'
    print(header)
    print('-' * len(header))
    exceeded = 0
    for clock in CLOCKS:
        for mode in MODES:
            for corner in CORNERS:
                entry = figures[mode, corner][clock]
                if 'absent' in entry:
                    continue
                limit = allowed[clock][ALLOWANCE_CORNER[corner]]
                _, (low, mean, high) = entry['registers']
                result = 'PASS' if mean <= limit else 'FAIL'
                exceeded += result == 'FAIL'
                print(f'{result:6}  {clock:8}  {mode:7}  {corner:6}  {limit:7.3f}  {mean:6.3f}  {limit - mean:+7.3f}'
                      f'  {high:6.3f}  {limit - high:+7.3f}')
    print()

    header = (f'{"clock":8}  {"mode":7}  {"corner":6}  {"registers":>9}  {"min":>6}  {"mean":>6}  {"max":>6}  '
              f'{"srams":>5}  {"min":>6}  {"mean":>6}  {"max":>6}  {"spread":>6}  {"setup":>6}  {"hold":>6}  '
              f'{"levels":>6}  {"buffers":>7}  {"invs":>4}  {"others":>6}')
    print(header)
    print('-' * len(header))
    for clock in CLOCKS:
        for mode in MODES:
            for corner in CORNERS:
                entry = figures[mode, corner][clock]
                if 'absent' in entry:
                    continue
                registers, register_values = entry['registers']
                srams, sram_values = entry['srams']
                spread, setup, hold = entry['skew']
                low, high = entry['levels']
                buffers, inverters, others = entry['cells']
                print(f'{clock:8}  {mode:7}  {corner:6}  {registers:9}  {shown(register_values, 0):>6}  '
                      f'{shown(register_values, 1):>6}  {shown(register_values, 2):>6}  {srams:5}  '
                      f'{shown(sram_values, 0):>6}  {shown(sram_values, 1):>6}  {shown(sram_values, 2):>6}  '
                      f'{spread:6.3f}  {setup:6.3f}  {hold:6.3f}  {f"{low}-{high}":>6}  {buffers:7}  {inverters:4}  {others:6}')
    print()

    # the clock gates' enable checks
    header = f'{"result":6}  {"mode":7}  {"corner":6}  {"gates":>5}  {"setup":>7}  {"hold":>7}  worst setup and hold endpoints'
    print(header)
    print('-' * len(header))
    missed = 0
    for mode in MODES:
        for corner in CORNERS:
            count, setup, setup_end, hold, hold_end = gating[mode, corner]
            result = 'PASS' if setup >= 0 and hold >= 0 else 'FAIL'
            missed += result == 'FAIL'
            print(f'{result:6}  {mode:7}  {corner:6}  {count:5}  {setup:7.3f}  {hold:7.3f}  {setup_end}, {hold_end}')
    print()

    if exceeded or missed:
        if exceeded:
            print(f'clock-tree check FAILED: {exceeded} mean insertion delays over their allowance')
        if missed:
            print(f'clock-tree check FAILED: the clock gates miss their enable checks in {missed} sessions')
        return 1
    print('clock-tree check passed: every mean insertion delay is within its allowance, '
          'and every clock gate meets its enable checks')
    return 0


if __name__ == '__main__':
    sys.exit(main())

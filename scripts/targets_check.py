#!/usr/bin/env python3
"""The specification's targets that the sign-off command does not measure, on the final layouts."""
import argparse
import glob
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# the side moves in steps of 30.24 um, which change utilization by about 3.7
# points, so the nearest step lands within 1.9 points of the target. The 15 to
# 20% growth estimate for the tree and repair adds 1.2 points, hence 3 points.
UTILIZATION_TARGET = 56.0
UTILIZATION_BAND = (53.0, 59.0)
SPARE_REACH = 250.0
SPARE_GRID = 10.0
IR_LIMIT_MV = 24.0
IR_SCALE = 1.25
# FIGURE lines of the workload that bound the power window: the last channel
# acquiring and the first lock
WINDOW_FIGURES = ('all_acquiring_ns', 'first_lock_ns')
OUTPUT_LOAD_PF = 10.0
MODES = ['func', 'shift', 'mbist', 'capture']

SKIPPED = ('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna')
PAD_SIDES = {
    'west': ['s_*'],
    'east': ['alert[*]', 'irq'],
    'north': ['lock[*]', 'ring_*'],
    'south': ['clk', 'rst_n', 'test_mode', 'scan_*'],
}
SUPPLY_PADS = {'sg13g2_IOPadVdd': 'VDD', 'sg13g2_IOPadVss': 'VSS', 'sg13g2_IOPadIOVdd': 'IOVDD', 'sg13g2_IOPadIOVss': 'IOVSS'}
ROTATED = ('W', 'E', 'FW', 'FE')


class Unmeasured(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sections=('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS')):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]

    def section(name):
        match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
        return match.group(1) if match else ''

    components = {}
    for name, master, x, y, orient in re.findall(
            r'^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
            section('COMPONENTS'), re.M):
        components[name.replace('\\', '')] = {'master': master, 'x': int(x) / units, 'y': int(y) / units,
                                              'orient': orient}
    pins = {}
    nets = {}
    if 'PINS' in sections:
        for body in section('PINS').split(';'):
            match = re.search(r'-\s+(\S+)\s+\+\s+NET\s+(\S+)', body)
            if not match:
                continue
            direction = re.search(r'\+ DIRECTION (\S+)', body)
            use = re.search(r'\+ USE (\S+)', body)
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', body)
            pins[match.group(1).replace('\\', '')] = {
                'net': match.group(2).replace('\\', ''),
                'direction': direction.group(1) if direction else None,
                'use': use.group(1) if use else 'SIGNAL',
                'x': int(place.group(1)) / units if place else None,
                'y': int(place.group(2)) / units if place else None}
    for name in ('SPECIALNETS', 'NETS'):
        if name not in sections:
            continue
        for body in section(name).split(';'):
            match = re.search(r'-\s+(\S+)', body)
            if match:
                head = re.split(r'\+\s+(?:ROUTED|FIXED|COVER|SHIELD|USE)', body)[0]
                nets.setdefault(match.group(1).replace('\\', ''), []).extend(
                    (comp.replace('\\', ''), pin) for comp, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
    return die, components, pins, nets


def box_of(component, sizes):
    width, height = sizes[component['master']]
    if component['orient'] in ROTATED:
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            low = max(low, top)
            if high > low:
                covered += high - low
            top = max(top, high)
        total += covered * (right - left)
    return total


def clip(box, outline):
    clipped = (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def settings(path):
    return {name: value.strip() for name, value in re.findall(r'^export\s+(\w+)\s*=\s*(.*)$', open(path).read(), re.M)}


def port_regex(pattern):
    return re.compile('^' + re.escape(pattern).replace(r'\*', '.*').replace(r'\?', '.') + '$')


# utilization of the area that strips and halos leave free
def utilization(core, sizes, halo, grid):
    die, components = core['die'], core['components']
    macros = {name: c for name, c in components.items() if c['master'].startswith('RM_')}
    blocked = [clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), die)
               for box in (box_of(c, sizes) for c in macros.values())]
    blocked = union_area([box for box in blocked if box])
    missing = sorted({c['master'] for c in components.values() if c['master'] not in sizes})
    if missing:
        raise Unmeasured(f'no LEF size for {", ".join(missing[:3])}')
    cells = sum(sizes[c['master']][0] * sizes[c['master']][1] for name, c in components.items()
                if name not in macros and not c['master'].startswith(SKIPPED))
    side = die[2] - die[0]
    free = (die[2] - die[0]) * (die[3] - die[1]) - blocked
    figure = 100 * cells / free
    # the side on the outline grid that puts these cells nearest the target
    ideal = math.sqrt(cells / (UTILIZATION_TARGET / 100) + blocked)
    nearest = side + grid * round((ideal - side) / grid)
    low, high = UTILIZATION_BAND
    return low <= figure <= high, (
        f'{figure:.1f}% of {free / 1e6:.3f} mm2 free ({cells / 1e6:.3f} mm2 of cells, {len(macros)} strips with '
        f'{halo:g} um halos), {figure - UTILIZATION_TARGET:+.1f} points from {UTILIZATION_TARGET:g}%, '
        f'band {low:g} to {high:g}%; 56% would need a side of {ideal:.1f} um, nearest grid side {nearest:.2f} um '
        f'against {side:.2f} um')


# square outlines
def square(core, chip):
    texts, good = [], True
    for label, die in (('core', core['die']), ('die', chip['die'])):
        width, height = die[2] - die[0], die[3] - die[1]
        good &= abs(width - height) < 0.0015
        texts.append(f'{label} {width:.3f} x {height:.3f} um')
    return good, ', '.join(texts)


# pads by side, and the supply spread
def pads(chip, sizes):
    die, components, pins, nets = chip['die'], chip['components'], chip['pins'], chip['nets']
    failures = []

    def side_of(component):
        if component['master'] not in sizes:
            raise Unmeasured(f'no LEF size for {component["master"]}')
        box = box_of(component, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
        return min(distance, key=distance.get)

    pad_cells = {name: c for name, c in components.items() if c['master'].startswith('sg13g2_IOPad')}
    signal_ports = {name: pin for name, pin in pins.items() if pin['use'] == 'SIGNAL'}
    counts = {side: {'signal': 0, 'VDD': 0, 'VSS': 0, 'IOVDD': 0, 'IOVSS': 0} for side in PAD_SIDES}
    for port, pin in sorted(signal_ports.items()):
        planned = [side for side, patterns in PAD_SIDES.items() if any(port_regex(p).match(port) for p in patterns)]
        pad = [comp for comp, _ in nets.get(pin['net'], []) if comp in pad_cells]
        if len(planned) != 1:
            failures.append(f'{port} has no planned side')
            continue
        if len(pad) != 1:
            failures.append(f'{port} reaches {len(pad)} pads')
            continue
        side = side_of(pad_cells[pad[0]])
        counts[side]['signal'] += 1
        if side != planned[0]:
            failures.append(f'{port} ({pad[0]}) is on the {side} side, planned {planned[0]}')
    for name, component in pad_cells.items():
        if component['master'] in SUPPLY_PADS:
            counts[side_of(component)][SUPPLY_PADS[component['master']]] += 1
    for side, count in counts.items():
        if count['IOVDD'] != 1 or count['IOVSS'] != 1 or count['VDD'] + count['VSS'] != 3 or not count['VDD'] \
                or not count['VSS']:
            failures.append(f'{side} has VDD {count["VDD"]}, VSS {count["VSS"]}, IOVDD {count["IOVDD"]}, '
                            f'IOVSS {count["IOVSS"]}')
    totals = {rail: sum(count[rail] for count in counts.values()) for rail in ('VDD', 'VSS', 'IOVDD', 'IOVSS')}
    if totals['VDD'] != 6 or totals['VSS'] != 6:
        failures.append(f'{totals["VDD"]} core VDD and {totals["VSS"]} core VSS pads, planned 6 and 6')
    summary = '; '.join(f'{side} {c["signal"]} signal, VDD {c["VDD"]} VSS {c["VSS"]} IOVDD {c["IOVDD"]} '
                        f'IOVSS {c["IOVSS"]}' for side, c in counts.items())
    text = f'{len(pad_cells)} pads: {summary}'
    if failures:
        text += '; ' + '; '.join(failures[:6]) + (f'; {len(failures) - 6} more' if len(failures) > 6 else '')
    return not failures, text


# reach of the spare-cell groups
def spares(core, sizes, pattern):
    die, components = core['die'], core['components']
    matcher = port_regex(pattern)
    groups, tied = {}, set()
    for name, component in components.items():
        if matcher.match(name):
            key = re.match(r'(.*?\d+)(?:_|$)', name)
            group = key.group(1) if key else name
            groups.setdefault(group, []).append(box_of(component, sizes))
            if 'tie' in component['master']:
                tied.add(group)
    if not groups:
        raise Unmeasured(f'no instance matches {pattern}')
    untied = sorted(set(groups) - tied)
    extents = [(min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
               for boxes in groups.values()]

    def steps(low, high):
        values = [low + SPARE_GRID * i for i in range(int((high - low) // SPARE_GRID) + 1)]
        return values if values[-1] >= high - 1e-6 else values + [high]

    worst, worst_point = -1.0, None
    for x in steps(die[0], die[2]):
        for y in steps(die[1], die[3]):
            nearest = min(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])) for box in extents)
            if nearest > worst:
                worst, worst_point = nearest, (x, y)
    text = (f'farthest point ({worst_point[0]:.0f}, {worst_point[1]:.0f}) um is {worst:.1f} um from a group '
            f'(limit {SPARE_REACH:g}), {len(groups)} groups of {pattern} on a {SPARE_GRID:g} um grid')
    if untied:
        text += f'; {len(untied)} groups hold no tie cell, such as {untied[0]}'
    return worst <= SPARE_REACH and not untied, text


# static drop of both levels at the power of the acquisition window, scaled
def figure(report, name):
    value = report.get('figures', {}).get(name)
    if isinstance(value, dict):
        value = value.get('value')
    return None if value is None else float(value)


def same_time(first, second):
    # the command's note gives six significant digits
    return abs(first - second) <= max(1.0, 1e-5 * abs(second))


def power_window(report, where, design, config):
    check = report.get('checks', {}).get('power')
    if not check:
        raise Unmeasured(f'{design}: {where} did not run the check power, which records its window')
    window = None
    for note in check.get('notes', []):
        match = re.search(r'activity is counted from (\S+) to (\S+) ns', note)
        if match:
            window = [float(match.group(1)), float(match.group(2))]
    if not window:
        raise Unmeasured(f'{design}: {where} took power over the whole workload, not over a window')
    length = figure(report, 'workload_ns')
    if length is None or not same_time(window[0] + length, window[1]):
        raise Unmeasured(f'{design}: {where} gives workload_ns {length} for the window {window[0]:g} to '
                         f'{window[1]:g} ns')
    window[1] = window[0] + length

    # the bench's figures when the run has them, else the names in the configuration
    printed = [figure(report, f'bench_{name}') for name in WINDOW_FIGURES]
    if None not in printed:
        if not all(same_time(time, value) for time, value in zip(window, printed)):
            raise Unmeasured(f'{design}: {where} counts power from {window[0]:g} to {window[1]:g} ns, but its bench '
                             f'prints {printed[0]:g} and {printed[1]:g} ns')
        return window, 'bench figures'
    power = tomllib.load(open(config, 'rb')).get('power', {})
    named = (power.get('from_ns'), power.get('to_ns'))
    if named != WINDOW_FIGURES:
        raise Unmeasured(f'{design}: {config} takes power from {named[0]} to {named[1]}, not from '
                         f'{WINDOW_FIGURES[0]} to {WINDOW_FIGURES[1]}')
    return window, config


def level_drop(report_path, def_key, def_path, design, config):
    if not report_path or not Path(report_path).exists():
        raise Unmeasured(f'{design}: no sign-off report with a drop figure')
    report = json.load(open(report_path))
    where = str(report_path)
    check = report.get('checks', {}).get('ir')
    if not check:
        raise Unmeasured(f'{design}: {where} did not run the check ir')
    digest = report.get('inputs', {}).get(def_key)
    if digest and digest != hashlib.sha256(open(def_path, 'rb').read()).hexdigest():
        raise Unmeasured(f'{design}: {where} was run on another {def_key}')
    rails = {}
    for item in check.get('items', []):
        match = re.match(r'drop/(\S+)', item.get('name', ''))
        value = re.match(r'\s*[\d.eE+-]+ %.*?,\s*([\d.eE+-]+) mV', item.get('text', ''))
        if match and value and item.get('status') in ('pass', 'fail'):
            rails[match.group(1)] = float(value.group(1))
    if not rails:
        value = figure(report, 'ir_drop_mv')
        if value is None:
            raise Unmeasured(f'{design}: {where} gives no drop ({check.get("status")})')
        rails = {'worst rail': value}
    power = figure(report, 'power_mw')
    if power is None:
        raise Unmeasured(f'{design}: {where} gives no power_mw')
    window, named_by = power_window(report, where, design, config)
    return {'rails': rails, 'where': where, 'power': power, 'macro_power': figure(report, 'macro_power_mw'),
            'window': window, 'named_by': named_by}


def find_report(signoff_dir, design, preferred):
    # the named run, else the newest run of the design with a drop figure
    named = Path(signoff_dir) / preferred / 'report.json'
    if named.exists() and 'ir' in json.load(open(named)).get('checks', {}):
        return str(named)
    found = []
    for path in glob.glob(os.path.join(signoff_dir, '*', 'report.json')):
        try:
            report = json.load(open(path))
        except (OSError, ValueError):
            continue
        if report.get('name') == design and 'ir_drop_mv' in report.get('figures', {}):
            found.append((os.path.getmtime(path), path))
    return max(found)[1] if found else None


def ir_drop(core_report, chip_report, core_def, chip_def, core_config, chip_config):
    core = level_drop(core_report, 'build/vimba_core/final.def', core_def, 'vimba_core', core_config)
    chip = level_drop(chip_report, 'build/vimba_chip/final.def', chip_def, 'vimba_chip', chip_config)
    if not all(same_time(a, b) for a, b in zip(core['window'], chip['window'])):
        raise Unmeasured('the levels took power over different windows: {:g} to {:g} and {:g} to {:g} ns'.format(
            *core['window'], *chip['window']))

    # the chip's drop comes from u_core's current, which must be the core run's
    if chip['macro_power'] is None or abs(chip['macro_power'] - core['power']) > 1e-3 * core['power']:
        raise Unmeasured(f'{chip["where"]} counts its macros at {chip["macro_power"]} mW, and {core["where"]} '
                         f'gives u_core {core["power"]:.2f} mW')

    core_rails, chip_rails = core['rails'], chip['rails']
    if 'worst rail' in core_rails or 'worst rail' in chip_rails:
        core_rails = {'worst rail': max(core_rails.values())}
        chip_rails = {'worst rail': max(chip_rails.values())}
    if set(core_rails) != set(chip_rails):
        raise Unmeasured(f'the levels name different rails: {sorted(core_rails)} and {sorted(chip_rails)}')
    texts, good = [], True
    for rail in sorted(core_rails):
        total = IR_SCALE * (core_rails[rail] + chip_rails[rail])
        good &= total <= IR_LIMIT_MV
        texts.append(f'{rail} {total:.1f} mV ({IR_SCALE:g} x ({core_rails[rail]:.2f} + {chip_rails[rail]:.2f}))')
    window = core['window']
    configs = sorted({level['named_by'] for level in (core, chip)} - {'bench figures'})
    named = (f'[power] of {" and ".join(configs)} names its figures' if configs else
             'the bench figures in the reports agree')
    return good, (f'{", ".join(texts)} against {IR_LIMIT_MV:g} mV, at {core["power"]:.2f} mW in the core and '
                  f'{chip["power"]:.2f} mW in the chip over the window {window[0]:.0f} to {window[1]:.0f} ns '
                  f'({named}), from {core["where"]} and {chip["where"]}')


# the constraints are read by tclsh with stand-ins for the timer's commands;
# only files beside the top SDC are sourced, and other commands return nothing
LOADS_TCL = r'''
namespace eval ::loads {
    variable sdc [file normalize [lindex $::argv 0]]
    variable mode [lindex $::argv 1]
    variable result_file [lindex $::argv 3]
    variable constraints_dir [file dirname $sdc]
    variable ports {}
    variable outputs {}
    variable inputs {}
    variable loads {}
    set channel [open [lindex $::argv 2]]
    foreach line [split [read -nonewline $channel] \n] {
        if {![regexp {^(\S+) (\S+)$} $line -> direction name]} { error "bad port line: $line" }
        lappend ports $name
        if {$direction eq "OUTPUT"} { lappend outputs $name }
        if {$direction eq "INPUT"} { lappend inputs $name }
    }
    close $channel
    set outputs [lsort $outputs]
}

proc get_ports {args} {
    set names {}
    foreach item $args {
        foreach word $item {
            if {[string match -* $word]} continue
            # brackets and backslashes are literal, as in a port name
            set pattern [string map {[ \\[ ] \\] \\ \\\\} $word]
            foreach name $::loads::ports {
                if {[string match $pattern $name]} { lappend names $name }
            }
        }
    }
    return $names
}

proc all_outputs {args} { return $::loads::outputs }
proc all_inputs {args} { return $::loads::inputs }

proc set_load {args} {
    set sides {max min}
    set rest {}
    foreach word $args {
        switch -- $word {
            -max - -min { set sides [list [string range $word 1 end]] }
            -pin_load - -wire_load - -subtract_pin_load {}
            default { lappend rest $word }
        }
    }
    set value [lindex $rest 0]
    if {![string is double -strict $value]} { error "set_load without a number: $args" }
    foreach item [lrange $rest 1 end] {
        foreach name $item {
            foreach side $sides { dict set ::loads::loads [list $name $side] $value }
        }
    }
    return ""
}

rename source ::loads::real_source
proc source {args} {
    set path [file normalize [lindex $args end]]
    if {[file dirname $path] eq $::loads::constraints_dir} {
        return [uplevel 1 [list ::loads::real_source $path]]
    }
    return ""
}

proc unknown {args} { return "" }

set ::env(SIGNOFF_MODE) $::loads::mode
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $::loads::sdc]} message]} {
    puts stderr $message
    exit 2
}
set channel [open $::loads::result_file w]
dict for {key value} $::loads::loads {
    lassign $key name side
    puts $channel "$side $value $name"
}
puts $channel end
close $channel
'''


def sdc_loads(sdc, mode, ports):
    with tempfile.TemporaryDirectory() as folder:
        script, port_file, result_file = (os.path.join(folder, name) for name in ('loads.tcl', 'ports', 'loads'))
        Path(script).write_text(LOADS_TCL)
        Path(port_file).write_text(''.join(f'{direction} {name}\n' for name, direction in ports.items()))
        try:
            run = subprocess.run(['tclsh', script, sdc, mode, port_file, result_file], capture_output=True,
                                 text=True, timeout=120)
        except FileNotFoundError:
            raise Unmeasured('tclsh is not installed')
        except subprocess.TimeoutExpired:
            raise Unmeasured(f'tclsh took over 120 s on {sdc} in mode {mode}')
        lines = Path(result_file).read_text().splitlines() if os.path.exists(result_file) else []
        if run.returncode or lines[-1:] != ['end']:
            error = (run.stderr.strip() or run.stdout.strip() or f'exit {run.returncode}').splitlines()[0]
            raise Unmeasured(f'{sdc} in mode {mode}: {error}')
    loads = {}
    for line in lines[:-1]:
        side, value, name = line.split(' ', 2)
        loads[name, side] = float(value)
    return loads


# board load on every output, as the chip's constraints give it in each mode
def output_loads(sdc, chip, liberty):
    unit = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)', open(liberty).read())
    if not unit:
        raise Unmeasured(f'no capacitive_load_unit in {liberty}')
    to_pf = float(unit.group(1)) * {'ff': 1e-3, 'pf': 1.0, 'nf': 1e3}[unit.group(2).lower()]
    ports = {name: pin['direction'] for name, pin in chip['pins'].items() if pin['use'] == 'SIGNAL'}
    outputs = sorted(name for name, direction in ports.items() if direction == 'OUTPUT')
    if not outputs:
        raise Unmeasured('the chip DEF has no output port')
    if not os.path.exists(sdc):
        raise Unmeasured(f'{sdc} does not exist')
    failures = []
    for mode in MODES:
        loads = sdc_loads(sdc, mode, ports)
        for port in outputs:
            for side in ('max', 'min'):
                value = loads.get((port, side))
                value = None if value is None else value * to_pf
                if value is None or abs(value - OUTPUT_LOAD_PF) > 1e-6:
                    failures.append(f'{mode}: {port} {side} load {value if value is None else round(value, 4)} pF')
    text = f'{len(outputs)} outputs against {OUTPUT_LOAD_PF:g} pF in {", ".join(MODES)} ({sdc})'
    if failures:
        text += f'; {len(failures)} misses, such as ' + ', '.join(failures[:3])
    return not failures, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--core-def', default='build/vimba_core/final.def')
    parser.add_argument('--chip-def', default='build/vimba_chip/final.def')
    parser.add_argument('--signoff-dir', default='build/signoff')
    parser.add_argument('--core-report', help='report.json of a core run with the check ir')
    parser.add_argument('--chip-report', help='report.json of a chip run with the check ir')
    parser.add_argument('--core-config', default='signoff/vimba_core.toml')
    parser.add_argument('--chip-config', default='signoff/vimba_chip.toml')
    parser.add_argument('--sdc', default='constraints/vimba_chip.sdc')
    parser.add_argument('--settings', default='flow/vimba_core.mk')
    parser.add_argument('--spares', default='spare_*')
    args = parser.parse_args()

    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/ihp-sg13g2')
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2/libs.ref')
    liberty = os.path.join(platform, 'lib/sg13g2_stdcell_slow_1p08V_125C.lib')
    results = []

    def item(name, job):
        try:
            good, text = job()
        except Unmeasured as error:
            good, text = False, f'cannot be measured: {error}'
        except (OSError, ValueError, KeyError, AttributeError, ImportError) as error:
            good, text = False, f'cannot be measured: {type(error).__name__}: {error}'
        results.append(good)
        print(f'{"PASS" if good else "FAIL"} {name}: {text}', flush=True)

    layouts = {}

    def load(level, path):
        if level not in layouts:
            if not os.path.exists(path):
                raise Unmeasured(f'{path} does not exist')
            die, components, pins, nets = read_def(path, ('COMPONENTS',) if level == 'core' else
                                                   ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'))
            layouts[level] = {'die': die, 'components': components, 'pins': pins, 'nets': nets}
        return layouts[level]

    def sizes(level):
        masters = {c['master'] for c in load(level, args.core_def if level == 'core' else args.chip_def)
                   ['components'].values()}
        paths = [os.path.join(platform, 'lef', name) for name in ('sg13g2_stdcell.lef', 'sg13g2_io.lef')]
        paths += [os.path.join(kit, 'sg13g2_sram/lef', master + '.lef') for master in sorted(masters)
                  if master.startswith('RM_IHPSG13_')]
        return lef_sizes(paths)

    flow = settings(args.settings) if os.path.exists(args.settings) else {}
    halo = float(flow.get('FP_HALO', 10))
    grid = float(flow.get('FP_GRID', 30.24))

    item('utilization', lambda: utilization(load('core', args.core_def), sizes('core'), halo, grid))
    item('square outlines', lambda: square(load('core', args.core_def), load('chip', args.chip_def)))
    item('pad sides and supply spread', lambda: pads(load('chip', args.chip_def), sizes('chip')))
    item('spare-cell reach', lambda: spares(load('core', args.core_def), sizes('core'), args.spares))
    item(f'static drop at {IR_SCALE:g} times power', lambda: ir_drop(
        args.core_report or find_report(args.signoff_dir, 'vimba_core', 'core-full'),
        args.chip_report or find_report(args.signoff_dir, 'vimba_chip', 'chip-full'),
        args.core_def, args.chip_def, args.core_config, args.chip_config))
    item('output loads', lambda: output_loads(args.sdc, load('chip', args.chip_def), liberty))

    print(f'targets check: {results.count(False)} of {len(results)} failed')
    return 0 if all(results) else 1


if __name__ == '__main__':
    sys.exit(main())

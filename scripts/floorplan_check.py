#!/usr/bin/env python3
"""Placed vimba_core against its floorplan and scan targets."""
import argparse
import fnmatch
import json
import os
import re
import sys

DEF_ORIENT = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX', 'W': 'R90', 'E': 'R270', 'FW': 'MYR90', 'FE': 'MXR90'}
LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
SKIPPED = ('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna')


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]

    def section(name):
        match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
        return match.group(1) if match else ''

    components = {}
    for body in section('COMPONENTS').split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', body, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {'master': master, 'status': status, 'x': int(x) / units, 'y': int(y) / units,
                                'orient': DEF_ORIENT[orient]}
        else:
            match = re.search(r'-\s+(\S+)\s+(\S+)', body)
            if match:
                components[match.group(1)] = {'master': match.group(2), 'status': 'UNPLACED'}

    pins = {}
    for body in section('PINS').split(';'):
        match = re.search(r'-\s+(\S+)\s+\+\s+NET', body)
        if not match:
            continue
        layer = re.search(r'\+ LAYER (\S+)', body)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', body)
        pins[match.group(1)] = {'layer': layer.group(1) if layer else None,
                                'x': int(place.group(1)) / units if place else None,
                                'y': int(place.group(2)) / units if place else None}

    nets = {}
    routed_layers = set()
    for body in section('NETS').split(';'):
        match = re.search(r'-\s+(\S+)', body)
        if not match:
            continue
        head = body.split('+')[0]
        nets[match.group(1)] = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
        routed_layers.update(re.findall(r'(?:ROUTED|NEW)\s+(\S+)', body))
    return die, components, pins, nets, routed_layers


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area_inside(box, boxes):
    total = 0.0
    for other in boxes:
        width = min(box[2], other[2]) - max(box[0], other[0])
        height = min(box[3], other[3]) - max(box[1], other[1])
        if width > 0 and height > 0:
            total += width * height
    return total


def settings(path):
    values = {}
    for name, value in re.findall(r'^export\s+(\w+)\s*=\s*(.*)$', open(path).read(), re.M):
        values[name] = value.strip()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--settings', default='flow/vimba_core.mk')
    parser.add_argument('--lef', action='append', default=[])
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    flow = settings(args.settings)
    lefs = args.lef or [os.path.join(os.environ['FLOW_HOME'], 'platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef')] + \
        [os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_sram/lef', m['master'] + '.lef')
         for m in plan['macros']]
    sizes = lef_sizes(lefs)
    die, components, pins, nets, routed_layers = read_def(args.def_file)
    failures = []
    side = plan['side']
    halo = plan['halo']

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(width - height) > 1e-3 or abs(width - side) > 1e-3:
        failures.append(f'outline {width:.2f} x {height:.2f} um, planned {side:.2f} square')

    # strips: place, orientation and the channels between them
    macros = {name: c for name, c in components.items() if c['master'] in {m['master'] for m in plan['macros']}}
    placed = {}
    for slot in plan['macros']:
        index = slot['index']
        found = [name for name, c in macros.items() if c['master'] == slot['master']
                 and (index is None or f'[{index}]' in name.replace('\\', ''))]
        if len(found) != 1:
            failures.append(f"strip {slot['slot']}: {len(found)} instances of {slot['master']}")
            continue
        comp = macros[found[0]]
        placed[slot['slot']] = (comp, slot)
        if comp.get('orient') != slot['orient']:
            failures.append(f"strip {slot['slot']} ({found[0]}) is {comp.get('orient')}, planned {slot['orient']}")
        if comp['status'] not in ('FIXED', 'FIRM', 'COVER'):
            failures.append(f"strip {slot['slot']} is {comp['status']}, not fixed")
        if abs(comp.get('x', -1) - slot['x']) > 1e-3 or abs(comp.get('y', -1) - slot['y']) > 1e-3:
            failures.append(f"strip {slot['slot']} at {comp.get('x')} {comp.get('y')}, planned {slot['x']} {slot['y']}")
    for column in ('west', 'east'):
        strips = sorted((s for s in plan['macros'] if s['column'] == column and s['slot'] in placed),
                        key=lambda s: s['y'])
        for lower, upper in zip(strips, strips[1:]):
            lower_comp, upper_comp = placed[lower['slot']][0], placed[upper['slot']][0]
            gap = upper_comp['y'] - (lower_comp['y'] + lower['height'])
            facing = lower_comp['orient'] == 'MX' and upper_comp['orient'] == 'R0'
            back_to_back = lower_comp['orient'] == 'R0' and upper_comp['orient'] == 'MX'
            if facing and gap < plan['channel'] - 1e-3:
                failures.append(f"channel {lower['slot']}/{upper['slot']} is {gap:.2f} um, at least {plan['channel']}")
            elif back_to_back and gap < 2 * halo - 1e-3:
                failures.append(f"strips {lower['slot']}/{upper['slot']} stand {gap:.2f} um apart, under two halos")
            elif not facing and not back_to_back:
                failures.append(f"strips {lower['slot']}/{upper['slot']} neither face each other nor stand back to back")

    # halos and utilization
    halo_boxes = []
    macro_boxes = []
    for name, comp in macros.items():
        w, h = sizes[comp['master']]
        if comp.get('orient') in ('R90', 'R270', 'MXR90', 'MYR90'):
            w, h = h, w
        box = (comp.get('x', 0), comp.get('y', 0), comp.get('x', 0) + w, comp.get('y', 0) + h)
        macro_boxes.append(box)
        halo_boxes.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    cell_area = 0.0
    in_halo = []
    unplaced = []
    cells = []
    for name, comp in components.items():
        if name in macros or comp['master'].startswith(SKIPPED):
            continue
        if comp['status'] == 'UNPLACED':
            unplaced.append(name)
            continue
        w, h = sizes.get(comp['master'], (0.0, 0.0))
        box = (comp['x'], comp['y'], comp['x'] + w, comp['y'] + h)
        cells.append((name, box))
        cell_area += w * h
        if any(overlap(box, keep) for keep in halo_boxes):
            in_halo.append(name)
    if unplaced:
        failures.append(f'{len(unplaced)} cells unplaced, such as {unplaced[0]}')
    if in_halo:
        failures.append(f'{len(in_halo)} cells inside a strip halo, such as {in_halo[0]}')
    core = (die[0], die[1], die[2], die[3])
    blocked = sum(area_inside(core, [box]) for box in halo_boxes)
    free = width * height - blocked
    utilization = cell_area / free if free > 0 else 1.0
    limit = plan['utilization_target'] + float(flow.get('FP_UTIL_TOLERANCE', 0.05))
    print(f'utilization {utilization:.1%} of {free / 1e6:.3f} mm2 free (target {plan["utilization_target"]:.0%})')
    if utilization > limit:
        failures.append(f'utilization {utilization:.1%} is over {limit:.0%}')

    # the north band's cell budget
    north = plan['regions']['north']
    north_free = sum(area_inside(box, [core]) for box in north) - \
        sum(area_inside(keep, north) for keep in halo_boxes)
    north_cells = sum(area_inside(box, north) for _, box in cells)
    north_use = north_cells / north_free if north_free > 0 else 1.0
    print(f'north band {north_use:.1%} full (budget {plan["region_budget"]:.0%})')
    if north_use > plan['region_budget']:
        failures.append(f'north band {north_use:.1%} full, over its budget of {plan["region_budget"]:.0%}')

    # pins: side, range and layer
    top = LAYERS.index(plan['routing_layers'][1])
    edges = {'west': lambda p: p['x'] <= die[0] + 1, 'east': lambda p: p['x'] >= die[2] - 1,
             'south': lambda p: p['y'] <= die[1] + 1, 'north': lambda p: p['y'] >= die[3] - 1}
    for pin_side, entry in plan['pins'].items():
        low, high = entry['range']
        for pattern in entry['ports']:
            matched = [name for name in pins if fnmatch.fnmatchcase(name.replace('\\', ''), pattern.replace('[*]', '[[]*[]]'))]
            if not matched:
                failures.append(f'no pin matches {pattern}')
            for name in matched:
                pin = pins[name]
                if pin['x'] is None:
                    failures.append(f'pin {name} is not placed')
                    continue
                along = pin['y'] if pin_side in ('west', 'east') else pin['x']
                if not edges[pin_side](pin) or not low - 1 <= along <= high + 1:
                    failures.append(f'pin {name} at {pin["x"]:.1f} {pin["y"]:.1f} is off its {pin_side} range')
                if pin['layer'] not in LAYERS or LAYERS.index(pin['layer']) > top:
                    failures.append(f'pin {name} on {pin["layer"]}')

    # routing layers of the flow and of any routed signal
    for name in ('MIN_ROUTING_LAYER', 'MAX_ROUTING_LAYER'):
        if flow.get(name) not in LAYERS[:top + 1]:
            failures.append(f'{name} is {flow.get(name)}, outside Metal1 to {LAYERS[top]}')
    above = [layer for layer in routed_layers if layer in LAYERS and LAYERS.index(layer) > top]
    if above:
        failures.append(f'signal wires on {", ".join(sorted(above))}')

    # scan: every flop a scan flop, chains of about equal length
    flops = {name for name, c in components.items() if re.match(r'sg13g2_s?dfrbpq?_\d', c['master'])}
    plain = [name for name in flops if not components[name]['master'].startswith('sg13g2_sdf')]
    if plain:
        failures.append(f'{len(plain)} flops without scan, such as {plain[0]}')
    # a chain may pass buffers and inverters that repair put on the flops' outputs
    scan_loads = {}
    buffer_out = {}
    for net, conns in nets.items():
        for comp, pin in conns:
            if comp in flops and pin == 'SCD':
                scan_loads.setdefault(net, []).append(comp)
            if comp in components and re.match(r'sg13g2_(buf|dlygate\w*|inv)_', components[comp]['master']):
                buffer_out.setdefault(comp, {})[pin] = net
    buffers_on = {}
    for comp, pins_of in buffer_out.items():
        output = pins_of.get('X', pins_of.get('Y'))
        if 'A' in pins_of and output:
            buffers_on.setdefault(pins_of['A'], []).append(output)

    def through_buffers(net):
        found = list(scan_loads.get(net, []))
        for next_net in buffers_on.get(net, []):
            found += through_buffers(next_net)
        return found

    loads_of = {net: through_buffers(net) for net in nets}
    loads_of = {net: loads for net, loads in loads_of.items() if loads}
    q_net = {}
    for net, conns in nets.items():
        for comp, pin in conns:
            if comp in flops and pin == 'Q':
                q_net[comp] = net
    # a flop clocked through an inverter takes the falling edge
    drivers = {}
    for net, conns in nets.items():
        for comp, pin in conns:
            if pin in ('Y', 'X') and comp in components:
                drivers[net] = components[comp]['master']
    falling = set()
    for net, conns in nets.items():
        if drivers.get(net, '').startswith('sg13g2_inv'):
            falling |= {comp for comp, pin in conns if comp in flops and pin == 'CLK'}
    chains = int(flow.get('SCAN_CHAINS', 4))
    stitched = any(net.replace('\\', '').startswith('scan_in[') and net in loads_of for net in nets)
    if stitched:
        lengths = []
        members = set()
        for chain in range(chains):
            net = next((n for n in nets if n.replace('\\', '') == f'scan_in[{chain}]'), None)
            length = 0
            last = None
            seen = set()
            order = []
            while net in loads_of and len(loads_of[net]) == 1:
                flop = loads_of[net][0]
                if flop in seen:
                    failures.append(f'chain {chain} loops at {flop}')
                    break
                seen.add(flop)
                order.append(flop)
                last = flop
                length += 1
                net = q_net.get(flop)
            members |= seen
            lengths.append(length)
            leading = 0
            while leading < len(order) and order[leading] in falling:
                leading += 1
            late = [flop for flop in order[leading:] if flop in falling]
            if late:
                failures.append(f'chain {chain} has falling-edge flops behind rising-edge ones, such as {late[0]}')
            if last and 'meta' in last:
                failures.append(f'chain {chain} ends on the synchronizer stage {last}')
        print(f'scan chains {lengths}, {len(falling)} falling-edge flops')
        if min(lengths) == 0 or max(lengths) > 1.05 * min(lengths) + 1:
            failures.append(f'chain lengths {lengths} are not about equal')
        if len(members) != len(flops):
            failures.append(f'{len(flops) - len(members)} flops lie on no chain')
    else:
        print('scan chains not stitched yet')

    for failure in failures:
        print('FAIL', failure)
    print(f'floorplan check: {len(failures)} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())

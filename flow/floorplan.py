#!/usr/bin/env python3
"""Floorplan of vimba_core from the synthesized area and the SRAM views."""
import argparse
import json
import math
import os
import re


def lef_size(path, macro):
    text = open(path).read()
    block = text[text.index(f'MACRO {macro}'):]
    width, height = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', block).groups()
    return float(width), float(height)


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--area', required=True, help='synthesis area report')
    parser.add_argument('--cells', required=True, help='synthesis cell report')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    env = os.environ

    sram_lef = os.path.join(env['PDK_ROOT'], 'ihp-sg13g2/libs.ref/sg13g2_sram/lef')
    cell_lef = os.path.join(env['FLOW_HOME'], 'platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef')
    masters = {
        'cap': 'RM_IHPSG13_2P_512x32_c2_bm_bist',
        'bank': 'RM_IHPSG13_2P_256x32_c2_bm_bist',
        'pilot': 'RM_IHPSG13_1P_64x64_c2_bm_bist',
        'frame': 'RM_IHPSG13_1P_256x64_c2_bm_bist',
    }
    size = {kind: lef_size(os.path.join(sram_lef, name + '.lef'), name) for kind, name in masters.items()}

    halo = float(env.get('FP_HALO', 10))
    channel = float(env.get('FP_CHANNEL', 80))
    back_to_back = float(env.get('FP_BACK_TO_BACK', 20))
    butterfly = float(env.get('FP_BUTTERFLY_CHANNEL', 160))
    pilot_frame = float(env.get('FP_TP_CHANNEL', channel))
    spine_min = float(env.get('FP_SPINE_MIN', 300))
    utilization = float(env.get('FP_UTILIZATION', 0.56))
    growth = float(env.get('FP_GROWTH', 1.175))
    grid = float(env.get('FP_GRID', 30.24))

    # cell area after scan: every flop becomes its scan twin
    total_area = float(re.search(r'([\d.]+)', open(args.area).read().split('area')[-1]).group(1))
    macro_area = 8 * size['cap'][0] * size['cap'][1] + 2 * size['bank'][0] * size['bank'][1] \
        + size['pilot'][0] * size['pilot'][1] + size['frame'][0] * size['frame'][1]
    cell_area = total_area - macro_area
    flop_growth = {}
    for flop in ('dfrbpq_1', 'dfrbp_1', 'dfrbpq_2', 'dfrbp_2'):
        plain = lef_size(cell_lef, f'sg13g2_{flop}')
        scan = lef_size(cell_lef, f'sg13g2_s{flop}')
        flop_growth[f'sg13g2_{flop}'] = (scan[0] - plain[0]) * plain[1]
    flops = 0
    scan_area = 0.0
    report = open(args.cells).read().split('=== design hierarchy ===')[0]
    for count, cell in re.findall(r'^\s+(\d+)\s+[\d.]+\s+(sg13g2_\w+)\s*$', report, re.M):
        if cell in flop_growth:
            flops += int(count)
            scan_area += int(count) * flop_growth[cell]
    placed_area = (cell_area + scan_area) * growth

    # west column from the south: C0 C1 | C2 C3 | T P, pairs facing across a channel
    west = [('C0', 'cap', 0, 'MX'), ('C1', 'cap', 1, 'R0'), ('C2', 'cap', 2, 'MX'), ('C3', 'cap', 3, 'R0'),
            ('T', 'pilot', None, 'MX'), ('P', 'frame', None, 'R0')]
    east = [('C4', 'cap', 4, 'MX'), ('C5', 'cap', 5, 'R0'), ('C6', 'cap', 6, 'MX'), ('C7', 'cap', 7, 'R0'),
            ('F0', 'bank', 0, 'MX'), ('F1', 'bank', 1, 'R0')]
    gaps = [channel, back_to_back, channel, back_to_back, pilot_frame]
    east_gaps = [channel, back_to_back, channel, back_to_back, butterfly]

    # each strip starts on a row boundary, so that rows are cut cleanly
    row = float(env.get('FP_ROW', 3.78))
    site = float(env.get('FP_SITE', 0.48))

    def stack(column, gap_list):
        y = 0.0
        rows = []
        for index, (slot, kind, number, orient) in enumerate(column):
            width, height = size[kind]
            y = snap_up(y, row)
            rows.append([slot, kind, number, orient, width, height, round(y, 3)])
            y += height
            if index < len(gap_list):
                y += gap_list[index]
        return rows, y

    west_rows, west_top = stack(west, gaps)
    east_rows, east_top = stack(east, east_gaps)
    west_width = max(size[k][0] for _, k, _, _ in west)
    east_width = max(size[k][0] for _, k, _, _ in east)

    # halos clipped to the core; the outer edge of each column and the south edge
    # lie on the core boundary, and neighbouring halos never overlap
    halo_area = 0.0
    for rows in (west_rows, east_rows):
        for slot, kind, number, orient, width, height, y in rows:
            grown_height = height + halo + (halo if y > 0 else 0.0)
            halo_area += (width + halo) * grown_height - width * height
    free_needed = placed_area / utilization
    side_area = math.sqrt(macro_area + halo_area + free_needed)
    side_width = west_width + spine_min + east_width
    side_height = max(west_top, east_top) + halo + float(env.get('FP_NORTH_MIN', 200))
    side = round(snap_up(max(side_area, side_width, side_height), grid), 3)

    macros = []
    for slot, kind, number, orient, width, height, y in west_rows:
        macros.append({'slot': slot, 'master': masters[kind], 'index': number, 'x': 0.0, 'y': y,
                       'width': width, 'height': height, 'orient': orient, 'column': 'west'})
    for slot, kind, number, orient, width, height, y in east_rows:
        east_x = math.floor((side - width) / site + 1e-9) * site
        macros.append({'slot': slot, 'master': masters[kind], 'index': number, 'x': round(east_x, 3),
                       'y': y, 'width': width, 'height': height, 'orient': orient, 'column': 'east'})
    for macro in macros:
        macro['x'] = round(macro['x'], 3)
        macro['y'] = round(macro['y'], 3)
        macro['pins'] = 'top' if macro['orient'] == 'MX' else 'bottom'

    spine = [west_width + halo, 0.0, side - east_width - halo, min(west_top, east_top)]
    by_slot = {m['slot']: m for m in macros}
    east_left = min(m['x'] for m in macros if m['column'] == 'east') - halo

    def between(lower, upper, x0, x1):
        return [x0, by_slot[lower]['y'] + by_slot[lower]['height'] + halo, x1, by_slot[upper]['y'] - halo]

    # the north band is fenced for its own units: above both columns, above the
    # west column up to the east column's halo, and the T/P channel
    north = [[0.0, east_top + halo, side, side],
             [0.0, west_top + halo, east_left, east_top + halo],
             between('T', 'P', 0.0, west_width + halo)]
    regions = {
        'north': north,
        'spine': [spine],
        'butterfly_channel': [between('F0', 'F1', east_left, side)],
        'west_channels': [between('C0', 'C1', 0.0, west_width + halo), between('C2', 'C3', 0.0, west_width + halo)],
        'east_channels': [between('C4', 'C5', east_left, side), between('C6', 'C7', east_left, side)],
    }
    free_area = side * side - macro_area - halo_area
    pins = {
        'west': {'range': [west_top + halo, side], 'ports': ['s_clk', 's_strobe', 's_data[*]']},
        'east': {'range': [east_top + halo, side], 'ports': ['alert[*]', 'irq']},
        'north': {'range': [0.0, side], 'ports': ['lock[*]', 'ring_clk', 'ring_frame', 'ring_in', 'ring_out']},
        'south': {'range': [spine[0], spine[2]],
                  'ports': ['clk', 'rst_n', 'test_mode', 'scan_en', 'scan_in[*]', 'scan_out[*]']},
    }
    plan = {
        'side': side, 'halo': halo, 'channel': channel, 'back_to_back': back_to_back,
        'butterfly_channel': butterfly, 'pilot_frame_channel': pilot_frame,
        'spine_width': round(spine[2] - spine[0], 3),
        'west_height': round(west_top, 3), 'east_height': round(east_top, 3),
        'macro_area': round(macro_area, 1), 'halo_area': round(halo_area, 1),
        'free_area': round(free_area, 1), 'synth_cell_area': round(cell_area, 1),
        'flops': flops, 'scan_area': round(scan_area, 1), 'placed_area_estimate': round(placed_area, 1),
        'utilization_target': utilization, 'utilization_estimate': round(placed_area / free_area, 4),
        'side_by_area': round(side_area, 1), 'side_by_width': round(side_width, 1),
        'side_by_height': round(side_height, 1),
        'macros': macros, 'regions': regions, 'pins': pins,
        'region_units': {
            'north': ['sample_if', 'ring_if', 'tmcc_decode', 'status_out', 'tracking', 'tmcc_demod'],
        },
        'region_budget': float(env.get('FP_REGION_BUDGET', 0.70)),
        'routing_layers': ['Metal2', 'Metal5'],
    }
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'plan.json'), 'w') as handle:
        json.dump(plan, handle, indent=1)

    lines = ['# generated by flow/floorplan.py', f'set core_side {side}', f'set halo {halo}', 'set macro_slots {']
    for m in macros:
        index = '' if m['index'] is None else m['index']
        lines.append(f"  {{{m['slot']} {m['master']} {{{index}}} {m['x']} {m['y']} {m['orient']}}}")
    lines.append('}')
    lines.append('set pin_sides {')
    for side_name, entry in pins.items():
        edge = {'west': 'left', 'east': 'right', 'north': 'top', 'south': 'bottom'}[side_name]
        lo, hi = entry['range']
        lines.append(f"  {{{edge} {lo:.2f} {hi:.2f} {{{' '.join(entry['ports'])}}}}}")
    lines.append('}')
    lines.append('set region_boxes {')
    for name, units in plan['region_units'].items():
        boxes = ' '.join('{' + ' '.join(f'{v:.2f}' for v in box) + '}' for box in regions[name])
        lines.append(f"  {{{name} {{{boxes}}} {{{' '.join(units)}}}}}")
    lines.append('}')
    with open(os.path.join(args.out, 'plan.tcl'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    print(f"core side {side:.2f} um (area {side_area:.1f}, width {side_width:.1f}, height {side_height:.1f})")
    print(f"cells {cell_area / 1e6:.3f} mm2, with scan {(cell_area + scan_area) / 1e6:.3f}, placed estimate "
          f"{placed_area / 1e6:.3f}; free {free_area / 1e6:.3f} mm2, utilization {placed_area / free_area:.1%}")


if __name__ == '__main__':
    main()

#!/usr/bin/env python3

import argparse
import csv
import hashlib
import re
import sys
import textwrap
import traceback

SIDES = ["west", "south", "east", "north"]

# the pad plan
SIGNAL_GROUPS = [
    ("sample bus", "west", ["s_clk", "s_strobe"] + [f"s_data[{bit}]" for bit in range(10)]),
    ("alerts and interrupt", "east", [f"alert[{bit}]" for bit in range(8)] + ["irq"]),
    ("lock flags and ring", "north",
     [f"lock[{bit}]" for bit in range(8)] + ["ring_clk", "ring_frame", "ring_in", "ring_out"]),
    ("clock, reset and scan", "south",
     ["clk", "rst_n", "test_mode", "scan_en"] + [f"scan_in[{bit}]" for bit in range(4)]
     + [f"scan_out[{bit}]" for bit in range(4)]),
]
OUTPUTS = ("alert", "irq", "lock", "ring_out", "scan_out")
PAD_COUNT = 65
SUPPLY_COUNTS = {"VDD": 6, "VSS": 6, "IOVDD": 4, "IOVSS": 4}
SIDE_SUPPLIES = {"IOVDD": (1, 1), "IOVSS": (1, 1), "VDD": (1, 2), "VSS": (1, 2)}

# rail pins of the kit's pad cells and the nets they belong on
RAILS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
CORE_RAILS = ("vdd", "vss")

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "POWER": "supply"}

# DEF orientations as maps of cell coordinates, before the shift to the placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ReadError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = []
        self.size = None
        self.pins = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = []


def strip_comments(text):
    return re.sub(r"(^|\s)#[^\n]*", r"\1", text)


def read_lef(path, macros):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read LEF {path}: {error}")

    macro = pin = None
    in_port = in_obs = False
    layer = None
    for number, line in enumerate(strip_comments(text).splitlines(), 1):
        for statement in line.split(";"):
            words = statement.split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif key == "END":
                if len(words) == 1:
                    in_port = in_obs = False
                elif pin is not None and words[1] == pin.name:
                    pin = None
                elif words[1] == macro.name:
                    if macro.size is None:
                        raise ReadError(f"{path}:{number}: MACRO {macro.name} has no SIZE")
                    macro = None
            elif in_obs:
                continue
            elif key == "OBS":
                in_obs = True
            elif key == "CLASS" and pin is None:
                macro.kind = words[1:]
            elif key == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ReadError(f"{path}:{number}: cannot read SIZE of {macro.name}")
                macro.size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = Pin(words[1])
                macro.pins[pin.name] = pin
            elif pin is None:
                continue
            elif key == "DIRECTION":
                pin.direction = words[1]
            elif key == "USE":
                pin.use = words[1]
            elif key == "PORT":
                in_port = True
                layer = None
            elif in_port and key == "LAYER":
                layer = words[1]
            elif in_port and key == "RECT":
                values = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
                if len(values) < 4 or layer is None:
                    raise ReadError(f"{path}:{number}: cannot read RECT of {macro.name}/{pin.name}")
                x0, y0, x1, y1 = values[-4:]
                pin.shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if macro is not None:
        raise ReadError(f"{path}: MACRO {macro.name} does not end")


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    statements = [statement.split() for statement in match.group(2).split(";")]
    statements = [words for words in statements if words]
    if len(statements) != int(match.group(1)):
        raise ReadError(f"{path}: {name} declares {match.group(1)} entries but holds {len(statements)}")
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise ReadError(f"{path}: cannot read {name} entry '{' '.join(words[:6])}'")
    return statements


def connections(words):
    terminals = []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        if end - index < 3:
            raise ReadError(f"cannot read connection of net {words[1]}")
        terminals.append((words[index + 1], words[index + 2]))
        index = end + 1
    return terminals


class Design:
    def __init__(self, path):
        self.path = path
        try:
            raw = open(path, "rb").read()
        except OSError as error:
            raise ReadError(f"cannot read DEF {path}: {error}")
        self.digest = hashlib.sha256(raw).hexdigest()
        text = strip_comments(raw.decode("utf-8", "replace"))

        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise ReadError(f"{path}: no UNITS DISTANCE MICRONS")
        self.units = float(units.group(1))
        area = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1)) if area else []
        if len(points) < 2:
            raise ReadError(f"{path}: no DIEAREA")
        xs = [int(x) / self.units for x, _ in points]
        ys = [int(y) / self.units for _, y in points]
        self.die = (min(xs), min(ys), max(xs), max(ys))

        self.components = {}
        for words in section(text, "COMPONENTS", path):
            if len(words) < 3:
                raise ReadError(f"{path}: component {words[1]} has no master")
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    try:
                        place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units,
                                 words[index + 5])
                    except (IndexError, ValueError):
                        raise ReadError(f"{path}: cannot read the placement of {words[1]}")
            self.components[words[1]] = (words[2], place)

        self.ports = {}
        for words in section(text, "PINS", path):
            if "NET" not in words:
                raise ReadError(f"{path}: port {words[1]} names no net")
            self.ports[words[1]] = words[words.index("NET") + 1]

        # explicit terminals win over the wildcard ones of a special net
        self.terminals = {}
        self.wildcards = {}
        self.members = {}
        self.pins_of = {}
        for name in ("SPECIALNETS", "NETS"):
            for words in section(text, name, path):
                net = words[1]
                for component, pin in connections(words):
                    self.members.setdefault(net, set()).add((component, pin))
                    if component == "*":
                        self.wildcards.setdefault(pin, set()).add(net)
                    elif component != "PIN":
                        if component not in self.components:
                            raise ReadError(f"{path}: net {net} names unknown component {component}")
                        self.terminals.setdefault((component, pin), set()).add(net)
                        self.pins_of.setdefault(component, set()).add(pin)
                self.members.setdefault(net, set())

    def nets_of(self, component, pin):
        return self.terminals.get((component, pin)) or self.wildcards.get(pin, set())

    def port_of(self, net):
        for component, pin in self.members.get(net, ()):
            if component == "PIN":
                return pin
        for port, port_net in self.ports.items():
            if port_net == net:
                return port
        return None


def place_rect(rect, macro, place):
    x, y, orient = place
    if orient not in ORIENTATIONS:
        raise ReadError(f"unknown orientation {orient}")
    transform = ORIENTATIONS[orient]
    width, height = macro.size
    corners = [transform(px, py) for px in (0, width) for py in (0, height)]
    shift_x = x - min(px for px, _ in corners)
    shift_y = y - min(py for _, py in corners)
    points = [transform(rect[0], rect[1]), transform(rect[2], rect[3])]
    return (min(px for px, _ in points) + shift_x, min(py for _, py in points) + shift_y,
            max(px for px, _ in points) + shift_x, max(py for _, py in points) + shift_y)


def touches(first, second):
    overlap_x = min(first[2], second[2]) - max(first[0], second[0])
    overlap_y = min(first[3], second[3]) - max(first[1], second[1])
    return overlap_x >= 0 and overlap_y >= 0 and max(overlap_x, overlap_y) > 0


class Pad:
    def __init__(self, instance, macro):
        self.instance = instance
        self.macro = macro
        self.name = None
        self.side = None
        self.order = None
        self.number = None
        self.direction = None
        self.drive = None
        self.domain = None
        self.center = None
        self.along = None

    def label(self):
        return f"{self.name or '?'} ({self.instance})"


# the kit draws the bond side of every pad cell at y = 0
def bond_pin(macro, layer):
    found = []
    for pin in macro.pins.values():
        for shape_layer, rect in pin.shapes:
            if shape_layer == layer and rect[1] == 0.0:
                found.append((pin, rect))
                break
    if len(found) != 1:
        raise ReadError(f"{macro.name}: {len(found)} pins on {layer} at the bond side, expected exactly one")
    return found[0]


def trace_core(design, net, core, passed=()):
    ports = set()
    for component, pin in design.members.get(net, ()):
        if component == core:
            ports.add(pin)
    if ports or len(passed) >= 2:
        return ports
    for component, pin in design.members.get(net, ()):
        if component in ("PIN", "*", core) or component in passed:
            continue
        if component.startswith("u_pad_") or component.startswith("IO_BOND_"):
            continue
        for other_pin in design.pins_of.get(component, ()):
            if other_pin == pin:
                continue
            for other_net in design.terminals[(component, other_pin)]:
                if other_net != net:
                    ports |= trace_core(design, other_net, core, passed + (component,))
    return ports


def nearest_side(box, die):
    distances = {
        "west": box[0] - die[0],
        "south": box[1] - die[1],
        "east": die[2] - box[2],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def facing_side(strip, box):
    distances = {
        "west": strip[0] - box[0],
        "south": strip[1] - box[1],
        "east": box[2] - strip[2],
        "north": box[3] - strip[3],
    }
    return min(distances, key=distances.get)


def build_pads(design, macros, bondpads, layer, core, failures):
    die = design.die
    pads = []
    for instance, (master, place) in sorted(design.components.items()):
        macro = macros.get(master)
        if macro is None:
            if master.startswith("sg13g2_IOPad"):
                raise ReadError(f"{instance}: pad cell {master} is not in the pad library")
            continue
        if macro.kind[:1] != ["PAD"] or "SPACER" in macro.kind:
            continue
        if place is None:
            raise ReadError(f"{instance}: pad cell {master} is not placed")
        kind = macro.kind[1] if len(macro.kind) > 1 else None
        if kind not in DIRECTIONS:
            raise ReadError(f"{instance}: cannot classify pad cell {master} of CLASS {' '.join(macro.kind)}")

        pad = Pad(instance, macro)
        pad.direction = DIRECTIONS[kind]
        pin, rect = bond_pin(macro, layer)
        strip = place_rect(rect, macro, place)
        box = place_rect((0.0, 0.0) + macro.size, macro, place)
        pad.side = nearest_side(box, die)
        pads.append(pad)

        nets = design.nets_of(instance, pin.name)
        if len(nets) != 1:
            failures.append(f"{instance}: bond pin {pin.name} is on {len(nets)} nets")
        net = next(iter(nets), None)

        if kind == "POWER":
            if pin.name not in RAILS:
                raise ReadError(f"{instance}: cannot classify supply cell {master} with bond pin {pin.name}")
            pad.name = net
            pad.drive = "supply"
            pad.domain = f"{'core' if pin.name in CORE_RAILS else 'I/O'} ({RAILS[pin.name]})"
            if net != RAILS[pin.name]:
                failures.append(f"{pad.label()}: bond pin {pin.name} of {master} is on net {net}, "
                                f"expected {RAILS[pin.name]}")
        else:
            pad.name = design.port_of(net) if net else None
            drive = re.search(r"(\d+)mA$", master)
            if pad.direction == "in":
                pad.drive = "input"
            elif drive:
                pad.drive = f"{drive.group(1)} mA"
            else:
                raise ReadError(f"{instance}: cannot read the drive of {master}")
            if net and pad.name is None:
                failures.append(f"{instance}: bond net {net} is no port of the chip")

        # rails and core pins
        rails = {}
        for rail, rail_net in RAILS.items():
            if rail == pin.name:
                continue
            if rail not in macro.pins:
                raise ReadError(f"{instance}: {master} has no {rail} pin")
            found = design.nets_of(instance, rail)
            if found != {rail_net}:
                failures.append(f"{pad.label()}: pin {rail} is on {sorted(found) or 'no net'}, expected {rail_net}")
            rails[rail] = next(iter(found), "?")
        if kind != "POWER":
            pad.domain = f"I/O ({rails['iovdd']})"
            for core_pin in macro.pins.values():
                if core_pin is pin or core_pin.use not in (None, "SIGNAL"):
                    continue
                core_nets = design.nets_of(instance, core_pin.name)
                if not core_nets:
                    failures.append(f"{pad.label()}: core pin {core_pin.name} is unconnected")
                    continue
                reached = set()
                for core_net in core_nets:
                    reached |= trace_core(design, core_net, core)
                if not reached:
                    failures.append(f"{pad.label()}: core pin {core_pin.name} does not reach {core}")
                elif reached != {pad.name}:
                    failures.append(f"{pad.label()}: core pin {core_pin.name} reaches {core} "
                                    f"{', '.join(sorted(reached))}")

        # bond pad on the pin
        found = []
        for other, (other_master, other_place) in design.components.items():
            if other_master in bondpads and other_place is not None:
                bond_macro = bondpads[other_master]
                for bond_macro_pin in bond_macro.pins.values():
                    for shape_layer, bond_rect in bond_macro_pin.shapes:
                        if shape_layer == layer:
                            placed = place_rect(bond_rect, bond_macro, other_place)
                            if touches(placed, strip):
                                found.append((other, bond_macro_pin.name, placed))
        if len(found) != 1:
            failures.append(f"{pad.label()}: {len(found)} bond pads on its pad pin, expected one")
            bond = strip
        else:
            other, other_pin, bond = found[0]
            if net is not None and (other, other_pin) not in design.members.get(net, ()):
                failures.append(f"{pad.label()}: bond pad {other} is not on net {net}")
        pad.center = ((bond[0] + bond[2]) / 2 - die[0], (bond[1] + bond[3]) / 2 - die[1])

        facing = facing_side(strip, box)
        if facing != pad.side:
            failures.append(f"{pad.label()}: stands on the {pad.side} side but its bond pin faces {facing}")
        pad.along = {"west": -pad.center[1], "south": pad.center[0],
                     "east": pad.center[1], "north": -pad.center[0]}[pad.side]

    # pads count counter-clockwise from the north end of the west side
    ordered = []
    for side in SIDES:
        members = sorted((pad for pad in pads if pad.side == side), key=lambda pad: pad.along)
        for index, pad in enumerate(members, 1):
            pad.order = index
            ordered.append(pad)
    for number, pad in enumerate(ordered, 1):
        pad.number = number
    return ordered


def check_plan(pads, failures):
    if len(pads) != PAD_COUNT:
        failures.append(f"ring holds {len(pads)} pads, expected {PAD_COUNT}")

    signals = [pad for pad in pads if pad.direction != "supply"]
    placed = {}
    for pad in signals:
        placed.setdefault(pad.name, []).append(pad)
    expected = set()
    for group, side, names in SIGNAL_GROUPS:
        for name in names:
            expected.add(name)
            found = placed.get(name, [])
            if len(found) != 1:
                failures.append(f"{name} ({group}): {len(found)} pads, expected one")
                continue
            pad = found[0]
            if pad.side != side:
                failures.append(f"{name} ({group}): pad {pad.number} on the {pad.side} side, expected {side}")
            direction = "out" if name.split("[")[0] in OUTPUTS else "in"
            if pad.direction != direction:
                failures.append(f"{name}: pad {pad.number} is an {pad.direction} cell ({pad.macro.name}), "
                                f"expected {direction}")
    for name, found in placed.items():
        if name is not None and name not in expected:
            for pad in found:
                failures.append(f"{pad.label()}: pad {pad.number} carries no signal of the plan")

    supplies = [pad for pad in pads if pad.direction == "supply"]
    for net, count in SUPPLY_COUNTS.items():
        found = sum(1 for pad in supplies if pad.name == net)
        if found != count:
            failures.append(f"{found} {net} pads, expected {count}")
    for side in SIDES:
        members = [pad for pad in supplies if pad.side == side]
        for net, (low, high) in SIDE_SUPPLIES.items():
            found = sum(1 for pad in members if pad.name == net)
            if not low <= found <= high:
                expect = f"{low} or {high}" if low != high else f"{low}"
                failures.append(f"{side} side: {found} {net} pads, expected {expect}")
        core = [pad.name for pad in members if pad.name in ("VDD", "VSS")]
        if len(core) != 3 or any(first == second for first, second in zip(core, core[1:])):
            failures.append(f"{side} side: core pads {' '.join(core) or 'none'}, expected three alternating")


COLUMNS = [
    ("Pad", "number"), ("Side", "side"), ("Order", "order"), ("Name", "name"), ("Cell", "cell"),
    ("Dir", "direction"), ("Drive", "drive"), ("Domain", "domain"), ("X (um)", "x"), ("Y (um)", "y"),
]


def rows(pads, digits):
    for pad in pads:
        yield {
            "number": str(pad.number), "side": pad.side, "order": str(pad.order), "name": pad.name or "?",
            "cell": pad.macro.name, "instance": pad.instance, "direction": pad.direction, "drive": pad.drive,
            "domain": pad.domain, "x": f"{pad.center[0]:.{digits}f}", "y": f"{pad.center[1]:.{digits}f}",
        }


def write_csv(path, pads):
    fields = ["number", "side", "order", "name", "cell", "instance", "direction", "drive", "domain", "x_um", "y_um"]
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(fields)
        for row in rows(pads, 3):
            writer.writerow([row[field.replace("_um", "")] for field in fields])


def write_rst(path, pads, design):
    table = [[title for title, _ in COLUMNS]] + [[row[key] for _, key in COLUMNS] for row in rows(pads, 1)]
    widths = [max(len(line[index]) for line in table) for index in range(len(COLUMNS))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    die = design.die
    intro = (
        f"This list is generated by scripts/pad_list.py from the chip's final DEF, {design.path} "
        f"(SHA-256 {design.digest[:12]}), and should not be edited by hand. Pads are numbered "
        "counter-clockwise from the north end of the west side, and each side is listed in that "
        "direction. X and Y give the center of the bond pad in micrometers from the lower-left "
        f"corner of the die, which is {die[2] - die[0]:,.0f} by {die[3] - die[1]:,.0f} um."
    )
    lines = ["Pad list", "========", "", textwrap.fill(intro, 76), "", rule, line(table[0]), rule]
    lines += [line(cells) for cells in table[1:]]
    lines.append(rule)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--io-lef", required=True)
    parser.add_argument("--bondpad-lef", required=True)
    parser.add_argument("--bond-layer", default="TopMetal2")
    parser.add_argument("--core", default="u_core")
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    args = parser.parse_args()

    macros = {}
    read_lef(args.io_lef, macros)
    bondpads = {}
    read_lef(args.bondpad_lef, bondpads)
    if not bondpads:
        raise ReadError(f"{args.bondpad_lef} holds no bond pad")
    design = Design(args.def_file)
    if args.core not in design.components:
        raise ReadError(f"{args.def_file}: no core instance {args.core}")

    failures = []
    pads = build_pads(design, macros, bondpads, args.bond_layer, args.core, failures)
    check_plan(pads, failures)

    if args.csv:
        write_csv(args.csv, pads)
    for failure in failures:
        print(f"FAIL {failure}")
    signals = sum(1 for pad in pads if pad.direction != "supply")
    print(f"pad_list: {args.def_file}: {len(pads)} pads ({signals} signal, {len(pads) - signals} supply), "
          f"{len(failures)} mismatches against the pad plan")
    if failures:
        return 1
    if args.rst:
        write_rst(args.rst, pads, design)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReadError as error:
        print(f"pad_list: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("pad_list: crashed, so nothing was checked", file=sys.stderr)
        sys.exit(2)

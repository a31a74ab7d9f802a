"""Reader of the flat structural netlist that the layout flow writes."""
import os
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parents[2]
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
SRAM_MODELS = KIT / "sg13g2_sram/verilog"

# latest stage first
STAGES = ["build/vimba_core/final.v"] + [f"build/vimba_core/{stage}/{stage}.v" for stage in (
    "final", "fill", "route_detail", "route", "route_global", "cts", "place_detail", "place_global")]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def default_netlist():
    for stage in STAGES:
        path = ROOT / stage
        if path.exists():
            return path
    raise FileNotFoundError("no netlist of the core flow exists; run the flow to global placement first")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "number", number
        else:
            yield "symbol", symbol


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    """Instances with their pin nets, bit by bit; a net is named as written, a
    bit of a vector port as name[index], a constant as 1'b0 or 1'b1."""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self.parse(self.path.read_text())

    def parse(self, text):
        stream = list(tokens(text))
        position = 0

        def take():
            nonlocal position
            position += 1
            return stream[position - 1]

        def peek():
            return stream[position][1] if position < len(stream) else None

        def expression():
            kind, word = take()
            if word == "{":
                bits = []
                while True:
                    bits += expression()
                    if take()[1] == "}":
                        return bits
            if kind == "const":
                return constant_bits(word)
            if peek() == "[":
                take()
                high = int(take()[1])
                low = high
                if peek() == ":":
                    take()
                    low = int(take()[1])
                take()
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            if word in self.vectors:
                high, low = self.vectors[word]
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            return [word]

        while position < len(stream):
            kind, word = take()
            if word in ("module", "endmodule"):
                if word == "module":
                    self.name = take()[1]
                    while take()[1] != ";":
                        pass
                continue
            if word in ("input", "output", "inout", "wire"):
                vector = None
                if peek() == "[":
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    vector = (high, low)
                while True:
                    name = take()[1]
                    if vector:
                        self.vectors[name] = vector
                    if word != "wire":
                        if vector:
                            step = -1 if vector[0] >= vector[1] else 1
                            for index in range(vector[0], vector[1] + step, step):
                                self.ports[f"{name}[{index}]"] = word
                        else:
                            self.ports[name] = word
                    if take()[1] == ";":
                        break
                continue
            if word == "assign":
                left = expression()
                take()
                right = expression()
                take()
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            cell = word
            name = take()[1]
            take()
            pins = {}
            while peek() != ")":
                take()
                pin = take()[1]
                take()
                bits = [] if peek() == ")" else expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - offset}]"] = bit
                if peek() == ",":
                    take()
            take()
            take()
            self.instances[name] = (cell, pins)

    def count(self, pattern):
        expression = re.compile(pattern)
        return sum(1 for cell, _ in self.instances.values() if expression.match(cell))


def cell_outputs(paths=(CELL_MODELS,)):
    """Output pin names of every cell model, bit by bit for buses."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s*(\[(\d+):(\d+)\])?\s*([^;]*);", module[2]):
                for name in re.split(r"\s*,\s*", declaration[4].strip()):
                    if declaration[1]:
                        high, low = int(declaration[2]), int(declaration[3])
                        names.update(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
                    else:
                        names.add(name)
            outputs[module[1]] = names
    return outputs

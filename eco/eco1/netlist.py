import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def plain(name):
    # an escaped name keeps its brackets escaped, as the database writes them
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.widths = {}

    def bits(self, name, low=None, high=None):
        if name in self.widths and low is None:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if low is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


def read_netlist(path, top=None):
    stream = list(tokens(Path(path).read_text()))
    netlist = Netlist()
    position = 0

    def expression():
        nonlocal position
        token = stream[position]
        if token == "{":
            position += 1
            result = []
            while stream[position] != "}":
                result.extend(expression())
                if stream[position] == ",":
                    position += 1
            position += 1
            return result
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = plain(token)
        position += 1
        if position < len(stream) and stream[position] == "[":
            high = int(stream[position + 1])
            if stream[position + 2] == ":":
                low = int(stream[position + 3])
                position += 5
                return netlist.bits(name, low, high)
            position += 3
            return [f"{name}[{high}]"]
        return netlist.bits(name)

    while position < len(stream):
        token = stream[position]
        if token == "module":
            position += 2
            while stream[position] != ";":
                position += 1
            position += 1
            continue
        if token in ("input", "output", "wire", "inout"):
            position += 1
            span = None
            if stream[position] == "[":
                span = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            while True:
                name = plain(stream[position])
                if span:
                    netlist.widths[name] = span
                if token == "input":
                    netlist.inputs.extend(netlist.bits(name))
                elif token == "output":
                    netlist.outputs.extend(netlist.bits(name))
                position += 1
                if stream[position] == ",":
                    position += 1
                    continue
                break
            position += 1
            continue
        if token == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                netlist.instances[f"assign:{target}"] = ("assign", {"A": source, "X": target})
            continue
        if token == "endmodule":
            position += 1
            continue
        master = token
        name = plain(stream[position + 1])
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            pin = stream[position + 1]
            position += 3
            if stream[position] == ")":
                pins[pin] = []
            else:
                pins[pin] = expression()
            position += 1
        position += 2
        connections = {}
        for pin, bits in pins.items():
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
        netlist.instances[name] = (master, connections)
    return netlist

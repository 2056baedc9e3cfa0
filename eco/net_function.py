import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

# random simulation of gate netlists, with register outputs, macro outputs and input ports as free leaves;
# in each block of bits a leaf is biased to ones or zeros by its own draw, and the bits of one input bus by one
# draw, so that a wide decode (an address compare) meets the single bits around it at either value
BLOCK = 512
BLOCKS = 64
# a block's bits are at 1 with probability 2^-depth, or at 0 with that probability when negative
DEPTHS = [1, 1, 1, 1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 8, -8]
WIDTH = BLOCK * BLOCKS
ONES = (1 << WIDTH) - 1

# held at their functional values
FIXED_INPUTS = {"scan_en": 0, "scan_mode": 0}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def read_functions(liberty):
    text = Path(liberty).read_text()
    cells = {}
    for match in re.finditer(r"\n  cell \(\"?(\w+)\"?\) \{", text):
        start = match.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        inputs, outputs = [], {}
        for pin in re.finditer(r"\n    pin \(\"?(\w+)\"?\) \{(.*?)\n    \}", body, re.S):
            name, pin_body = pin.group(1), pin.group(2)
            direction = re.search(r"direction : \"?(\w+)\"?", pin_body).group(1)
            function = re.search(r"\n      function : \"([^\"]*)\"", pin_body)
            if direction == "input":
                inputs.append(name)
            elif direction == "output":
                outputs[name] = function.group(1) if function else None
        sequential = bool(re.search(r"\n    (ff|latch|statetable) ", body)) or "clock_gating_integrated_cell" in body
        compiled = {}
        if not sequential:
            for pin, function in outputs.items():
                if function:
                    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                    compiled[pin] = compile(re.sub(r"\b1\b", "ONES", expression), function, "eval")
        cells[match.group(1)] = {"inputs": inputs, "outputs": outputs, "sequential": sequential, "compiled": compiled}
    return cells


def plain(name):
    # an escaped name keeps its brackets escaped, as the database writes them
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.widths = {}
        self.read(path)

    def bits(self, name, low=None, high=None):
        if name in self.widths and low is None:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if low is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        stream = [match.group(0) for match in TOKEN.finditer(text)]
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
                width, value = token.split("'")
                number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]])
                return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
            name = plain(token)
            position += 1
            if position < len(stream) and stream[position] == "[":
                high = int(stream[position + 1])
                if stream[position + 2] == ":":
                    low = int(stream[position + 3])
                    position += 5
                    return self.bits(name, low, high)
                position += 3
                return [f"{name}[{high}]"]
            return self.bits(name)

        while position < len(stream):
            token = stream[position]
            if token == "module":
                while stream[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "wire", "inout"):
                position += 1
                span = None
                if stream[position] == "[":
                    span = (int(stream[position + 1]), int(stream[position + 3]))
                    position += 5
                while True:
                    name = plain(stream[position])
                    if span:
                        self.widths[name] = span
                    if token == "input":
                        self.inputs.extend(self.bits(name))
                    elif token == "output":
                        self.outputs.extend(self.bits(name))
                    position += 1
                    if stream[position] != ",":
                        break
                    position += 1
                position += 1
            elif token == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                for target, source in zip(left, right):
                    self.instances[f"assign:{target}"] = ("assign", {"A": source, "X": target})
            elif token == "endmodule":
                position += 1
            else:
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
                    pins[pin] = [] if stream[position] == ")" else expression()
                    position += 1
                position += 2
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    elif bits:
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = bit
                self.instances[name] = (master, connections)


def leaf_value(name):
    group = re.sub(r"\\?\[\d+\\?\]$", "", name) if name.startswith("input:") else name
    bits = random.Random(hashlib.sha256(name.encode()).digest())
    biases = random.Random(hashlib.sha256(group.encode()).digest())
    value = 0
    for index in range(BLOCKS):
        depth = DEPTHS[index] if index < len(DEPTHS) else biases.choice(DEPTHS)
        block = (1 << BLOCK) - 1
        for _ in range(abs(depth)):
            block &= bits.getrandbits(BLOCK)
        if depth < 0:
            block ^= (1 << BLOCK) - 1
        value |= block << (index * BLOCK)
    return value


class Design:
    # a register is a leaf keyed by its name, or by the name of the register that it stands for (pairs)
    def __init__(self, path, cells, pairs=None):
        self.netlist = Netlist(path)
        self.cells = cells
        self.pairs = pairs or {}
        self.driver = {}
        for name, (master, pins) in self.netlist.instances.items():
            for pin, net in pins.items():
                if pin in self.output_pins(master, pins):
                    self.driver[net] = (name, pin)
        self.values = {}

    def output_pins(self, master, pins):
        if master == "assign":
            return {"X"}
        if master in self.cells:
            return set(self.cells[master]["outputs"])
        return {pin for pin in pins if pin.startswith(("A_DOUT", "B_DOUT"))}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def is_leaf(self, instance):
        master = self.master(instance)
        if master == "assign":
            return False
        return master not in self.cells or self.cells[master]["sequential"]

    def registers(self):
        return [name for name, (master, _) in self.netlist.instances.items()
                if master in self.cells and self.cells[master]["sequential"] and "Q" in self.cells[master]["outputs"]]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = ONES if current == "1'b1" else 0
            elif current not in self.driver:
                base = current.split("[")[0]
                if base in FIXED_INPUTS:
                    self.values[current] = ONES if FIXED_INPUTS[base] else 0
                else:
                    self.values[current] = leaf_value("input:" + current)
            else:
                instance, pin = self.driver[current]
                if self.is_leaf(instance):
                    self.values[current] = leaf_value(f"register:{self.pairs.get(instance, instance)}/{pin}")
                else:
                    master, pins = self.netlist.instances[instance]
                    inputs = ["A"] if master == "assign" else self.cells[master]["inputs"]
                    missing = [pins[name] for name in inputs if pins.get(name) is not None and pins[name] not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    if master == "assign":
                        self.values[current] = self.values[pins["A"]]
                    else:
                        scope = {name: self.values[pins[name]] for name in inputs}
                        scope["ONES"] = ONES
                        self.values[current] = eval(self.cells[master]["compiled"][pin], {}, scope) & ONES
            stack.pop()
        return self.values[net]

    def leaf(self, name):
        # an input port or a named net, else the output of the register of that name (its synthesis suffix left off)
        for candidate in (name, escaped(name)):
            if candidate in self.netlist.inputs or candidate in self.driver:
                return self.value(candidate)
        for instance in self.registers():
            if instance.split("$")[0] in (name, escaped(name)):
                return self.value(self.netlist.instances[instance][1]["Q"])
        sys.exit(f"{name} is neither an input port, a net nor a register of the netlist")


NAME = re.compile(r"[A-Za-z_][\w.$]*(\[\d+\])?")


def evaluate(design, text):
    # a boolean expression over input ports and register outputs: ! & | ^ and parentheses
    names = []

    def variable(match):
        names.append(match.group(0))
        return f"v{len(names) - 1}"

    expression = NAME.sub(variable, text).replace("!", "~")
    scope = {f"v{index}": design.leaf(name) for index, name in enumerate(names)}
    return eval(expression, {}, scope) & ONES


def find(arguments, cells):
    # each function's nets in the layout, equal or inverted, drivers first and buffer outputs after
    design = Design(arguments.netlist, cells)
    wanted = {}
    for function in arguments.function:
        value = evaluate(design, function)
        if value in (0, ONES):
            sys.exit(f"function {function} is constant under random simulation")
        wanted[value] = (function, "equal")
        wanted[value ^ ONES] = (function, "inverted")
    found = {function: [] for function in arguments.function}
    for net, (instance, _) in design.driver.items():
        master = design.master(instance)
        if design.is_leaf(instance) or master.startswith(("sg13g2_slgcp", "sg13g2_tie")):
            continue
        value = design.value(net)
        if value in wanted:
            function, sense = wanted[value]
            buffered = master == "assign" or master.startswith(("sg13g2_buf", "sg13g2_dlygate"))
            found[function].append((sense != "equal", buffered, net, sense))
    for function in arguments.function:
        for _, _, net, sense in sorted(found[function]):
            print(f"{sense} {{{net}}} {{{function}}}")


def endpoints(design):
    # every data input of a register, clock gate or macro, and every output port but the scan outputs
    found = {}
    for name, (master, pins) in design.netlist.instances.items():
        if master == "assign" or not design.is_leaf(name):
            continue
        key = design.pairs.get(name, name)
        for pin, net in pins.items():
            if pin in design.output_pins(master, pins) or pin in ("CLK", "SCD", "SCE", "A_CLK", "B_CLK", "RESET_B"):
                continue
            found[(key, pin)] = net
    for port in design.netlist.outputs:
        if not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


def compare(arguments, cells):
    # every endpoint of the patched netlist against the edited layout's; spare flip-flops that stand for no
    # register are left out, as their data inputs are tied
    pairs = {}
    for pair in arguments.pair:
        spare, register = pair.split("=", 1)
        pairs[escaped(spare)] = escaped(register)
        pairs[spare] = escaped(register)
    layout = Design(arguments.netlist, cells, pairs)
    patched = Design(arguments.patched, cells)
    layout_points = endpoints(layout)
    patched_points = endpoints(patched)
    failures = 0
    compared = 0
    for key, net in sorted(patched_points.items()):
        if key not in layout_points:
            print(f"missing {key[0]}/{key[1]}: no counterpart in the layout")
            failures += 1
            continue
        compared += 1
        if patched.value(net) != layout.value(layout_points[key]):
            print(f"differs {key[0]}/{key[1]}")
            failures += 1
    for key in layout_points:
        if key not in patched_points and not key[0].startswith(arguments.spare_prefix):
            print(f"extra {key[0]}/{key[1]}: no counterpart in the patched netlist")
            failures += 1
    print(f"{compared} endpoints compared, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    commands = parser.add_subparsers(dest="command", required=True)
    finder = commands.add_parser("find", help="nets of the layout that carry each function")
    finder.add_argument("function", nargs="+")
    comparer = commands.add_parser("compare", help="the layout's endpoints against the patched netlist's")
    comparer.add_argument("--patched", required=True)
    comparer.add_argument("--pair", action="append", default=[], help="SPARE=REGISTER: a spare flip-flop that holds a new register")
    comparer.add_argument("--spare-prefix", default="spare_")
    arguments = parser.parse_args()
    cells = read_functions(arguments.liberty)
    if arguments.command == "find":
        find(arguments, cells)
        return 0
    return compare(arguments, cells)


if __name__ == "__main__":
    sys.exit(main())

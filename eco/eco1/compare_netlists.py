import argparse
import hashlib
import random
import sys
from pathlib import Path

from cells import compile_function, read_functions
from netlist import read_netlist

# random simulation with leaf bits biased in blocks, so that a wide decode (an address compare, a reset
# condition) is hit as often as a plain product term; nets of equal signature are taken as equal, and
# sign-off's equivalence check then proves the patched layout against the patched netlist
BLOCK = 512
# each block has its bits at 1 with probability 2^-depth, or at 0 with that probability when negative
DEPTHS = [1, 1, 1, 1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 8, -8]
WIDTH = BLOCK * len(DEPTHS)
ONES = (1 << WIDTH) - 1

# held at their functional values
FIXED_INPUTS = {"scan_en": 0, "scan_mode": 0}


def leaf_value(name):
    generator = random.Random(hashlib.sha256(name.encode()).digest())
    value = 0
    for index, depth in enumerate(DEPTHS):
        block = (1 << BLOCK) - 1
        for _ in range(abs(depth)):
            block &= generator.getrandbits(BLOCK)
        if depth < 0:
            block ^= (1 << BLOCK) - 1
        value |= block << (index * BLOCK)
    return value


class Design:
    def __init__(self, path, cells):
        self.netlist = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.netlist.instances.items():
            outputs = self.output_pins(master, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def output_pins(self, master, pins):
        if master == "assign":
            return {"X"}
        if master in self.cells:
            return set(self.cells[master]["outputs"])
        return {pin for pin in pins if pin.startswith("A_DOUT")}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def is_leaf(self, instance):
        master = self.master(instance)
        if master == "assign":
            return False
        return master not in self.cells or self.cells[master]["sequential"]

    def is_buffer(self, instance):
        master = self.master(instance)
        return master == "assign" or master.startswith(("sg13g2_buf", "sg13g2_dlygate"))

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = ONES if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                base = current.split("[")[0]
                if base in FIXED_INPUTS:
                    self.values[current] = ONES if FIXED_INPUTS[base] else 0
                else:
                    self.values[current] = leaf_value("input:" + current)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if self.is_leaf(instance):
                value = leaf_value(f"register:{instance}/{pin}")
                if pin == "Q_N":
                    value = leaf_value(f"register:{instance}/Q") ^ ONES
                self.values[current] = value
                stack.pop()
                continue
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

    def root(self, net):
        # through buffers and delay cells to the net of the first other driver
        while net in self.driver:
            instance, _ = self.driver[net]
            if not self.is_buffer(instance):
                break
            net = self.netlist.instances[instance][1]["A"]
        return net


def endpoints(design):
    # every data input of a register, clock gate or macro, and every output port; the scan outputs show
    # the chains' last flip-flops in the layout and are tied low in the synthesized netlist
    found = {}
    for name, (master, pins) in design.netlist.instances.items():
        if master == "assign" or not design.is_leaf(name):
            continue
        for pin, net in pins.items():
            if pin in design.output_pins(master, pins) or pin in ("CLK", "SCD", "SCE", "A_CLK", "B_CLK"):
                continue
            found[(name, pin)] = net
    for port in design.netlist.outputs:
        if not port.startswith("scan_out"):
            found[("port", port)] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--released", required=True, help="netlist of the routed release database")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    arguments = parser.parse_args()

    cells = read_functions(arguments.liberty)
    for cell in cells.values():
        cell["compiled"] = {pin: compile_function(text) for pin, text in cell["outputs"].items()
                            if text and not cell["sequential"]}
    released = Design(arguments.released, cells)
    patched = Design(arguments.patched, cells)

    # signatures of the released layout, each with the nets that carry it
    carriers = {}
    for net in released.driver:
        instance, _ = released.driver[net]
        if released.master(instance).startswith("sg13g2_slgcp"):
            continue
        carriers.setdefault(released.value(net), []).append(net)
    constant_nets = {0: [], ONES: []}
    for net in released.driver:
        instance, _ = released.driver[net]
        master = released.master(instance)
        if master.startswith("sg13g2_tiehi"):
            constant_nets[ONES].append(net)
        elif master.startswith("sg13g2_tielo"):
            constant_nets[0].append(net)

    def released_nets(net):
        # the released nets equal to a patched net, root first, or None; a constant matches only a tie cell,
        # since a rare decode can look constant to random patterns; an input port is taken behind its buffer
        value = patched.value(net)
        if value in (0, ONES):
            instance = patched.driver.get(net, (None,))[0]
            tied = instance is not None and patched.master(instance).startswith("sg13g2_tie")
            return constant_nets[value] if tied and constant_nets[value] else None
        nets = carriers.get(value)
        if not nets:
            return None
        outputs = set(released.netlist.outputs)
        driven = [candidate for candidate in nets if candidate in released.driver and candidate not in outputs]
        nets = driven or nets
        roots = {released.root(candidate) for candidate in nets}
        return sorted(nets, key=lambda candidate: (candidate not in roots, candidate))

    released_endpoints = endpoints(released)
    patched_endpoints = endpoints(patched)
    new_registers = sorted({name for name, _ in patched_endpoints if name != "port"
                            and name not in released.netlist.instances})
    changed = []
    for key, net in sorted(patched_endpoints.items()):
        name, pin = key
        if name in new_registers:
            continue
        if key not in released_endpoints:
            sys.exit(f"endpoint {name}/{pin} of the patched netlist has no counterpart in the layout")
        if patched.value(net) != released.value(released_endpoints[key]):
            changed.append(key)
    for key in released_endpoints:
        if key[0] != "port" and key[0] not in patched.netlist.instances:
            sys.exit(f"register or macro {key[0]} of the layout is gone from the patched netlist")

    # copy the cones that differ, cut at nets equal in both
    copied = {}
    new_nets = {}
    cut_nets = {}

    def net_for(net):
        if net in new_nets or net in cut_nets:
            return new_nets.get(net) or cut_nets[net]
        instance = patched.driver.get(net, (None,))[0]
        if instance is not None and instance in new_registers:
            new_nets[net] = f"{arguments.prefix}net{len(new_nets)}"
            return new_nets[net]
        match = released_nets(net)
        if match is not None:
            cut_nets[net] = ("cut", match)
            return cut_nets[net]
        if instance is None:
            sys.exit(f"net {net} of the patched netlist has no driver and no equal in the layout")
        new_nets[net] = f"{arguments.prefix}net{len(new_nets)}"
        copy_cell(instance)
        return new_nets[net]

    def copy_cell(instance):
        if instance in copied:
            return
        master, pins = patched.netlist.instances[instance]
        copied[instance] = None
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in patched.output_pins(master, pins):
                if net not in new_nets:
                    new_nets[net] = f"{arguments.prefix}net{len(new_nets)}"
                connections[pin] = new_nets[net]
            elif pin == "CLK":
                connections[pin] = ("clock", released.root(net_for_clock(net)))
            elif pin == "RESET_B":
                source = net_for(net)
                if not isinstance(source, tuple):
                    sys.exit(f"reset of {instance} is not a reset of the layout")
                connections[pin] = ("reset", source[1])
            else:
                connections[pin] = net_for(net)
        copied[instance] = (master, connections)

    def net_for_clock(net):
        root = patched.root(net)
        if root in released.driver or root in released.netlist.inputs:
            return root
        sys.exit(f"clock net {root} of the patched netlist is not in the layout")

    for name in new_registers:
        copy_cell(name)
    rewired = []
    for name, pin in changed:
        net = patched_endpoints[(name, pin)]
        if name == "port":
            sys.exit(f"output port {pin} changed, which the layout cannot take without a pin change")
        driver = patched.driver.get(net, (None,))[0]
        source = net_for(net)
        rewired.append((name, pin, released_endpoints[(name, pin)], source))

    # cells of the layout left without loads once the changed endpoints are rewired; a cut net that the new
    # logic needs keeps its driver when no equal net survives
    def sweep(needed):
        loads = {net: list(pins) for net, pins in released.loads.items()}
        for name, pin, old_net, _ in rewired:
            loads[old_net].remove((name, pin))
        dead = []
        queue = [old_net for _, _, old_net, _ in rewired]
        while queue:
            net = queue.pop()
            if loads.get(net) or net in needed or net not in released.driver or net in released.netlist.outputs:
                continue
            instance, _ = released.driver[net]
            if released.is_leaf(instance) or instance in dead:
                continue
            master, pins = released.netlist.instances[instance]
            if any(loads.get(out) or out in needed for pin, out in pins.items() if pin in released.output_pins(master, pins)):
                continue
            dead.append(instance)
            for pin, source in pins.items():
                if pin not in released.output_pins(master, pins):
                    loads[source].remove((instance, pin))
                    queue.append(source)
        return dead

    needed = set()
    while True:
        dead = sweep(needed)
        dead_set = set(dead)
        lost = [candidates for _, candidates in cut_nets.values()
                if all(released.driver.get(net, (None,))[0] in dead_set for net in candidates)]
        if not lost:
            break
        needed.update(candidates[0] for candidates in lost)
    for key, (kind, candidates) in cut_nets.items():
        candidates[:] = [net for net in candidates if released.driver.get(net, (None,))[0] not in dead_set]

    gates = [name for name in copied if name not in new_registers]
    names = {name: name if name in new_registers else f"{arguments.prefix}cell{index}"
             for index, name in enumerate(gates + new_registers)}
    with open(arguments.tcl, "w") as out:
        out.write("# written by eco/eco1/compare_netlists.py\n")
        out.write("set eco_nets {\n")
        for net in sorted(set(new_nets.values()), key=lambda text: int(text[len(arguments.prefix) + 3:])):
            out.write(f"  {net}\n")
        out.write("}\nset eco_cells {\n")
        for instance in gates + new_registers:
            master, connections = copied[instance]
            pins = []
            for pin, net in connections.items():
                kind, target = net if isinstance(net, tuple) else ("net", [net])
                target = target if isinstance(target, list) else [target]
                pins.append(f"{{{pin} {kind} {{{' '.join('{' + name + '}' for name in target)}}}}}")
            out.write(f"  {{{{{names[instance]}}} {master} {{{' '.join(pins)}}}}}\n")
        out.write("}\nset eco_rewired {\n")
        for name, pin, old_net, source in rewired:
            kind, target = source if isinstance(source, tuple) else ("net", [source])
            target = " ".join("{" + name + "}" for name in target)
            out.write(f"  {{{{{name}}} {pin} {{{old_net}}} {kind} {{{target}}}}}\n")
        out.write("}\nset eco_dead {\n")
        for instance in dead:
            out.write(f"  {{{instance}}}\n")
        out.write("}\n")

    def shown(net):
        if not isinstance(net, tuple):
            return net
        return net[1] if isinstance(net[1], str) else net[1][0]

    with open(arguments.report, "w") as out:
        out.write(f"patched netlist {arguments.patched}\nreleased netlist {arguments.released}\n\n")
        out.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  {name}\n")
        out.write(f"changed endpoints {len(rewired)}\n")
        for name, pin, old_net, source in rewired:
            out.write(f"  {name}/{pin}: {old_net} -> {shown(source)}\n")
        out.write(f"copied gates {len(gates)}\n")
        for instance in gates:
            master, connections = copied[instance]
            text = " ".join(f"{pin}={shown(net)}" for pin, net in connections.items())
            out.write(f"  {names[instance]} ({instance}) {master} {text}\n")
        out.write(f"cut nets {len(cut_nets)}\n")
        for net, (_, match) in sorted(cut_nets.items()):
            out.write(f"  {net} = {' '.join(match)}\n")
        out.write(f"dead cells {len(dead)}\n")
        for instance in dead:
            out.write(f"  {instance} {released.master(instance)}\n")


if __name__ == "__main__":
    main()

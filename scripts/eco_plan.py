#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_plan.py : pin changes that turn one netlist into another
# ---------------------------------------------------------------
"""Finds the pin reconnections that give a module of the base netlist
the next-state functions of the patched netlist's registers.

Both netlists come from the same synthesis, so the module has the same
ports and register names in each. For every changed register the base
cone is tried with the rewiring rules in turn, and a rule is kept only
where simulation shows the same function as the patched netlist over
every root pattern (all of them when the cone has few enough roots).
The equivalence proof of the final layout is the real check; this one
finds the change and counts it.
"""

import argparse
import random
import re
import sys

SEQUENTIAL = re.compile(r"\b(ff|latch)\s*\(")
EXHAUSTIVE_ROOTS = 22
RANDOM_PATTERNS = 1 << 16


def fail(message):
    print(f"eco_plan: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\").strip()


# ---------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------
def group_end(text, start):
    """Index of the brace that closes the group opened at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced Liberty group")


def liberty_cells(path, wanted):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        body = text[match.end() - 1:group_end(text, match.end() - 1)]
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end() - 1:group_end(body, pin.end() - 1)]
            head = re.sub(r"\{[^{}]*\}", "", pin_body[1:])
            while re.search(r"\{[^{}]*\}", head):
                head = re.sub(r"\{[^{}]*\}", "", head)
            if re.search(r"\bdirection\s*:\s*\"?output", head):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = {"sequential": bool(SEQUENTIAL.search(body)), "outputs": outputs}
    missing = wanted - set(cells)
    if missing:
        fail(f"no Liberty cell for {sorted(missing)}")
    return cells


def compile_function(text):
    """Liberty function as a Python expression over pin names."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    if "'" in text.replace("pins['", ""):
        fail(f"unread Liberty function '{text}'")
    return compile(expression.strip(), text, "eval")


# ---------------------------------------------------------------
# Hierarchical netlist
# ---------------------------------------------------------------
def bits(declaration):
    """Bit names of a port or wire declaration."""
    match = re.match(r"\s*(?:\[(\d+):(\d+)\]\s+)?(.+)", declaration)
    name = clean(match.group(3))
    if match.group(1) is None:
        return [name]
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, top):
        self.modules = {}
        source = open(path).read()
        for match in re.finditer(r"^module (\S+?)\((.*?)\);(.*?)^endmodule", source, re.S | re.M):
            self.modules[match.group(1)] = self.parse(match.group(3))
        if top not in self.modules:
            fail(f"no module {top} in {path}")
        self.top = top

    @staticmethod
    def parse(body):
        module = {"inputs": {}, "outputs": {}, "cells": {}, "port_of": {}}
        for direction, declaration in re.findall(r"^\s*(input|output)\s+(.+?);", body, re.M):
            names = bits(declaration)
            port = clean(declaration.split("]")[-1]) if declaration.strip().startswith("[") else names[0]
            module[direction + "s"][port] = names
            for position, name in enumerate(names):
                module["port_of"][name] = (direction, port, position)
        for match in re.finditer(r"^\s*(\S+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
            master, instance, connections = match.groups()
            if master in ("input", "output", "wire", "assign", "inout", "reg"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\\\S+\s|\w+)\s*\(([^()]*)\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    pins[clean(pin)] = [clean(item) for item in net.strip("{} ").split(",")]
                else:
                    pins[clean(pin)] = clean(net)
            module["cells"][clean(instance)] = {"master": master, "pins": pins}
        return module

    def bind(self, library):
        self.library = library
        for module in self.modules.values():
            module["driver"] = {}
            for name, cell in module["cells"].items():
                master = cell["master"]
                if master in self.modules:
                    child = self.modules[master]
                    for port, net in cell["pins"].items():
                        if port not in child["outputs"]:
                            continue
                        port_bits = child["outputs"][port]
                        nets = net if isinstance(net, list) else (
                            [net] if len(port_bits) == 1 else [f"{net}[{bit.split('[')[-1]}" for bit in port_bits])
                        for port_bit, bit_net in zip(port_bits, nets):
                            module["driver"][bit_net] = ("instance", name, port_bit)
                else:
                    outputs = library[master]["outputs"] if master in library else {}
                    for pin, net in cell["pins"].items():
                        if pin not in outputs and (master in library or not pin.endswith("DOUT")):
                            continue
                        if isinstance(net, list):
                            for bit, bit_net in enumerate(reversed(net)):
                                module["driver"][bit_net] = ("cell", name, f"{pin}[{bit}]")
                        else:
                            module["driver"][net] = ("cell", name, pin)

    def port_net(self, cell, port_bit):
        """The net in the parent that a child's port bit connects to."""
        child = self.modules[cell["master"]]
        _, port, position = child["port_of"][port_bit]
        port_bits = child["inputs"].get(port) or child["outputs"].get(port)
        net = cell["pins"].get(port)
        if net is None:
            return None
        if isinstance(net, list):
            return net[position]
        if len(port_bits) == 1:
            return net
        return f"{net}[{port_bit.split('[')[-1]}"

    def driver(self, path, net):
        """The leaf driver of a net, as (path, cell, pin), a top port or a constant."""
        while True:
            if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
                return ("constant", net)
            module = self.modules[self.module_at(path)]
            if net in module["driver"]:
                kind, name, pin = module["driver"][net]
                if kind == "cell":
                    return ("cell", path, name, pin)
                path = path + (name,)
                net = pin
                continue
            if module["port_of"].get(net, ("",))[0] == "input":
                if not path:
                    return ("port", net)
                parent = self.modules[self.module_at(path[:-1])]
                inner = net
                net = self.port_net(parent["cells"][path[-1]], net)
                if net is None:
                    fail(f"port {inner} of {'/'.join(path)} is not connected")
                path = path[:-1]
                continue
            fail(f"net {net} in {'/'.join(path) or self.top} has no driver")

    def module_at(self, path):
        name = self.top
        for instance in path:
            name = self.modules[name]["cells"][instance]["master"]
        return name

    def cell(self, path, name):
        return self.modules[self.module_at(path)]["cells"][name]

    def is_register(self, path, name):
        master = self.cell(path, name)["master"]
        return master not in self.library or self.library[master]["sequential"]


# ---------------------------------------------------------------
# Cones and simulation
# ---------------------------------------------------------------
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def key(node):
    if node[0] == "constant":
        return node[1]
    if node[0] == "port":
        return f"port:{node[1]}"
    return "/".join(node[1] + (node[2], node[3]))


def is_root(design, node):
    return node[0] != "cell" or design.is_register(node[1], node[2])


def cone(design, node, cells, roots):
    if is_root(design, node):
        roots.add(key(node))
        return
    _, path, name, _ = node
    if (path, name) in cells:
        return
    cells.add((path, name))
    cell = design.cell(path, name)
    outputs = design.library[cell["master"]]["outputs"]
    for pin, net in cell["pins"].items():
        if pin not in outputs:
            cone(design, design.driver(path, net), cells, roots)


class Simulator:
    def __init__(self, design, patterns, size):
        self.design = design
        self.patterns = patterns
        self.mask = (1 << size) - 1
        self.code = {}

    def value(self, node, override, memo):
        if node in memo:
            return memo[node]
        design = self.design
        if node[0] == "constant":
            result = self.mask if CONSTANTS[node[1]] else 0
        elif is_root(design, node):
            result = self.patterns[key(node)]
        else:
            _, path, name, out_pin = node
            cell = design.cell(path, name)
            outputs = design.library[cell["master"]]["outputs"]
            pins = {}
            for pin, net in cell["pins"].items():
                if pin in outputs:
                    continue
                source = override.get((path, name, pin)) or design.driver(path, net)
                pins[pin] = self.value(source, override, memo)
            function = outputs[out_pin]
            if function is None:
                fail(f"cell {cell['master']} output {out_pin} has no function")
            if function not in self.code:
                self.code[function] = compile_function(function)
            result = eval(self.code[function], {}, {"pins": pins}) & self.mask
        memo[node] = result
        return result


def make_patterns(roots, seed):
    roots = sorted(roots)
    if len(roots) <= EXHAUSTIVE_ROOTS:
        count = 1 << len(roots)
        patterns = {}
        for index, root in enumerate(roots):
            span = 1 << (index + 1)
            word = ((1 << (1 << index)) - 1) << (1 << index)
            while span < count:
                word |= word << span
                span *= 2
            patterns[root] = word & ((1 << count) - 1)
        return patterns, count, True
    generator = random.Random(seed)
    return {root: generator.getrandbits(RANDOM_PATTERNS) for root in roots}, RANDOM_PATTERNS, False


# ---------------------------------------------------------------
# Plan
# ---------------------------------------------------------------
def register(design, path, pattern, index):
    cells = design.modules[design.module_at(path)]["cells"]
    names = [name for name in cells if re.fullmatch(pattern.format(index=index), name)]
    if len(names) != 1:
        fail(f"{len(names)} registers match {pattern.format(index=index)}")
    return names[0]


def logic_driver(design, node):
    """The driver behind any buffers, since layout removes and adds them."""
    while node[0] == "cell" and design.cell(node[1], node[2])["master"].startswith("sg13g2_buf_"):
        node = design.driver(node[1], design.cell(node[1], node[2])["pins"]["A"])
    return node


def d_input(design, path, name):
    return design.driver(path, design.cell(path, name)["pins"]["D"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="instance path of the changed module, such as u_output")
    parser.add_argument("--targets", nargs="+", required=True,
                        help="register patterns with {index}, such as 'out_data\\[{index}\\]\\$.*'")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--data", required=True, help="register pattern of the data-side bits")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = Netlist(arguments.base, arguments.top)
    patched = Netlist(arguments.patched, arguments.top)
    path = tuple(arguments.instance.split("/"))
    masters = {cell["master"] for design in (base, patched) for module in design.modules.values()
               for cell in module["cells"].values() if cell["master"] not in design.modules}
    library = liberty_cells(arguments.liberty, {master for master in masters if master.startswith("sg13g2_")})
    base.bind(library)
    patched.bind(library)

    width = arguments.width
    cones = {}
    for index in range(width):
        cells, roots = set(), set()
        for target in arguments.targets:
            cone(base, d_input(base, path, register(base, path, target, index)), cells, roots)
        cones[index] = (cells, roots)

    # Cells that one bit alone reads
    users = {}
    for index, (cells, _) in cones.items():
        for item in cells:
            users.setdefault(item, set()).add(index)
    shared = sorted({("cell", cell[0], cell[1], pin) for cell, bits in users.items() if len(bits) > 2
                     for pin in library[base.cell(*cell)["master"]]["outputs"]})

    lines = []
    touched = set()
    for index in range(width):
        source = width - 1 - index
        cells, roots = cones[index]
        private = {cell for cell in cells if users[cell] == {index}}
        data_here = ("cell", path, register(base, path, arguments.data, index), "Q")
        data_there = ("cell", path, register(base, path, arguments.data, source), "Q")

        pairs = []
        patched_roots = set()
        for target in arguments.targets:
            patched_node = d_input(patched, path, register(patched, path, target, index))
            cone(patched, patched_node, set(), patched_roots)
            pairs.append((d_input(base, path, register(base, path, target, index)), patched_node))
        all_roots = (roots | patched_roots | {key(data_there)}) - set(CONSTANTS)
        patterns, size, exhaustive = make_patterns(all_roots, index)
        base_sim = Simulator(base, patterns, size)
        patched_sim = Simulator(patched, patterns, size)
        wanted = [patched_sim.value(pair[1], {}, {}) for pair in pairs]

        def matches(override):
            memo = {}
            return all(base_sim.value(pair[0], override, memo) == value for pair, value in zip(pairs, wanted))

        if matches({}):
            print(f"eco_plan: bit {index:2d} unchanged")
            continue

        # Data-side pins move to the mirrored bit
        override = {}
        changes = []
        for cell in sorted(cells):
            master = base.cell(*cell)["master"]
            for pin, net in sorted(base.cell(*cell)["pins"].items()):
                if pin in library[master]["outputs"] or base.driver(cell[0], net) != data_here:
                    continue
                if cell not in private:
                    fail(f"{'/'.join(cell[0] + (cell[1],))}/{pin} reads {key(data_here)} and serves other bits too")
                override[cell + (pin,)] = data_there
                changes.append((cell, pin, data_here, data_there))
        if not override:
            fail(f"bit {index}: no pin reads {key(data_here)}")

        if not matches(override):
            # One private pin more, moved to a net of the shared control logic
            found = None
            for cell in sorted(private):
                master = base.cell(*cell)["master"]
                for pin, net in sorted(base.cell(*cell)["pins"].items()):
                    if pin in library[master]["outputs"] or cell + (pin,) in override:
                        continue
                    current = base.driver(cell[0], net)
                    if current[0] == "cell" and (current[1], current[2]) in private:
                        continue
                    for candidate in shared:
                        if candidate == current:
                            continue
                        trial = dict(override)
                        trial[cell + (pin,)] = candidate
                        if matches(trial):
                            found = (cell, pin, current, candidate)
                            break
                    if found:
                        break
                if found:
                    break
            if not found:
                fail(f"bit {index}: no rewiring of one more pin gives the patched function, so a cell is needed")
            override[found[0] + (found[1],)] = found[3]

            # Every shared net with the same signal may serve, so that
            # layout can take the nearest.
            memo = {}
            signal = base_sim.value(found[3], override, memo)
            equal = [candidate for candidate in shared if base_sim.value(candidate, override, memo) == signal]
            changes.append(found[:3] + (equal,))

        method = "every root pattern" if exhaustive else f"{size} random patterns"
        for cell, pin, old, new in changes:
            old = key(logic_driver(base, old))
            new = ",".join(sorted({key(logic_driver(base, node)) for node in (new if isinstance(new, list) else [new])}))
            lines.append(f"reconnect {'/'.join(cell[0] + (cell[1],))} {pin} {old} {new}")
            touched.add(old)
            touched.update(new.split(","))
        print(f"eco_plan: bit {index:2d} takes bit {source:2d}, {len(changes)} pins, {len(all_roots)} roots, "
              f"equal on {method}")

    with open(arguments.out, "w") as plan:
        plan.write(f"# Generated by scripts/eco_plan.py from {arguments.base} and {arguments.patched}\n")
        plan.write("\n".join(lines) + "\n")
    print(f"eco_plan: {len(lines)} pins reconnected, {len(touched)} nets touched, 0 cells added, 0 cells removed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_chains.py : scan chain count, balance and netlist trace
# ---------------------------------------------------------------
"""Check the scan chains of scppm_dec in the chain order file that the
stitching writes and in a netlist written from the stitched database.

Exits 1 on any miss and 2 on an input that is missing or unreadable.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

CHAINS          = 16
FANOUT_LIMIT    = 8
CLOCK_DEPTH     = 256
DOMAINS         = ("ahb_hclk", "core_clk")
SYNC_FIRST      = "*/first_stage*"
LOCKUP_CELL     = "sg13g2_dllrq_1"
DEFAULT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# ---------------------------------------------------------------
# Chain order file
# ---------------------------------------------------------------
def read_order(path):
    stages = defaultdict(dict)
    lockups = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "lockup" and len(fields) == 5 and fields[1].isdigit() and fields[2].isdigit():
            lockups[(int(fields[1]), int(fields[2]))] = (fields[3], fields[4])
        elif len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
            chain, position = int(fields[0]), int(fields[1])
            if position in stages[chain]:
                raise InputError(f"{path}:{number}: chain {chain} position {position} given twice")
            stages[chain][position] = (fields[2], fields[3])
        else:
            raise InputError(f"{path}:{number}: unreadable row '{line.strip()}'")
    if not stages:
        raise InputError(f"{path}: no chain rows")
    return stages, lockups


# ---------------------------------------------------------------
# Liberty pins and functions
# ---------------------------------------------------------------
def read_liberty(paths):
    """Cell name to {pin: (direction, function)}."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in read_text(path).splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                cells[cell] = {}
                cell_depth = depth
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found and cell:
                pin = found.group(1)
                cells[cell][pin] = ["", ""]
                pin_depth = depth
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and pin:
                cells[cell][pin][0] = found.group(1)
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and pin:
                cells[cell][pin][1] = found.group(1).replace(" ", "")
            depth += line.count("{") - line.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None
    if not cells:
        raise InputError("no cell found in the Liberty files")
    return cells


def cell_kind(pins):
    names = set(pins)
    if {"SCD", "SCE", "CLK", "Q"} <= names:
        return "scan"
    if {"CLK", "GCLK"} <= names:
        return "gate"
    if {"D", "GATE_N", "Q"} <= names:
        return "latch"
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    if len(outputs) == 1 and len(inputs) == 1:
        function = pins[outputs[0]][1].replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    if {"L_HI"} == set(outputs):
        return "tie_high"
    return "logic"


# ---------------------------------------------------------------
# Flat Verilog netlist
# ---------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.alias = {}
        self.ports = {}
        words = tokens(read_text(path))
        if "module" not in words:
            raise InputError(f"{path}: no module")
        self.parse(words, path)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def parse(self, words, path):
        index = words.index("module")
        index = words.index(";", index) + 1
        while index < len(words):
            word = words[index]
            if word == "endmodule":
                return
            end = words.index(";", index)
            statement = words[index:end]
            index = end + 1
            if word in ("input", "output", "inout"):
                self.declare(statement)
            elif word == "wire":
                continue
            elif word == "assign":
                left, right = self.expression(statement[1:statement.index("=")]), \
                    self.expression(statement[statement.index("=") + 1:])
                self.join(left, right)
            else:
                self.instance(statement, path)
        raise InputError(f"{path}: no endmodule")

    def declare(self, statement):
        direction = statement[0]
        rest = statement[1:]
        low = high = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in [word for word in rest if word != ","]:
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    @staticmethod
    def expression(words):
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return f"{words[0]}[{words[2]}]"
        if len(words) == 1:
            return words[0]
        return " ".join(words)

    def join(self, left, right):
        left, right = self.net(left), self.net(right)
        if left == right or left[0].isdigit() or right[0].isdigit():
            return
        # A port keeps its own name, so that the trace can stop at it.
        if left in self.ports:
            self.alias[right] = left
        else:
            self.alias[left] = right

    def instance(self, statement, path):
        cell, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth, start = 0, position + 2
                for cursor in range(start, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[cursor], 0)
                    if depth == 0:
                        break
                inner = statement[start + 1:cursor]
                if inner:
                    pins[pin] = self.expression(inner)
                position = cursor + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
class Checker:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.kind = {name: cell_kind(pins) for name, pins in library.items()}
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            cell_pins = library.get(cell)
            if cell_pins is None:
                continue
            for pin, net in pins.items():
                net = netlist.net(net)
                direction = cell_pins.get(pin, ("", ""))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        self.scan_flops = {name for name, (cell, _) in netlist.instances.items() if self.kind.get(cell) == "scan"}

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return self.netlist.net(net) if net is not None else None

    def output_net(self, instance):
        for pin, (direction, _) in self.library[self.cell(instance)].items():
            if direction == "output":
                return self.pin_net(instance, pin)
        return None

    def input_net(self, instance):
        for pin, (direction, _) in self.library[self.cell(instance)].items():
            if direction == "input":
                return self.pin_net(instance, pin)
        return None

    def next_stage(self, net):
        """Scan flops, lockup latches and scan_out ports that net reaches
        through buffers and inverters, each with its count of inversions."""
        found, seen, pending = [], set(), [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if self.netlist.ports.get(net) == "output" and net.startswith("scan_out["):
                found.append(("port", net, inversions))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind.get(self.cell(instance))
                if kind == "scan" and pin == "SCD":
                    found.append(("flop", instance, inversions))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", instance, inversions))
                elif kind in ("buffer", "inverter"):
                    pending.append((self.output_net(instance), inversions + (kind == "inverter")))
        return found

    def clock_of(self, instance, pin):
        """Input port that clocks pin through the clock tree, or None.
        The tree's buffers, delay cells, inverters and clock gates are
        followed, and a port seen through an odd count of inverters is
        given with a leading '!'."""
        net = self.pin_net(instance, pin)
        inversions = 0
        for _ in range(CLOCK_DEPTH):
            if net is None:
                return None
            if self.netlist.ports.get(net) == "input":
                return ("!" if inversions % 2 else "") + net
            source = self.driver.get(net)
            if source is None:
                return None
            kind = self.kind.get(self.cell(source[0]))
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.input_net(source[0])
            elif kind == "gate":
                net = self.pin_net(source[0], "CLK")
            else:
                return None
        return None

    def trace(self, chain):
        """Stages of one chain from scan_in to scan_out, with lockups."""
        start = f"scan_in[{chain}]"
        stages, lockups, net = [], {}, self.netlist.net(start)
        if self.netlist.ports.get(start) != "input":
            return stages, lockups, f"has no port {start}"
        for _ in range(len(self.scan_flops) + 2):
            found = self.next_stage(net)
            if len(found) != 1:
                names = ", ".join(name for _, name, _ in found) or "nothing"
                return stages, lockups, f"stage {len(stages)} leads to {names}"
            kind, name, inversions = found[0]
            if inversions % 2:
                return stages, lockups, f"inverts between stage {len(stages) - 1} and {name}"
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return stages, lockups, f"ends at {name}"
                return stages, lockups, None
            if kind == "latch":
                lockups[len(stages)] = name
                net = self.pin_net(name, "Q")
                continue
            stages.append(name)
            net = self.pin_net(name, "Q")
        return stages, lockups, "does not end"

    def enable_tree(self):
        """Misses of the scan_en tree: SCE pins reached by anything but
        buffers and inverter pairs, and nets with more loads than the limit."""
        misses, buffers = [], set()
        enabled = [name for name, (cell, _) in self.netlist.instances.items() if self.kind.get(cell) in ("scan", "gate")
                   and "SCE" in self.library[cell]]
        for instance in sorted(enabled):
            net = self.pin_net(instance, "SCE")
            inversions = 0
            for _ in range(64):
                if net == "scan_en":
                    if inversions % 2:
                        misses.append(f"{instance}/SCE sees scan_en inverted")
                    break
                source = self.driver.get(net)
                kind = self.kind.get(self.cell(source[0])) if source else None
                if kind not in ("buffer", "inverter"):
                    misses.append(f"{instance}/SCE is not driven from scan_en through buffers")
                    break
                inversions += kind == "inverter"
                buffers.add(source[0])
                net = self.input_net(source[0])
        for net in {"scan_en"} | {self.output_net(buffer) for buffer in buffers}:
            if len(self.loads.get(net, [])) > FANOUT_LIMIT:
                misses.append(f"net {net} has {len(self.loads[net])} loads, over {FANOUT_LIMIT}")
        return misses, len(buffers)


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the stitched design")
    parser.add_argument("--liberty", action="append", help="standard cell Liberty (default: the kit's typical)")
    args = parser.parse_args()

    results = []

    def report(passed, text):
        results.append(passed)
        print(("pass  " if passed else "FAIL  ") + text)

    try:
        stages, lockups = read_order(args.chains)
        liberty = args.liberty or [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DEFAULT_LIBERTY)]
        library = read_liberty(liberty)
        netlist = Netlist(args.netlist)
    except InputError as error:
        print(f"check_chains: {error}", file=sys.stderr)
        return 2

    # Order file
    chain_ids = sorted(stages)
    report(chain_ids == list(range(CHAINS)), f"order file: {len(chain_ids)} chains of {CHAINS}")
    order = {chain: [stages[chain][position] for position in sorted(stages[chain])] for chain in chain_ids}
    gaps = [chain for chain in chain_ids if sorted(stages[chain]) != list(range(len(stages[chain])))]
    report(not gaps, "order file: positions run from 0 without gaps" + (f", except in chains {gaps}" if gaps else ""))
    lengths = [len(order[chain]) for chain in chain_ids]
    report(max(lengths) - min(lengths) <= 1, f"order file: lengths {min(lengths)} to {max(lengths)}")
    listed = [name for chain in chain_ids for name, _ in order[chain]]
    report(len(listed) == len(set(listed)), f"order file: {len(listed)} stages, {len(listed) - len(set(listed))} repeated")
    joins, ends = [], []
    for chain in chain_ids:
        clocks = [clock for _, clock in order[chain]]
        changes = [position for position in range(1, len(clocks)) if clocks[position] != clocks[position - 1]]
        lockup_positions = sorted(position for (lockup_chain, position) in lockups if lockup_chain == chain)
        if len(changes) > 1 or changes != lockup_positions or not set(clocks) <= set(DOMAINS):
            joins.append(f"chain {chain} changes clock at {changes}, lockups at {lockup_positions}")
        for position in [len(clocks) - 1] + [change - 1 for change in changes]:
            if fnmatch.fnmatchcase(order[chain][position][0], SYNC_FIRST):
                ends.append(f"chain {chain} position {position} {order[chain][position][0]}")
    report(not joins, f"order file: {len(lockups)} chains change clock domain, once each with a lockup" + (f" ({'; '.join(joins)})" if joins else ""))
    report(not ends, "order file: no chain or domain run ends on a synchronizer first stage" + (f" ({'; '.join(ends)})" if ends else ""))

    # Netlist
    checker = Checker(netlist, library)
    missing = sorted(set(listed) - checker.scan_flops)
    extra = sorted(checker.scan_flops - set(listed))
    report(not missing and not extra, f"netlist: {len(checker.scan_flops)} scan flops, {len(missing)} listed but absent"
           f"{' (' + missing[0] + ')' if missing else ''}, {len(extra)} not listed{' (' + extra[0] + ')' if extra else ''}")
    port_chains = sorted(int(name[8:-1]) for name, direction in netlist.ports.items()
                         if direction == "input" and re.fullmatch(r"scan_in\[\d+\]", name))
    traced, broken, reordered, relocked, reclocked = {}, [], [], [], []
    for chain in port_chains:
        found, found_lockups, problem = checker.trace(chain)
        if problem:
            broken.append(f"chain {chain} {problem}")
            continue
        traced[chain] = found
        expected = [name for name, _ in order.get(chain, [])]
        if found != expected:
            differs = next((position for position, (a, b) in enumerate(zip(found, expected)) if a != b), min(len(found), len(expected)))
            reordered.append(f"chain {chain} differs from position {differs}")
        listed_lockups = {position: name for (lockup_chain, position), (name, _) in lockups.items() if lockup_chain == chain}
        if found_lockups != listed_lockups:
            relocked.append(f"chain {chain} has lockups at {sorted(found_lockups)}")
        for name, (_, clock) in zip(found, order.get(chain, [])):
            seen_clock = checker.clock_of(name, "CLK")
            if seen_clock != clock:
                reclocked.append(f"chain {chain}, first {name} clocked by {seen_clock}")
                break
    report(not broken and len(traced) == CHAINS, f"netlist: {len(traced)} chains traced from scan_in to scan_out, of {CHAINS}"
           + (f" ({'; '.join(broken)})" if broken else ""))
    if traced:
        traced_lengths = [len(found) for found in traced.values()]
        report(max(traced_lengths) - min(traced_lengths) <= 1, f"netlist: lengths {min(traced_lengths)} to {max(traced_lengths)}")
    report(bool(traced) and not reordered, "netlist: stage order as in the order file" + (f" ({'; '.join(reordered)})" if reordered else ""))
    report(bool(traced) and not relocked, "netlist: lockup latches where the order file puts them" + (f" ({'; '.join(relocked)})" if relocked else ""))
    report(bool(traced) and not reclocked, "netlist: stage clocks as in the order file, through the clock tree"
           + (f" ({'; '.join(reclocked[:3])}; {len(reclocked)} chains)" if reclocked else ""))

    # Lockup latches
    for (chain, position), (name, clock) in sorted(lockups.items()):
        cell = netlist.instances.get(name, ("", {}))[0]
        tied = False
        gate_clock = None
        if cell == LOCKUP_CELL:
            reset = checker.pin_net(name, "RESET_B")
            source = checker.driver.get(reset)
            tied = reset in ("1'b1", "1'h1") or (source is not None and checker.kind.get(checker.cell(source[0])) == "tie_high")
            gate_clock = checker.clock_of(name, "GATE_N")
        report(cell == LOCKUP_CELL and tied and gate_clock == clock,
               f"netlist: lockup {name} of chain {chain} is {cell or 'absent'}, RESET_B {'tied high' if tied else 'not tied high'}, "
               f"clocked by {gate_clock}")

    # scan_en tree
    misses, buffers = checker.enable_tree()
    report(not misses and buffers > 0, f"netlist: scan_en reaches every SE through {buffers} buffers and inverters, at most {FANOUT_LIMIT} loads a net"
           + (f" ({misses[0]}; {len(misses)} misses)" if misses else ""))

    failed = results.count(False)
    print(f"check_chains: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------
# mbist_model.py : reference model of the memory test
# ---------------------------------------------------------------

import argparse
import os
import random
import sys
from collections import namedtuple

# ---------------------------------------------------------------
# Macros and collars
# ---------------------------------------------------------------

WORDS = 512

# name, width, ports
MACROS = [
    ("S0", 64, 1), ("S1", 64, 1), ("S2", 64, 1), ("S3", 64, 1), ("S4", 64, 1), ("S5", 64, 1),
    ("L0", 32, 2), ("L1", 32, 2), ("L2", 32, 2), ("L3", 32, 2),
]

PORT_A = 0
PORT_B = 1
BOTH_PORTS = 2

# collar number -> (macro, port)
COLLARS = ([(macro, PORT_A) for macro in range(6)]
           + [(macro, PORT_A) for macro in range(6, 10)]
           + [(macro, PORT_B) for macro in range(6, 10)])
COLLAR_NAMES = ["S0", "S1", "S2", "S3", "S4", "S5",
                "L0A", "L1A", "L2A", "L3A", "L0B", "L1B", "L2B", "L3B"]


def collar_pass(collar):
    return COLLARS[collar][1]


# ---------------------------------------------------------------
# Algorithm
# ---------------------------------------------------------------

CHECKERBOARD = 1
SOLID = 0

# order, operations at each address
MARCH_ELEMENTS = [
    ("up",   ("w0",)),
    ("up",   ("r0", "w1")),
    ("up",   ("r1", "w0")),
    ("down", ("r0", "w1")),
    ("down", ("r1", "w0")),
    ("up",   ("r0",)),
]
MASK_ELEMENT = ("up", ("wM", "r0", "wN", "r0"))

ENTER_CYCLES = 1
GAP_CYCLES = 4
EXIT_CYCLES = 2

# Figures of the specification, compared with the counts of the sequence
SPEC_TEST_CYCLES = 24683
SPEC_CHECK_CYCLES = 524
SPEC_BIST_EN_CYCLES = 24681

# The command reaches the macro pins one cycle after the controller
# drives it, and the read word reaches the comparators two cycles later.
COLLAR_STAGES = 1
READ_LATENCY = 2

Command = namedtuple("Command", [
    "cycle", "bist_en", "op", "address", "even", "odd", "mask",
    "test_pass", "element", "background", "step", "collars", "invert"])


def background_bits(background, address):
    if background == CHECKERBOARD:
        return address & 1, (address + 1) & 1
    return 0, 0


def pattern_bits(operation, background, address):
    """Even data bit, odd data bit and mask flag of one operation."""
    code = operation[1]
    if code == "M":
        return 0, 1, 1
    if code == "N":
        return 1, 0, 1
    even, odd = background_bits(background, address)
    if code == "1":
        even, odd = 1 - even, 1 - odd
    return even, odd, 0


def pass_collars(test_pass):
    return tuple(collar for collar in range(len(COLLARS))
                 if MACROS[COLLARS[collar][0]][2] == 1 or collar_pass(collar) == test_pass)


def element_list():
    """Element number, background and definition of the 13 elements of a pass."""
    elements = []
    for background in (CHECKERBOARD, SOLID):
        for number, element in enumerate(MARCH_ELEMENTS):
            elements.append((number, background, element))
    elements.append((6, SOLID, MASK_ELEMENT))
    return elements


class Sequencer:
    """Builds the command of every cycle of RUNNING."""

    def __init__(self):
        self.commands = []

    def idle(self, count, bist_en, test_pass=None, element=None, background=None):
        for _ in range(count):
            self.commands.append(Command(len(self.commands), bist_en, None, None, 0, 0, 0,
                                         test_pass, element, background, None, (), False))

    def element(self, test_pass, number, background, element, collars, invert=False,
                broken=False, first_only=False):
        order, operations = element
        addresses = range(WORDS) if order == "up" else range(WORDS - 1, -1, -1)
        for address in addresses:
            for step, operation in enumerate(operations):
                op = "read" if operation[0] == "r" else "write"
                even, odd, mask = pattern_bits(operation, background, address)

                # Broken model: the mask writes are left out, their cycles kept
                if broken and mask:
                    self.commands.append(Command(len(self.commands), 1, None, None, 0, 0, 0,
                                                 test_pass, number, background, step, (), False))
                    continue

                self.commands.append(Command(len(self.commands), 1, op, address, even, odd,
                                             mask, test_pass, number, background, step,
                                             collars, invert and op == "read"))
                if first_only:
                    return
        self.idle(GAP_CYCLES, 1, test_pass, number, background)


def test_sequence(broken=False):
    sequencer = Sequencer()
    sequencer.idle(ENTER_CYCLES, 1)
    for test_pass in (PORT_A, PORT_B):
        collars = pass_collars(test_pass)
        for number, background, element in element_list():
            sequencer.element(test_pass, number, background, element, collars, broken=broken)
    sequencer.idle(EXIT_CYCLES, 0)
    return sequencer.commands


def check_sequence(collar):
    """Comparator check: element 0 and the first read of element 1, expected data inverted."""
    test_pass = collar_pass(collar)
    sequencer = Sequencer()
    sequencer.idle(ENTER_CYCLES, 1)
    sequencer.element(test_pass, 0, CHECKERBOARD, MARCH_ELEMENTS[0], (collar,), invert=True)
    sequencer.element(test_pass, 1, CHECKERBOARD, MARCH_ELEMENTS[1], (collar,), invert=True,
                      first_only=True)
    sequencer.idle(GAP_CYCLES, 1, test_pass, 1, CHECKERBOARD)
    sequencer.idle(EXIT_CYCLES, 0)
    return sequencer.commands


def bist_en_at_macro(commands):
    """Cycles of RUNNING in which the macros see BIST_EN high."""
    return sum(1 for cycle in range(COLLAR_STAGES, len(commands))
               if commands[cycle - COLLAR_STAGES].bist_en)


def check_bist_en_rule(commands):
    """Every access has BIST_EN high in the cycles before and after it."""
    errors = []
    for command in commands:
        if command.op is None:
            continue
        cycle = command.cycle
        if cycle == 0 or cycle + 1 >= len(commands):
            errors.append(f"access at cycle {cycle} at the edge of RUNNING")
        elif not (commands[cycle - 1].bist_en and command.bist_en and commands[cycle + 1].bist_en):
            errors.append(f"access at cycle {cycle} next to a change of BIST_EN")
    return errors


def check_gaps(commands):
    """A read is compared before the element, background or pass changes."""
    errors = []
    for command in commands:
        if command.op != "read":
            continue
        for later in commands[command.cycle + 1:command.cycle + 1 + READ_LATENCY + COLLAR_STAGES]:
            label = (later.test_pass, later.element, later.background)
            if label != (command.test_pass, command.element, command.background):
                errors.append(f"read at cycle {command.cycle} in flight across an element change")
                break
    return errors


# ---------------------------------------------------------------
# Words at the macro pins
# ---------------------------------------------------------------

def bit_masks(width):
    even = sum(1 << i for i in range(0, width, 2))
    return even, even << 1


def data_word(even, odd, width):
    even_bits, odd_bits = bit_masks(width)
    return (even_bits if even else 0) | (odd_bits if odd else 0)


def access_words(command, width):
    """Data, write mask and expected words of one command on a macro of this width."""
    full = (1 << width) - 1
    word = data_word(command.even, command.odd, width)
    if command.op == "write":
        mask = (full ^ word) if command.mask else full
        return word, mask, None
    expect = word ^ full if command.invert else word
    return None, None, expect


# ---------------------------------------------------------------
# Behavioural memory with faults
# ---------------------------------------------------------------

KIND_NONE = 0
KIND_STUCK0 = 1
KIND_STUCK1 = 2
KIND_COUPLING = 3
KIND_DECODER = 4
KIND_MASK = 5

KIND_NAMES = {
    KIND_NONE:     "none",
    KIND_STUCK0:   "stuck-at-0 cell",
    KIND_STUCK1:   "stuck-at-1 cell",
    KIND_COUPLING: "idempotent coupling <up; 1>",
    KIND_DECODER:  "row decoder address bit stuck at 0",
    KIND_MASK:     "write mask bit stuck enabled",
}

Fault = namedtuple("Fault", ["kind", "macro", "port", "address", "bit",
                             "aggressor_address", "aggressor_bit", "address_bit"])

NO_FAULT = Fault(KIND_NONE, 0, PORT_A, 0, 0, 0, 0, 0)


def fault_ports(fault):
    """Ports of the faulty macro at which the fault is seen."""
    ports = MACROS[fault.macro][2]
    if fault.port == BOTH_PORTS:
        return tuple(range(ports))
    return (fault.port,)


class Memory:
    """One macro: an array of words, write = (old & ~BM) | (DIN & BM)."""

    def __init__(self, macro, fault, initial):
        self.width = MACROS[macro][1]
        self.full = (1 << self.width) - 1
        self.rows = list(initial)
        self.fault = fault if fault.kind != KIND_NONE and fault.macro == macro else NO_FAULT
        self.ports = fault_ports(self.fault)
        for row in range(WORDS):
            self.rows[row] = self.stick(row, self.rows[row])

    def stick(self, row, word):
        fault = self.fault
        if fault.kind in (KIND_STUCK0, KIND_STUCK1) and row == fault.address:
            if fault.kind == KIND_STUCK0:
                return word & ~(1 << fault.bit)
            return word | (1 << fault.bit)
        return word

    def row(self, port, address):
        fault = self.fault
        if fault.kind == KIND_DECODER and port in self.ports:
            return address & ~(1 << fault.address_bit)
        return address

    def read(self, port, address):
        return self.rows[self.row(port, address)]

    def write(self, port, address, data, mask):
        fault = self.fault
        if fault.kind == KIND_MASK and port in self.ports:
            mask |= 1 << fault.bit
        row = self.row(port, address)
        old = self.rows[row]
        new = self.stick(row, (old & ~mask) | (data & mask))
        self.rows[row] = new

        # aggressor rises from 0 to 1, victim forced to 1
        if fault.kind == KIND_COUPLING and row == fault.aggressor_address:
            flag = 1 << fault.aggressor_bit
            if not old & flag and new & flag:
                self.rows[fault.address] = self.stick(fault.address,
                                                      self.rows[fault.address] | (1 << fault.bit))


# ---------------------------------------------------------------
# Test run
# ---------------------------------------------------------------

Result = namedtuple("Result", ["cycles", "fail_map", "first", "status", "fail_word", "rows"])

STATUS_DONE = 1 << 1
STATUS_FAIL = 1 << 2
FAIL_MAP_SHIFT = 16


def initial_rows(width, fill, seed):
    full = (1 << width) - 1
    if fill == "zeros":
        return [0] * WORDS
    if fill == "ones":
        return [full] * WORDS
    rng = random.Random(seed)
    return [rng.getrandbits(width) for _ in range(WORDS)]


def fail_word(first):
    if first is None:
        return 0
    cycle, collar, element, background, test_pass, address = first
    return ((1 << 31) | (collar << 24) | (test_pass << 16) | (background << 15)
            | (element << 12) | address)


def run(commands, fault=NO_FAULT, fill="zeros"):
    memories = [Memory(macro, fault, initial_rows(MACROS[macro][1], fill, 100 + macro))
                for macro in range(len(MACROS))]
    fail_map = 0
    first = None

    for command in commands:
        if command.op is None:
            continue

        # collars in number order, so the lowest wins a tie
        for collar in command.collars:
            macro, port = COLLARS[collar]
            memory = memories[macro]
            data, mask, expect = access_words(command, memory.width)
            if command.op == "write":
                memory.write(port, command.address, data, mask)
                continue
            if memory.read(port, command.address) != expect:
                fail_map |= 1 << collar
                if first is None:
                    first = (command.cycle, collar, command.element, command.background,
                             command.test_pass, command.address)

    status = STATUS_DONE | (STATUS_FAIL if fail_map else 0) | (fail_map << FAIL_MAP_SHIFT)
    return Result(len(commands), fail_map, first, status, fail_word(first),
                  [memory.rows for memory in memories])


# ---------------------------------------------------------------
# Fault cases
# ---------------------------------------------------------------

# name, fault, collars expected in the fail map, elements allowed for the first failure
FAULT_CASES = [
    ("s1_stuck0",
     Fault(KIND_STUCK0, 1, PORT_A, 37, 40, 0, 0, 0), (1,), None),
    ("l2_stuck1",
     Fault(KIND_STUCK1, 8, BOTH_PORTS, 300, 13, 0, 0, 0), (8, 12), None),
    ("s4_coupling_down",
     Fault(KIND_COUPLING, 4, PORT_A, 123, 9, 402, 6, 0), (4,), (3, 4)),
    ("l0_coupling",
     Fault(KIND_COUPLING, 6, BOTH_PORTS, 481, 30, 17, 4, 0), (6, 10), None),
    ("s5_decoder",
     Fault(KIND_DECODER, 5, PORT_A, 0, 0, 0, 0, 4), (5,), None),
    ("l3a_decoder",
     Fault(KIND_DECODER, 9, PORT_A, 0, 0, 0, 0, 8), (9,), None),
    ("s2_mask",
     Fault(KIND_MASK, 2, PORT_A, 0, 51, 0, 0, 0), (2,), (6,)),
    ("l1b_mask",
     Fault(KIND_MASK, 7, PORT_B, 0, 6, 0, 0, 0), (11,), (6,)),
]

FILLS = ("zeros", "ones", "random")


def describe_fault(fault):
    if fault.kind == KIND_NONE:
        return "fault-free memories"
    name = MACROS[fault.macro][0]
    port = {PORT_A: "port A", PORT_B: "port B", BOTH_PORTS: "both ports"}[fault.port]
    if MACROS[fault.macro][2] == 1:
        port = "single port"
    if fault.kind in (KIND_STUCK0, KIND_STUCK1):
        where = f"row {fault.address} bit {fault.bit}"
    elif fault.kind == KIND_COUPLING:
        where = (f"aggressor row {fault.aggressor_address} bit {fault.aggressor_bit}, "
                 f"victim row {fault.address} bit {fault.bit}")
    elif fault.kind == KIND_DECODER:
        where = f"address bit {fault.address_bit}"
    else:
        where = f"bit {fault.bit}"
    return f"{KIND_NAMES[fault.kind]}, {name} {port}, {where}"


def describe_first(first):
    if first is None:
        return "no failure"
    cycle, collar, element, background, test_pass, address = first
    return (f"{COLLAR_NAMES[collar]} element {element} "
            f"{'checkerboard' if background else 'solid'} pass {'AB'[test_pass]} "
            f"address {address} (cycle {cycle})")


def map_names(fail_map):
    return " ".join(COLLAR_NAMES[collar] for collar in range(len(COLLARS))
                    if fail_map >> collar & 1) or "-"


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

def self_check(broken=False, verbose=True):
    errors = []
    commands = test_sequence(broken)

    # sequence and counts
    if len(commands) != SPEC_TEST_CYCLES:
        errors.append(f"test takes {len(commands)} cycles, not {SPEC_TEST_CYCLES}")
    if bist_en_at_macro(commands) != SPEC_BIST_EN_CYCLES:
        errors.append(f"BIST_EN high for {bist_en_at_macro(commands)} cycles")
    errors += check_bist_en_rule(commands)
    errors += check_gaps(commands)

    # fault-free test
    clean = run(commands)
    if clean.status != STATUS_DONE or clean.fail_word != 0:
        errors.append(f"fault-free test fails: {describe_first(clean.first)}")
    if any(word for rows in clean.rows for word in rows):
        errors.append("fault-free test leaves an array not holding zeros")

    # comparator checks
    for collar in range(len(COLLARS)):
        sequence = check_sequence(collar)
        errors += check_bist_en_rule(sequence) + check_gaps(sequence)
        if len(sequence) != SPEC_CHECK_CYCLES:
            errors.append(f"check of {COLLAR_NAMES[collar]} takes {len(sequence)} cycles")
        result = run(sequence)
        want = 0x80009000 | (collar << 24) | (collar_pass(collar) << 16)
        if result.fail_map != 1 << collar or result.fail_word != want:
            errors.append(f"check of {COLLAR_NAMES[collar]} gives fail map "
                          f"{result.fail_map:04x} and MBIST_FAIL {result.fail_word:08x}")

    # fault cases, from every start content
    for name, fault, collars, elements in FAULT_CASES:
        results = [run(commands, fault, fill) for fill in FILLS]
        result = results[0]
        want_map = sum(1 << collar for collar in collars)
        if not result.status & STATUS_FAIL:
            errors.append(f"case {name} escapes: {describe_fault(fault)}")
            continue
        if result.fail_map != want_map:
            errors.append(f"case {name} fails {map_names(result.fail_map)}, "
                          f"not {map_names(want_map)}")
        if elements is not None and result.first[2] not in elements:
            errors.append(f"case {name} first fails in element {result.first[2]}")
        for fill, other in zip(FILLS[1:], results[1:]):
            if (other.status, other.fail_word) != (result.status, result.fail_word):
                errors.append(f"case {name} depends on the start content ({fill})")

    if verbose:
        for error in errors:
            print(f"FAIL: {error}")
        print(f"memory test model {'FAIL' if errors else 'PASS'}")
    return errors


# ---------------------------------------------------------------
# Case files
# ---------------------------------------------------------------

HEADER = "// generated by model/mbist_model.py"


def case_lines(name, fault, result):
    lines = [
        f"{HEADER}: {name}, {describe_fault(fault)}",
        f"macro             {fault.macro}",
        f"port              {fault.port}",
        f"kind              {fault.kind}",
        f"address           {fault.address}",
        f"bit               {fault.bit}",
        f"aggressor_address {fault.aggressor_address}",
        f"aggressor_bit     {fault.aggressor_bit}",
        f"address_bit       {fault.address_bit}",
        f"status            {result.status:08x}",
        f"fail              {result.fail_word:08x}",
        f"cycle             {result.first[0] if result.first else 0}",
    ]
    return lines


def write_cases(directory, verbose=True):
    os.makedirs(directory, exist_ok=True)
    commands = test_sequence()
    names = []
    for name, fault, _, _ in [("none", NO_FAULT, (), None)] + FAULT_CASES:
        result = run(commands, fault)
        with open(os.path.join(directory, f"{name}.txt"), "w") as handle:
            handle.write("\n".join(case_lines(name, fault, result)) + "\n")
        names.append(name)
        if verbose:
            print(f"{name:17s} status {result.status:08x}  fail {result.fail_word:08x}  "
                  f"{describe_first(result.first)}")
    with open(os.path.join(directory, "list.txt"), "w") as handle:
        handle.write(HEADER + "\n" + "\n".join(names) + "\n")


# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

def summary():
    commands = test_sequence()
    pass_cycles = sum(1 for command in commands if command.test_pass == PORT_A)
    print(f"mbist_cycles      {len(commands)}")
    print(f"check_cycles      {len(check_sequence(0))}")
    print(f"pass_cycles       {pass_cycles}")
    print(f"bist_en_cycles    {bist_en_at_macro(commands)}")
    print(f"accesses          {sum(1 for command in commands if command.op)}")

    clean = run(commands)
    print(f"fault_free        status {clean.status:08x}  fail {clean.fail_word:08x}")
    for collar in range(len(COLLARS)):
        result = run(check_sequence(collar))
        print(f"check {COLLAR_NAMES[collar]:11s} status {result.status:08x}  "
              f"fail {result.fail_word:08x}")
    for name, fault, _, _ in FAULT_CASES:
        result = run(commands, fault)
        print(f"case {name:12s} status {result.status:08x}  fail {result.fail_word:08x}  "
              f"{describe_first(result.first)}")


def print_sequence(collar, check):
    commands = check_sequence(collar) if check else test_sequence()
    macro, _ = COLLARS[collar]
    width = MACROS[macro][1]
    digits = width // 4
    print(f"# {COLLAR_NAMES[collar]}: cycle bist_en pass element background step op "
          f"address din bm expect")
    for command in commands:
        labels = " ".join("-" if value is None else str(value) for value in (
            None if command.test_pass is None else "AB"[command.test_pass],
            command.element,
            None if command.background is None else ("cb" if command.background else "so")))
        line = f"{command.cycle:5d} {command.bist_en} {labels}"
        if command.op is None or collar not in command.collars:
            print(f"{line} - none  -   -{' ' * digits}-{' ' * digits}-")
            continue
        data, mask, expect = access_words(command, width)
        words = (f"{data:0{digits}x} {mask:0{digits}x} -" if command.op == "write"
                 else f"-{' ' * digits}-{' ' * digits}{expect:0{digits}x}")
        print(f"{line} {command.step} {command.op:5s} {command.address:3d} {words}")


# ---------------------------------------------------------------
# Command line
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scppm_dec memory test reference model")
    parser.add_argument("--summary", action="store_true", help="cycle counts and results")
    parser.add_argument("--self-check", action="store_true", help="check sequence and cases")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="leave out the writes of the mask element")
    parser.add_argument("--cases", metavar="DIR", help="write the fault case files")
    parser.add_argument("--sequence", metavar="COLLAR", help="print the accesses of a collar")
    parser.add_argument("--check", action="store_true", help="with --sequence, the check")
    args = parser.parse_args()

    if args.self_check:
        return 1 if self_check(args.broken) else 0
    if args.cases:
        if self_check(verbose=False):
            print("FAIL: model self-check fails, no case written")
            return 1
        write_cases(args.cases)
        return 0
    if args.summary:
        summary()
        return 0
    if args.sequence:
        if args.sequence not in COLLAR_NAMES:
            print(f"FAIL: no collar {args.sequence}")
            return 1
        print_sequence(COLLAR_NAMES.index(args.sequence), args.check)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())

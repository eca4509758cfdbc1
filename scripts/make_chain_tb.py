#!/usr/bin/env python3
# ---------------------------------------------------------------
# make_chain_tb.py : chain map and netlist copies for chain_tb
# ---------------------------------------------------------------
"""Write the chain map that tests/scan/chain_tb.sv includes, with the
clock gate models, a copy of a netlist without the cells that have no
function, or a copy with two stages exchanged.

Exits 2 on an input that is missing or unreadable.
"""

import argparse
import re
import sys

CLOCK_GATE_MODELS = """\
// Clock gate models, which the cell library describes by a state table
// that Liberty readers leave out. The enable is held while CLK is high.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;
  reg    enable_held;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_held = GATE | SCE;
  assign GCLK = CLK & enable_held;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;
  reg    enable_held;
  always @(CLK or GATE)
    if (!CLK)
      enable_held = GATE;
  assign GCLK = CLK & enable_held;
endmodule
"""


class InputError(Exception):
    pass


# ---------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------
def read_chains(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    chains = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "lockup":
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise InputError(f"{path}:{number}: expected 'chain position instance clock'")
        chains.setdefault(int(fields[0]), {})[int(fields[1])] = fields[2]
    if not chains:
        raise InputError(f"{path}: no chain rows")
    order = []
    for chain in range(max(chains) + 1):
        stages = chains.get(chain)
        if not stages or sorted(stages) != list(range(len(stages))):
            raise InputError(f"{path}: chain {chain} is missing or has gaps")
        order.append([stages[position] for position in range(len(stages))])
    return order


def write_map(chains, path):
    lengths = [len(chain) for chain in chains]
    offsets = [sum(lengths[:index]) for index in range(len(lengths))]
    longest = max(lengths)
    bits = max(1, (longest - 1).bit_length())
    lines = [
        "// Written by scripts/make_chain_tb.py from the stitched chain order.",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int STAGE_COUNT = {sum(lengths)};",
        f"localparam int LONGEST     = {longest};",
        f"localparam int STAGE_BITS  = {bits};",
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int CHAIN_OFFSET [CHAIN_COUNT] = '{{{', '.join(map(str, offsets))}}};",
        "",
        "logic [STAGE_COUNT-1:0] stage_value;",
    ]
    for chain, offset in zip(chains, offsets):
        for position, instance in enumerate(chain):
            lines.append(f"assign stage_value[{offset + position}] = dut.\\{instance} .Q;")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ---------------------------------------------------------------
# Netlist fault
# ---------------------------------------------------------------
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instance_span(text, instance):
    """Start and end of the statement that instantiates instance."""
    name = verilog_name(instance)
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise InputError(f"netlist: no instance {instance}")
    return match.start(), text.index(";", match.end())


def pin_net(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", text[start:end])
    if not match:
        raise InputError(f"netlist: {instance} has no {pin} connection")
    return match.group(1).strip()


def set_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    spelled = net + " " if net.startswith("\\") else net
    statement = re.sub(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)",
                       lambda match: f".{pin}({spelled})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def cells_without_output(models):
    """Cells of the models that have no output, such as fill, decap and
    antenna cells."""
    try:
        with open(models) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{models}: {error.strerror}")
    cells = set()
    for found in re.finditer(r"(?s)\bmodule\s+(\w+)(.*?)\bendmodule\b", text):
        if not re.search(r"\b(output|inout)\b", found.group(2)):
            cells.add(found.group(1))
    if not re.search(r"\bmodule\b", text):
        raise InputError(f"{models}: no module")
    return cells


def strip_cells(netlist, models, output):
    cells = cells_without_output(models)
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{netlist}: {error.strerror}")
    names = "|".join(map(re.escape, sorted(cells)))
    pattern = re.compile(r"(?m)^[ \t]*(" + names + r")\s[^;]*;[ \t]*\n") if cells else None
    removed = len(pattern.findall(text)) if pattern else 0
    with open(output, "w") as handle:
        handle.write(pattern.sub("", text) if pattern else text)
    print(f"netlist: {removed} instances of {len(cells)} cells without output taken out")


def swap_stages(chains, netlist, output, chain, position):
    """Exchange stages position and position + 1 of chain, keeping the
    chain's length, so that only a check of the order can see it."""
    stages = chains[chain]
    if not 0 < position < len(stages) - 2:
        raise InputError(f"chain {chain} has no stages {position} and {position + 1} inside it")
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{netlist}: {error.strerror}")
    first, second, after = stages[position], stages[position + 1], stages[position + 2]
    first_input = pin_net(text, first, "SCD")
    first_output = pin_net(text, first, "Q")
    second_output = pin_net(text, second, "Q")
    text = set_pin(text, second, "SCD", first_input)
    text = set_pin(text, first, "SCD", second_output)
    text = set_pin(text, after, "SCD", first_output)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"swapped chain {chain} stages {position} ({first}) and {position + 1} ({second})")


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    map_command = commands.add_parser("map", help="chain map and clock gate models")
    map_command.add_argument("--chains", required=True, help="chain order written by the stitching")
    map_command.add_argument("--map", required=True, help="chain_map.svh to write")
    map_command.add_argument("--models", required=True, help="clock gate models to write")
    strip_command = commands.add_parser("strip", help="netlist copy without cells that have no output")
    strip_command.add_argument("--netlist", required=True)
    strip_command.add_argument("--models", required=True, help="cell models written from Liberty")
    strip_command.add_argument("--out", required=True)
    swap_command = commands.add_parser("swap", help="netlist copy with two stages exchanged")
    swap_command.add_argument("--chains", required=True)
    swap_command.add_argument("--netlist", required=True)
    swap_command.add_argument("--out", required=True)
    swap_command.add_argument("--chain", type=int, default=0)
    swap_command.add_argument("--position", type=int, help="first of the two stages (default: middle)")
    args = parser.parse_args()

    try:
        if args.command == "strip":
            strip_cells(args.netlist, args.models, args.out)
            return 0
        chains = read_chains(args.chains)
        if args.command == "map":
            write_map(chains, args.map)
            with open(args.models, "w") as handle:
                handle.write(CLOCK_GATE_MODELS)
            print(f"chain map: {len(chains)} chains, {sum(map(len, chains))} stages")
        else:
            if not 0 <= args.chain < len(chains):
                raise InputError(f"no chain {args.chain}")
            position = args.position if args.position is not None else len(chains[args.chain]) // 2
            swap_stages(chains, args.netlist, args.out, args.chain, position)
    except InputError as error:
        print(f"make_chain_tb: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())

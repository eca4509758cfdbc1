#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan targets
# ---------------------------------------------------------------
"""Check a placed DEF of scppm_dec against the floorplan targets.

Exits 1 on any miss and 2 on an input that is missing or unreadable.
"""

import argparse
import re
import subprocess
import sys

TARGET_UTIL_TOLERANCE = 0.03
# The outline formula rounds the core to whole sites and rows.
OUTLINE_TOLERANCE = 0.005
MAX_ASPECT = 1.3
# The frozen outline's die-area goal
MAX_DIE_UM2 = 6_203_100
SLOT_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LLR_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TOP = "scppm_dec"
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
# Release 1.1 (runs 014 and 018): utilization at the floorplan and
# placed, and the cells of its synthesis with scan flops (131,691
# instances with the macros), by this script's count.
RELEASE_11_FLOORPLAN = 0.660
RELEASE_11_PLACED = 0.683
RELEASE_11_SCAN_CELLS_UM2 = 2_571_061
# Memory test cells by name, as synthesis left them, since the repairs'
# buffers take the names of the nets they serve. A collar's macro is the
# instance u_macro beside it, and its cells stay within the slice
# registers' 40 rows beyond the keep-out of the macro's pin edge.
COLLAR = re.compile(r"^(.*)/u_collar/")
CONTROLLER = re.compile(r"^u_mem_test/")
WEST_PORTS = re.compile(r"^(slot_\w+|core_clk|core_rst_n|scan_in|scan_en|scan_mode)$")
EAST_PORTS = re.compile(r"^(dec_\w+|ahb_\w+|scan_out)$")
SIGNAL_LAYERS = ("Metal2", "TopMetal1")
FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap)_")
FLOP_PATTERN = re.compile(r"^sg13g2_s?df")
# DEF names of the orientations: N is R0, FS is MX.
PINS_UP = "FS"
PINS_DOWN = "N"


class InputError(Exception):
    pass


# ---------------------------------------------------------------
# Readers
# ---------------------------------------------------------------
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def make_variables(config, names):
    """Values of config.mk variables, as make computes them."""
    program = f"include {config}\n" + "".join(f"$(info {name}=$({name}))\n" for name in names) + "all: ;\n"
    result = subprocess.run(["make", "-s", "-f", "-"], input=program, capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"{config}: make failed: {result.stderr.strip()}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    missing = [name for name in names if not values.get(name, "").strip()]
    if missing:
        raise InputError(f"{config}: no value for {', '.join(missing)}")
    return {name: values[name].strip() for name in names}


def tcl_settings(path, names):
    text = read_text(path)
    values = {}
    for name in names:
        match = re.search(rf"^set\s+{name}\s+([-0-9.]+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no setting of {name}")
        values[name] = float(match.group(1))
    return values


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_netlist(path, top):
    """Instances of each master under the top module of a netlist, and
    the flat names of the cells that the memory test patterns match."""
    modules, current = {}, None
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    for line in read_text(path).splitlines():
        match = re.match(r"^module\s+(\S+?)\s*\(", line)
        if match:
            current = modules.setdefault(match.group(1), [])
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            match = instance.match(line)
            if match:
                current.append((match.group(1), match.group(2).lstrip("\\")))
    if top not in modules:
        raise InputError(f"{path}: no module {top}")

    counts, names = {}, set()

    def walk(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{name}/")
            else:
                counts[master] = counts.get(master, 0) + 1
                if COLLAR.match(prefix + name) or CONTROLLER.match(prefix + name):
                    names.add(prefix + name)

    walk(top, "")
    return counts, names


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "components": {}, "pins": {},
              "special_layers": set()}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no COMPONENTS")
    for line in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, status, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", line):
            design["components"][line.split()[1].replace("\\", "")] = (line.split()[2], "UNPLACED", None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise InputError(f"{path}: no PINS")
    for block in section.group(1).split("\n    - ")[1:]:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
        design["pins"][name] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale,
                                layer.group(1) if layer else None) if placed else None

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))
    return design


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def component_box(entry, sizes):
    master, _, x, y, orient = entry
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--floorplan", required=True, help="flow/floorplan.tcl")
    parser.add_argument("--slices", required=True, help="slice register list from the slice script")
    parser.add_argument("--collars", required=True, help="collar register list from the memory test script")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the cells and macros")
    args = parser.parse_args()

    try:
        settings = make_variables(args.config, ["CORE_AREA", "TARGET_UTIL", "CELL_AREA_UM2", "MACRO_AREA_UM2",
                                                "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
        halos = tcl_settings(args.floorplan, ["pin_halo", "side_halo"])
        if not args.lef:
            raise InputError("no LEF given (--lef)")
        sizes = lef_sizes(args.lef)
        design = read_def(args.def_file)
        slices = [line.split() for line in read_text(args.slices).splitlines() if line.strip()]
        if not slices:
            raise InputError(f"{args.slices}: no slice registers listed")
        collars = [line.split() for line in read_text(args.collars).splitlines() if line.strip()]
        if not collars:
            raise InputError(f"{args.collars}: no collar registers listed")
        synthesized, test_cells = read_netlist(args.netlist, TOP)
    except InputError as error:
        print(f"check_floorplan: cannot run: {error}")
        return 2

    results = []

    def record(name, passed, figure):
        results.append((name, passed, figure))

    unknown = sorted({entry[0] for entry in design["components"].values() if entry[0] not in sizes}
                     | {master for master in synthesized if master not in sizes})
    if unknown:
        print(f"check_floorplan: cannot run: no LEF size for {', '.join(unknown[:5])}")
        return 2

    # Outline
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    aspect = max(die_w, die_h) / min(die_w, die_h)
    record("aspect", aspect <= MAX_ASPECT, f"{aspect:.3f} (at most {MAX_ASPECT})")
    record("die area", die_w * die_h <= MAX_DIE_UM2, f"{die_w * die_h:,.0f} um2 (at most {MAX_DIE_UM2:,})")

    # Utilization
    macros = {name: entry for name, entry in design["components"].items() if entry[0] in (SLOT_MASTER, LLR_MASTER)}
    cells = {name: entry for name, entry in design["components"].items()
             if name not in macros and not FILL_PATTERN.match(entry[0])}
    cell_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in cells.values())
    macro_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in macros.values())
    target = float(settings["TARGET_UTIL"])
    planned = (float(settings["CELL_AREA_UM2"]) + float(settings["MACRO_AREA_UM2"])) / (core_w * core_h)
    # The release's own figure adds what its synthesis, with scan flops,
    # has over release 1.1's to the frozen cell area.
    scan_cells = sum(number * (area_of(sizes, SCAN_TWINS.get(master, master)))
                     for master, number in synthesized.items() if master not in (SLOT_MASTER, LLR_MASTER))
    added = scan_cells - RELEASE_11_SCAN_CELLS_UM2
    release = planned + added / (core_w * core_h)
    record("floorplan utilization", abs(planned - target) <= OUTLINE_TOLERANCE and abs(macro_area - float(settings["MACRO_AREA_UM2"])) < 1.0,
           f"{100 * planned:.1f}% (scan cells {float(settings['CELL_AREA_UM2']) / 1e6:.3f} mm2 and macros "
           f"{macro_area / 1e6:.3f} mm2 over the core of {core_w * core_h / 1e6:.3f} mm2; target {100 * target:.0f}%); "
           f"with the {added:,.0f} um2 of scan cells that this netlist adds to release 1.1's, {100 * release:.1f}%, "
           f"release 1.1 {100 * RELEASE_11_FLOORPLAN:.1f}%")
    util = (cell_area + macro_area) / (core_w * core_h)
    record("placed utilization", abs(util - target) <= TARGET_UTIL_TOLERANCE,
           f"{100 * util:.1f}% (cells {cell_area / 1e6:.3f} mm2 with the placement's buffers; "
           f"target {100 * target:.0f}% +- {100 * TARGET_UTIL_TOLERANCE:.0f}); release 1.1 {100 * RELEASE_11_PLACED:.1f}%")
    unplaced = [name for name, entry in design["components"].items() if entry[2] is None]
    record("placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced else "all placed")
    if unplaced:
        return report(results)

    # Macros
    slots = sorted((name for name, entry in macros.items() if entry[0] == SLOT_MASTER), key=natural)
    banks = sorted((name for name, entry in macros.items() if entry[0] == LLR_MASTER), key=natural)
    record("macro count", len(slots) == 6 and len(banks) == 4, f"{len(slots)} slot, {len(banks)} LLR")
    misses = []
    for index, name in enumerate(slots):
        master, status, x, y, orient = macros[name]
        box = component_box(macros[name], sizes)
        if index < 3 and (orient != PINS_UP or abs(box[1] - core[1]) > 0.01):
            misses.append(f"{name} {orient} at y {y:.2f}, not flush at the bottom with pins up")
        if index >= 3 and (orient != PINS_DOWN or abs(box[3] - core[3]) > 0.01):
            misses.append(f"{name} {orient} at y {y:.2f}, not flush at the top with pins down")
    centre = sorted(banks, key=lambda name: macros[name][3])
    for name in centre[:2]:
        if macros[name][4] != PINS_DOWN:
            misses.append(f"{name} {macros[name][4]} in the lower LLR row, not pins down")
    for name in centre[2:]:
        if macros[name][4] != PINS_UP:
            misses.append(f"{name} {macros[name][4]} in the upper LLR row, not pins up")
    for name, entry in macros.items():
        if entry[1] not in ("FIXED", "FIRM", "COVER"):
            misses.append(f"{name} is {entry[1]}, not fixed")
    record("macro orientation", not misses, "; ".join(misses) or "never rotated, rows and pin edges as planned")

    # Keep-outs
    intruders = []
    boxes = [(name, component_box(entry, sizes), entry[4]) for name, entry in macros.items()]
    for name, box, orient in boxes:
        low = halos["side_halo"] if orient == PINS_UP else halos["pin_halo"]
        high = halos["pin_halo"] if orient == PINS_UP else halos["side_halo"]
        halo = (max(box[0] - halos["side_halo"], core[0]), max(box[1] - low, core[1]),
                min(box[2] + halos["side_halo"], core[2]), min(box[3] + high, core[3]))
        for cell, entry in cells.items():
            if overlaps(halo, component_box(entry, sizes)):
                intruders.append(f"{cell} in the keep-out of {name}")
    record("keep-outs", not intruders, f"{len(intruders)} cells inside, such as {intruders[0]}" if intruders
           else f"no cell within {halos['pin_halo']:g} um of a pin edge or {halos['side_halo']:g} um of another edge")

    # Pins
    misplaced = []
    band = [min(component_box(macros[name], sizes)[1] for name in banks),
            max(component_box(macros[name], sizes)[3] for name in banks)] if banks else [die[1], die[3]]
    for pin, place in design["pins"].items():
        base = pin.split("[")[0]
        side = "west" if WEST_PORTS.match(base) else "east" if EAST_PORTS.match(base) else None
        if side is None:
            misplaced.append(f"{pin} has no edge")
        elif place is None:
            misplaced.append(f"{pin} is not placed")
        elif side == "west" and abs(place[0] - die[0]) > 1.0 or side == "east" and abs(place[0] - die[2]) > 1.0:
            misplaced.append(f"{pin} at x {place[0]:.2f}, not on the {side} edge")
        elif not band[0] <= place[1] <= band[1]:
            misplaced.append(f"{pin} at y {place[1]:.2f}, outside the centre band")
    record("pin sides", not misplaced, "; ".join(misplaced[:5]) or f"{len(design['pins'])} pins on their edges")

    # Routing layers
    layers_ok = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) == SIGNAL_LAYERS
    high_layers = design["special_layers"] & {"TopMetal2"}
    record("routing layers", layers_ok and not high_layers,
           f"signal {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, supply on "
           f"{', '.join(sorted(design['special_layers'])) or 'none'}")

    # Slice and collar registers
    row_height = sizes.get("sg13g2_inv_1", (0.0, 3.78))[1]
    for label, listed in (("slice registers", slices), ("collar registers", collars)):
        worst, moved, missing = 0.0, [], []
        for name, x, y in listed:
            name = name.replace("\\", "")
            entry = design["components"].get(name)
            if entry is None:
                missing.append(name)
                continue
            shift = max(abs(entry[2] - float(x)), abs(entry[3] - float(y)))
            worst = max(worst, shift)
            if shift > row_height + 1e-6:
                moved.append(f"{name} {shift:.2f} um")
        # Every flip-flop of a collar is fixed at its macro's pins,
        # whatever name synthesis gave it.
        unlisted = []
        if label == "collar registers":
            names = {name.replace("\\", "") for name, _, _ in listed}
            unlisted = sorted((name for name, entry in design["components"].items()
                               if COLLAR.match(name) and FLOP_PATTERN.match(entry[0]) and name not in names),
                              key=natural)
        record(label, not moved and not missing and not unlisted,
               f"{len(listed)} listed, largest move {worst:.2f} um (at most one row, {row_height} um)"
               + (f"; {len(moved)} moved further, such as {moved[0]}" if moved else "")
               + (f"; {len(missing)} missing, such as {missing[0]}" if missing else "")
               + (f"; {len(unlisted)} collar flip-flops not listed, such as {unlisted[0]}" if unlisted else ""))

    # Controller in the centre column
    bank_boxes = [component_box(macros[name], sizes) for name in banks]
    middle = (core[0] + core[2]) / 2
    column = (max([box[2] for box in bank_boxes if box[2] <= middle], default=middle),
              min([box[0] for box in bank_boxes if box[0] >= middle], default=middle))
    controller = {name: component_box(entry, sizes) for name, entry in cells.items()
                  if CONTROLLER.match(name) and name in test_cells}
    outside = [name for name, cell in controller.items()
               if cell[0] < column[0] or cell[2] > column[1] or cell[1] < band[0] or cell[3] > band[1]]
    record("controller", bool(controller) and not outside,
           f"{len(controller)} cells in the column x {column[0]:.1f} to {column[1]:.1f}, "
           f"y {band[0]:.1f} to {band[1]:.1f} between the LLR banks"
           + (f"; {len(outside)} outside, such as {outside[0]}" if outside else ""))

    return report(results)


def area_of(sizes, master):
    width, height = sizes[master]
    return width * height


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def report(results):
    width = max(len(name) for name, _, _ in results)
    for name, passed, figure in results:
        print(f"{'pass' if passed else 'MISS'}  {name:<{width}}  {figure}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

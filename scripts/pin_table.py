#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_table.py : pin table of the final DEF, by edge
# ---------------------------------------------------------------
import argparse
import collections
import os
import re
import sys
import textwrap

EDGES = ("west", "east", "south", "north")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLY_USES = ("POWER", "GROUND")

# A point relative to the pin's origin, turned by each DEF orientation
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


# ---------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------
def read_def(path):
    header = []
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if section is None:
                    if words[:1] == ["PINS"]:
                        section = [line]
                    elif words[:1] in (["NETS"], ["SPECIALNETS"]) or words[:2] == ["END", "DESIGN"]:
                        break
                    elif words[:1] in (["UNITS"], ["DIEAREA"], ["DESIGN"]):
                        header.append(line)
                elif words[:2] == ["END", "PINS"]:
                    break
                else:
                    section.append(line)
    except OSError as error:
        raise PinError(f"{path}: {error.strerror}")
    text = "".join(header)

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not units or not die:
        raise PinError(f"{path}: no UNITS DISTANCE MICRONS or rectangular DIEAREA")

    declared = re.match(r"\s*PINS\s+(\d+)\s*;", section[0]) if section else None
    if not declared or int(declared.group(1)) == 0:
        raise PinError(f"{path}: the DEF has no pins")
    body = "".join(section[1:])
    entries = [entry for entry in re.split(r"^\s*-\s+", body, flags=re.M) if entry.strip()]
    if len(entries) != int(declared.group(1)):
        raise PinError(f"{path}: PINS declares {declared.group(1)} pins, {len(entries)} follow")

    pins = [read_pin(entry) for entry in entries]
    names = collections.Counter(pin["name"] for pin in pins)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        raise PinError(f"{path}: pin {repeated[0]} is given {names[repeated[0]]} times")

    box = tuple(int(value) for value in die.groups())
    return {
        "design": design.group(1) if design else "?",
        "units": int(units.group(1)),
        "die": (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])),
        "pins": pins,
    }


def read_pin(entry):
    tokens = entry.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    pin = {"name": tokens[0].replace("\\", ""), "direction": None, "use": "SIGNAL", "ports": []}
    try:
        read_pin_tokens(pin, tokens)
    except (IndexError, ValueError):
        raise PinError(f"pin {pin['name']}: entry cannot be read")
    return pin


def read_pin_tokens(pin, tokens):
    port = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token != "+":
            index += 1
            continue
        if following == "DIRECTION":
            pin["direction"] = tokens[index + 2]
            index += 3
        elif following == "USE":
            pin["use"] = tokens[index + 2]
            index += 3
        elif following == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 2
        elif following in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = tokens[index + 2]
            index += 3
            points = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "(":
                    points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                    index += 4
                else:
                    index += 1
            if following == "LAYER" and len(points) != 2:
                raise PinError(f"pin {pin['name']}: a LAYER shape on {layer} without two corners")
            port["shapes"].append((layer, points))
        elif following in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                raise PinError(f"pin {pin['name']}: no location after {following}")
            orientation = tokens[index + 6]
            if orientation not in ORIENTATIONS:
                raise PinError(f"pin {pin['name']}: unknown orientation {orientation}")
            port["place"] = (int(tokens[index + 3]), int(tokens[index + 4]), orientation)
            index += 7
        else:
            index += 2


# ---------------------------------------------------------------
# Shapes on the die
# ---------------------------------------------------------------
def placed_shapes(pin):
    if not pin["ports"]:
        raise PinError(f"pin {pin['name']} has no shape")
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise PinError(f"pin {pin['name']} is not placed")
        if not port["shapes"]:
            raise PinError(f"pin {pin['name']} has a port without a shape")
        origin_x, origin_y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, points in port["shapes"]:
            moved = [turn(x, y) for x, y in points]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def edge_of(pin, shape, die, units):
    layer, low_x, low_y, high_x, high_y = shape
    if low_x < die[0] or low_y < die[1] or high_x > die[2] or high_y > die[3]:
        raise PinError(f"pin {pin['name']} on {layer} reaches outside the die")
    touching = [edge for edge, touches in zip(EDGES, (low_x == die[0], high_x == die[2],
                                                       low_y == die[1], high_y == die[3])) if touches]
    if not touching:
        gap = min(low_x - die[0], die[2] - high_x, low_y - die[1], die[3] - high_y)
        raise PinError(f"pin {pin['name']} on {layer} is off the die edge, {gap / units:g} um inside it")
    if len(touching) > 1:
        raise PinError(f"pin {pin['name']} on {layer} sits on the {' and '.join(touching)} corner")
    return touching[0]


def signal_pins(design):
    rows = []
    for pin in design["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        if pin["direction"] not in DIRECTIONS:
            raise PinError(f"pin {pin['name']} has an unknown direction ({pin['direction'] or 'none given'})")
        for shape in placed_shapes(pin):
            edge = edge_of(pin, shape, design["die"], design["units"])
            layer, low_x, low_y, high_x, high_y = shape
            across, along = (high_x - low_x, high_y - low_y) if edge in ("west", "east") else (high_y - low_y, high_x - low_x)
            rows.append({
                "name": pin["name"], "direction": DIRECTIONS[pin["direction"]], "edge": edge, "layer": layer,
                "x": (low_x + high_x) / 2, "y": (low_y + high_y) / 2, "depth": across, "width": along,
            })
    if not rows:
        raise PinError("the DEF has no signal pins")
    return rows


def supply_straps(design):
    straps = collections.defaultdict(list)
    for pin in design["pins"]:
        if pin["use"] not in SUPPLY_USES:
            continue
        if pin["direction"] not in DIRECTIONS:
            raise PinError(f"pin {pin['name']} has an unknown direction ({pin['direction'] or 'none given'})")
        die = design["die"]
        for layer, low_x, low_y, high_x, high_y in placed_shapes(pin):
            if low_x < die[0] or low_y < die[1] or high_x > die[2] or high_y > die[3]:
                raise PinError(f"supply pin {pin['name']} on {layer} reaches outside the die")
            upright = high_y - low_y >= high_x - low_x
            straps[(pin["name"], pin["use"], layer, upright)].append((low_x, low_y, high_x, high_y))
    return straps


# ---------------------------------------------------------------
# Text
# ---------------------------------------------------------------
def number_format(values, units):
    digits = next((digits for digits in (2, 3, 4) if all(value * 10 ** digits % units == 0 for value in values)), 5)
    return lambda value: f"{value / units:.{digits}f}"


def table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + " ".join("=" * width for width in widths)
    line = lambda cells: ("   " + " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, width=72) + [""]


def count_words(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def pin_text(design, rows, straps, source):
    units = design["units"]
    die = design["die"]
    coordinates = [value for row in rows for value in (row["x"], row["y"], row["depth"], row["width"])]
    coordinates += [value for boxes in straps.values() for box in boxes for value in box]
    coordinates += list(die)
    fmt = number_format(coordinates, units)
    lines = [
        ".. Generated by scripts/pin_table.py (make pin-table) from",
        f".. {source}; do not edit.",
        "",
    ]
    lines += paragraph(f"The pins of {design['design']} are given below in um, from the lower left corner of the "
                       f"die at ({fmt(die[0])}, {fmt(die[1])}) to its upper right corner at ({fmt(die[2])}, "
                       f"{fmt(die[3])}), for the block placed unrotated.")

    # Signal pins by edge
    by_edge = {edge: sorted((row for row in rows if row["edge"] == edge),
                            key=lambda row: (row["y"] if edge in ("west", "east") else row["x"], natural(row["name"])))
               for edge in EDGES}
    shapes = {(row["layer"], row["depth"], row["width"]) for row in rows}
    uniform = len(shapes) == 1
    if uniform:
        layer, depth, width = shapes.pop()
        lines += paragraph(f"Every signal pin is a {layer} rectangle {fmt(depth)} um deep from the die edge and "
                           f"{fmt(width)} um wide along it, centred at the coordinates given. The signal pins on "
                           "each edge are summarized in the table below.")
    else:
        lines += paragraph("The signal pins on each edge are summarized in the table below.")
    inouts = any(row["direction"] == "inout" for row in rows)
    summary = []
    for edge in EDGES:
        edge_rows = by_edge[edge]
        if not edge_rows:
            continue
        along = [row["y"] if edge in ("west", "east") else row["x"] for row in edge_rows]
        directions = collections.Counter(row["direction"] for row in edge_rows)
        summary.append([edge, ", ".join(sorted({row["layer"] for row in edge_rows})), len(edge_rows),
                        directions["in"], directions["out"]] + ([directions["inout"]] if inouts else [])
                       + [f"{'y' if edge in ('west', 'east') else 'x'} = {fmt(min(along))} to {fmt(max(along))}"])
    lines += table("Signal pins by edge", ["Edge", "Layer", "Pins", "Inputs", "Outputs"]
                   + (["Inouts"] if inouts else []) + ["Centres (um)"], summary)

    for edge in EDGES:
        edge_rows = by_edge[edge]
        if not edge_rows:
            continue
        lines += paragraph(f"The {count_words(len(edge_rows), 'pin')} of the {edge} edge are given in the table "
                           "below, in order along the edge.")
        header = ["Pin", "Direction", "x (um)", "y (um)"]
        if not uniform:
            header += ["Layer", "Depth (um)", "Width (um)"]
        body = []
        for row in edge_rows:
            cells = [row["name"], row["direction"], fmt(row["x"]), fmt(row["y"])]
            if not uniform:
                cells += [row["layer"], fmt(row["depth"]), fmt(row["width"])]
            body.append(cells)
        lines += table(f"Signal pins of the {edge} edge", header, body)

    # Supply straps
    if not straps:
        raise PinError("the DEF has no supply pins")
    lines += paragraph("The supply pins are straps, each of them a pin shape of its net. Their rules are given "
                       "in the table below.")
    rules = []
    exceptions = []
    irregular = []
    for (net, use, layer, upright), boxes in sorted(straps.items()):
        boxes = sorted(boxes, key=lambda box: (box[0], box[1]) if upright else (box[1], box[0]))
        width = {(box[2] - box[0]) if upright else (box[3] - box[1]) for box in boxes}
        centres = [((box[0] + box[2]) / 2) if upright else ((box[1] + box[3]) / 2) for box in boxes]
        spans = collections.Counter((box[1], box[3]) if upright else (box[0], box[2]) for box in boxes)
        pitches = {round(upper - lower) for lower, upper in zip(centres, centres[1:])}
        axis, other = ("x", "y") if upright else ("y", "x")
        common = spans.most_common(1)[0][0]
        if len(width) == 1 and len(pitches) <= 1:
            pitch = pitches.pop() if pitches else 0
            rules.append([net, use.lower(), layer, "vertical" if upright else "horizontal", fmt(width.pop()),
                          fmt(pitch) if pitch else "none", len(boxes),
                          f"{axis} = {fmt(centres[0])} + {fmt(pitch)} n, n = 0 to {len(boxes) - 1}",
                          f"{other} = {fmt(common[0])} to {fmt(common[1])}"])
        else:
            irregular.append((net, layer, upright, boxes))
        for centre, box in zip(centres, boxes):
            span = (box[1], box[3]) if upright else (box[0], box[2])
            if span != common:
                exceptions.append((net, axis, centre, other, span))
    if rules:
        lines += table("Supply straps", ["Net", "Use", "Layer", "Direction", "Width (um)", "Pitch (um)", "Straps",
                                         "Centres (um)", "Extent (um)"], rules)
    for net, layer, upright, boxes in irregular:
        lines += paragraph(f"The {count_words(len(boxes), 'strap')} of {net} on {layer} have no common width "
                           "and pitch, and are given in the table below.")
        lines += table(f"Straps of {net} on {layer}", ["Lower left (um)", "Upper right (um)"],
                       [[f"({fmt(box[0])}, {fmt(box[1])})", f"({fmt(box[2])}, {fmt(box[3])})"] for box in boxes])
    if exceptions:
        lines += paragraph("The straps whose extent differs from their rule are given in the table below.")
        lines += table("Straps of another extent", ["Net", "Centre (um)", "Extent (um)"],
                       [[net, f"{axis} = {fmt(centre)}", f"{other} = {fmt(span[0])} to {fmt(span[1])}"]
                        for net, axis, centre, other, span in exceptions])
    return "\n".join(lines).rstrip() + "\n"


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Write the pin table of the block's final DEF.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the block")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    source = os.path.relpath(os.path.abspath(arguments.def_path), repository)
    try:
        design = read_def(arguments.def_path)
        rows = signal_pins(design)
        straps = supply_straps(design)
        text = pin_text(design, rows, straps, source)
    except PinError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    # The table is written whole or not at all, so a failed run leaves
    # the last good one in place.
    partial = arguments.out + ".new"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, arguments.out)
    edges = collections.Counter(row["edge"] for row in rows)
    print(f"pin_table: {len(rows)} signal pins ("
          + ", ".join(f"{edges[edge]} {edge}" for edge in EDGES if edges[edge])
          + f"), {sum(len(boxes) for boxes in straps.values())} supply straps, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

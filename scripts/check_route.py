#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_route.py : routed design against the open list
# ---------------------------------------------------------------
"""Check the routed scppm_dec: router DRC markers, unrouted nets, supply
pins off their nets, cells named like a wire, unconstrained endpoints
and negative slack. A miss
passes only if signoff/pending lists it under the key that sign-off
would give it (NAME:CHECK or NAME:CHECK:ITEM, with * in NAME and ITEM).

Exits 1 on a miss that is not listed and 2 on an input that is missing
or unreadable.
"""

import argparse
import fnmatch
import re
import sys

MODE = "func"
# Sign-off's names of the flow's corners
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
REQUIRED = ["unrouted_nets", "unconnected_supply_pins", "unconstrained_endpoints", "name_clashes"] + [
    f"{side}_{figure}_{corner}" for side in ("setup", "hold") for figure in ("wns", "tns") for corner in CORNERS]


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


def read_report(path):
    figures = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise InputError(f"{path}:{number}: unreadable line '{line.strip()}'")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            raise InputError(f"{path}:{number}: {fields[1]} is no number")
    missing = [name for name in REQUIRED if name not in figures]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    return figures


def read_drc(path):
    """Router markers by rule and layer."""
    markers = {}
    rule = None
    for line in read_text(path).splitlines():
        kind = re.match(r"\s*violation type:\s*(.+?)\s*$", line)
        if kind:
            rule = kind.group(1).replace(" ", "_")
            continue
        layer = re.search(r"\bon Layer (\S+)", line)
        if layer and rule is not None:
            key = f"rules/{rule}/{layer.group(1)}"
            markers[key] = markers.get(key, 0) + 1
            rule = None
    if rule is not None:
        raise InputError(f"{path}: a marker of {rule} without its layer")
    return markers


def read_pending(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            raise InputError(f"{path}:{number}: a row needs a key and a reason")
        parts = fields[0].split(":", 2)
        # Rows with other keys are the project's own.
        if len(parts) < 2:
            continue
        rows.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None, fields[1]))
    return rows


def listed(rows, name, check, item):
    for row_name, row_check, row_item, reason in rows:
        if row_check != check or not fnmatch.fnmatchcase(name, row_name):
            continue
        if row_item is None or fnmatch.fnmatchcase(item, row_item):
            return reason
    return None


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="figures of flow/route_report.tcl")
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--name", required=True, help="design name in the pending keys")
    args = parser.parse_args()

    try:
        figures = read_report(args.report)
        markers = read_drc(args.drc)
        rows = read_pending(args.pending)
    except InputError as error:
        print(f"check_route: cannot run: {error}")
        return 2

    results = []

    def judge(check, item, failed, figure):
        key = f"{args.name}:{check}:{item}"
        reason = listed(rows, args.name, check, item) if failed else None
        status = "pass" if not failed else "open" if reason else "MISS"
        results.append((status, key, figure + (f" (pending: {reason})" if reason else "")))

    total = sum(markers.values())
    if markers:
        for item, count in sorted(markers.items()):
            judge("routing", item, True, f"{count} router markers")
    else:
        judge("routing", "router_violations", False, "no router markers")
    judge("routing", "opens", figures["unrouted_nets"] > 0, f"{figures['unrouted_nets']:.0f} unrouted nets")
    judge("grid", "supply_pins", figures["unconnected_supply_pins"] > 0,
          f"{figures['unconnected_supply_pins']:.0f} supply pins off their nets")
    judge("netlist", "name_clashes", figures["name_clashes"] > 0,
          f"{figures['name_clashes']:.0f} cells named like a wire")
    judge("constrained", "endpoints", figures["unconstrained_endpoints"] > 0,
          f"{figures['unconstrained_endpoints']:.0f} unconstrained endpoints")
    for side in ("setup", "hold"):
        for corner, name in CORNERS.items():
            wns, tns = figures[f"{side}_wns_{corner}"], figures[f"{side}_tns_{corner}"]
            judge("slack", f"{side}/{MODE}/{name}", wns < 0, f"worst {wns:.3f} ns, total {tns:.3f} ns")

    width = max(len(key) for _, key, _ in results)
    for status, key, figure in results:
        print(f"{status:<4}  {key:<{width}}  {figure}")
    failed = sum(1 for status, _, _ in results if status == "MISS")
    opened = sum(1 for status, _, _ in results if status == "open")
    print(f"check_route: {total} router markers in all, {opened} misses listed in pending")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

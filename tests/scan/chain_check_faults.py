#!/usr/bin/env python3
# ---------------------------------------------------------------
# chain_check_faults.py : faulty inputs that check_chains must fail
# ---------------------------------------------------------------
"""Run scripts/check_chains.py on faulty copies of a chain order file
and of a routed netlist. Each copy must fail on the items named for it.

Exits 1 when a copy is not judged as expected, and 2 on an input that
is missing or unreadable.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_chains  # noqa: E402

SHORT_CHAIN      = 5
SHORT_BY         = 2
DONOR_CHAIN      = 1
TAKER_CHAIN      = 2
MOVED_STAGES     = 3


# ---------------------------------------------------------------
# Faulty order files
# ---------------------------------------------------------------
def order_rows(path):
    rows, other = [], []
    for line in check_chains.read_text(path).splitlines():
        fields = line.split()
        if fields and fields[0].isdigit():
            rows.append([int(fields[0]), int(fields[1]), fields[2], fields[3]])
        else:
            other.append(line)
    return rows, other


def write_order(path, rows, other):
    with open(path, "w") as handle:
        handle.write("\n".join(other + [f"{chain} {position} {name} {clock}" for chain, position, name, clock in rows]) + "\n")


def shortened(rows):
    length = sum(1 for row in rows if row[0] == SHORT_CHAIN)
    return [row for row in rows if row[0] != SHORT_CHAIN or row[1] < length - SHORT_BY]


def unbalanced(rows):
    donor_length = sum(1 for row in rows if row[0] == DONOR_CHAIN)
    taker_length = sum(1 for row in rows if row[0] == TAKER_CHAIN)
    moved = sorted((row for row in rows if row[0] == DONOR_CHAIN and row[1] >= donor_length - MOVED_STAGES),
                   key=lambda row: row[1])
    kept = [row for row in rows if row not in moved]
    for offset, row in enumerate(moved):
        kept.append([TAKER_CHAIN, taker_length + offset, row[2], row[3]])
    return kept


# ---------------------------------------------------------------
# Faulty netlist
# ---------------------------------------------------------------
def inverted_leaf(netlist_path, rows, output):
    """Copy of the netlist in which the clock tree buffer nearest to
    the first stage of chain 0 becomes an inverter of the same drive."""
    liberty = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), check_chains.DEFAULT_LIBERTY)
    checker = check_chains.Checker(check_chains.Netlist(netlist_path), check_chains.read_liberty([liberty]))
    first = next((row[2] for row in rows if row[0] == 0 and row[1] == 0), None)
    if first not in checker.netlist.instances:
        raise check_chains.InputError(f"{netlist_path}: no first stage of chain 0")
    net = checker.pin_net(first, "CLK")
    for _ in range(check_chains.CLOCK_DEPTH):
        source = checker.driver.get(net)
        cell = checker.cell(source[0]) if source else None
        kind = checker.kind.get(cell)
        if re.fullmatch(r"sg13g2_buf_\d+", cell or ""):
            break
        if kind not in ("buffer", "inverter", "gate"):
            raise check_chains.InputError(f"{netlist_path}: no clock buffer above {first}")
        net = checker.pin_net(source[0], "CLK") if kind == "gate" else checker.input_net(source[0])
    else:
        raise check_chains.InputError(f"{netlist_path}: no clock buffer above {first}")
    buffer = source[0]
    spelled = buffer if re.fullmatch(r"[A-Za-z_]\w*", buffer) else "\\" + buffer + " "
    text = check_chains.read_text(netlist_path)
    found = re.search(r"(?m)^(\s*)" + re.escape(cell) + r"(\s+" + re.escape(spelled) + r"\s*\()", text)
    if not found:
        raise check_chains.InputError(f"{netlist_path}: no statement for {buffer}")
    end = text.index(";", found.end())
    statement = text[found.end():end].replace(".X(", ".Y(")
    inverter = cell.replace("_buf_", "_inv_")
    with open(output, "w") as handle:
        handle.write(text[:found.start()] + found.group(1) + inverter + found.group(2) + statement + text[end:])
    return f"{buffer} ({cell}) made an {inverter}"


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain order written by the stitching")
    parser.add_argument("--netlist", required=True, help="routed netlist that passes check_chains")
    parser.add_argument("--out", required=True, help="folder for the faulty copies and their reports")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    def copy(name):
        return os.path.join(args.out, name)

    try:
        rows, other = order_rows(args.chains)
        write_order(copy("shortened.txt"), shortened(rows), other)
        write_order(copy("unbalanced.txt"), unbalanced(rows), other)
        change = inverted_leaf(args.netlist, rows, copy("inverted.v"))
    except check_chains.InputError as error:
        print(f"chain_check_faults: {error}", file=sys.stderr)
        return 2

    cases = [
        ("shortened", f"chain {SHORT_CHAIN} shortened by {SHORT_BY}", copy("shortened.txt"), args.netlist,
         ["order file: lengths", "netlist: stage order"]),
        ("unbalanced", f"{MOVED_STAGES} stages of chain {DONOR_CHAIN} moved to chain {TAKER_CHAIN}",
         copy("unbalanced.txt"), args.netlist, ["order file: lengths", "netlist: stage order"]),
        ("inverted", change, args.chains, copy("inverted.v"), ["netlist: stage clocks"]),
    ]

    # Faulty copies, checked side by side
    script = os.path.join(ROOT, "scripts", "check_chains.py")
    runs = []
    for tag, _, chains, netlist, _ in cases:
        report = open(copy(tag + ".log"), "w")
        command = [sys.executable, script, "--chains", chains, "--netlist", netlist]
        runs.append((subprocess.Popen(command, stdout=report, stderr=subprocess.STDOUT), report))

    passed = failed = 0
    for (_, name, _, _, items), (process, report) in zip(cases, runs):
        status = process.wait()
        report.close()
        lines = check_chains.read_text(report.name).splitlines()
        misses = [item for item in items if not any(line.startswith("FAIL  " + item) for line in lines)]
        summary = next((line for line in lines if line.startswith("check_chains:")), "no summary")
        if status == 1 and not misses:
            passed += 1
            print(f"pass  {name}: fails {', '.join(items)} ({summary})")
        else:
            failed += 1
            print(f"FAIL  {name}: exit {status}, not failed: {', '.join(misses) or 'none'} (see {report.name})")
    print(f"chain_check_faults: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ---------------------------------------------------------------
# grow_die.py : placed DEF with a die 20 um wider
# ---------------------------------------------------------------
"""Write a copy of a placed DEF whose die is 20 um wider on the east.

python3 tests/cases/grow_die.py build/flow/placed.def build/flow/grown_die.def
check_floorplan.py must report a miss on the die area for the copy.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
pattern = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
if not units or not pattern.search(text):
    sys.exit(f"grow_die: no DIEAREA in {source}")
wider = 20 * int(units.group(1))
text = pattern.sub(lambda match: "DIEAREA ( {} {} ) ( {} {} )".format(
    match.group(1), match.group(2), int(match.group(3)) + wider, match.group(4)), text, count=1)
open(target, "w").write(text)
